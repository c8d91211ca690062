# -------------------------------------------------------------------
# scan_si_proof.tcl  Premises of the top's setup false path into SI
# -------------------------------------------------------------------

# The top's SDC makes the paths into a scan flip-flop's SI pin within
# each clock false for setup outside the shift mode
# (constraints/lsic_top_scan.sdc). This script checks the two premises of that exception
# on the final netlists, the slices' flip-flops included:
#   1. every pin that the exception names is the SI pin of an SDFH cell;
#   2. for every SDFH cell in the libraries read, the next state that
#      Liberty gives does not depend on SI when SE is 0, and does depend
#      on D;
#   3. under the SDC in the mode given, SE is the constant 0 on every
#      SDFH instance.
# Run with the sta binary. Settings: PROOF_LIBS (Liberty files),
# PROOF_NETLISTS (Verilog, the top last), PROOF_SDC (the top's SDC files
# in their order), PROOF_MODE.
# Prints PASS or FAIL lines; any FAIL exits 1.

source [file join [file dirname [info script]] check_util.tcl]

foreach name {PROOF_LIBS PROOF_NETLISTS PROOF_SDC PROOF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL scan-si-proof: $name is not set"
        exit 1
    }
}
set mode $::env(PROOF_MODE)
set check "scan-si-proof $mode"
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}

# ===================================================================
# Liberty: the SDFH next-state functions
# ===================================================================

# A Liberty function in the kit's forms: pin names, !, *, +, ^ and
# parentheses. Anything else is not parsed and fails.
proc evaluate {function values} {
    set text $function
    dict for {pin value} $values {
        set text [regsub -all "\\m$pin\\M" $text $value]
    }
    set text [string map {* " && " + " || " ^ " != " & " && " | " || "} $text]
    if {![regexp {^[01!()&|= \t]*$} $text]} {
        fail "cannot parse the Liberty function '$function'"
    }
    return [expr "($text) ? 1 : 0"]
}

set functions [dict create]
foreach library $::env(PROOF_LIBS) {
    set path [readable $library]
    if {[string match *.gz $path]} {
        set file [open "|gzip -dc $path"]
    } else {
        set file [open $path]
    }
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell [expr {[string match SDFH* $name] ? $name : ""}]
        } elseif {$cell ne "" && [regexp {next_state\s*:\s*"([^"]*)"} $line -> function]} {
            dict set functions $cell $function
            set cell ""
        }
    }
    close $file
}
if {![dict size $functions]} {
    fail "no SDFH cell with a next_state in the Liberty files"
}
dict for {cell function} $functions {
    foreach d {0 1} {
        set with0 [evaluate $function [dict create SE 0 SI 0 D $d]]
        set with1 [evaluate $function [dict create SE 0 SI 1 D $d]]
        if {$with0 != $with1} {
            fail "$cell: next state '$function' depends on SI when SE is 0"
        }
    }
    if {[evaluate $function {SE 0 SI 0 D 0}] == [evaluate $function {SE 0 SI 0 D 1}]} {
        fail "$cell: next state '$function' does not depend on D when SE is 0"
    }
}
puts "PASS scan-si-proof $mode: [dict size $functions] SDFH cells, next state independent of SI when SE is 0"

# ===================================================================
# Netlists and constraints
# ===================================================================

suppress_msg 1212
foreach library $::env(PROOF_LIBS) {
    read_liberty [readable $library]
}
set netlists $::env(PROOF_NETLISTS)
foreach netlist $netlists {
    read_verilog [readable $netlist]
}
link_design lsic_top

set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(PROOF_SDC) {
    source [readable $sdc]
}

# Premise 1: the exception's pins are SDFH SI pins.
set named [get_pins -quiet -hierarchical */SI]
if {![llength $named]} {
    fail "no pin matches */SI"
}
foreach pin $named {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $functions $cell]} {
        fail "[get_full_name $pin] belongs to $cell, not to an SDFH cell of the Liberty files"
    }
}

# Premise 3: SE is the constant 0 on every SDFH instance.
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set checked 0
foreach flop $flops {
    set se ""
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            set se $pin
        }
    }
    if {$se eq ""} {
        fail "[get_full_name $flop] has no SE pin"
    }
    set value [sta::pin_sim_logic_value $se]
    if {$value ne "0"} {
        fail "SE of [get_full_name $flop] is '$value' in $mode mode, not the constant 0"
    }
    incr checked
}
if {$checked != [llength $named]} {
    fail "$checked SDFH instances but [llength $named] SI pins"
}
puts "PASS scan-si-proof $mode: SE is 0 on all $checked SDFH instances, the SI pins of the exception"

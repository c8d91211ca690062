# -------------------------------------------------------------------
# flat_session.tcl  Timing session of one level, mode and corner
# -------------------------------------------------------------------

# ===================================================================
# Settings and inputs
# ===================================================================

source [file join [file dirname [info script]] check_util.tcl]

set level  $::env(FLAT_LEVEL)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set clocks propagated
if {[info exists ::env(FLAT_CLOCKS)]} {
    set clocks $::env(FLAT_CLOCKS)
}
if {$level ni {lsic_top lsic_slice} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
    fail "unknown level, mode or clocks: $level $mode $clocks"
}
file mkdir $out

# Every input is checked before the libraries take their time.
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)]
if {$level eq "lsic_top"} {
    lappend inputs $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
}
foreach path $inputs {
    readable $path
}

# ===================================================================
# Libraries of one corner
# ===================================================================

# The kit's Liberty puts timing groups on output ports (STA-1212),
# several thousand lines of them.
suppress_msg 1212
log_begin $out/inputs.log
define_corners $corner
if {[llength $::env(FLAT_LIBS)] == 0} {
    fail "no Liberty files"
}
foreach library $::env(FLAT_LIBS) {
    read_liberty [readable $library]
}

# ===================================================================
# Netlists
# ===================================================================

read_verilog [readable $::env(FLAT_SLICE_NETLIST)]
if {$level eq "lsic_top"} {
    read_verilog [readable $::env(FLAT_TOP_NETLIST)]
}
link_design $level

set slices {}
if {$level eq "lsic_top"} {
    foreach instance [get_cells u_slice*] {
        if {[get_property $instance ref_name] eq "lsic_slice"} {
            lappend slices [get_full_name $instance]
        }
    }
    if {[llength $slices] != 8} {
        fail "found [llength $slices] slice instances, expected 8"
    }
}

# ===================================================================
# Parasitics
# ===================================================================

# The slice's SPEF is read once for every instance, under its path.
if {$level eq "lsic_top"} {
    read_spef [readable $::env(FLAT_TOP_SPEF)]
    foreach slice $slices {
        read_spef -path $slice [readable $::env(FLAT_SLICE_SPEF)]
    }
} else {
    read_spef [readable $::env(FLAT_SLICE_SPEF)]
}
log_end

# Any warning while the inputs or the SDC are read fails, a net of the
# SPEF or a name of the SDC that matches nothing above all.
proc clean_log {path what} {
    set file [open $path]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
    close $file
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings in $what, first: [lindex $warnings 0]"
    }
}
clean_log $out/inputs.log "the libraries, netlists and parasitics"

# ===================================================================
# Constraints
# ===================================================================

# The top's budgets count from its own registers, as in its sign-off
# run, where the slices are timing models. The slices' registers are
# hidden from the mean clock arrival while the SDC is read.
if {$level eq "lsic_top"} {
    rename ::sta::all_registers ::sta::all_registers_flat
    proc ::sta::all_registers {args} {
        set found {}
        foreach object [::sta::all_registers_flat {*}$args] {
            if {![string match u_slice* [get_full_name $object]]} {
                lappend found $object
            }
        }
        return $found
    }
}

# The top's scan exceptions stand in a file of their own, read after
# its SDC, as sign-off reads them.
set sdc constraints/$level.sdc
if {$level eq "lsic_top"} {
    lappend sdc constraints/lsic_top_scan.sdc
}
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
log_begin $out/sdc.log
foreach file $sdc {
    source [readable $file]
}
log_end

if {$level eq "lsic_top"} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_flat ::sta::all_registers
}

clean_log $out/sdc.log $sdc

# ===================================================================
# OCV and clocks
# ===================================================================

# Sign-off's derates. The fakeram views exist at the typical corner
# only, so they take 10%. The top's SDC has no fakeram line, as the
# memories are inside the slices.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ===================================================================
# Annotation
# ===================================================================

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    fail "cannot read $out/annotation.rpt"
}

# A driver without loads has no net in the SPEF and is let pass.
set unannotated {}
foreach name $listed {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "cannot find driver $name of $out/annotation.rpt"
    }
    if {$net eq ""} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial > 0} {
    fail "[llength $unannotated] loaded and $partial partially annotated drivers without parasitics, in $out/annotation.rpt"
}

# Time the design once before any pin is queried: an arrival property
# read before the first search crashes OpenSTA.
worst_slack -max

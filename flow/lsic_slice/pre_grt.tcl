# -------------------------------------------------------------------
# pre_grt.tcl  Slew repair and routing layers before global route
# -------------------------------------------------------------------

# Slew repair on the restitched chains
# The chains are stitched again by clock leaf after the tree, and in
# run S10 some scan inputs were left on 100 um wires at 730 ps of slew.
# The repair runs here, in a new session: in the clock tree step, after
# the netlist edits, repair_design stopped with a segmentation fault.
# Placement parasitics miss the detours of routed wires: in run S12 ten
# hold buffers that drive install_data wires across the channels were
# at 38 fF against a limit of 23 once routed, and 509 pins broke the slew
# limit at the slow corner. The repair keeps margin on both.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 30
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] grt_layers.tcl]

# ===================================================================
# Clock root wires across the bank row
# ===================================================================

# The fakeram views block M1 to M4 over the banks, so a root wire from
# channel B to a second-level buffer across the bank row turns through
# the south band. The tree builder balanced such a branch as a straight
# wire: on run S29's global route its registers were clocked 97 to 115 ps
# after the other three branches at the fast corner. A repeater in the
# south band below the root takes about 37 ps off that wire.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set root     [$block findInst clkbuf_0_clk_core]
set banks    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [$inst getBBox]
    }
}
set row_low  [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
lassign [$root getLocation] root_x root_y
set loads {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y <= $row_low || $y >= ($row_low + $row_high) / 2} {
        continue
    }
    foreach box $banks {
        if {[$box xMin] > min($x, $root_x) && [$box xMax] < max($x, $root_x)} {
            lappend loads [$inst getName]/A
            break
        }
    }
}
set band_y [expr {$row_low / 2.0 / $dbu}]
foreach load $loads {
    insert_buffer -buffer_cell [[$root getMaster] getName] -load_pins [list $load] \
        -location [list [expr {$root_x / double($dbu)}] $band_y] \
        -buffer_name clock_root_repeater_ -net_name clock_root_repeater_net_
    puts "Clock repeater in the south band for $load"
}
if {[llength $loads]} {
    detailed_placement
    check_placement -verbose
}

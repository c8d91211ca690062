# -------------------------------------------------------------------
# clock_report.tcl  Clock arrival by tap group, one corner
# -------------------------------------------------------------------

# Run once for each corner, with CORNERS naming only that one, because
# a session with several corners mixes their generated clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_FLOW)/clock_groups.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 7330 "clock report: name one corner in CORNERS, not $corner"
}
if {![file exists $::env(TOP_CLOCK_DB)]} {
    utl::error FLW 7331 "clock report: no database $::env(TOP_CLOCK_DB)"
}
read_db $::env(TOP_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# The finished top's own extraction (6_final.spef beside 6_final.odb)
# where it exists, placement parasitics before.
set spef [file rootname $::env(TOP_CLOCK_DB)].spef
if {[file tail $::env(TOP_CLOCK_DB)] eq "6_final.odb"} {
    if {![file exists $spef]} {
        utl::error FLW 7332 "clock report: no parasitics $spef beside the finished top"
    }
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

set arrivals [group_arrivals [clock_taps] [slice_insertion]]

# ===================================================================
# Groups
# ===================================================================

set out [open $::env(REPORTS_DIR)/clock_groups_$corner.txt w]
puts $out "Clock arrival at the $corner corner, [file tail $::env(TOP_CLOCK_DB)], $parasitics"
puts $out [format "  %-10s %6s %9s %9s %9s" group sinks "mean ps" "min ps" "max ps"]
dict for {group scenes} $arrivals {
    lassign [dict get $scenes $corner] mean least greatest count
    puts $out [format "  %-10s %6d %9.1f %9.1f %9.1f" $group $count $mean $least $greatest]
}

# Joint mean, least and greatest of some groups.
proc joint {arrivals corner groups} {
    set sum   0.0
    set total 0
    set least 1e9
    set most -1e9
    foreach group $groups {
        lassign [dict get $arrivals $group $corner] mean low high count
        set sum   [expr {$sum + $mean * $count}]
        set total [expr {$total + $count}]
        set least [expr {min($least, $low)}]
        set most  [expr {max($most, $high)}]
    }
    return [list [expr {$sum / $total}] $least $most $total]
}

# ===================================================================
# Port registers and the crossing
# ===================================================================

# The port budgets count from the mean arrival at the port registers:
# the north stations at the core links and the L2 port at the south.
set registers [lsearch -all -inline -not -glob [dict keys $arrivals] slices*]
set core      [lsearch -all -inline -not -exact $registers axi]
lassign [joint $arrivals $corner $core] core_mean
lassign [joint $arrivals $corner {north l2 l2_gate}] mean least most count
puts $out ""
puts $out [format "  north stations and L2 port, %d registers" $count]
puts $out [format "    mean %.1f ps, from %+.1f to %+.1f ps about it" $mean [expr {$least - $mean}] [expr {$most - $mean}]]
puts $out [format "    mean of every clk_core register %.1f ps, %d to %d ps from it" $core_mean \
    [expr {round($least - $core_mean)}] [expr {round($most - $core_mean)}]]

lassign [joint $arrivals $corner {south l2 l2_gate}] south_mean
lassign [dict get $arrivals axi $corner] axi_mean
puts $out [format "  clk_axi registers %.1f ps, south band clk_core registers %.1f ps, difference %+.1f ps" \
    $axi_mean $south_mean [expr {$axi_mean - $south_mean}]]
close $out

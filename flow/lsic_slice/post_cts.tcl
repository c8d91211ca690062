# -------------------------------------------------------------------
# post_cts.tcl  Chains by clock leaf, port budgets, timing repair
# -------------------------------------------------------------------

# The SDC counts the port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. The flow has
# dropped SDC_FILE by this stage, so the SDC comes from BLOCK_SDC.
set ::clock_tree_built 1

# Memory clock pins, taken off in pre_cts.tcl, go to the nearest leaf
# net of the tree that their own clock net now roots, the leaf being a
# net that drives a clock pin of a cell whose master matches sink_pattern
# (registers, and for the move below also clock gates).
proc lsic_leaf_drivers {root_name {sink_pattern {^(SDF|DFF|DHL|DLL)}}} {
    set leaves {}
    set queue [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf  0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[regexp $sink_pattern $master]} {
                set leaf 1
            }
        }
        if {$leaf && $driver ne ""} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}
set block [ord::get_db_block]
foreach entry $::lsic_macro_clock_pins {
    lassign $entry inst_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [lsic_leaf_drivers $net_name] {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $net_name]
    }
    $iterm connect $best
    puts [format "Memory %-28s clock on %s, %.1f um from its driver" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
# The tree builder hangs a few registers on a leaf up to 94 um away, on
# the far side of the bank row, whose clock pins then broke the slew
# limit (183 ps, run S10). A register more than 30 um from its leaf
# driver moves to the nearest leaf of the same tree. So does a clock
# gate: in run S21 the gates of chunk queue ring 0 and of head0 hung on
# a leaf 54 um away across bank row, whose routed wire made their
# branches 280 ps later than the free registers at the fast corner and
# gave the slice's worst hold (-193 ps, 664 of its 825 failing
# endpoints), where the placement estimate had read 71 ps.
set far_limit [expr {30.0 * [$block getDbUnitsPerMicron]}]
set roots     [list clk_core]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set moved 0
foreach root $roots {
    if {$root ne "clk_core"} {
        set root [$root getName]
    }
    set leaves [lsic_leaf_drivers $root {^(SDF|DFF|DHL|DLL|ICG)}]
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $far_limit} {
                continue
            }
            set best $net
            foreach other $leaves {
                lassign $other other_net other_driver
                lassign [$other_driver getLocation] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $distance} {
                    set best     $other_net
                    set distance $other_distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
}
puts "Moved $moved registers and clock gates to a nearer leaf of their tree"

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement


# Setup and hold repair
# The port inputs and the macro pins need up to 80 ps of hold each. The
# platform bars the delay cells with its other fractional drives, so
# they are allowed for this repair only: one takes the place of about
# three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# Slack after repair
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

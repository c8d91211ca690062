# -------------------------------------------------------------------
# post_grt.tcl  Tap padding and timing repair on global route
# -------------------------------------------------------------------

source $::env(TOP_FLOW)/clock_groups.tcl

# The taps were padded on placement parasitics, which count each trunk
# segment as a straight M5 wire. In the crowded spine the router takes
# some of them three to four times that length (a 49 um segment routed
# as 194 um), and every group beyond such a segment then arrives up to
# 100 ps late. Against the L2 port's reference register, that broke
# hold at the north stations' core inputs on 1,276 endpoints. The early
# groups are therefore padded again here, on the routed trunk, before
# any timing repair.
set taps      [clock_taps]
set insertion [slice_insertion]
set balanced  [dict keys $taps]
if {![dict size $insertion]} {
    set balanced [lsearch -all -inline -not -glob $balanced slices*]
}
set pad_master $::env(TOP_PAD_BUFFER)

proc write_groups {file title arrivals} {
    puts $file $title
    puts $file [format "  %-10s %-5s %6s %9s %9s %9s" group scene sinks "mean ps" "min ps" "max ps"]
    dict for {group scenes} $arrivals {
        dict for {scene figures} $scenes {
            lassign $figures mean least greatest count
            puts $file [format "  %-10s %-5s %6d %9.1f %9.1f %9.1f" $group $scene $count $mean $least $greatest]
        }
    }
}

estimate_parasitics -global_routing
set arrivals [group_arrivals $taps $insertion]
set report   [open $::env(REPORTS_DIR)/clock_groups_grt.txt w]
write_groups $report "Before padding, global route parasitics" $arrivals

# ===================================================================
# Tap padding
# ===================================================================

# A detour is wire delay, which is the same at both corners, while a pad
# at the fast corner takes about half its slow delay. So no pad count
# balances both corners: each early tap gets the count that brings its
# group nearest the latest group at the worse of the two corners. Each
# round routes its pads before the next measurement.
#
# An incremental route that ends with overflow stops the flow. Repair
# buffers in the spine can leave a few overflowed gcells, which are
# left to the detailed router, so every incremental route here allows
# congestion and the last one reports it.
set corners {slow fast}
set target  [dict create]
foreach corner $corners {
    dict set target $corner [tcl::mathfunc::max {*}[lmap group $balanced {lindex [dict get $arrivals $group $corner] 0}]]
}
set pads  [dict create]
set steps [dict create]
foreach group $balanced {
    dict set steps $group [dict create slow $::env(TOP_PAD_STEP) fast [expr {$::env(TOP_PAD_STEP) / 2.0}]]
}

for {set round 1} {$round <= $::env(TOP_PAD_ROUNDS)} {incr round} {
    set added [dict create]
    foreach group $balanced {
        set best_count 0
        set best_error inf
        for {set count 0} {$count <= 8} {incr count} {
            set error 0.0
            foreach corner $corners {
                set deficit [expr {[dict get $target $corner] - [lindex [dict get $arrivals $group $corner] 0]}]
                set error   [expr {max($error, abs($deficit - $count * [dict get $steps $group $corner]))}]
            }
            if {$error < $best_error} {
                set best_error $error
                set best_count $count
            }
        }
        if {$best_count > 0} {
            dict set added $group $best_count
        }
    }
    if {![dict size $added]} {
        break
    }

    # insert_buffer legalizes its buffer at once, which crashes the
    # legalizer until it has run once in this session.
    global_route -start_incremental
    detailed_placement
    dict for {group count} $added {
        set tap [dict get $taps $group]
        lassign [$tap getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set index 0} {$index < $count} {incr index} {
            dict incr pads $group
            set name clock_route_pad_${group}_[dict get $pads $group]_
            insert_buffer -buffer_cell $pad_master -load_pins [list [$tap getName]/A] \
                -location $location -buffer_name $name -net_name $name
        }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion

    estimate_parasitics -global_routing
    set previous $arrivals
    set arrivals [group_arrivals $taps $insertion]
    dict for {group count} $added {
        foreach corner $corners {
            set gain [expr {[lindex [dict get $arrivals $group $corner] 0] - [lindex [dict get $previous $group $corner] 0]}]
            dict set steps $group $corner [expr {max(3.0, $gain / $count)}]
        }
    }
}
dict for {group count} $pads {
    puts [format "Clock tap %-10s padded on global route by %3d buffers" $group $count]
}
write_groups $report "After padding, global route parasitics" $arrivals
close $report

# ===================================================================
# Repair on global route parasitics
# ===================================================================

# The flow's own repair is skipped, because it would run before the
# padding. The delay cells are allowed for the timing repair only, as
# after the tree.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

# Slack after repair
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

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

# Each early tap gets the pads that bring its group nearest its goal,
# as after the tree: the latest clk_core register group at the corners
# of TOP_PAD_CORNERS, that plus TOP_SLICE_SKEW for the slices, and the
# south band at every corner for clk_axi. A detour is wire delay, which
# is the same at both corners, while a pad at the fast corner takes
# about 0.53 (RVT) or 0.65 (SLVT) of its slow delay. The pads' delays
# are measured on those placed after the tree. Each round routes its
# pads before the next measurement.
#
# An incremental route that ends with overflow stops the flow. Repair
# buffers in the spine can leave a few overflowed gcells, which are
# left to the detailed router, so every incremental route here allows
# congestion and the last one reports it.
#
# Global-route parasitics read clk_axi's chain of pads slower and the
# clk_core trunk faster than the extraction of the routed top: in run
# T12, padded here to within 3.5 ps of the south band, clk_axi reached
# its registers 36.6 ps (slow) and 33.8 ps (fast) before the south
# band's once routed. Its goal here lies TOP_AXI_ROUTE_BIAS later.
set ::axi_bias $::env(TOP_AXI_ROUTE_BIAS)
#
# The same extraction reads the trunk's far end slower still: in run
# T15, padded here to within 7 ps of the north stations, the L2 port's
# registers (in the south band) reached their clock 43.6 ps (slow) and
# 29.2 ps (fast) before the north stations' at sign-off, over the 30 ps
# about their mean that the port registers allow. The L2 port's goal
# here lies TOP_L2_ROUTE_BIAS later; its pads take about half that at
# the fast corner.
set ::l2_bias $::env(TOP_L2_ROUTE_BIAS)
set corners $::env(TOP_PAD_CORNERS)
set target  [dict create]
foreach corner $::env(CORNERS) {
    dict set target $corner [pad_target $arrivals $balanced $corner]
}
set tap_master    $::env(TOP_PAD_BUFFER)
set slvt_master   $::env(TOP_SLVT_PAD_BUFFER)
set defaults [dict create \
    $tap_master    [dict create slow $::env(TOP_PAD_STEP) fast [expr {$::env(TOP_PAD_STEP) * 0.53}]] \
    $slvt_master   [dict create slow $::env(TOP_SLVT_PAD_STEP) fast [expr {$::env(TOP_SLVT_PAD_STEP) * 0.65}]]]
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clock_pad_* [$inst getName]] && [dict exists $defaults $master]} {
        dict lappend placed $master [$inst getName]
    }
}
set steps [pad_steps $placed $defaults]
puts "Pad delays: $steps"

set pads [dict create]
for {set round 1} {$round <= $::env(TOP_PAD_ROUNDS)} {incr round} {
    set added [dict create]
    foreach group $balanced {
        set deficits [dict create]
        foreach corner [pad_scenes $group $corners] {
            set goal [pad_goal $group $corner $arrivals [dict get $target $corner]]
            dict set deficits $corner [expr {$goal - [lindex [dict get $arrivals $group $corner] 0]}]
        }
        set plan [dict filter [pad_plan $deficits $steps 12] value {[1-9]*}]
        if {[dict size $plan]} {
            dict set added $group $plan
        }
    }
    if {![dict size $added]} {
        break
    }

    # insert_buffer legalizes its buffer at once, which crashes the
    # legalizer until it has run once in this session.
    global_route -start_incremental
    detailed_placement
    dict for {group plan} $added {
        dict for {master count} $plan {
            add_pads [dict get $taps $group] $master $count clock_route_pad_$group
            dict incr pads $group $count
        }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion

    estimate_parasitics -global_routing
    set arrivals [group_arrivals $taps $insertion]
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
#
# Each legalization after a repair in run T17 moved 3,000 to 3,500
# cells, most in the slices' pin bands, where the spine is routed to
# capacity. The incremental route then took their nets around the
# full gcells, and setup fell from +3.5 to -3,301.4 ps (a row 1
# register's output at 128 fF). Cells that kept their master and
# place through a repair are locked while it is legalized, so that
# only new and resized cells move.
proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}

proc legalize_new_cells {before} {
    source $::env(TOP_FLOW)/new_cells.tcl
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # Held neighbours can leave a resized cell no legal site in a full
    # north station lane (DPL-0017 in run T19), so such a legalization
    # is done again with every cell free.
    set failed [catch {legalize_without_regions {*}$::env(TOP_LEGALIZE_ARGS)} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "Legalization with [llength $held] cells held failed: $message"
        legalize_without_regions {*}$::env(TOP_LEGALIZE_ARGS)
    } else {
        puts "Legalized with [llength $held] cells held in place"
    }
}

# The routed top's extraction read slews up to 1.6 times this stage's
# estimate: in run T20, after a repair here aimed 20 % below the limit
# (256 ps), 53 pins broke sign-off's 320 ps at the slow corner, the
# worst 413.5 ps at u_row3/_1687_/B. The repair here aims
# TOP_GRT_SLEW_MARGIN % below the limit.
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
set before [placed_cells]
global_route -start_incremental
repair_design_helper
legalize_new_cells $before
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
set before [placed_cells]
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper

# Sign-off's extraction read hold from the input ports about 22 ps worse
# than this stage (run T22: -21.6 ps at the fast corner on 69 endpoints,
# all from inputs, where the flow read +1.0 ps). Paths from the inputs
# are repaired again to TOP_INPUT_HOLD_MARGIN, with the paths from
# registers and slices set aside for that pass.
set launch_points [concat [all_registers] [get_cells -hierarchical -filter "ref_name == lsic_slice"]]
set_false_path -hold -from $launch_points
repair_timing -hold -hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
unset_path_exceptions -hold -from $launch_points
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
legalize_new_cells $before
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set routed [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Setup after the timing repair %.1f ps, after its route %.1f ps" $repaired $routed]

# In run T18 the incremental route after the timing repair took row 1's
# station nets around the full pin band (setup -5,757.7 ps), although
# only 312 cells had moved: the hold repair's trials rebuild hundreds
# of cells there, and each of their nets is routed again with every
# other net held. A route that loses more than TOP_GRT_REROUTE_LOSS
# against the repair is therefore done again whole. A whole route of
# T17's repaired top took over 70 minutes for 23 of 30 rounds, so this
# one stops after 5 and leaves any overflow to the detailed router.
if {$routed < $repaired - $::env(TOP_GRT_REROUTE_LOSS)} {
    global_route -allow_congestion -congestion_iterations 5 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
}

# Slack after repair
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

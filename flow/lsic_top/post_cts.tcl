# -------------------------------------------------------------------
# post_cts.tcl  Tap padding, port budgets and timing repair
# -------------------------------------------------------------------

source $::env(TOP_FLOW)/clock_groups.tcl

# ===================================================================
# Port budgets
# ===================================================================

# The SDC counts the port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. The flow has
# dropped SDC_FILE by this stage, so the SDC comes from BLOCK_SDC.
# The SDC is read before padding, because its drivers and loads move
# the taps' arrival by up to 20 ps.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# ===================================================================
# Tap padding
# ===================================================================

# The rows next to the split come off the trunk earlier than the two
# ends, the taps' trees differ in depth and clk_axi has no trunk. Buffers
# go in front of every tap whose sinks arrive early at the slow corner
# until all groups are within half a pad of the latest. A slice pair
# counts its clock pins plus the insertion of the slice's timing model.
# A model without a tree has an unbuffered clock pin of about 1 pF, so
# its slices are then left out.
estimate_parasitics -placement

set taps       [clock_taps]
set insertion  [slice_insertion]
set pad_master $::env(TOP_PAD_BUFFER)
set pads       [dict create]
set steps      [dict create]
set balanced   [dict keys $taps]
if {[dict size $insertion]} {
    puts "Slice clock insertion from the views: $insertion"
} else {
    puts "Slice views have no clock tree: slice taps are not balanced"
    set balanced [lsearch -all -inline -not -glob $balanced slices*]
}

# The target is the latest group before padding. A pad has the tap's
# own input, so the trunk's load does not change. The first pad of a
# group measures the pad delay, the next rounds fill whole pads short
# of the target, and the last pad goes in only if it ends nearer, so a
# group ends within about half a pad of the target.
set arrivals [group_arrivals $taps $insertion]
set target   [tcl::mathfunc::max {*}[lmap group $balanced {lindex [dict get $arrivals $group slow] 0}]]
for {set round 1} {$round <= $::env(TOP_PAD_ROUNDS)} {incr round} {
    set added [dict create]
    foreach group $balanced {
        set deficit [expr {$target - [lindex [dict get $arrivals $group slow] 0]}]
        if {[dict exists $steps $group]} {
            set ratio [expr {$deficit / [dict get $steps $group]}]
            set count [expr {$ratio < 1.5 ? round($ratio) : int($ratio)}]
        } else {
            set count [expr {$deficit > $::env(TOP_PAD_STEP) / 2.0 ? 1 : 0}]
        }
        if {$count < 1} {
            continue
        }
        set tap   [dict get $taps $group]
        lassign [$tap getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set index 0} {$index < $count} {incr index} {
            dict incr pads $group
            set name clock_pad_[regsub -all {[^A-Za-z0-9]+} $group _]_[dict get $pads $group]_
            insert_buffer -buffer_cell $pad_master -load_pins [list [$tap getName]/A] \
                -location $location -buffer_name $name -net_name $name
        }
        dict set added $group $count
    }
    if {![dict size $added]} {
        break
    }
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [group_arrivals $taps $insertion]
    dict for {group count} $added {
        set gain [expr {[lindex [dict get $arrivals $group slow] 0] - [lindex [dict get $previous $group slow] 0]}]
        dict set steps $group [expr {max(5.0, $gain / $count)}]
    }
}
dict for {group count} $pads {
    puts [format "Clock tap %-10s padded by %3d buffers" $group $count]
}

# A pad is about 30 ps at the slow corner. Each tap then takes the size
# that brings its group nearest the target, which trims a few more.
set trim [dict create]
foreach name $::env(TOP_TAP_TRIM_BUFFERS) {
    set master [[ord::get_db] findMaster $name]
    foreach group $balanced {
        [dict get $taps $group] swapMaster $master
    }
    estimate_parasitics -placement
    set arrivals [group_arrivals $taps $insertion]
    foreach group $balanced {
        set error [expr {abs([lindex [dict get $arrivals $group slow] 0] - $target)}]
        if {![dict exists $trim $group] || $error < [lindex [dict get $trim $group] 0]} {
            dict set trim $group [list $error $master]
        }
    }
}
dict for {group best} $trim {
    [dict get $taps $group] swapMaster [lindex $best 1]
    puts [format "Clock tap %-10s %s, %.1f ps from the target" $group [[lindex $best 1] getName] [lindex $best 0]]
}
estimate_parasitics -placement

# ===================================================================
# Arrival by group
# ===================================================================

set report [open $::env(REPORTS_DIR)/clock_groups_cts.txt w]
puts $report [format "%-10s %-5s %6s %9s %9s %9s" group scene sinks "mean ps" "min ps" "max ps"]
dict for {group scenes} [group_arrivals $taps $insertion] {
    dict for {scene figures} $scenes {
        lassign $figures mean least greatest count
        puts $report [format "%-10s %-5s %6d %9.1f %9.1f %9.1f" $group $scene $count $mean $least $greatest]
    }
}
close $report

# ===================================================================
# Setup and hold repair
# ===================================================================

# Hold on the shift paths and at the slices' pins takes many buffers.
# The platform bars the delay cells with its other fractional drives,
# so they are allowed for this repair only.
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

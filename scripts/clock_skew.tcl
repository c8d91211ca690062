# -------------------------------------------------------------------
# clock_skew.tcl  Insertion delay and skew by register group
# -------------------------------------------------------------------

set check "clock-skew $::env(FLAT_LEVEL) $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_session.tcl]
if {$clocks ne "propagated"} {
    fail "ideal clocks have no insertion delay"
}

# ===================================================================
# Limits
# ===================================================================

# Largest distance of a member's arrival from the mean of the reference
# group, in ps. The port registers' 30 ps is the specification's only
# skew rule; the other groups are reported without a limit.
#   level      group          reference     limit
set limits {
    lsic_top   port           port          30.0
}
if {[info exists ::env(SKEW_LIMITS)]} {
    set limits $::env(SKEW_LIMITS)
}

# ===================================================================
# Clock pins by group
# ===================================================================

# Each sink's arrival is midway between its early and late arrival of
# the rising edge, as the mean arrival of the port budgets is taken.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $pin_clocks 0]]
    if {$level eq "lsic_slice"} {
        dict lappend groups registers $pin
        continue
    }
    if {[regexp {^(u_slice\d)/} $name -> slice]} {
        dict lappend groups $slice $pin
        continue
    }
    dict lappend groups $clock $pin
    if {[string match u_north* $name]} {
        dict lappend groups north $pin
        dict lappend groups port  $pin
    } elseif {[string match u_l2_port/* $name]} {
        dict lappend groups l2_port $pin
        dict lappend groups port    $pin
    }
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    dict lappend groups memories [get_pins [get_full_name $memory]/clk]
}

# ===================================================================
# Report
# ===================================================================

set means [dict create]
dict for {group pins} $groups {
    set times [lmap pin $pins {arrival $pin}]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set failures {}
puts [format "skew %-10s %-4s %-10s registers %5d" $level $corner unclocked $unclocked]
set report [open $out/clock_skew.txt w]
dict for {group pins} $groups {
    set times [lmap pin $pins {arrival $pin}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean    [dict get $means $group]
    set line [format "skew %-10s %-4s %-10s sinks %5d min_ps %7.1f mean_ps %7.1f max_ps %7.1f skew_ps %6.1f" \
        $level $corner $group [llength $pins] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    foreach {limit_level limit_group reference limit} $limits {
        if {$limit_level ne $level || $limit_group ne $group} {
            continue
        }
        if {![dict exists $means $reference]} {
            fail "reference group $reference of $group has no sinks"
        }
        set centre [dict get $means $reference]
        set distance [expr {max($maximum - $centre, $centre - $minimum)}]
        append line [format " from_%s_mean_ps %6.1f limit_ps %5.1f" $reference $distance $limit]
        if {$distance > $limit} {
            lappend failures [format "%s %.1f ps from the %s mean, limit %.1f" $group $distance $reference $limit]
        }
    }
    puts $line
    puts $report $line
}
close $report

foreach {limit_level limit_group reference limit} $limits {
    if {$limit_level eq $level && ![dict exists $groups $limit_group]} {
        fail "group $limit_group has no sinks"
    }
}

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "PASS $check"

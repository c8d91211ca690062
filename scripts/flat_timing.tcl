# -------------------------------------------------------------------
# flat_timing.tcl  Flat setup, hold and slice port budgets
# -------------------------------------------------------------------

set check "flat-timing $::env(FLAT_LEVEL) $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_session.tcl]

set failures {}

# ===================================================================
# Setup and hold
# ===================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "flat %-10s %-5s %-4s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
    $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
    lappend failures [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend failures [format "hold %.1f ps" $hold_wns]
}

# The slice's constraints as read, port by port, for the budget check
# of the flat run.
if {$level eq "lsic_slice"} {
    write_sdc -no_timestamp -digits 4 $out/constraints.sdc
}

# ===================================================================
# Slice port budgets in each placed context
# ===================================================================

# Budgets: the slice's own input and output delays, from its session's
# constraints.sdc in the same mode and corner.
if {$level eq "lsic_top" && [info exists ::env(FLAT_BUDGETS)]} {
    set budgets [dict create]
    set uncertainty [dict create]
    set file [open [readable $::env(FLAT_BUDGETS)]]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay } $line]} {
            if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{clk_core\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
                      $line -> direction value side port]} {
                fail "cannot read budget line: $line"
            }
            dict set budgets $port $direction $side $value
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) clk_core$} $line -> side value]} {
            dict set uncertainty $side $value
        }
    }
    close $file
    if {[dict size $budgets] == 0 || [dict size $uncertainty] != 2} {
        fail "no port budgets or clock uncertainty in $::env(FLAT_BUDGETS)"
    }

    set period [get_property [get_clocks clk_core] period]

    # Slice registers' clock arrival in each context. With ideal clocks
    # it is zero, and a clock pin's arrival property then reads the
    # untreed net as if it were data.
    set late  [dict create]
    set early [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
            if {$clocks eq "ideal"} {
                dict lappend late  $slice 0.0
                dict lappend early $slice 0.0
            } else {
                dict lappend late  $slice [get_property $pin arrival_max_rise]
                dict lappend early $slice [get_property $pin arrival_min_rise]
            }
        }
    }

    # Outside time used at each port, from the slice registers' mean
    # clock arrival: late for launch and early for capture, as the
    # reference pin is timed in the slice's own run. The model driver's
    # delay is not credited, so inputs read a little long.
    set table [open $out/port_budgets.tsv w]
    puts $table "instance\tport\tdirection\tsetup_used_ps\tsetup_budget_ps\thold_used_ps\thold_budget_ps"
    foreach slice $slices {
        if {![dict exists $late $slice]} {
            fail "$slice has no registers"
        }
        set count      [llength [dict get $late $slice]]
        set late_mean  [expr {[tcl::mathop::+ {*}[dict get $late $slice]] / $count}]
        set early_mean [expr {[tcl::mathop::+ {*}[dict get $early $slice]] / $count}]

        set worst [dict create input_setup 1e9 input_hold 1e9 output_setup 1e9 output_hold 1e9]
        set over {}
        set unreached 0
        dict for {port sides} $budgets {
            # Inputs are measured at their loads inside the slice,
            # outputs at their drivers.
            set direction [expr {[dict exists $sides input] ? "input" : "output"}]
            set setup_used -1e9
            set hold_used  1e9
            foreach pin [get_pins -of_objects [get_nets $slice/$port]] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
                    continue
                }
                foreach edge {rise fall} {
                    set arrival_max [get_property $pin arrival_max_$edge]
                    set arrival_min [get_property $pin arrival_min_$edge]
                    if {abs($arrival_max) > 1e8 || abs($arrival_min) > 1e8} {
                        continue
                    }
                    if {$direction eq "input"} {
                        set setup_used [expr {max($setup_used, $arrival_max - $late_mean)}]
                        set hold_used  [expr {min($hold_used,  $arrival_min - $early_mean)}]
                    } else {
                        set required_max [expr {$arrival_max + [get_property $pin slack_max_$edge]}]
                        set required_min [expr {$arrival_min - [get_property $pin slack_min_$edge]}]
                        set setup_used [expr {max($setup_used, $period + $early_mean - [dict get $uncertainty setup] - $required_max)}]
                        set hold_used  [expr {min($hold_used,  $late_mean + [dict get $uncertainty hold] - $required_min)}]
                    }
                }
            }

            # A port under case analysis, or one without a timed path
            # in this mode, has no arrival.
            if {abs($setup_used) > 1e8 || abs($hold_used) > 1e8} {
                incr unreached
                continue
            }
            set setup_budget [dict get $sides $direction max]
            set hold_budget  [dict get $sides $direction min]
            puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $slice $port $direction \
                $setup_used $setup_budget $hold_used $hold_budget]
            dict set worst ${direction}_setup [expr {min([dict get $worst ${direction}_setup], $setup_budget - $setup_used)}]
            dict set worst ${direction}_hold  [expr {min([dict get $worst ${direction}_hold], $hold_used - $hold_budget)}]
            if {$setup_used > $setup_budget || $hold_used < $hold_budget} {
                lappend over $port
            }
        }

        puts [format "ports %-9s %-5s %-4s input_setup_margin_ps %7.1f input_hold_margin_ps %7.1f output_setup_margin_ps %7.1f output_hold_margin_ps %7.1f over %d untimed %d" \
            $slice $mode $corner {*}[dict values $worst] [llength $over] $unreached]
        if {[llength $over]} {
            lappend failures "$slice: [llength $over] ports over budget, first [lindex $over 0]"
        }
    }
    close $table
}

# ===================================================================
# Verdict
# ===================================================================

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "PASS $check"

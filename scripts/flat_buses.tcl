# -------------------------------------------------------------------
# flat_buses.tcl  Flat setup slack of each spine bus
# -------------------------------------------------------------------

# Runs in the flat session of the top (flat_session.tcl: both final
# netlists, each slice's SPEF under its instance), one mode and corner.
# Each bus is found from its launch and capture registers' names, as
# scripts/bus_plan.tcl finds it on the placed top, and its worst setup
# slack over the four rows is printed. The two slice hops are timed
# through the slices' own pins. A bus with no timed path fails.

set check "flat-buses $::env(FLAT_LEVEL) $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_session.tcl]
if {$level ne "lsic_top"} {
    fail "the spine buses are the top's"
}

# Registers with their full names, once; the slices' own are left out.
set registers {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![string match u_slice* $name]} {
        lappend registers [list $name $register]
    }
}
proc registers {pattern} {
    set found {}
    foreach entry $::registers {
        if {[regexp $pattern [lindex $entry 0]]} {
            lappend found [lindex $entry 1]
        }
    }
    return $found
}
proc slice_pins {slice direction} {
    get_pins -quiet -filter "direction == $direction" $slice/*
}

# bus -> list of {from to through} for each row
set legs [dict create]
for {set row 0} {$row < 4} {incr row} {
    set west [expr {2 * $row}]
    set east [expr {$west + 1}]
    set pair "^u_north($west|$east)/"
    set station "^u_row$row/"
    dict lappend legs "core request"    [list [registers "${pair}req_(valid|addr|tag|seq)"] [registers $station] {}]
    dict lappend legs "response credit" [list [registers "${pair}rsp_credit"] [registers $station] {}]
    dict lappend legs "core response"   [list [registers "${station}rsp_"] [registers $pair] {}]
    dict lappend legs "request credit"  [list [registers "${station}req_credit"] [registers $pair] {}]
    dict lappend legs "fill request"    [list [registers "${station}held_(full|addr|kind|buffer)"] \
                                              [registers {^u_(arbiter|l2_port)/}] {}]
    dict lappend legs "fill grant"      [list [registers {^u_arbiter/grant_held}] [registers $station] {}]
    dict lappend legs "fill response"   [list [registers {^u_l2_port/response_(data|id|beat|error)}] \
                                              [registers "${station}response_(data|buffer|kind|beat|error)"] {}]
    dict lappend legs "fill valid"      [list [registers {^u_l2_port/response_}] \
                                              [registers "${station}response_valid"] {}]
    dict lappend legs "controls"        [list [registers {^u_control/(enable|invalidate)}] \
                                              [registers "${station}(enable|invalidate)"] {}]
    dict lappend legs "events"          [list [registers "${station}event_pulse"] [registers {^u_counters/}] {}]
    foreach slice [list u_slice$west u_slice$east] {
        dict lappend legs "station to slice" [list [registers $station] {} [slice_pins $slice input]]
        dict lappend legs "slice to station" [list {} [registers $station] [slice_pins $slice output]]
    }
}
dict lappend legs "core reset" [list [registers {^u_reset/spine_stage}] [registers {^u_(row|north)\d/reset_n}] {}]

set failures {}
foreach bus [dict keys $legs] {
    set worst 1e9
    set row_of_worst ""
    set row 0
    foreach leg [dict get $legs $bus] {
        lassign $leg from to through
        set arguments [list -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $from]} {
            lappend arguments -from $from
        }
        if {[llength $to]} {
            lappend arguments -to $to
        }
        if {[llength $through]} {
            lappend arguments -through $through
        }
        foreach path_end [find_timing_paths {*}$arguments] {
            set slack [get_property $path_end slack]
            if {$slack < $worst} {
                set worst $slack
                set row_of_worst $row
            }
        }
        incr row
    }
    if {$worst == 1e9} {
        lappend failures "$bus has no timed path"
        continue
    }
    # Rows: each row has one leg, the slice hops two, core reset one.
    if {$bus eq "core reset"} {
        set where "all rows"
    } elseif {[string match "*slice*" $bus]} {
        set where "row [expr {$row_of_worst / 2}]"
    } else {
        set where "row $row_of_worst"
    }
    puts [format "bus %-18s %-5s %-4s setup_wns_ps %8.1f %s" $bus $mode $corner $worst $where]
}
if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "PASS $check: [dict size $legs] buses timed"

# -------------------------------------------------------------------
# bus_plan.tcl  Spine bus figures of a placed top database
# -------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(BUS_PLAN_DB)]} {
    set database $::env(BUS_PLAN_DB)
}
read_db $database
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set report $::env(REPORTS_DIR)/bus_plan.txt
if {[info exists ::env(BUS_PLAN_REPORT)]} {
    set report $::env(BUS_PLAN_REPORT)
}
set out [open $report w]
puts $out "Bus plan figures of $database"

# ===================================================================
# Floorplan
# ===================================================================

set die [$block getDieArea]
puts $out [format "\nDie %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

set slice_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set slice_boxes [$inst getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
    }
}
if {[dict size $slice_boxes] != 8} {
    utl::error FLW 7301 "bus plan: found [dict size $slice_boxes] slices, expected 8"
}
puts $out "\nSlices (um)"
foreach name [lsort [dict keys $slice_boxes]] {
    puts $out [format "  %-9s %8.2f %8.2f %8.2f %8.2f  %s" $name {*}[dict get $slice_boxes $name]]
}
set spine_west [lindex [dict get $slice_boxes u_slice0] 2]
set spine_east [lindex [dict get $slice_boxes u_slice1] 0]
puts $out [format "Spine channel x %.2f to %.2f um, %.2f um wide" $spine_west $spine_east [expr {$spine_east - $spine_west}]]

# ===================================================================
# Station positions
# ===================================================================

# Flip-flops of each unit: count, bounding box and centre.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+?)/} [$inst getName] -> unit] && [string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend flops $unit [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
puts $out "\nStation and unit flip-flops (um)"
puts $out [format "  %-12s %6s %8s %8s %8s %8s %8s %8s" unit flops x_min y_min x_max y_max x_mean y_mean]
foreach unit [lsort -dictionary [dict keys $flops]] {
    set points [dict get $flops $unit]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts $out [format "  %-12s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $unit [llength $points] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ===================================================================
# Lanes from pin positions
# ===================================================================

# Top ports by lane: x range on the north or south edge.
set lanes [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
        utl::error FLW 7302 "bus plan: port $name is not placed"
    }
    if {[regexp {^core(\d)_(req|rsp)_} $name -> core kind]} {
        set lane "core$core $kind"
        if {$name eq "core${core}_req_credit"} {
            set lane "core$core req"
        } elseif {$name eq "core${core}_rsp_credit"} {
            set lane "core$core rsp"
        }
    } elseif {[regexp {^(l2_req|l2_rsp|axi_a?[wr]|axi_b)} $name -> prefix]} {
        set lane [dict get {l2_req "L2 request" l2_rsp "L2 response" axi_aw "AXI write" axi_w "AXI write" \
            axi_b "AXI write" axi_ar "AXI read" axi_r "AXI read"} $prefix]
    } else {
        set lane "clock, reset, test"
    }
    dict lappend lanes $lane [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts $out "\nTop pin lanes (um)"
puts $out [format "  %-20s %5s %8s %8s %8s" lane pins x_from x_to y]
foreach lane [lsort -dictionary [dict keys $lanes]] {
    set points [dict get $lanes $lane]
    set xs [lmap point $points {lindex $point 0}]
    puts $out [format "  %-20s %5d %8.2f %8.2f %8.2f" $lane [llength $points] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [lindex $points 0 1]]
}

# Slice pins by lane: y range on the spine edge, from the slice's south
# edge, the same for all eight slices.
set slice_master [[$block findInst u_slice0] getMaster]
set slice_lanes [dict create]
foreach mterm [$slice_master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    regexp {^(core_req|core_rsp|fill_req|fill_rsp|cfg|evt|scan|test|rst|clk)} $name -> prefix
    set lane [dict get {core_req "core request" core_rsp "core response" fill_req "fill request" \
        fill_rsp "fill response" cfg controls rst controls evt events scan scan test scan clk clock} $prefix]
    if {$name eq "core_req_credit"} {
        set lane "core request"
    } elseif {$name eq "core_rsp_credit"} {
        set lane "core response"
    }
    dict lappend slice_lanes $lane [list $y $layer]
}
puts $out "\nSlice spine-edge lanes (um from the slice's south edge)"
puts $out [format "  %-14s %5s %8s %8s  %s" lane pins y_from y_to layer]
foreach lane [dict keys $slice_lanes] {
    set points [dict get $slice_lanes $lane]
    set ys [lmap point $points {lindex $point 0}]
    puts $out [format "  %-14s %5d %8.2f %8.2f  %s" $lane [llength $points] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [lsort -unique [lmap point $points {lindex $point 1}]]]
}

# ===================================================================
# Spine runs: repeaters and spacing
# ===================================================================

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {term dbu} {
    if {[catch {$term getAvgXY} xy] || ![lindex $xy 0]} {
        set xy [$term getFirstPinLocation]
    }
    return [list [expr {[lindex $xy 1] / $dbu}] [expr {[lindex $xy 2] / $dbu}]]
}

# Follows one driver through buffers and inverters to every other
# input pin it reaches. Each sink comes with the chain of cells between.
proc trace_forward {driver} {
    set found {}
    set stack [list [list $driver {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] pin chain
        set stack [lrange $stack 0 end-1]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[$sink getMTerm] getName] in {SI SE}} {
                continue
            }
            set inst [$sink getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend stack [list [output_of $inst] [concat $chain [list $sink [output_of $inst]]]]
            } else {
                lappend found [list $sink $chain]
            }
        }
    }
    return $found
}

# Follows an input pin back through buffers and inverters to its driver.
proc trace_back {sink} {
    set driver [[$sink getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set driver [[$iterm getNet] getFirstOutput]
            }
        }
    }
    return $driver
}

# A repeater is a buffer that the resizer added, named by it rather than
# by synthesis, whose cells end in _<number>_.
proc is_repeater {inst} {
    return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![regexp {/?_\d+_$} [$inst getName]]}]
}

set bus_repeaters [dict create]
set bus_rows      {}

# One leg of a bus in one row: launch pins, the unit that captures, and
# the timing paths between them.
proc measure {bus row drivers target from to} {
    upvar dbu dbu out out bus_repeaters bus_repeaters bus_rows bus_rows
    set bits 0
    set sinks 0
    set repeater_counts {}
    set distances {}
    set lengths {}
    set spacings {}
    set longest 0.0
    foreach driver $drivers {
        set reached 0
        foreach item [trace_forward $driver] {
            lassign $item sink chain
            if {![regexp $target [[$sink getInst] getName]]} {
                continue
            }
            set reached 1
            incr sinks
            set points [list [location $driver $dbu]]
            set count 0
            for {set i 0} {$i < [llength $chain]} {incr i 2} {
                set inst [[lindex $chain $i] getInst]
                lappend points [location [lindex $chain $i] $dbu] [location [lindex $chain $i+1] $dbu]
                if {[is_repeater $inst]} {
                    incr count
                    lassign [location [lindex $chain $i] $dbu] x y
                    dict set bus_repeaters $bus [$inst getName] [list $x $y [[$inst getMaster] getName]]
                }
            }
            lappend points [location $sink $dbu]
            set length 0.0
            for {set i 0} {$i + 1 < [llength $points]} {incr i 2} {
                lassign [lindex $points $i] x0 y0
                lassign [lindex $points $i+1] x1 y1
                set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                set length  [expr {$length + $segment}]
                set longest [expr {max($longest, $segment)}]
            }
            lassign [lindex $points 0] x0 y0
            lassign [lindex $points end] x1 y1
            lappend distances [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            lappend lengths $length
            lappend repeater_counts $count
            lappend spacings [expr {$length / ($count + 1)}]
        }
        incr bits $reached
    }
    if {!$bits} {
        utl::error FLW 7303 "bus plan: $bus in row $row reaches no pin of $target"
    }

    set ends [find_timing_paths -from $from -to $to -scenes slow -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        utl::error FLW 7304 "bus plan: no timed path for $bus in row $row"
    }
    set worst 1e9
    foreach path_end $ends {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }

    set mean [list apply {{values} {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}}]
    puts $out [format "  %-18s %3s %5d %5d %8.1f %8.1f %4d %4d %6.2f %8.1f %8.1f %8.1f" $bus $row $bits $sinks \
        [{*}$mean $distances] [{*}$mean $lengths] \
        [tcl::mathfunc::min {*}$repeater_counts] [tcl::mathfunc::max {*}$repeater_counts] [{*}$mean $repeater_counts] \
        [{*}$mean $spacings] $longest $worst]
    lappend bus_rows $bus
}

proc drivers_of {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found [output_of $inst]
        }
    }
    return $found
}

puts $out "\nSpine runs and slice hops, setup at the slow corner with placement parasitics"
puts $out "  length is the driver-to-sink Manhattan sum over every wire; spacing is length / (repeaters + 1)"
puts $out [format "  %-18s %3s %5s %5s %8s %8s %4s %4s %6s %8s %8s %8s" bus row bits sinks \
    distance length rmin rmax rmean spacing longest "WNS (ps)"]

for {set row 0} {$row < 4} {incr row} {
    set west [expr {2 * $row}]
    set east [expr {$west + 1}]
    set pair "u_north($west|$east)"

    # core links, north station to row station and back
    measure "core request" $row [drivers_of "^$pair/req_(valid|addr|tag|seq)"] "^u_row$row/" \
        [get_cells "u_north$west/req_* u_north$east/req_*"] [get_cells u_row$row/*]
    measure "response credit" $row [drivers_of "^$pair/rsp_credit"] "^u_row$row/" \
        [get_cells "u_north$west/rsp_credit* u_north$east/rsp_credit*"] [get_cells u_row$row/*]
    measure "core response" $row [drivers_of "^u_row$row/rsp_"] "^$pair/" \
        [get_cells u_row$row/rsp_*] [get_cells "u_north$west/* u_north$east/*"]
    measure "request credit" $row [drivers_of "^u_row$row/req_credit"] "^$pair/" \
        [get_cells u_row$row/req_credit*] [get_cells "u_north$west/* u_north$east/*"]

    # fill request down to the arbiter, its grant back
    measure "fill request" $row [drivers_of "^u_row$row/held_(full|addr|kind|buffer)"] {^u_(arbiter|l2_port)/} \
        [get_cells "u_row$row/held_full* u_row$row/held_addr* u_row$row/held_kind* u_row$row/held_buffer*"] \
        [get_cells {u_arbiter/* u_l2_port/*}]
    measure "fill grant" $row [drivers_of {^u_arbiter/grant_held}] "^u_row$row/" \
        [get_cells u_arbiter/grant_held*] [get_cells u_row$row/*]

    # fill response, broadcast up the spine
    measure "fill response" $row [drivers_of {^u_l2_port/response_(data|id|beat|error)}] \
        "^u_row$row/response_(data|buffer|kind|beat|error)" \
        [get_cells u_l2_port/response_*] [get_cells u_row$row/response_*]
    set valid_drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_row$row/response_valid" [$inst getName]]} {
            lappend valid_drivers [trace_back [$inst findITerm D]]
        }
    }
    measure "fill valid" $row [lsort -unique $valid_drivers] "^u_row$row/(response_valid|u_fill_gate)" \
        [get_cells u_l2_port/response_*] [get_cells "u_row$row/response_valid* u_row$row/u_fill_gate/*"]

    # controls up, events down
    measure "controls" $row [drivers_of {^u_control/(enable|invalidate)}] "^u_row$row/(enable|invalidate)" \
        [get_cells {u_control/enable* u_control/invalidate*}] [get_cells u_row$row/*]
    measure "events" $row [drivers_of "^u_row$row/event_pulse"] {^u_counters/} \
        [get_cells u_row$row/event_pulse*] [get_cells u_counters/*]

    # hops between the row station and its two slices
    foreach slice [list $west $east] {
        measure "station to slice" $row [drivers_of "^u_row$row/(req_|rsp_credit|held_empty|response_|enable|invalidate|reset_n)"] "^u_slice$slice\$" \
            [get_cells u_row$row/*] [get_cells u_slice$slice]
        set slice_outputs {}
        foreach iterm [[[ord::get_db_block] findInst u_slice$slice] getITerms] {
            if {[$iterm isOutputSignal] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
                lappend slice_outputs $iterm
            }
        }
        measure "slice to station" $row $slice_outputs "^u_row$row/" [get_cells u_slice$slice] [get_cells u_row$row/*]
    }
}

# core reset, one register in the south band to every station
measure "core reset" all [drivers_of {^u_reset/spine_stage}] {^u_(row|north)\d/reset_n} \
    [get_cells u_reset/spine_stage*] [get_cells {u_row*/reset_n* u_north*/reset_n*}]

# ===================================================================
# Repeaters of each bus
# ===================================================================

# A repeater shared by the rows of a broadcast bus counts once. The x
# range shows the lane that the bus takes through the spine channel.
puts $out "\nRepeaters by bus"
puts $out [format "  %-18s %6s %8s %8s %8s %8s  %s" bus cells x_min x_max in_spine outside cells_used]
foreach bus [lsort -unique $bus_rows] {
    if {![dict exists $bus_repeaters $bus]} {
        puts $out [format "  %-18s %6d" $bus 0]
        continue
    }
    set cells [dict get $bus_repeaters $bus]
    set xs [lmap {name value} $cells {lindex $value 0}]
    set inside 0
    set kinds [dict create]
    dict for {name value} $cells {
        set x [lindex $value 0]
        if {$x >= $spine_west && $x <= $spine_east} {
            incr inside
        }
        regsub {_ASAP7_75t_\w+$} [lindex $value 2] {} kind
        dict incr kinds $kind
    }
    puts $out [format "  %-18s %6d %8.2f %8.2f %8d %8d  %s" $bus [dict size $cells] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $inside [expr {[dict size $cells] - $inside}] \
        [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]]
}
close $out
puts "Bus plan figures written to $report"

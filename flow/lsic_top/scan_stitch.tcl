# -------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by slice, with lockup latches
# -------------------------------------------------------------------

# Chain k runs from scan_in[k] through an eighth of each south band
# clock branch, north station k and the half of row station k/2 beside
# slice k, then into slice k's first chain. The RTL strings the
# slice's four chains to scan_out[k]. Run after clock_trunk.tcl, since
# the branches are told apart by their clock tap.

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set chains 8
set ::scan_lockup_master [[ord::get_db] findMaster $::env(TOP_LOCKUP_LATCH)]
if {$::scan_lockup_master eq "NULL"} {
    utl::error FLW 7300 "scan stitch: no master $::env(TOP_LOCKUP_LATCH)"
}

# Clock tap that drives a clock pin, through clock gates and buffers.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[regexp {^clock_tap_(\w+)$} [$driver getName] -> branch]} {
            return $branch
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 7301 "scan stitch: clock of [[$iterm getInst] getName] reaches no clock tap"
}

# The net behind a port's input buffer, or the port's own net.
proc port_load_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# The net that drives this one through buffers.
proc upstream_net {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Serpentine over vertical bands of 5 um. Items are {payload x y}.
proc serpentine {items} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 1] / 5.0)}] $item
    }
    set order {}
    set southward 0
    foreach band [lsort -integer [dict keys $bands]] {
        set column [lsort -real -index 2 [dict get $bands $band]]
        if {$southward} {
            set column [lreverse $column]
        }
        lappend order {*}[lmap item $column {lindex $item 0}]
        set southward [expr {!$southward}]
    }
    return $order
}

# A lockup latch after a flip-flop, on its clock net and open while that
# clock is low, so that the next branch samples the old value.
proc add_lockup {chain flop net} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst scan_lockup_${chain}_$index] ne "NULL"} {
        incr index
    }
    set name  scan_lockup_${chain}_$index
    set latch [odb::dbInst_create $block $::scan_lockup_master $name]
    set box   [$flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set output [odb::dbNet_create $block ${name}_Q]
    [$latch findITerm Q] connect $output
    return $output
}

# ===================================================================
# Slice chains in the netlist
# ===================================================================

# Slice k's chains must run in series from scan_in[k] to scan_out[k].
for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [$block findInst u_slice$chain]
    set from  [upstream_net [[$slice findITerm {scan_in[0]}] getNet]]
    if {$from eq "NULL" || [$from getName] ne [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]} {
        utl::error FLW 7302 "scan stitch: u_slice$chain/scan_in\[0\] is not driven by scan_in\[$chain\]"
    }
    for {set index 0} {$index < 3} {incr index} {
        set out [[$slice findITerm "scan_out\[$index\]"] getNet]
        set in  [upstream_net [[$slice findITerm "scan_in\[[expr {$index + 1}]\]"] getNet]]
        if {$out eq "NULL" || $out ne $in} {
            utl::error FLW 7303 "scan stitch: u_slice$chain/scan_out\[$index\] does not drive its scan_in\[[expr {$index + 1}]\]"
        }
    }
    set last [upstream_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$last ne [[$slice findITerm {scan_out[3]}] getNet]} {
        utl::error FLW 7304 "scan stitch: u_slice$chain/scan_out\[3\] does not drive scan_out\[$chain\]"
    }
}

# ===================================================================
# Flip-flops by share and clock branch
# ===================================================================

# A synchronizer's two stages stay one item, first stage ahead, so that
# the first stage only ever feeds its own second stage.
set items [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match */second_stage* $name]} {
        continue
    }
    set flops [list $inst]
    if {[string match */first_stage* $name]} {
        set second [$block findInst [string map {first_stage second_stage} $name]]
        if {$second eq "NULL"} {
            utl::error FLW 7305 "scan stitch: no second stage beside $name"
        }
        lappend flops $second
    }
    set box    [$inst getBBox]
    set branch [clock_branch [$inst findITerm CLK]]
    set item   [list $flops [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[regexp {^u_north(\d)/} $name -> core]} {
        dict lappend items north$core $item
    } elseif {[regexp {^u_row\d/} $name]} {
        dict lappend items $branch $item
    } else {
        dict lappend items south:$branch $item
    }
}

# Each row branch splits at its median x, the west half to the even
# slice. Each south branch is cut into eight strips of equal count.
set share [dict create]
dict for {key list} $items {
    set list [lsort -real -index 1 $list]
    set count [llength $list]
    if {[regexp {^row(\d)(_gate)?$} $key -> row]} {
        set half [expr {$count / 2}]
        dict lappend share [expr {2 * $row}]     [list $key [lrange $list 0 $half-1]]
        dict lappend share [expr {2 * $row + 1}] [list $key [lrange $list $half end]]
    } elseif {[regexp {^south:(\w+)$} $key -> branch]} {
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $count / $chains}]
            set last  [expr {($chain + 1) * $count / $chains - 1}]
            dict lappend share $chain [list $branch [lrange $list $first $last]]
        }
    } elseif {[regexp {^north(\d)$} $key -> core]} {
        dict lappend share $core [list north $list]
    } else {
        utl::error FLW 7306 "scan stitch: flip-flops on clock branch $key"
    }
}

# ===================================================================
# Chains
# ===================================================================

# Segments follow the branches from the scan_in pins in the south up
# to the slice: clk_axi first, then the south band, the north station
# and the row station.
set order {axi south l2 l2_gate north row0 row0_gate row1 row1_gate row2 row2_gate row3 row3_gate}
set report  [open $::env(REPORTS_DIR)/scan_chains.txt w]
set vacated {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set segments [lsort -command [list apply {{order a b} {
        expr {[lsearch -exact $order [lindex $a 0]] - [lsearch -exact $order [lindex $b 0]]}
    }} $order] [dict get $share $chain]]

    set net   [port_load_net "scan_in\[$chain\]"]
    set count 0
    set text  {}
    foreach segment $segments {
        lassign $segment branch list
        if {![llength $list]} {
            continue
        }
        if {$count} {
            set net [add_lockup $chain $previous $net]
            incr latches
        }
        set flops [concat {*}[serpentine $list]]
        foreach flop $flops {
            set si [$flop findITerm SI]
            lappend vacated [[$si getNet] getName]
            $si disconnect
            $si connect $net
            set net      [[$flop findITerm QN] getNet]
            set previous $flop
            incr count
        }
        lappend text "$branch [llength $flops]"
    }

    # Into the slice, which hangs on a clock tap of its own.
    set net [add_lockup $chain $previous $net]
    incr latches
    set slice [[$block findInst u_slice$chain] findITerm {scan_in[0]}]
    $slice disconnect
    $slice connect $net
    puts $report [format "chain %d  %4d flip-flops  %s  u_slice%d" $chain $count [join $text ", "] $chain]
    puts [format "Scan chain %d: %d flip-flops (%s), then u_slice%d" $chain $count [join $text ", "] $chain]
}
puts $report "lockup latches $latches"
close $report
puts "Scan stitch: $latches lockup latches"

# A buffer that drove only scan inputs of the old order is left without
# a load: remove it, and the buffers before it that then drive nothing.
set removed 0
foreach name [lsort -unique $vacated] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
if {$removed} {
    puts "Scan stitch: removed $removed buffers left without a load"
}

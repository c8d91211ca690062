# -------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by slice, with lockup latches
# -------------------------------------------------------------------

# Chain k runs from scan_in[k] through an eighth of clk_axi's branch and
# of the L2 port's two branches, north station k and the half of row
# station k/2 beside slice k, then through the slice's four chains, as
# the RTL strings them, and back down the spine through an eighth of the
# south band, whose last flip-flop drives scan_out[k] through a buffer.
# Both ends of the chain thus lie in the south band, beside the scan
# pins. In run T15 the chains ended in the slice, whose clock, clock to
# scan_out[3] and spine wire to the south edge missed scan_out[k]'s
# output budget by 199.6 ps. Chains that started in the slice, as the
# RTL strings them, missed scan_in[k]'s input budget into slice 0 by
# 105.5 and 114.6 ps on global route (runs T17a and T17b: the 600 um of
# spine from the south edge to slice 0). Run after clock_trunk.tcl,
# since the branches are told apart by their clock tap.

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

# The segments before the slice run from the scan_in pins up the spine
# to the row station beside the slice, as the branches stand; the south
# band after it runs in the reverse of its serpentine. A lockup latch
# stands where a chain changes clock branch, open while the clock of the
# flip-flop before it is low, and in front of the slice, which hangs on
# a clock tap of its own, beside the slice as the last row flip-flop is.
# Out of the slice there is none: the slice is clocked TOP_SLICE_SKEW
# (80 ps at the slow corner) after the top's registers, its registers
# see their insertion delay after that, and its clock to scan_out[3]
# takes about 740 ps, so the south band's first flip-flop samples the
# slice's last scan output long before it changes. A latch there would
# have to stand on the slice's clock pin, whose edge leads the slice's
# registers, and its data input would keep only about 50 ps of setup
# against that clock in the functional mode. Sign-off's hold checks
# time the path in both modes.
set before {axi l2 l2_gate north row0 row0_gate row1 row1_gate row2 row2_gate row3 row3_gate}
set after  {south}
set ::scan_buffer_master [[ord::get_db] findMaster $::env(TOP_SCAN_OUT_BUFFER)]
if {$::scan_buffer_master eq "NULL"} {
    utl::error FLW 7307 "scan stitch: no master $::env(TOP_SCAN_OUT_BUFFER)"
}

# Strings the flip-flops of the segments of one chain in the order
# given, from the net given, and returns the last net, flip-flop and
# counts. A flip-flop is a list: a synchronizer's pair keeps its first
# stage ahead, also where the serpentine is reversed.
proc string_segments {chain segments order reverse net previous} {
    set segments [lsort -command [list apply {{order a b} {
        expr {[lsearch -exact $order [lindex $a 0]] - [lsearch -exact $order [lindex $b 0]]}
    }} $order] [lsearch -all -inline -regexp $segments "^([join $order |]) "]]
    set count 0
    set text  {}
    foreach segment $segments {
        lassign $segment branch list
        if {![llength $list]} {
            continue
        }
        if {$previous ne ""} {
            set net [add_lockup $chain $previous $net]
            incr ::scan_latches
        }
        set items [serpentine $list]
        if {$reverse} {
            set items [lreverse $items]
        }
        foreach flop [concat {*}$items] {
            set si [$flop findITerm SI]
            lappend ::scan_vacated [[$si getNet] getName]
            $si disconnect
            $si connect $net
            set net      [[$flop findITerm QN] getNet]
            set previous $flop
            incr count
        }
        lappend text "$branch [llength [concat {*}$items]]"
    }
    return [list $net $previous $count [join $text ", "]]
}

set report  [open $::env(REPORTS_DIR)/scan_chains.txt w]
set ::scan_vacated {}
set ::scan_latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set segments [dict get $share $chain]
    set slice    [$block findInst u_slice$chain]

    # From scan_in[k] into the slice, through a lockup latch
    lassign [string_segments $chain $segments $before 0 [port_load_net "scan_in\[$chain\]"] ""] \
        net previous count_before text_before
    set net [add_lockup $chain $previous $net]
    incr ::scan_latches
    set slice_in [$slice findITerm {scan_in[0]}]
    lappend ::scan_vacated [[$slice_in getNet] getName]
    $slice_in disconnect
    $slice_in connect $net

    # The slice's last scan output leaves the port's net: a driver of
    # the port other than the slice is a buffer of the old path, whose
    # output net is left without loads and removed with the buffers
    # before it.
    set port      [$block findBTerm "scan_out\[$chain\]"]
    set pnet      [$port getNet]
    set driver    [$pnet getFirstOutput]
    set slice_out [$slice findITerm {scan_out[3]}]
    $driver disconnect
    if {$driver eq $slice_out} {
        set net [odb::dbNet_create $block scan_slice_out_$chain]
        $slice_out connect $net
    } else {
        set loose [odb::dbNet_create $block scan_slice_old_$chain]
        $driver connect $loose
        lappend ::scan_vacated [$loose getName]
        set net [$slice_out getNet]
    }

    # From the slice to scan_out[k]; the last flip-flop drives the port
    # through a buffer at its side.
    lassign [string_segments $chain $segments $after 1 $net ""] net previous count_after text_after
    set buffer [odb::dbInst_create $block $::scan_buffer_master scan_out_buffer_$chain]
    set box    [$previous getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pnet

    set share_count 0
    foreach segment $segments {
        foreach item [lindex $segment 1] {
            incr share_count [llength [lindex $item 0]]
        }
    }
    if {$count_before + $count_after != $share_count} {
        utl::error FLW 7308 "scan stitch: chain $chain strings [expr {$count_before + $count_after}] of its $share_count flip-flops"
    }
    set line [format "%d flip-flops (%s), u_slice%d, %d flip-flops (%s)" \
        $count_before $text_before $chain $count_after $text_after]
    puts $report "chain $chain  $line"
    puts "Scan chain $chain: $line"
}
set latches $::scan_latches
set vacated $::scan_vacated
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

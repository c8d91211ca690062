# -------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan flip-flops into chains by location
# -------------------------------------------------------------------

# The flip-flops are taken in a serpentine over vertical bands and cut
# into SCAN_CHAINS chains of near-equal length. Chain k runs from
# scan_in[k] to scan_out[k]. SDFH has only QN, so every stage inverts.

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)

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

# The input that drives an output port: its output buffer's A. A port
# that the RTL tied low has no buffer, so it gets one beside its pin on
# a net of its own. Synthesis may share one tie cell between the port
# and other constant inputs, so the tie is removed only once it drives
# nothing. Driving the shared net from the buffer broke the function of
# 1,521 registers (run S12).
proc port_driver_input {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                set old   [$input getNet]
                $input disconnect
                remove_ties $old
                return $input
            }
        }
    }
    $bterm disconnect
    remove_ties $net
    set name   [string map {[ _ ] {}} $port]
    set output [odb::dbNet_create $block "${name}_output"]
    $bterm connect $output
    set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set box    [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    return [$buffer findITerm A]
}

# Delete a tie cell left driving nothing, and its net.
proc remove_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 0 && [llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ===================================================================
# Serpentine order over bands of about 5 um
# ===================================================================

# The bands run north to south, because macros that block the lower
# layers can leave a long row with no horizontal track across it, while
# the top layer still crosses them vertically.

# Payloads of {payload x y} items in the serpentine.
proc serpentine {items band_width} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 1] / $band_width)}] $item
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
}
if {[llength $flops] < $chains} {
    utl::error FLW 7030 "scan stitch: [llength $flops] scan flip-flops for $chains chains"
}

# Once the clock tree is built, the chains are stitched again leaf by
# leaf. Flip-flops on one leaf net see almost the same clock, so the
# shift path between them needs no hold buffer, while neighbouring
# leaves can differ by 100 ps. The leaves follow the serpentine by
# their centres.
set band_width 5.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x [tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]]
        set y [tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]]
        lappend groups [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    foreach members [serpentine $groups $band_width] {
        lappend order {*}[serpentine $members $band_width]
    }
    puts "Scan stitch: [llength $flops] flip-flops on [dict size $leaves] clock leaves"
} else {
    set order [serpentine $flops $band_width]
}

# ===================================================================
# Chains
# ===================================================================

set total   [llength $order]
set vacated {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set net   [port_load_net "scan_in\[$chain\]"]
    for {set position $first} {$position <= $last} {incr position} {
        set flop [lindex $order $position]
        set si   [$flop findITerm SI]
        lappend vacated [[$si getNet] getName]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [port_driver_input "scan_out\[$chain\]"] connect $net
    puts "Scan chain $chain: [expr {$last - $first + 1}] flip-flops"
}

# A buffer that drove only scan inputs of the earlier order is left
# without a load: remove it, and the buffers before it that then drive
# nothing.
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

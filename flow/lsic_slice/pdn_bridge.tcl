# -------------------------------------------------------------------
# pdn_bridge.tcl  Join M5 strap segments across macro keep-outs
# -------------------------------------------------------------------

# pdngen stops the core grid's straps at a macro's keep-out and starts
# the macro grid's straps at its pins, leaving about 1.5 um of each
# strap missing at every macro edge. Collinear segments of one net are
# joined across gaps of up to 4 um.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set max_gap  [expr {round(4.0 * $dbu)}]
set m5       [[ord::get_db_tech] findLayer M5]

foreach net_name {VDD VSS} {
    set net      [$block findNet $net_name]
    set segments [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            dict lappend segments [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
    }

    set bridge  [odb::dbSWire_create $net ROUTED]
    set bridges 0
    dict for {span ranges} $segments {
        lassign $span x_low x_high
        set ranges [lsort -integer -index 0 $ranges]
        for {set k 1} {$k < [llength $ranges]} {incr k} {
            set below [lindex $ranges [expr {$k - 1}] 1]
            set above [lindex $ranges $k 0]
            if {$above > $below && $above - $below <= $max_gap} {
                odb::dbSBox_create $bridge $m5 $x_low $below $x_high $above STRIPE
                incr bridges
            }
        }
    }
    puts "PDN bridge: $bridges M5 gaps of $net_name joined"
}

# ===================================================================
# M4 under the macro grids' vias
# ===================================================================

# The fakeram supply pins are 96 nm tall M4 bars that no GDS draws, so
# the layout holds only the M4 bottom of each M4-M5 via of the macro
# grids, 312 x 96 nm. The deck allows M4 heights of odd multiples of
# its 24 nm minimum only (M4.W.3): run T21b's sign-off found 3,447 such
# markers in the slices. A patch as wide as the via bent M4 where it met
# the pin's own drawing in the slice's sign-off (S24, 20 M4.AUX.3), so
# every pin under such a via is covered over its whole length by one
# patch 120 nm tall, centred on the via, on the pin's net. The pins'
# margins at both ends are equal, so mirrored macros need no transform.
set m4      [[ord::get_db_tech] findLayer M4]
set patch_h [expr {round(0.120 * $dbu)}]
set macros  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set margin {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ni {VDD VSS}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $m4} {
                    set margin [$shape xMin]
                    break
                }
            }
        }
    }
    if {$margin eq ""} {
        utl::error FLW 7110 "pdn bridge: [$master getName] has no M4 supply pin"
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
}
proc lsic_macro_at {x y macros} {
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $macro
        }
    }
    return {}
}
foreach net_name {VDD VSS} {
    set net     [$block findNet $net_name]
    set patch   [odb::dbSWire_create $net ROUTED]
    set patched [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getBottomLayer] ne $m4} {
                continue
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set macro    [lsic_macro_at $centre_x $centre_y $macros]
            if {$macro eq ""} {
                continue
            }
            lassign $macro x0 y0 x1 y1 margin
            set key [list $x0 $y0 $centre_y]
            if {[dict exists $patched $key]} {
                continue
            }
            dict set patched $key 1
            odb::dbSBox_create $patch $m4 [expr {$x0 + $margin}] [expr {$centre_y - $patch_h / 2}] \
                [expr {$x1 - $margin}] [expr {$centre_y + $patch_h / 2}] STRIPE
        }
    }
    puts "PDN M4 patches: [dict size $patched] fakeram pins of $net_name covered"
}

# ===================================================================
# Supply pins on every M5 strap
# ===================================================================

# The core grid makes pins of its own M5 straps only, so the top's via
# stacks landed on none of the macro grids' straps over the banks: with
# the top's stacks of run T21b as feed points, the slice's drop read
# 9.65 % (VDD) and 9.40 % (VSS), the north macros drawing their current
# along straps from stacks up to 20 um away. Every M5 box of each
# supply, bridges included, is made a pin.
foreach net_name {VDD VSS} {
    set net     [$block findNet $net_name]
    set bterm   [lindex [$net getBTerms] 0]
    set covered {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bpin  [odb::dbBPin_create $bterm]
    set added 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$rect in $covered} {
                continue
            }
            odb::dbBox_create $bpin $m5 {*}$rect
            lappend covered $rect
            incr added
        }
    }
    $bpin setPlacementStatus FIRM
    puts "PDN pins: $added M5 boxes of $net_name made pins, [llength $covered] in all"
}

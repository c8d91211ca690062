# -------------------------------------------------------------------
# new_cells.tcl  Cells added by the resizer join their region
# -------------------------------------------------------------------

# ===================================================================
# Regions
# ===================================================================

# Buffers added after the floorplan join no group, and the legalizer
# keeps ungrouped cells out of every region. A cell that lies in a
# region joins it. A cell that the resizer left over a slice joins the
# nearest region, so that a spine repeater is legalized into the spine
# beside its row or into the north band.
set block [ord::get_db_block]

set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Distance from a point to a box, zero inside it.
proc distance {x y x0 y0 x1 y1} {
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# ===================================================================
# Stagger of spine repeaters
# ===================================================================

# The resizer spaces the repeaters of a long net at fixed distances from
# its driver, and the spine's nets start together at the stations, so
# their repeaters line up across the spine: after the placement stage
# of run T13, 897 wire repeaters (BUFx16f) stood in the spine between
# y 330 and 360 um, and such bands filled the spine's 20 um bins to 55
# to 65 % where run T12's detailed route failed. Each new repeater in
# the spine moves once along it, by the next of eleven steps from -25
# to +25 um, so that a band spreads over 50 um. Its net runs straight
# along the spine, so its two wires change by the same length.
set spine {}
foreach box $boxes {
    if {[string match row* [[[lindex $box 0] getRegion] getName]]} {
        if {![llength $spine]} {
            set spine [lrange $box 1 end]
        }
        lassign $spine x0 y0 x1 y1
        set spine [list [expr {min($x0, [lindex $box 1])}] [expr {min($y0, [lindex $box 2])}] \
                        [expr {max($x1, [lindex $box 3])}] [expr {max($y1, [lindex $box 4])}]]
    }
}
set dbu     [$block getDbUnitsPerMicron]
set step    [expr {round(5.0 * $dbu)}]
set turn    0
set moved   0
if {[llength $spine]} {
    lassign $spine x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
            || ![regexp {(^|/)wire\d+$} [$inst getName]]
            || [odb::dbIntProperty_find $inst lsic_stagger] ne "NULL"} {
            continue
        }
        odb::dbIntProperty_create $inst lsic_stagger 1
        set cell [$inst getBBox]
        set x    [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y    [$cell yMin]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set offset [expr {(($turn * 7) % 11 - 5) * $step}]
        incr turn
        set y [expr {min(max($y + $offset, $y0), $y1 - ([$cell yMax] - [$cell yMin]))}]
        $inst setLocation [$cell xMin] $y
        incr moved
    }
}
puts "Spine repeaters staggered: $moved"

set joined [dict create]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set cell [$inst getBBox]
    set x    [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y    [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set over_slice 0
    foreach slice $slices {
        if {[distance $x $y {*}$slice] == 0} {
            set over_slice 1
        }
    }
    set nearest {}
    set best    1e12
    foreach box $boxes {
        set gap [distance $x $y {*}[lrange $box 1 end]]
        if {$gap < $best} {
            set best    $gap
            set nearest [lindex $box 0]
        }
    }
    if {$best == 0 || $over_slice} {
        $nearest addInst $inst
        dict incr joined [[$nearest getRegion] getName]
    }
}
dict for {name count} $joined {
    puts [format "Region %-8s joined by %5d cells" $name $count]
}

# ===================================================================
# Padding in the row stations
# ===================================================================

# The row stations fill under a fifth of their spine regions, but their
# registers and the repeaters legalized beside them packed bins of
# 10 um to 80 and 90 % (run T11), where run T9's detailed route stalled.
# Their cells get two sites of padding on each side.
set padded {}
foreach region [$block getRegions] {
    if {[string match row* [$region getName]]} {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend padded [sta::find_instance [$inst getName]]
            }
        }
    }
}
set_placement_padding -instances $padded -left 2 -right 2
puts "Row stations: [llength $padded] cells padded"

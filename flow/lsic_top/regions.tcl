# -------------------------------------------------------------------
# regions.tcl  Placement regions of the stations and south units
# -------------------------------------------------------------------

source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set west  [expr {[$core xMin] / $dbu}]
set east  [expr {[$core xMax] / $dbu}]
set base  [expr {[$core yMin] / $dbu}]
set top   [expr {[$core yMax] / $dbu}]

# Instances by the first level of their hierarchical name.
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+?)/} [$inst getName] -> unit]} {
        dict lappend members $unit $inst
    }
}

# A region holds its own cells. The placers keep all other cells out
# of it, so the north and south bands leave a strip free along the
# edge for the port buffers, which join no group.
proc add_region {name units box} {
    upvar members members
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach unit $units {
        if {![dict exists $members $unit]} {
            utl::error FLW 7220 "top regions: no instance of $unit"
        }
        foreach inst [dict get $members $unit] {
            $group addInst $inst
            incr count
        }
    }
    puts [format "Region %-8s %6d cells in %8.2f %8.2f %8.2f %8.2f" $name $count {*}$box]
}

# ===================================================================
# North stations, in core order about the spine axis
# ===================================================================

# The stations stand close to the spine, so that the long leg of each
# core link runs straight down the spine and the leg from the pins
# runs along the north band. The port buffers stand in a strip along
# the edge, above the stations. Lane edges stand on the site grid, so
# that no legal cell straddles one.
set strip [expr {$top - $::env(TOP_PORT_STRIP)}]
set lane  [expr {round($::env(TOP_NORTH_SPAN) / 8.0 / $site_width) * $site_width}]
set first [expr {$west + round(($east - $west - 8 * $lane) / 2 / $site_width) * $site_width}]
for {set core_number 0} {$core_number < 8} {incr core_number} {
    set x0 [expr {$first + $core_number * $lane}]
    add_region north$core_number u_north$core_number [list $x0 [expr {$top - $north}] [expr {$x0 + $lane}] $strip]
}

# ===================================================================
# Row stations, in the spine beside their row
# ===================================================================

# Row 0's region ends TOP_NORTH_FUNNEL below the slices' north edge,
# where every spine wire turns from the north band into the spine.
set spine_west [expr {$west + $slice_width}]
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$base + [row_base $row $south $row_pitch]}]
    set y1 [expr {$y0 + $slice_height}]
    if {$row == 0} {
        set y1 [expr {$y1 - $::env(TOP_NORTH_FUNNEL)}]
    }
    add_region row$row u_row$row [list $spine_west $y0 [expr {$spine_west + $spine}] $y1]
}

# ===================================================================
# South units
# ===================================================================

# The port buffers stand in a strip along the south edge.
set south_units [lsearch -all -inline -not -regexp [dict keys $members] {^u_(north|row|slice)\d$}]
add_region south $south_units [list $west [expr {$base + $::env(TOP_PORT_STRIP)}] $east [expr {$base + $south}]]

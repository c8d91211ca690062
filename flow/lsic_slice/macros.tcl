# -------------------------------------------------------------------
# macros.tcl  Slice macro placement from the data flow
# -------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west  [expr {[$core xMin] / double($dbu)}]
set east  [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

# Instances of one macro, in name order (bank 0 first).
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Fix a macro with its lower-left corner at x y and its keep-out.
# Rows in the keep-out are cut by the tapcell step with the same halo.
proc fix_macro {inst x y orient} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    puts [format "Macro %-32s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# M4 pins land on tracks when a macro stands on this vertical grid.
proc on_track {y} {
    return [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
}

set banks  [macros_of fakeram_256x128]
set index  [macros_of fakeram_256x64]
set tags   [macros_of fakeram7_64x28]
set xlates [macros_of fakeram_32x46]
if {[llength $banks] != 4 || [llength $index] != 1 || [llength $tags] != 4 || [llength $xlates] != 2} {
    utl::error FLW 7001 "slice macros: expected 4 banks, 1 index, 4 tags and 2 translation ways"
}

# ===================================================================
# Data banks, south, in two facing pairs
# ===================================================================

# Bank 0 and 1 face channel A, bank 2 and 3 channel B. Banks stay
# upright (R0, or MY to face east), so that their horizontal M4 supply
# stripes cross the vertical M5 straps.
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set channel     $::env(SLICE_CHANNEL)

# Width beyond the narrowest core goes to the two channels, whose tops
# carry every wire between a pair and the north part.
set spare [expr {($east - $west - 4 * $bank_width - 2 * $channel - $::env(SLICE_PIN_STRIP)) / 2.0}]
if {$spare < 0} {
    utl::error FLW 7002 "slice macros: the core is [expr {$east - $west}] um wide, too narrow for the bank row"
}
set channel [expr {$channel + $spare}]

# The fakeram views block M1 to M4, so a band under the banks carries
# the horizontal wiring between the channel ends, where the read data
# pins are.
set bank_y [on_track [expr {$south + $::env(SLICE_SOUTH_BAND)}]]
set x      $west
fix_macro [lindex $banks 0] $x $bank_y MY
set x [expr {$x + $bank_width + $channel}]
fix_macro [lindex $banks 1] $x $bank_y R0
set x [expr {$x + $bank_width}]
set pair_boundary $x
fix_macro [lindex $banks 2] $x $bank_y MY
set x [expr {$x + $bank_width + $channel}]
fix_macro [lindex $banks 3] $x $bank_y R0

# Cells in the pin strip beside bank 3 could reach the rest of the
# slice only across the bank, and its rows would be a few micrometres
# wide, so the rows beside the bank row end at bank 3.
set bank3_west [expr {round($x * $dbu)}]
set strip_low  [expr {round(($bank_y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set strip_high [expr {round(($bank_y + $bank_height + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $strip_low || [$box yMin] >= $strip_high} {
        continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($bank3_west - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ===================================================================
# Line-offset index, above bank 0 at the west edge
# ===================================================================

# It is read with the banks: its read data face the top of channel A.
set bank_top [expr {$bank_y + $bank_height}]
set index_height [expr {[[[lindex $index 0] getMaster] getHeight] / double($dbu)}]
if {$bank_top + $::env(SLICE_STACK_GAP) + $index_height > $north} {
    utl::error FLW 7004 "slice macros: the index does not fit over bank 0"
}
# A stacked macro stands a few tracks above the one under it. Flush on
# it, the router reached neither macro's pin nearest the seam (run S10).
set stack_gap $::env(SLICE_STACK_GAP)
fix_macro [lindex $index 0] $west [on_track [expr {$bank_top + $stack_gap}]] MY

# ===================================================================
# Lookup macros, against the north edge
# ===================================================================

# The tag ways stand two by two, back to back, over the boundary of the
# two bank pairs: ways 0 and 1 face west, towards channel A and the
# index, ways 2 and 3 face east, towards the request pipeline. The
# translation ways stand in one narrow column east of them, facing
# east. Keeping them low and narrow leaves most of the north part to
# the wires that cross the bank row.
set tag_width    [expr {[[[lindex $tags 0] getMaster] getWidth] / double($dbu)}]
set tag_height   [expr {[[[lindex $tags 0] getMaster] getHeight] / double($dbu)}]
set xlate_width  [expr {[[[lindex $xlates 0] getMaster] getWidth] / double($dbu)}]
set xlate_height [expr {[[[lindex $xlates 0] getMaster] getHeight] / double($dbu)}]
set index_east   [expr {$west + [[[lindex $index 0] getMaster] getWidth] / double($dbu)}]

# Rows between the index and the tag ways stay at least 14 um wide.
set least_row 14.0
set center    [expr {max($pair_boundary, $index_east + 2 * $::env(MACRO_ROWS_HALO_X) + $least_row + $tag_width)}]
# A band between the lookup macros and the north edge lets nets over
# them leave on M2 to M4: with the macros flush against the edge (run
# S8), detailed routing found no path over the translation column.
set top       [expr {$north - $::env(SLICE_TOP_BAND)}]
set tag_y     [expr {floor(($top - 2 * $tag_height - $stack_gap) / 0.048) * 0.048}]

# Ways 2 and 3 put 130 pins on 12 um facing the translation column. Its
# keep-out alone left them 2 um, too few tracks for their wires to turn
# south, so the column stands 4 um further east.
set tag_escape 4.0
set xlate_x   [expr {$center + $tag_width + 2 * $::env(MACRO_ROWS_HALO_X) + $tag_escape}]
set xlate_y   [expr {floor(($top - 2 * $xlate_height - $stack_gap) / 0.048) * 0.048}]
if {$xlate_y < $bank_top + $::env(SLICE_NORTH_BAND)} {
    utl::error FLW 7003 "slice macros: the lookup macros leave less than the band over the banks"
}

fix_macro [lindex $tags 0]   [expr {$center - $tag_width}] $tag_y R0
fix_macro [lindex $tags 1]   [expr {$center - $tag_width}] [on_track [expr {$tag_y + $tag_height + $stack_gap}]] R0
fix_macro [lindex $tags 2]   $center                        $tag_y MY
fix_macro [lindex $tags 3]   $center                        [on_track [expr {$tag_y + $tag_height + $stack_gap}]] MY
fix_macro [lindex $xlates 0] $xlate_x                       $xlate_y MY
# The translation macro is 11.2 um tall, off the 48 nm track pitch, so
# the upper way is put back on track. Off track, none of its M4 pins
# could be reached (DRT-0418, run S9).
fix_macro [lindex $xlates 1] $xlate_x                       [on_track [expr {$xlate_y + $xlate_height + $stack_gap}]] MY

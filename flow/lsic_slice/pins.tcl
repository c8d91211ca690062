# -------------------------------------------------------------------
# pins.tcl  Slice pins on the spine edge in lane order
# -------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ===================================================================
# Lane order, north to south
# ===================================================================

# An empty entry marks the gap between two lanes.
set order {}
set file  [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[string match "#*" $line]} {
        continue
    }
    if {$line eq ""} {
        if {[llength $order] && [lindex $order end] ne ""} {
            lappend order ""
        }
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend order "$name\[$bit\]"
        }
    } elseif {[regexp {^\w+$} $line]} {
        lappend order $line
    } else {
        utl::error FLW 7010 "pin order: cannot read '$line'"
    }
}
close $file
if {[lindex $order end] eq ""} {
    set order [lrange $order 0 end-1]
}

# ===================================================================
# Every signal port exactly once
# ===================================================================

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set listed  [lsearch -all -inline -not -exact $order ""]
set missing {}
foreach port $ports {
    if {$port ni $listed} {
        lappend missing $port
    }
}
set unknown {}
foreach name $listed {
    if {$name ni $ports} {
        lappend unknown $name
    }
}
set repeated [expr {[llength $listed] - [llength [lsort -unique $listed]]}]
if {[llength $missing] || [llength $unknown] || $repeated} {
    utl::error FLW 7011 "pin order: [llength $missing] ports missing ([lrange $missing 0 7]),\
        [llength $unknown] unknown ([lrange $unknown 0 7]), $repeated repeated"
}

# ===================================================================
# Edge segments clear of the bank row
# ===================================================================

# Beside the bank row only the narrow pin strip separates the edge from
# bank 3, which blocks M1 to M4, so pins there could escape only
# vertically through the strip. The lanes use the edge above and below
# the bank row.
set die        [$block getDieArea]
set core       [$block getCoreArea]
set edge_x     [expr {[$die xMax] / $dbu}]
set die_south  [expr {[$die yMin] / $dbu}]
set die_north  [expr {[$die yMax] / $dbu}]
set end_margin 1.0
set track      0.048

set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / $dbu}]
set bank_south  [expr {ceil(([$core yMin] / $dbu + $::env(SLICE_SOUTH_BAND)) / $track - 1e-6) * $track}]
set bank_north  [expr {$bank_south + $bank_height}]
set segments [list \
    [list [expr {$die_north - $end_margin}] [expr {$bank_north + $::env(MACRO_ROWS_HALO_Y) + $end_margin}]] \
    [list [expr {$bank_south - $::env(MACRO_ROWS_HALO_Y) - $end_margin}] [expr {$die_south + $end_margin}]]]

set lanes [lsearch -all -inline -not -exact $order clk_core]
set span  0.0
foreach segment $segments {
    set span [expr {$span + [lindex $segment 0] - [lindex $segment 1]}]
}
set pitch [expr {floor($span / [llength $lanes] / $track) * $track}]
if {$pitch < 2 * $track} {
    utl::error FLW 7012 "pin order: [llength $listed] pins do not fit the spine edge above and below the bank row"
}

# ===================================================================
# M4 pins on the east edge, on the track grid
# ===================================================================

set segment 0
set y [lindex $segments 0 0]
foreach name $lanes {
    if {$y < [lindex $segments $segment 1]} {
        incr segment
        set y [lindex $segments $segment 0]
    }
    if {$name ne ""} {
        place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set y [expr {$y - $pitch}]
}
# At the middle of the edge the clock pin stood beside bank 3, and its
# net could leave only along the pin strip (29 global-route overflows
# over the bank in run S9). It stands just above the bank row's keep-out.
set clock_y [expr {round(($bank_north + $::env(MACRO_ROWS_HALO_Y) + $end_margin / 2.0) / $track) * $track}]
place_pin -pin_name clk_core -layer M4 -location [list $edge_x $clock_y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
puts [format "Placed %d pins on M4 along the east edge, pitch %.3f um" [llength $listed] $pitch]

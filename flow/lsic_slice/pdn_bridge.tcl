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

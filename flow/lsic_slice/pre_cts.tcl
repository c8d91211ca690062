# -------------------------------------------------------------------
# pre_cts.tcl  Clock wire parasitics for the tree builder
# -------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree
# is routed on M4 and M5 at about 20. The tree is sized for M5.
set_wire_rc -clock -layer M5

# The tree builder puts the memories on a macro tree of their own and
# balances it against the registers with delay buffers, which in run S8
# left 271 ps between the earliest and latest register. The memories'
# clock pins are taken off before the tree is built and hung on the
# nearest leaf of their own clock's register tree afterwards
# (post_cts.tcl).
set ::lsic_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend ::lsic_macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Took [llength $::lsic_macro_clock_pins] memory clock pins off the tree"

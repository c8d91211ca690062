# -------------------------------------------------------------------
# pre_cts.tcl  Clock wire parasitics for the tree builder
# -------------------------------------------------------------------

# Clock wires are routed on M2 to M5 (grt_layers.tcl), through the bands
# round the banks. In run S12 the tree was sized for M5 alone (19 ohm/um)
# and the extracted gated ring branches came out at 30 to 40 ohm/um with
# their vias: their registers were clocked 330 ps after the free tree's
# at the fast corner, which the tree step had balanced to within a few
# picoseconds. The tree is sized for the routed mix.
set_wire_rc -clock -resistance 0.038 -capacitance 0.178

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

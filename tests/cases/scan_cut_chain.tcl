# -------------------------------------------------------------------
# scan_cut_chain.tcl  Placed netlist with one chain cut, a bad case
# -------------------------------------------------------------------

# The walk goes back from scan_out[CUT_CHAIN] over CUT_DEPTH scan
# flip-flops, and the SI pin reached there is tied low.
read_db $::env(CUT_ODB)

set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)
set depth $::env(CUT_DEPTH)

set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while {$flops < $depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 7040 "scan cut: [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
        set pin [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
        set pin [$inst findITerm A]
    } elseif {[string match DLL* $master]} {
        set pin [$inst findITerm D]
    } else {
        utl::error FLW 7041 "scan cut: chain $chain runs through $master"
    }
    set net [$pin getNet]
}

# tie off
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $low
$pin disconnect
$pin connect $low
puts "Scan cut: chain $chain, SI of [[$pin getInst] getName] tied low"

write_verilog $::env(CUT_NETLIST)

# -------------------------------------------------------------------
# post_floorplan.tcl  Scan swap, then the scan inputs' exceptions
# -------------------------------------------------------------------

source $::env(PROJECT)/flow/common/scan_swap.tcl

# The SDC was read before the swap, when no SI pin existed. The setup
# false paths into SI are set now, in the flow's mode, and every later
# stage reads them from the stage's written SDC.
source $::env(PROJECT)/constraints/lsic_top_scan.sdc
if {![llength [get_pins -hierarchical */SI]]} {
    utl::error FLW 7230 "post floorplan: no SI pin after the scan swap"
}

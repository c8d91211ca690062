# -------------------------------------------------------------------
# place.mk  Top placement settings
# -------------------------------------------------------------------

# ===================================================================
# Global placement
# ===================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# At the platform's target density of 0.6, each row station packed
# into 20 to 40 um of its 147 um of spine and the north end of row 0's
# into one 20 um bin (run T12, 6_final.odb: cells of 276 um2 in the
# 400 um2 of x 100 to 120, y 620 to 640 um, 391 um2 in the spine's
# 620 um2 there), while the spine's wires crossed the same bins; the
# detailed route left 2,673 of its 3,222 markers in that bin and 410
# in the one at rows 1 and 2. The spine holds some 4,000 um2 of cells
# in 17,600 um2, so a target of 0.35 spreads each station along its
# row at little cost in wire length.
export PLACE_DENSITY = 0.35

# ===================================================================
# Repair buffers
# ===================================================================

# The global placer's repair buffers join no region, and those of the
# south units then have no room beside their logic. The placer only
# reweights nets, and the buffers come from the resizer afterwards.
export GPL_KEEP_OVERFLOW     = 0
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/new_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/connect_supplies.tcl

# The resizer spaces repeaters on the straight line between driver
# and load, so a spine repeater often lands over a slice, up to half
# a slice away from the nearest row. The legalizer may move a cell up
# to 100 um each way.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# Global-route parasitics read the spine's long nets lighter than the
# routed ones: after repair at global route, sign-off still found 882
# slew and 19 capacitance misses on them (run T12, worst 72.2 fF
# against 46.1 fF), so every repair of the design rules keeps a fifth
# of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Spine repeaters and row-station registers packed to 80 to 92 % in
# 10 um bins of the spine, where the row stations fill under a fifth
# of their regions (run T11). A site of padding each side keeps the
# pins reachable for the detailed router; with two, a repeater found
# no site within the legalizer's reach (DPL-0017).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# The improver's swaps ignore the padding and failed the placement
# check on two north-station cells (DPL-0011), for 1.3 % of wire length.
export ENABLE_DPO = 0

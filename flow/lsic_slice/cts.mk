# -------------------------------------------------------------------
# cts.mk  Slice clock tree and timing repair settings
# -------------------------------------------------------------------

# ===================================================================
# Clock tree
# ===================================================================

# Obstruction-aware buffering kept the tree's buffers off the banks and
# made the branches into the channels about 100 ps later than the rest.
# Placed freely and then legalized, the tree spreads 90 ps in place of
# 110 at the slow corner. The root nets get no double-spacing rule: the
# global router charged such a net 200 tracks a gcell over the banks and
# never converged, and trunks of under 150 um do not need it. The gated
# chunk queue branches reached the port registers 120 ps after the
# tree's mean (run S10), so the levels of gated and free branches are
# balanced.
export PRE_CTS_TCL = $(PROJECT)/flow/lsic_slice/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -balance_levels -repair_clock_nets -no_obstruction_aware -apply_ndr none

# ===================================================================
# Timing repair on the built tree
# ===================================================================

# The port budgets count from the tree's mean clock arrival, so timing
# is repaired only once the SDC has been read again on the tree. The
# chains are stitched again by clock leaf first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/lsic_slice/post_cts.tcl

# The slice is timed flat inside the top later, where its hold slack
# reads a few picoseconds worse.
export HOLD_SLACK_MARGIN      = 10

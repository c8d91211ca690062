# -------------------------------------------------------------------
# cts.mk  Top clock trunk, tree and timing repair settings
# -------------------------------------------------------------------

# ===================================================================
# Trunk, taps and scan chains
# ===================================================================

# Trunk repeaters stand at most 60 um apart on the spine axis. The
# chains are stitched once the taps exist, with a lockup latch where a
# chain changes clock branch.
export TOP_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_R
export TOP_TAP_BUFFER       = BUFx8_ASAP7_75t_R
export TOP_TRUNK_STEP       = 60
export TOP_LOCKUP_LATCH     = DLLx2_ASAP7_75t_R
export TOP_LEGALIZE_ARGS    = $(DETAIL_PLACEMENT_ARGS)
export PRE_CTS_TCL          = $(TOP_FLOW)/pre_cts.tcl

# The spine's repeaters stand about 100 um apart, and few of its
# segments are longer than this.
export TOP_SCAN_WIRE_LENGTH = 150

# ===================================================================
# Clock tree
# ===================================================================

# pre_cts.tcl appends the tap nets as -clk_nets. The root nets get no
# double-spacing rule, because the spine's M6 and M7 are full.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ===================================================================
# Tap padding and timing repair on the built tree
# ===================================================================

# Padding buffers go in front of the early taps until every group is
# within half a pad of the latest at the slow corner. They are the
# tap's own cell, so that padding one tap leaves the others' arrival
# unchanged. A pad takes about 30 ps at the slow corner, and the first
# one of each group measures it.
export TOP_PAD_BUFFER       = $(TOP_TAP_BUFFER)
export TOP_PAD_STEP         = 30
export TOP_PAD_ROUNDS       = 12

# Tap sizes tried for the final trim
export TOP_TAP_TRIM_BUFFERS = BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                              BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# The port budgets count from the tree's mean clock arrival, so timing
# is repaired only once the SDC has been read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

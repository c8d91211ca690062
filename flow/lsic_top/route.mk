# -------------------------------------------------------------------
# route.mk  Top global and detailed routing settings
# -------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
export ECO_LAYERS_TCL        = $(TOP_FLOW)/grt_layers.tcl

# The taps are padded again on the routed trunk before any repair on
# the global route's parasitics, so post_grt.tcl runs that repair in
# place of the flow's. Unrepaired, global route left 191 slew
# violations on long wires (up to 740 ps).
export SKIP_INCREMENTAL_REPAIR = 1

# clk_axi's padding goal on global route lies this many ps after the
# south band's clk_core registers (post_grt.tcl)
export TOP_AXI_ROUTE_BIAS = 30

# The L2 port's padding goal on global route lies this many ps after
# the target of the other clk_core groups (post_grt.tcl). At 40 ps
# (run T20) the L2 port's registers, padded 43 ps after the north
# stations here, reached their clock 33.8 ps before them at sign-off's
# slow corner (make clock-skew: 824.5 against 858.3 ps), so the routed
# trunk to the south end is about 77 ps slower than this stage reads.
export TOP_L2_ROUTE_BIAS = 75

# Hold margin in ps of the second repair of paths from the inputs on
# global route (post_grt.tcl): the flow's 20 ps plus the 22 ps by which
# sign-off read those paths worse in run T22
export TOP_INPUT_HOLD_MARGIN = 45

# Slew repair on global route aims this many percent below the limit
# (post_grt.tcl); placement's repair keeps SLEW_MARGIN (place.mk)
export TOP_GRT_SLEW_MARGIN = 40

# Setup lost on the route after repair that calls for a whole new
# global route, in ps (post_grt.tcl)
export TOP_GRT_REROUTE_LOSS = 50

# -------------------------------------------------------------------
# route.mk  Slice global and detailed routing settings
# -------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/lsic_slice/pre_grt.tcl
export ECO_LAYERS_TCL       = $(PROJECT)/flow/lsic_slice/grt_layers.tcl

# After the tree, hold at the global route's parasitics read down to
# -132 ps on 1,148 shift inputs, and the resizer's repair there, with
# the router updating each changed net, ran 48 minutes and ended in
# congestion (GRT-0232). The slice is routed unrepaired, and hold is
# repaired on the routed database by the ECO stage, with extracted
# parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# A few single-track overflows at a channel end are left to the
# detailed router, which moves wires within its own boxes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose -allow_congestion

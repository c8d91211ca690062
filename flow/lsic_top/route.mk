# -------------------------------------------------------------------
# route.mk  Top global and detailed routing settings
# -------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl

# Global route is repaired on its own parasitics. Unrepaired, it left
# 191 slew violations on long wires (up to 740 ps) and a spine response
# path at -47 ps. Hold was repaired on the tree with 10 ps of margin, so
# this repair has little hold left to do.
export SKIP_INCREMENTAL_REPAIR = 0

# -------------------------------------------------------------------
# place.mk  Slice placement and scan stitching settings
# -------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(PROJECT)/flow/common/connect_supplies.tcl

export SCAN_CHAINS           = 4
export SCAN_OUT_BUFFER       = BUFx4_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl

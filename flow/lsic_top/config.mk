# -------------------------------------------------------------------
# config.mk  ORFS design configuration of the top
# -------------------------------------------------------------------

export DESIGN_NAME     = lsic_top
export DESIGN_NICKNAME = lsic_top
export TOP_FLOW        = $(PROJECT)/flow/lsic_top

include $(PROJECT)/flow/common/asap7.mk
include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk

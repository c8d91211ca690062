# -------------------------------------------------------------------
# config.mk  ORFS design configuration of the slice
# -------------------------------------------------------------------

export DESIGN_NAME     = lsic_slice
export DESIGN_NICKNAME = lsic_slice
export FILL_BUFFERS   ?= 3

include $(PROJECT)/flow/common/asap7.mk
include $(PROJECT)/flow/lsic_slice/synth.mk
include $(PROJECT)/flow/lsic_slice/floorplan.mk
include $(PROJECT)/flow/lsic_slice/place.mk
include $(PROJECT)/flow/lsic_slice/cts.mk
include $(PROJECT)/flow/lsic_slice/route.mk

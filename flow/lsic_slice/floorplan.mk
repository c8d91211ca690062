# -------------------------------------------------------------------
# floorplan.mk  Slice outline, macros, pins, grid and scan swap
# -------------------------------------------------------------------

# ===================================================================
# Outline
# ===================================================================

export SLICE_UTILIZATION = 52
export SLICE_ASPECT      = 1.5
export SLICE_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/lsic_slice/floorplan.tcl

# ===================================================================
# Macros, in micrometres
# ===================================================================

# A bank channel holds the pair's read multiplexer and bank port logic
# and the keep-outs at its two pin edges, so its width does not follow
# FILL_BUFFERS. Bands under and over the banks carry the horizontal
# wiring, since the fakeram views block M1 to M4. The pin strip beside
# bank 3 holds no pins and no rows, so it is kept narrow and the
# channels get the spare width.
export SLICE_CHANNEL            = 10.0
export SLICE_PIN_STRIP          = 2.0
export SLICE_SOUTH_BAND         = 13.0
export SLICE_NORTH_BAND         = 14.0
export SLICE_TOP_BAND           = 3.24
export SLICE_STACK_GAP          = 0.48
export MACRO_ROWS_HALO_X        = 1.0
export MACRO_ROWS_HALO_Y        = 1.08
export MACRO_PLACEMENT_TCL      = $(PROJECT)/flow/lsic_slice/macros.tcl

# ===================================================================
# Pins
# ===================================================================

# The pin script takes the place of the stock pin placer, which then
# leaves the pins as they are.
export FOOTPRINT_TCL = $(PROJECT)/flow/lsic_slice/pins.tcl
export PIN_ORDER     = $(PROJECT)/flow/lsic_slice/pin_order.txt

# ===================================================================
# Power grid and routing layers
# ===================================================================

export PDN_TCL           = $(PROJECT)/flow/lsic_slice/pdn.tcl
export POST_PDN_TCL      = $(PROJECT)/flow/lsic_slice/pdn_bridge.tcl
export MAX_ROUTING_LAYER = M5

# ===================================================================
# Scan
# ===================================================================

export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl

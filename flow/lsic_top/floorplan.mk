# -------------------------------------------------------------------
# floorplan.mk  Top outline, slices, pins, regions and grid
# -------------------------------------------------------------------

# ===================================================================
# Outline, in micrometres
# ===================================================================

# The die follows from the slice abstract and these bands, strips and
# channels around the four rows of slice pairs. At a 30 um spine, row 1's
# pin band had no routing room left for its station, the buses to rows 2
# and 3 and their repeaters, and every route after repair there failed
# (runs T17 to T19). The extra 10.8 um is one strap pitch of the top's
# grid, so the east slices keep their place against it.
export TOP_SPINE_WIDTH   = 40.8
export TOP_NORTH_BAND    = 15.0
export TOP_SOUTH_BAND    = 40.0
export TOP_ROW_CHANNEL   = 2.16
export TOP_MARGIN        = 2.16
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl

# ===================================================================
# Pins
# ===================================================================

export FOOTPRINT_TCL   = $(TOP_FLOW)/pins.tcl
export NORTH_PIN_ORDER = $(TOP_FLOW)/north_pins.txt
export SOUTH_PIN_ORDER = $(TOP_FLOW)/south_pins.txt

# ===================================================================
# Slices and placement regions, in micrometres
# ===================================================================

# The channel between rows comes out between 2.16 and 4.32 um, once
# the row pitch is rounded to the 2.16 um grid. A vertical halo of
# 2.16 um leaves no rows in it outside the spine, because rows there
# would have no M5 strap to join.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl

# The port buffers take a strip along the north and south edges. The
# eight north stations, about 80 um2 each, share a span of the north
# band about the spine axis. At 110 um (55 % density) the detailed
# route of run T9 left most of its markers where the middle stations
# meet the spine, and with a site of placement padding the lanes
# overflowed (run T11), so the stations take 200 um at some 30 %.
export TOP_PORT_STRIP       = 4.32
export TOP_NORTH_SPAN       = 200.0

# Row 0's station took the spine's northmost 20 um, where all the
# spine's wires turn down from the north band: its cells filled 226 um2
# of the 400 um2 in x 100 to 120, y 620 to 640 um, and the detailed
# route left 2,673 of its 3,222 markers there (run T12). Row 0's region
# now ends this far below the slices' north edge.
export TOP_NORTH_FUNNEL     = 21.6
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl

# ===================================================================
# Power grid, routing layers and parasitics
# ===================================================================

export PDN_TCL               = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER     = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setRC.tcl

# ===================================================================
# Scan
# ===================================================================

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl

# -------------------------------------------------------------------
# pre_grt.tcl  Slew repair and routing layers before global route
# -------------------------------------------------------------------

# Slew repair on the restitched chains
# The chains are stitched again by clock leaf after the tree, and in
# run S10 some scan inputs were left on 100 um wires at 730 ps of slew.
# The repair runs here, in a new session: in the clock tree step, after
# the netlist edits, repair_design stopped with a segmentation fault.
# Placement parasitics miss the detours of routed wires: in run S12 ten
# hold buffers that drive install_data wires across the channels were
# at 38 fF against a limit of 23 once routed, and 509 pins broke the slew
# limit at the slow corner. The repair keeps margin on both.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 30
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] grt_layers.tcl]

# -------------------------------------------------------------------
# pre_grt.tcl  Slew repair and routing layers before global route
# -------------------------------------------------------------------

# Slew repair on the restitched chains
# The chains are stitched again by clock leaf after the tree, and in
# run S10 some scan inputs were left on 100 um wires at 730 ps of slew.
# The repair runs here, in a new session: in the clock tree step, after
# the netlist edits, repair_design stopped with a segmentation fault.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] grt_layers.tcl]

# -------------------------------------------------------------------
# pre_cts.tcl  Clock wire parasitics for the tree builder
# -------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree
# is routed on M4 and M5 at about 20. The tree is sized for M5.
set_wire_rc -clock -layer M5

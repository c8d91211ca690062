# -------------------------------------------------------------------
# pre_grt.tcl  Global route capacity and clock layers of the top
# -------------------------------------------------------------------

source $::env(TOP_FLOW)/legalize.tcl

source [file join [file dirname [info script]] grt_layers.tcl]

# -------------------------------------------------------------------
# post_cts.tcl  Chains by clock leaf, port budgets, timing repair
# -------------------------------------------------------------------

# The SDC counts the port delays from the mean clock arrival at the
# registers, which exists only once the tree is built. The flow has
# dropped SDC_FILE by this stage, so the SDC comes from BLOCK_SDC.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Setup and hold repair
# The port inputs and the macro pins need up to 80 ps of hold each. The
# platform bars the delay cells with its other fractional drives, so
# they are allowed for this repair only: one takes the place of about
# three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# Slack after repair
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

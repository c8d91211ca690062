# -------------------------------------------------------------------
# hold_eco.tcl  Slew, setup and hold repair on the routed database
# -------------------------------------------------------------------

# The block is routed without repair on global-route parasitics
# (route.mk). This stage reads the routed and filled database, repairs
# on extracted parasitics, legalizes the new cells with every old one
# locked, and routes the whole block again from a new global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The port budgets count from the mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ===================================================================
# Extracted parasitics
# ===================================================================

source $::env(PROJECT)/flow/common/eco_steps.tcl
proc eco_report {stage} {
    puts "ECO $stage:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    foreach corner $::env(CORNERS) {
        report_checks -corner $corner -path_delay min -format end -group_path_count 3
    }
}
eco_parasitics 5_4_hold_eco routed
eco_report "routed, before repair"

# ===================================================================
# Repair
# ===================================================================

remove_fillers
set before [eco_masters]

# Slew and capacitance first, then setup, then hold. The platform bars
# the delay cells with its other fractional drives, and one of them
# takes the place of about three buffers.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Only new and resized cells move in legalization.
eco_legalize ECO $before

# ===================================================================
# Route again
# ===================================================================

# Routing only the changed nets into the old wiring failed twice: from
# the old wires kept in the global router (run S10, 807,286 markers
# after the first pass) and through the incremental global route, which
# ran over 100 minutes on 4,601 nets (run E2). A new global route of the
# whole block with the stage's own settings takes minutes.
eco_route_all ECO $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt

# ===================================================================
# Slack after the ECO
# ===================================================================

eco_parasitics 5_4_hold_eco final
eco_report "after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb

# -------------------------------------------------------------------
# route_eco.tcl  Design-rule, setup and hold repair on the routed top
# -------------------------------------------------------------------

# Reads the routed top after the threshold swaps (5_4_eco.odb) and
# repairs on its own extraction: slew and capacitance, then setup, then
# hold. Old cells stay where they are; new and resized cells are
# legalized with every old cell locked, and the whole top is routed
# again, globally and in detail. In run T13 a
# hold delay cell (HB4xp67) drove 59.2 fF of spine wire on the worst
# setup path, and 398 pins broke the slew limit on long spine nets,
# after the last repair, which ran on global-route parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

# ===================================================================
# Extracted parasitics and reports
# ===================================================================

source $::env(PROJECT)/flow/common/eco_steps.tcl
proc eco_report {stage} {
    puts "Route ECO $stage:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    foreach corner $::env(CORNERS) {
        report_checks -corner $corner -path_delay max -format end -group_path_count 5
        report_checks -corner $corner -path_delay min -format end -group_path_count 5
    }
}
eco_parasitics 5_5_route_eco routed

# The SDC counts the port budgets from the mean clock arrival at the
# port registers, so it is read once the extracted parasitics are: read
# before them, on T13's routed database, the arrivals came out early
# and the port registers' hold read -52.7 ps at the fast corner and
# -40.1 ps at the slow one, where sign-off found -12.4 ps and none.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PROJECT)/constraints/lsic_top_scan.sdc
set_propagated_clock [all_clocks]
eco_report "before repair"

# ===================================================================
# Repair
# ===================================================================

remove_fillers
set before [eco_masters]
source $::env(ECO_LAYERS_TCL)
global_route -start_incremental

# Slew and capacitance, then setup, then hold with the delay cells,
# which the platform bars with its other fractional drives. This
# extraction read T13's worst hold as sign-off did (-12.37 against
# -12.4 ps), so the margins are small: with the flow's (20 % and 20 ps)
# the repair added 693 cells and changed 1,901 nets on T13, and the
# incremental global route of those nets had not ended after 35
# minutes.
set eco_margin 5
repair_design -slew_margin $eco_margin -cap_margin $eco_margin -verbose
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin 0 -hold_margin $eco_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# New cells join their region (new_cells.tcl), and only new and
# resized cells move in legalization.
source $::env(TOP_FLOW)/new_cells.tcl
eco_legalize "Route ECO" $before {*}$::env(DETAIL_PLACEMENT_ARGS)

# ===================================================================
# Route again
# ===================================================================

# The incremental global route, in one round, closes the repair's own
# estimates. Its guides are not routed on: on T15 it ended with
# congestion after ten rounds, and the detailed route along its guides
# drew nets of 9 to 42 um over 670 to 770 um (a row 1 clock leaf among
# them), with setup at -1,678.9 ps and hold at -838.8 ps after the route
# (run E6). So every wire goes and the whole top is routed again, as
# hold_eco.tcl does for the slice. In run T16 that global route ended
# after its 30 rounds with 63 overflows (GRT-0116) and stopped the
# stage, so the last overflows are left to the detailed router, as the
# global route stage's own incremental rounds leave them
# (post_grt.tcl).
global_route -end_incremental -allow_congestion -congestion_iterations 1
eco_route_all "Route ECO" $::env(REPORTS_DIR)/5_5_route_eco_drc.rpt -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

# ===================================================================
# Slack after the ECO
# ===================================================================

eco_parasitics 5_5_route_eco final
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_5_route_eco.odb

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

# One extraction, read into each corner
proc eco_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_5_route_eco_$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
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
eco_parasitics routed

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

set block [ord::get_db_block]

# Master, location and nets of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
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
set locked {}
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        lappend changed $inst
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Fill cells, which remove_fillers took out, have no signal nets.
set removed {}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL" && [llength [lindex $entry 2]]} {
        lappend removed $name
    }
}
puts "Route ECO: $added cells added, $resized resized, [llength $removed] removed"
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===================================================================
# Route again
# ===================================================================

# The incremental global route, in one round, closes the repair's own
# estimates. Its
# guides are not routed on: on T15 it ended with congestion after ten
# rounds, and the detailed route along its guides drew nets of 9 to 42
# um over 670 to 770 um (a row 1 clock leaf among them), with setup at
# -1,678.9 ps and hold at -838.8 ps after the route. So every wire goes
# and the whole top is routed again, globally with the global route
# stage's settings and then in detail, as hold_eco.tcl does for the
# slice.
global_route -end_incremental -allow_congestion -congestion_iterations 1
set all_wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr all_wires
    }
}
puts "Route ECO: wiring of $all_wires nets removed"
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ===================================================================
# Slack after the ECO
# ===================================================================

eco_parasitics final
eco_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_5_route_eco.odb

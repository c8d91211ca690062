# -------------------------------------------------------------------
# hold_eco.tcl  Slew, setup and hold repair on the routed database
# -------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The port budgets count from the mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ===================================================================
# Extracted parasitics
# ===================================================================

# One extraction, read into each corner: a single extraction otherwise
# serves only the first corner.
proc eco_parasitics {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_scratch.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

# ===================================================================
# Hold repair
# ===================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# The incremental global route takes the stage's own layer adjustments.
# Without them it ran over 60 minutes on the dirty nets (run S10).
remove_fillers
source $::env(ECO_LAYERS_TCL)
global_route -start_incremental

# Slew and setup first. At global route (run S9) delay cells placed on
# estimates drove up to 28 fF of detour wire into the bank write data,
# with 670 ps of slew.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# The platform bars the delay cells with its other fractional drives,
# and one of them takes the place of about three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Only new and resized cells move in legalization, so that the guides
# of other nets still hold: in run S10 a free legalization moved the
# cells of 8,401 nets.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Only the nets of added, removed, resized or moved cells are routed
# again. Routing every net again from its guides (run E1) took as long
# as the first detailed route.
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master nets
        set now {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend now [[$iterm getNet] getName]
            }
        }
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] && $nets eq $now} {
            continue
        }
        foreach net_name $nets {
            dict set dirty $net_name 1
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set dirty [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [lindex $entry 2] {
            dict set dirty $net_name 1
        }
    }
}
set rerouted 0
foreach net_name [dict keys $dirty] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ===================================================================
# Slack after the ECO
# ===================================================================

eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# -------------------------------------------------------------------
# slice_abstract.tcl  Slice LEF abstract or timing model, one view
# -------------------------------------------------------------------

# ABSTRACT_VIEW is lef, or a corner named in CORNERS. Each corner gets
# a session of its own, because with several corners loaded every
# model takes the slow clock-to-output.
set view    $::env(ABSTRACT_VIEW)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$view ne "lef"} {
    set lib_key [string toupper $view]_LIB_FILES
    if {$view ni $::env(CORNERS) || ![info exists ::env($lib_key)]} {
        utl::error FLW 7101 "slice abstract: no corner named $view"
    }
    foreach lib $::env($lib_key) {
        read_liberty $lib
    }
}
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set name  [$block getName]

# ===================================================================
# LEF abstract
# ===================================================================

if {$view eq "lef"} {
    set lef $out_dir/$name.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The top routes over the slice from M6 up, so M1 to M5 must be
    # blocked whole. A layer without shapes in the database would be
    # left open, so the abstract is checked for it.
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
        utl::error FLW 7102 "slice abstract: $lef has no obstructions"
    }
    foreach layer {M1 M2 M3 M4 M5} {
        if {![regexp "LAYER $layer ;" $obstructions]} {
            utl::error FLW 7103 "slice abstract: $lef leaves $layer open"
        }
    }
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\n.*?LAYER M5 ;.*?END $supply" $text]} {
            utl::error FLW 7104 "slice abstract: $lef has no M5 pin for $supply"
        }
    }
    puts "Slice abstract: $lef"
    exit
}

# ===================================================================
# Timing model, one corner
# ===================================================================

# write_timing_model counts the clock port's driving cell into every
# arc, so the SDC is read with set_driving_cell kept off the clock
# ports. The top gives the clock its own driver.
set lib $out_dir/${name}_$view.lib
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports       [lmap port [lindex $args end] {expr {[get_full_name $port] in $data_inputs ? $port : [continue]}}]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(ABSTRACT_SDC)
if {[llength [get_ports clk_core]] != 1} {
    utl::error FLW 7105 "slice abstract: no clk_core port"
}
# Extracted parasitics once the slice is routed, estimates before
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    if {![file exists $::env(ABSTRACT_SPEF)]} {
        utl::error FLW 7106 "slice abstract: no parasitics in $::env(ABSTRACT_SPEF)"
    }
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The model holds the tree's latency once the clock port drives a
# buffer, and never the clock source's.
set tree_built 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[regexp {^(BUF|CLKBUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 1
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$view -cell_name $name $lib
puts "Slice timing model, $view corner: $lib"

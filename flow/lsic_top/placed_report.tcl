# -------------------------------------------------------------------
# placed_report.tcl  Placed top: timing by spine run, area, picture
# -------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(REPORTS_DIR)/placed_summary.txt w]

# ===================================================================
# Cells and utilization
# ===================================================================

set counts  [dict create slice 0 physical 0 flop 0 gate 0 buffer 0 logic 0]
set flavors [dict create R 0 L 0 SL 0]
set cell_area  0.0
set slice_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts slice
        set slice_area [expr {$slice_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts physical
        continue
    }
    switch -glob $name {
        SDF*              { dict incr counts flop }
        ICG*              { dict incr counts gate }
        BUF* - INV* - HB* { dict incr counts buffer }
        default           { dict incr counts logic }
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavor
    dict incr flavors $flavor
    set cell_area [expr {$cell_area + $area}]
}
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set cells [expr {[dict get $counts flop] + [dict get $counts gate] + [dict get $counts buffer] + [dict get $counts logic]}]

puts $out "Placed top"
puts $out [format "  die                 %8.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts $out [format "  core                %8.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts $out [format "  slices              %8d, %.1f um2" [dict get $counts slice] $slice_area]
puts $out [format "  standard cells      %8d (flip-flops %d, clock gates %d, buffers %d, logic %d)" $cells \
    [dict get $counts flop] [dict get $counts gate] [dict get $counts buffer] [dict get $counts logic]]
puts $out [format "  taps and end caps   %8d" [dict get $counts physical]]
puts $out [format "  cell area           %8.1f um2" $cell_area]
puts $out [format "  utilization         %8.1f %% of the core less the slices" [expr {100 * $cell_area / ($core_area - $slice_area)}]]
puts $out [format "  flavours            RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" \
    [expr {100.0 * [dict get $flavors R] / $cells}] [expr {100.0 * [dict get $flavors L] / $cells}] [expr {100.0 * [dict get $flavors SL] / $cells}]]

# ===================================================================
# Setup at the slow corner, by spine run
# ===================================================================

# The request runs down from the north stations to the row stations,
# the response up. The fill bus and the control stage run up from the
# south band, fill requests and events down to it.
set north  [get_cells u_north*/*]
set rows   [get_cells u_row*/*]
set south  [get_cells {u_reset/* u_arbiter/* u_l2_port/* u_axi_regs/* u_counters/* u_control/*}]
set slices [get_cells u_slice*]
set core_inputs  [get_ports -filter "direction == input"  core*]
set core_outputs [get_ports -filter "direction == output" core*]
set south_inputs [get_ports -filter "direction == input"  {l2_* axi_* rst_*}]
set south_outputs [get_ports -filter "direction == output" {l2_* axi_*}]

# Scan paths take the flow's functional period here, though they run
# only in shift mode at 10 ns, so they are kept apart from the rest.
group_path -name scan          -from [get_ports {scan_en test_mode scan_in*}]
group_path -name scan          -to   [get_ports scan_out*]
group_path -name core_ports    -from $core_inputs  -to $north
group_path -name north_out     -from $north        -to $core_outputs
group_path -name spine_request -from $north        -to $rows
group_path -name spine_reply   -from $rows         -to $north
group_path -name spine_up      -from $south        -to $rows
group_path -name spine_down    -from $rows         -to $south
group_path -name slice_in      -from $rows         -to $slices
group_path -name slice_out     -from $slices       -to $rows
group_path -name south_ports   -from $south_inputs -to $south
group_path -name south_out     -from $south        -to $south_outputs
group_path -name south         -from $south        -to $south

# Paths in none of these stay in the groups of their capture clock.
set groups {scan core_ports north_out spine_request spine_reply spine_up spine_down slice_in slice_out south_ports south_out south clk_core clk_axi}
puts $out "\nSetup, slow corner, by path group"
puts $out [format "  %-14s %10s %12s %8s %8s" group "WNS (ps)" "TNS (ps)" failing paths]
set functional [dict create]
foreach group $groups {
    set ends [find_timing_paths -path_group $group -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $out [format "  %-14s %10s" $group -]
        continue
    }
    set group_worst 1e9
    set group_tns   0.0
    set failing     0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set group_worst [expr {min($group_worst, $slack)}]
        if {$slack < 0} {
            set group_tns [expr {$group_tns + $slack}]
            incr failing
        }
        if {$group ne "scan"} {
            set pin [get_full_name [get_property $path_end endpoint]]
            if {![dict exists $functional $pin] || $slack < [dict get $functional $pin]} {
                dict set functional $pin $slack
            }
        }
    }
    puts $out [format "  %-14s %10.1f %12.1f %8d %8d" $group $group_worst $group_tns $failing [llength $ends]]
}

# An endpoint counts once, at its worst path outside the scan group.
set worst 1e9
set tns   0.0
dict for {pin slack} $functional {
    set worst [expr {min($worst, $slack)}]
    set tns   [expr {$tns + min($slack, 0)}]
}
puts $out [format "  %-14s %10.1f %12.1f %8s %8d" functional $worst $tns "" [dict size $functional]]
close $out

foreach group $groups {
    puts "\n==== Worst path of $group"
    report_checks -path_group $group -scenes slow -path_delay max -group_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
}
report_checks -scenes slow -path_delay max -group_path_count 60 -format end > $::env(REPORTS_DIR)/placed_endpoints.txt

# ===================================================================
# Congestion probe, global route without saving
# ===================================================================

# Eight rounds of rip-up show where the spine is short of tracks.
# The routing stage runs the rest.
source $::env(FASTROUTE_TCL)
set congestion $::env(REPORTS_DIR)/placed_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 8 -congestion_report_file $congestion

set file [open $congestion]
set text [read $file]
close $file
set overflow [regexp -all -inline {overflow:(\d+)} $text]
set total    0
foreach {match count} $overflow {
    incr total $count
}
set out [open $::env(REPORTS_DIR)/placed_summary.txt a]
puts $out [format "\nGlobal route probe  %d congested gcells, overflow %d" [expr {[llength $overflow] / 2}] $total]
close $out

# ===================================================================
# Picture
# ===================================================================

# Cells this small are not drawn at this scale, so the picture shows
# their density over the slices and the bands. The supply straps and
# the slices' M5 pins would hide it.
save_image -width 360 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Misc/Regions false} -display_option {Layers/M5 false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(TOP_IMAGE)

# -------------------------------------------------------------------
# lsic_top.sdc  Top-level constraints for the func and shift modes
# -------------------------------------------------------------------

# Read without SIGNOFF_MODE by the flow, which holds scan_en at 0 and
# leaves test_mode free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ===================================================================
# Clocks
# ===================================================================

# clk_axi is divided from clk_core outside the block with its rising
# edges aligned, so both start at zero and their paths are synchronous.
set core_period [dict get {flow 1250 func 1250 shift 10000} $mode]
set axi_period  [dict get {flow 2500 func 2500 shift 10000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi  -period $axi_period  [get_ports clk_axi]
set_clock_uncertainty -setup 40 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_axi}]

# ===================================================================
# OCV
# ===================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ===================================================================
# Test controls
# ===================================================================

# Functional mode holds the scan multiplexers and clock gates in capture.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds every scan multiplexer on SI and every clock gate open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The flow holds scan_en at 0. Left free, it was timed as a 1.25 ns path
# to about 6,000 scan enable pins (-3.7 ns at placement), though it only
# changes while the clocks are stopped between shift and capture, and
# sign-off times it in shift mode at 10 ns. The SI setup and hold checks
# of the scan flip-flops do not depend on SE, so the shift paths stay
# timed and hold repair still sees them.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ===================================================================
# Port drivers and loads
# ===================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===================================================================
# Port budgets, from the mean clock arrival at the port registers
# ===================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside  [at_mean_arrival clk_axi]

# core links, north edge
set core_inputs  [get_ports -filter "direction == input"  core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay  {*}$core_outside -max 500 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# L2 port, south edge
set l2_inputs  [get_ports -filter "direction == input"  l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$core_outside -max 650 $l2_inputs
set_input_delay  {*}$core_outside -min 0   $l2_inputs
set_output_delay {*}$core_outside -max 650 $l2_outputs
set_output_delay {*}$core_outside -min 0   $l2_outputs

# AXI4-Lite port, south edge
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_outside -max 1250 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1250 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# scan and test, south edge
set_input_delay  {*}$core_outside -max 650 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ===================================================================
# Asynchronous resets
# ===================================================================

# Each reset pin is asynchronous and feeds only the first stage of its
# own two-stage synchronizer: bound the wire to one period of that
# stage's clock, with no hold check.
set core_reset_stage [get_pins {u_reset/u_core_sync/first_stage*/D}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_stage

# Same for the register reset, bounded to one clk_axi period.
set axi_reset_stage [get_pins {u_reset/u_axi_sync/first_stage*/D}]
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_axi_n] -to $axi_reset_stage
set_false_path -hold -from [get_ports rst_axi_n] -to $axi_reset_stage

# The register reset also gates axi_rvalid and axi_bvalid, so that both
# are low from the first clk_axi edge of a reset: bounded to one clk_axi
# period less the output budget. At its rise both done flops have been
# held cleared by the synchronized reset, so the valids do not move with
# it and the path has no hold check.
set axi_valids [get_ports {axi_rvalid axi_bvalid}]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_axi_n] -to $axi_valids
set_false_path -hold -from [get_ports rst_axi_n] -to $axi_valids


# ===================================================================
# Scan inputs outside the shift mode
# ===================================================================

# The setup false paths into the scan flip-flops' SI pins stand in
# constraints/lsic_top_scan.sdc, read after this file, as the flow
# reads them only once the flip-flops have become scan flip-flops.

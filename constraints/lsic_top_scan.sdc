# -------------------------------------------------------------------
# lsic_top_scan.sdc  Scan inputs outside the shift mode
# -------------------------------------------------------------------

# Read after lsic_top.sdc: by sign-off and the flat timing in each mode,
# and by the flow's floorplan stage once the flip-flops are scan
# flip-flops (flow/lsic_top/post_floorplan.tcl), without SIGNOFF_MODE.
set scan_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set scan_mode $::env(SIGNOFF_MODE)
}

# Every scan flip-flop is an SDFH cell whose SE pin scan_en holds at 0
# in the functional mode and in the flow. Its next state is then D
# alone: for SDFH, Liberty gives IQN' = !D.!SE + !D.!SI + SE.!SI, which
# is !D for SE = 0 whatever SI is. The paths into SI, from the chains'
# lockup latches and the scan_in ports across the die, are therefore
# false for setup within each clock at 1.25 ns; shift mode times them
# at 10 ns. The paths into SI that cross between clk_core and clk_axi
# keep their timing, as every crossing keeps a bound, and every hold
# check stays. scripts/scan_si_proof.tcl checks the premises on the
# final netlists (make scan-si-proof): SE is the constant 0 on every
# SDFH instance in the functional mode, and no SDFH next state depends
# on SI when SE is 0.
if {$scan_mode in {func flow}} {
    foreach scan_clock {clk_core clk_axi} {
        set scan_data_pins {}
        foreach scan_pin [get_pins -of_objects [all_registers -clock [get_clocks $scan_clock] -cells]] {
            if {[get_property $scan_pin lib_pin_name] eq "SI"} {
                lappend scan_data_pins $scan_pin
            }
        }
        if {[llength $scan_data_pins]} {
            set_false_path -setup -from [get_clocks $scan_clock] -to $scan_data_pins
        }
    }
}

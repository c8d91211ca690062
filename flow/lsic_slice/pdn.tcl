# -------------------------------------------------------------------
# pdn.tcl  Slice power grid: M1 and M2 rails, M5 straps
# -------------------------------------------------------------------

# ===================================================================
# Supply nets
# ===================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===================================================================
# Standard-cell grid, supply pins on M5
# ===================================================================

# The top feeds each M5 strap only where its M8 straps cross, every
# 21.6 um. At 0.12 um a strap between two feeds dropped up to 3.9 mV
# (run S10), against 3.5 mV allowed, so the straps are 0.312 um wide.
set ::lsic_strap_width  0.312
set ::lsic_strap_pitch  5.40
set ::lsic_strap_offset 0.300

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width $::lsic_strap_width -pitch $::lsic_strap_pitch -offset $::lsic_strap_offset -spacing 0.072
add_pdn_connect -grid core -layers {M1 M2}
# Stacks as wide as the straps took 7 % of the M3 tracks, and global
# route overflowed by 81 (run S11), so they are two cuts wide.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# ===================================================================
# Macros
# ===================================================================

# The fakeram supply pins are horizontal M4 stripes over the whole
# macro. The core grid's straps stop at the keep-outs, so each macro
# grid carries on the same straps, in line with the core's, and joins
# the M4 stripes under them. Without them the rows between stacked
# macros reached a strap only at their ends (VSS 15 % in run S10).
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name   [$inst getName]
    set left   [expr {[[$inst getBBox] xMin] / $dbu}]
    set phase  [expr {fmod($left - $core_x - $::lsic_strap_offset, $::lsic_strap_pitch)}]
    set offset [expr {fmod($::lsic_strap_pitch - $phase, $::lsic_strap_pitch)}]
    define_pdn_grid -name "macro_$name" -voltage_domains CORE -macro -instances $name \
        -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
    add_pdn_stripe  -grid "macro_$name" -layer M5 -width $::lsic_strap_width -pitch $::lsic_strap_pitch \
        -offset $offset -spacing 0.072
    add_pdn_connect -grid "macro_$name" -layers {M4 M5}
}

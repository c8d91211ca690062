# -------------------------------------------------------------------
# placed_parasitics.tcl  Netlist and estimated SPEF of a placed level
# -------------------------------------------------------------------

foreach library $::env(PLACED_LIBS) {
    read_liberty $library
}
read_db $::env(PLACED_ODB)

source $::env(PLACED_RC)
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)

# Taps and fill have no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)

# -------------------------------------------------------------------
# legalize.tcl  Legalization that lets new cells join their region
# -------------------------------------------------------------------

# The flow legalizes right after the tree builder and after each repair
# at global route, with no hook in between. New cells join no region,
# and the legalizer keeps them out of every region, so each
# legalization first lets them join the region they stand in, with the
# placement stage's displacement limit.
if {[info commands legalize_without_regions] eq ""} {
    rename detailed_placement legalize_without_regions
    proc detailed_placement {args} {
        source $::env(TOP_FLOW)/new_cells.tcl
        if {![llength $args]} {
            set args $::env(TOP_LEGALIZE_ARGS)
        }
        legalize_without_regions {*}$args
    }
}

# -------------------------------------------------------------------
# routed_image.tcl  Picture of the finished top
# -------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

# The M8 and M9 straps and the fill cells would hide the spine's wires.
save_image -width 360 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(TOP_IMAGE)

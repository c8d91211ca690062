# -------------------------------------------------------------------
# grt_layers.tcl  Global route capacity of the top
# -------------------------------------------------------------------

# Read before global route (pre_grt.tcl) and by the threshold-swap
# stage, whose swaps call back into the global router.

# The platform takes 25 % off every layer's capacity. The placed top's
# probe then overflowed by 873, nearly all in the spine where rows 0
# and 1 meet (y 460 to 520 um), on M3, M5 and M7 up the channel and
# on M6 at its edges, where the spine spreads over the slices. M4 and
# M5 carry long straight runs with few pins, so they lose only 10 %.
# M2 and M3 hold the pin access of the dense station rows and lose
# 20 % and 15 %.
#
# Over the slices M6 and M7 carry only the spine's detours and the
# grid's via stacks, 6 % and 11 % of their tracks after five rounds,
# while their overflow (842 and 633 of 2,896) lay next to the top of
# each row's spine, where the slices' pins enter. They lose nothing.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# On global route the clock trunk's north half and row 1's tree took
# the same detours as the signal nets (run T17: the north stations
# 192 ps later than on placement parasitics and the south band 20 ps,
# row 1's registers spread over 165 ps instead of 20), and the hold
# repair then rebuilt row 1's station. The clock nets keep to M6 and
# M7, which carried 5 and 11 % of their tracks.
set_routing_layers -clock M6-M7

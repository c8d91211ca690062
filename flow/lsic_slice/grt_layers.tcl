# -------------------------------------------------------------------
# grt_layers.tcl  Global route capacity and clock layers
# -------------------------------------------------------------------

# The platform takes 25 % off every layer's capacity. After the tree,
# global route ended at 438 overflows with that, all at channel B's two
# ends and over banks 1 and 2, at 55 % use of M2 and 71 % of M3. M4 and
# M5 carry few pins in the slice, only the macro pins on M4. The
# reduction is cut to 15 % on M2 and M3 and to 10 % on M4 and M5, and
# the detailed router takes the local crowding. With the clock pin off
# the pin strip, 19 of the last 27 overflows were on M5 at the north end
# of channel B, at 34 % use of M5 overall, so M5 keeps 95 % (run S9).
#
# Every install_data bit runs from channel B to both bank pairs, and the
# bands under and over the banks are its only horizontal way across.
# With 15 % off M2 and 10 % off M4, two of them found no way round and
# were left on capacity-free gcells over the banks (124 overflows, run
# S12), so the band layers M2 and M4 keep 90 and 95 %. Taken to their
# whole capacity, the global route of run S30 converged, but its detailed
# route still had 341 markers after 12 passes and 78 minutes (S24: 15
# after 33 passes in 54 minutes), the bands being packed to the track.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05

# Clock leaves may use M2 and M3 as the signals do. Held to M4 and M5,
# they took the horizontal tracks at the channel ends, where the fakeram
# views leave no other way across.
set_routing_layers -clock M2-M5

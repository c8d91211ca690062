Runs S11, S12 and E1: slice grid, clock leaves and the routed ECO
==================================================================

Run S10 left the slice with six open sign-off checks. Runs S11 and S12
took the slice again from the floorplan with the changes below, at eight
threads, on the synthesis of run S10. Run E1 tried the reworked ECO stage
on a copy of the routed S10 database.

1. Each macro gets a grid of its own with M5 straps in line with the core
   grid's, joined to its M4 supply stripes. The core grid's straps stop
   at a macro's keep-out and the macro grid's start at its pins, so a
   post-PDN step (pdn_bridge.tcl) joins the collinear segments across
   the gaps of about 1.5 um (45 on VDD, 48 on VSS).
2. The straps are 0.312 um wide in place of 0.12 um.
3. A macro stacked on another stands 0.48 um above it.
4. After the tree, a register more than 30 um from its leaf driver moves
   to the nearest leaf of its own tree, and the tree builder balances the
   levels of gated and free branches (``-balance_levels``).
5. Slew repair runs after the chains are stitched again by clock leaf, at
   the start of the global route stage.
6. Each scan output gets a buffer beside its pin.

Drop analysis
=============

In S10 the macros drew almost no current through the grid, because no
strap crossed them. The power analysis of the sign-off run gives the
macros 42.0 of the slice's 47.8 mW (each bank 5.3 mW, the index 4.3 mW,
each tag and translation way 2.9 mW). With change 1 that current now
flows through the straps. A drop analysis of the placed S11 database
(the command's own script, with the feed points of change 2, outside the
sign-off run) put the core rows under 2 mV, and the worst drop at the
north macros: 16.5 mV on VDD at the translation ways and 53.2 mV on VSS
at the tag ways. The top feeds a slice strap only where an M8 strap of
its own net crosses it, every 21.6 um, and the last VSS feed under the
tag ways is 12 to 18 um below them. The limit of 3.5 mV cannot be met
at that feed pitch with these macro currents. It needs feeds every
strap pitch (5.4 um) over the north macros, which is a change of the
top's grid.

Global route
============

Change 2 first came with via stacks as wide as the straps, whose M3
landings took 7 % of the M3 tracks (281,283 to 261,886 gcell tracks).
Global route of S11 ended at 81 overflows, and the flow stopped in the
incremental route after power recovery (GRT-0116), which has no
``-allow_congestion``. In S12 the stacks are two cuts wide, and M3 has its
capacity back. Global route then left 124 overflows, 118 of them on two
``install_data`` nets over the banks, on gcells with no capacity. Every
``install_data`` bit runs from channel B to both bank pairs, and the bands
under and over the banks are its only horizontal way across. With M2 and
M4 given 90 and 95 % of their tracks (15 % and 10 % off before), and 50
congestion rounds, global route ended without overflow in 3.3 minutes.

=====  ==========================  ========  ========  ========
Run    Change                      M2 use    M3 use    Overflow
=====  ==========================  ========  ========  ========
S10    (before)                    49.1 %    60.6 %    0
S11    wide stacks                 51.7 %    67.5 %    81
S12    two-cut stacks              49.8 %    63.0 %    124
S12    band layers, 50 rounds      49.0 %    61.3 %    0
=====  ==========================  ========  ========  ========

Clock tree
==========

145 registers moved to a nearer leaf, and the tree added 3 hold buffers
in its last repair round. After the tree, with placement parasitics,
setup was -22.0 ps (TNS -61 ps) and hold +5.1 ps at the slow corner, against
+19.4 and +10.1 ps in S9.

Detailed route
==============

DETAILED_ROUTE_PLACEHOLDER

ECO on the routed database (run E1)
===================================

In S10 the ECO rerouted only the nets that its repair had touched, and
its first detailed route pass ended at 807,286 violations before the
router stopped on a broken net. The stage now routes every net again
from its guides once the repaired nets have new ones, as the command's
closing notes advise. On a copy of the routed S10 database the repair
was the same as before (159 slew, 91 setup and 1,051 hold endpoints
found), and detailed route then went as a normal route: 19,350
violations after the first pass, 5,936 after the second and 867 after
the fifth. The run shared the machine with S12 at four threads and was
stopped after 60 minutes to give S12 the cores, so the stage has not
ended once and stays out of the chain to GDS.

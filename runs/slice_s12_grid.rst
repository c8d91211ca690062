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

Detailed route took 2 h 36 min at eight threads, while the top's global
route and run E1 shared the machine. It fell to 76 violations after
nine passes, then spent 32 minutes on one worker in the ninth pass and
six minutes in a later one, and ended after 64 passes with one marker:
an M4 spacing between a wire and bank 3's pin edge (78.195, 78.012 um).
The stacked macros had no marker. Finish and GDS followed.

.. image:: lsic_slice_s12_routed.png

Sign-off run
============

``signoff run signoff/lsic_slice.toml -D results=...`` on the S12 database
(out folder build/signoff/lsic_slice) gave SIGNOFF FAIL. The table gives
the checks that moved against S10.

==========  ===============================  ================================
Check       S10                              S12
==========  ===============================  ================================
rtl         pass                             fail: 1,521 registers, evt_hit
routing     4 markers                        1 marker
ir          VDD 5.9 %, VSS 15.0 %            VDD 2.5 %, VSS 7.8 %
setup       -227.3 ps, 98 endpoints          -448.2 ps, 367 endpoints
hold        -142.5 ps at FF                  -265.0 ps at SS, 558 endpoints
port skew   120 ps                           97.3 ps
clock slew  183 ps at 21 pins                144 ps at 58 pins
electrical  514 pins over 320 ps             509 pins over 320 ps, 10 over
                                             capacitance, scan_in[2] with
                                             no buffer
==========  ===============================  ================================

The ``rtl`` check found the final netlist unlike the RTL. Change 6 gave
each tied-low scan output a buffer on the port's existing net, and
synthesis had put the port on the same tie net as other constant inputs,
among them the tag ways' enables. The buffer then drove the chain's
last flip-flop onto all of them. The scan stitch now gives the port a
net of its own and removes the tie only once it drives nothing. With
the fix, the slice was placed again from the same synthesis.
S12's layout is not kept as the slice's result: S10 stays the reference
until the slice is routed again.

The worse slack is in part a result of that fault, since the ties fed
logic in the install and lookup paths, and in part of hold buffers on
the ``install_data`` nets that drive long wires across the channels
(``hold5828``, 38.6 fF against 23.0 fF). Those figures are read again
once the slice is routed with the fix.

With the fix, ``signoff run signoff/lsic_slice.toml --only rtl`` on the
placed database of the same synthesis passed (6 of 6 items, out folder
build/so_rtl_fix). The slice has not been routed with the fix.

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

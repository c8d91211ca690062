=============================================
T7: top clock trunk, scan chains, global route
=============================================

Run T7 placed the top with the views of the placed slice and took it
through the clock tree and global route. From the clock tree on, the
slice's timing models came from its clock-tree database (the LEF is the
same), because a view of the placed slice has no tree: its clock pin is
the whole unbuffered net (1,026 fF) and its arrival is 2.2 ns. The
models of the slice with its tree give an insertion of 257 ps at the slow
corner and 138 ps at the fast corner, counted midway between the shortest
and the longest clock tree path. All figures use placement parasitics,
except those of global route.

Placement
=========

The flow's SDC now holds ``scan_en`` at 0. Placement then met every
functional path (+202.0 ps on 15,777 endpoints). The scan group kept 4
failing paths (-440.5 ps), all from ``scan_in[k]`` to the slices before
the chains were stitched. The congestion probe (8 rounds, 25 % off every
layer) overflowed by 873 in 708 gcells, nearly all in the spine where
rows 0 and 1 meet (y 460 to 520 um).

Clock tree
==========

The trunk, the taps and the chains are built in ``pre_cts.tcl``. The
tree builder grows the 13 register and gate nets below the taps, and
``post_cts.tcl`` pads the early taps with buffers and trims the tap
sizes. The table below gives the padding.

=========================  ===========  =========================
Taps                       Pads         Reason
=========================  ===========  =========================
rows 1 and 2               6 to 8 each  nearest the split
rows 0 and 3, slices       3 to 4 each  between split and ends
north, south, L2           2 to 4 each  tree depth
``clk_axi``                20           no trunk
=========================  ===========  =========================

The clock report (``make top-clock-report``, one corner a session)
gave the following on the repaired tree.

==================================================  ============  ============
Figure                                              Slow          Fast
==================================================  ============  ============
north stations and L2 port, mean                    761.2 ps      443.4 ps
the same, spread about their mean                   -6.3, +13.3   -6.2, +7.7
group means, registers and slices                   759 to 778    416 to 455
``clk_axi`` less the south band ``clk_core``        +10.3 ps      -30.2 ps
==================================================  ============  ============

The scan chains take 750 to 753 of the top's flip-flops each, in seven
segments by clock branch, with 56 lockup latches. Timing repair added
1,503 hold buffers. Hold then met (+7.4 ps), and setup missed on 9
endpoints (-70.8 ps, -369 ps in all): the half-cycle paths after a
lockup latch that run up to the north stations or into a slice, and
``scan_out``. Each of them is a shift path, which the flow times at
1.25 ns.

Global route
============

With 20 % off M2, 15 % off M3 and 10 % off M4 to M7, global route
ended without overflow on both trees. On the first tree, before the
scan wires were repeated, the overflow fell from 877 after 5 rounds to
249, 7 and 0 after 16 (41 minutes, 10 of them in pin access). Without
repair, the worst path was ``scan_out[0]`` (-263.9 ps), the worst
functional path a spine response from row 1 to north station 2
(-47.1 ps), and 191 pins broke the slew limit. On the final tree the
overflow went from 948 to 317, 64 and 0 after 24 rounds (55 minutes).
Repair on the global route's parasitics then mended 143 slew
violations with 155 buffers and left 5 setup misses (-148.5 ps, all on
``scan_out``), but found 1,276 hold misses down to -79.6 ps, most at the
north stations' core inputs. Hold repair was stopped after 20 minutes,
so the stage wrote no database.

Not run
=======

Hold at global route is open: the core ports' hold budget of 0 ps meets
clock arrivals that read later on the global route's parasitics than on
placement's. Detailed route, GDS and every sign-off check were not run.

Run T8: top to global route through make, hold on the routed trunk
===================================================================

Run T8 took the top through ``make top-grt`` in build/lsic_top for the
first time, with the views of the finished slice of run S10. It was
meant to end in GDS and a whole sign-off run. It ended at global route,
which did not converge, so detailed route, GDS, sign-off and the scan
check of the finished top were not run.

Cause of the hold misses of run T7
----------------------------------

T7's hold misses at global route (-79.6 ps on 1,276 endpoints, most at
the north stations' core inputs) come from the clock trunk, not from
the data paths. The taps were padded on placement parasitics, which
count each trunk segment as a straight M5 wire. In the crowded spine the
router detoured two of the north branch's segments, and every group
beyond them arrived late against the L2 port's reference register. The
lines below are from T7's first tree, read again with both parasitics at
the fast corner.

.. code-block:: text

   Net clock_north_564_1 global route wire length: 193.80um   (49 um apart)
   Net clock_north_643_1 global route wire length: 160.17um   (40 um apart)
   clock_north_564_2/Y   23.6 ps placement, 75.1 ps global route
   clock_north_643_2/Y   19.5 ps placement, 52.5 ps global route

The table gives the group means at the fast corner on the same database.

=====================  ==========  ============
Group                  Placement   Global route
=====================  ==========  ============
north stations         441.4 ps    548.6 ps
south band             452.3 ps    476.0 ps
L2 port                452.9 ps    475.4 ps
worst hold, no repair  +6.7 ps     -47.1 ps
=====================  ==========  ============

Fix
---

``post_grt.tcl`` now pads the taps again on the global route's
parasitics, before any repair there, and then runs the repair of slew
and timing in place of the flow's own (``SKIP_INCREMENTAL_REPAIR`` = 1).
A detour is wire delay and does not shrink at the fast corner, while a
pad there takes about half its slow delay, so each tap gets the pad
count that brings its group nearest the latest group at the worse of the
two corners. The hook was tried on T7's first tree in a scratch session.

=================================  ===============  ===============
Figure                             Before padding   After padding
=================================  ===============  ===============
``clk_core`` groups, slow          789 to 899 ps    888 to 919 ps
``clk_core`` groups, fast          449 to 549 ps    512 to 548 ps
pads added                         -                51 on 15 taps
hold endpoints before repair       -                500, -24.0 ps
hold after repair (185 s)          -                +7.3 ps
=================================  ===============  ===============

In that session the last incremental route stopped with GRT-0116, on
routes rebuilt from the database's guides (GRT-0304 on a dozen nets),
so the hook's incremental routes now allow congestion and the last one
writes ``congestion_post_grt_repair.rpt``. The hook has not yet run
inside the flow.

Two faults of the top's netlist were found on the way. The trunk's
buffers and their output nets had the same names, which Icarus refuses
(``'clock_trunk_1' has already been declared``), so the nets are now
named ``..._output``. The final stage merged no slice layout, so it now
passes the finished slice's GDS as ``ADDITIONAL_GDS``.

Clock tree on the finished slice
--------------------------------

The finished slice's views give a clock insertion of 436.2 ps at the
slow corner and 288.2 ps at the fast corner, against 256.8 and 138.1 ps
from the slice's tree database that T7 used. The top is balanced to it,
so the taps now take 8 to 15 pads each and ``clk_axi`` 28, and every
group's mean is 1,000 to 1,010 ps at the slow corner. The 5% derates on
that latency leave 50 to 100 ps of hold pessimism where launch and
capture share little of the tree, and at the input ports, whose
reference register shares no clock path credit with the capturing one.

==================================  ==============  ==============
Figure after the tree               T7              T8
==================================  ==============  ==============
slice insertion, slow / fast        257 / 138 ps    436 / 288 ps
group means, slow                   759 to 778 ps   1,000 to 1,010
hold endpoints before repair        1,054           2,408
worst hold before repair            -               -135.8 ps
hold buffers                        1,503           3,128
hold after repair                   +7.4 ps         +2.9 ps
setup after repair                  -70.8 ps        -172.1 ps
==================================  ==============  ==============

The setup misses are the shift paths into the north stations' SI pins
and ``scan_out``, which the flow times at 1.25 ns, and the L2 port's
head registers (-36.8 ps). The hold buffers sit on the L2 response
inputs (599), the row stations' data inputs (1,323), the north
stations' core inputs (787) and the AXI registers (117).

Global route
------------

Global route did not converge. The overflow lies in the spine above
row 1 (y 440 to 480 um, vertical) and under the north band, the same
place as in T7, but five to fourteen times larger.

===============  =========  ==========  ==========  ==========
Run              5 rounds   10 rounds   15 rounds   end
===============  =========  ==========  ==========  ==========
T7, final tree   948        317         64          0 (24)
T8               4,816      4,585       2,815       stopped (16)
T8, 12 rounds    6,644 (4)  2,945 (8)   3,897 (12)  3,579
===============  =========  ==========  ==========  ==========

Round 16 of T8 had run for 14 minutes when it was stopped, 80 minutes
into the stage. A second run on a copy of the tree (build/top_alt), with
12 rounds and congestion allowed, ended with 3,579 (M3 1,189, M5 999,
M7 971, M6 389) and then stopped in the flow's own incremental route
after power recovery (GRT-0116 in ``global_route.tcl``), which allows no
congestion. The main change from T7 is the 1,625 more hold buffers,
many of them beside the spine buses, but their share of the overflow
was not measured.

A third run repeated the tree with a hold margin of 0 ps in place of
10 ps. It inserted 2,715 hold buffers at 2,126 endpoints (hold -8.1 ps
after repair), and global route still overflowed by 3,680 after 5
rounds and 3,445 after 10, so the margin is not the cure.

Not run
-------

Detailed route, fill, GDS, the sign-off run, the routed picture and the
sign-off record were not reached. ``make scan-check-top-final`` and
``make test-scan-check-top-final`` are written but not run. A trial of
``scripts/scan_shift.py`` on the tree's netlist, with the trunk's net
names corrected by hand, traced all 8 chains (5,675 to 5,678
flip-flops each, 45,414 of 45,414 on the chains) and passed its shift
simulation after 155 minutes, single threaded.
The hold pessimism of the long tree is the next thing to fix: the pads
that match the slice's insertion are not shared by the taps, so the
trunk should carry that delay where every register branch shares it.

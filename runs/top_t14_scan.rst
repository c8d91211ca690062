Run T14: the top with setup false paths into SI, stopped at global route
=========================================================================

Run T14 took the top through make from synthesis (``make top-grt``,
four threads, on S23's views, commit 719d5bd) with two changes against
T13. It ended at the global route stage with an error of the router's
incremental mode, so it has no routed database and no sign-off run.
T13 stays the top's reference.

Changes against T13
-------------------

- Setup false paths into the scan flip-flops' SI pins within each clock,
  in the functional mode and the flow (constraints/lsic_top_scan.sdc,
  read after lsic_top.sdc by sign-off, the flat timing and the
  floorplan stage after the scan swap, flow/lsic_top/post_floorplan.tcl).
  With SE at 0 an SDFH's next state does not depend on SI. ``make
  scan-si-proof`` checks this on the final netlists, and ``make
  test-scan-si-proof`` fails in shift mode, where SE is 1. The paths
  into SI that cross between clk_core and clk_axi keep their timing: a
  first version without the clock split left them unbounded, and
  sign-off's constrained check failed on them (8 endpoints each way).
- A second design-rule repair after the hold repair at global route
  (flow/lsic_top/post_grt.tcl), aimed at the delay cell that drove 59.2
  fF of spine wire in T13. This change made the run fail and is taken
  out again (below).

Sign-off's timing checks on T13 with the new constraints
--------------------------------------------------------

``signoff run`` with ``--only slack,sdc,exceptions,constrained`` on
T13's final database and the new SDC files (a configuration copy that
points at T13's results, not recorded): sdc, exceptions and constrained
pass; slack fails with setup -351.9 ps at SS on 3 endpoints (0.371 ns
in all; T13's run: 12 endpoints, 1.453 ns), the delay cell's path into
slice 3 and two scan_in ports into clk_axi registers' SI pins, which
stay timed as crossings. Output setup at scan_out[1] (-135.0 ps at SS,
-11.7 ps at TT) and hold (-12.4 ps at FF) are as in T13.

``make scan-si-proof`` on T13's and S23's final netlists: 12 SDFH
cells in the libraries, next state independent of SI when SE is 0; SE
the constant 0 on all 45,414 SDFH instances (the top's and its eight
slices'). ``make test-scan-si-proof``: fails on
u_arbiter/grant_held[0], whose SE is 1 in shift mode, as it must.

``make flat-timing`` on the same netlists with the new SDC files: the
same worst slacks as T13's run (func slow -542.2 / -38.7 ps, func fast
+35.0 / -79.6 ps, shift slow +1,187.4 / -38.7 ps, shift fast +1,218.1
/ -79.6 ps); the flat worst path is the delay cell's path.

Tree and global route
---------------------

==================================================  =====================  =====================
Figure                                              T13                    T14
==================================================  =====================  =====================
placement: repair buffers                           6,867 in 2,167 nets    6,867 in 2,170 nets
tree stage: setup WNS / TNS (placement RC)          -183.4 / -1,596.0 ps   -181.1 / -541.2 ps
tree stage: hold, hold buffers                      +14.2 ps, 2,796        +14.9 ps, 2,503
tree stage: post_cts.tcl run time                   141 s                  1,591 s
global route: congestion rounds, overflow           18, 0                  21, 0
global route: wire length                           1,227,644 um           1,233,036 um
repair at global route: slew buffers                280 in 208 nets        351 in 262 nets
repair_timing at global route, its final setup WNS  -                      -145.2 ps, 4 endpoints
==================================================  =====================  =====================

The setup false paths take the scan paths out of the tree stage's
setup TNS (-1,596.0 to -541.2 ps) and out of the repair at global
route, where repair_timing ended at -145.2 ps on 4 endpoints, the worst
into scan_out[0] (T13 read -774.8 ps after repair and legalization).

The tree stage's project script took 1,591 s against T13's 141 s with
the same padding (the same groups, 29 against 30 pads on clk_axi). A
probe on T14's 4_cts.odb timed a full search, six clock-pad resizes with
clock arrival queries and three with a full worst-slack report with and
without the two false paths and found no difference (4.1 against 3.7
s, 149 against 196 ms, 2.0 against 2.0 s), so the cause is not known;
the machine ran sign-off and flat-timing sessions beside it.

The failure
-----------

The second design-rule repair inserted 589 buffers in 243 nets, and the
legalizer moved cells up to 110.6 um. The incremental global route that
closes it stopped the flow:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (179, 838) usage=65535 limit=3300

A usage of 65535 is the edge counter's largest value. The repair is taken out of
flow/lsic_top/post_grt.tcl again, so the flow at HEAD is T13's global
route stage with T14's constraints; T14's tree stage (stamp
cts-4458570ed754cc75 in build/lsic_top) is its start. The delay cell
on the spine wire stays open for a repair that the routed database
gets, as its last violations should.

Not run
-------

Detailed route, threshold swaps, GDS, sign-off, the scan shift
simulation and the clock report on T14: the run stopped before them.

Spine density in T13
--------------------

For the routing hotspot at the top of row 1's spine, a probe on T13's
6_final.odb summed the cell area (fill, taps and decaps aside) of the
cells centred in x 95 to 150 um, by 10 um of height, and counted the
wire and rebuffer repeaters among them (the spine is x 100.17 to 130.19
um, 300 um2 a bin; row 1's region y 341.28 to 488.16 um, row 0's from
490.32 um):

============  ===========  =========  ====================
Bin (y, um)   Area (um2)   Repeaters  Station cells
============  ===========  =========  ====================
450 to 460    54.5         99         row 1: 300
460 to 470    197.3        375        row 1: 394
470 to 480    224.2        306        row 1: 399
480 to 490    184.9        90         row 1: 478
490 to 500    207.2        348        row 0: 468
500 to 510    178.3        488        row 0: 254
600 to 610    177.1        404        row 0: 395
============  ===========  =========  ====================

Each row station packs at both ends of its region (row 1 also at y 340
to 360 um), and between rows 1 and 0 the two ends meet: 60 um of spine
at 60 to 75 % with the spine's repeaters, where T13 left 204 of its 245
routing markers. The stations' middles (y 370 to 440 um for row 1)
hold under 20 um2 a bin.

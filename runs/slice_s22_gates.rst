Runs S22, E5 and S23: clock gates on a near leaf, swaps with margin
===================================================================

Cause
-----

In run S21 the slice's worst hold paths (-193.3 ps at FF) and 664 of
its 825 failing hold endpoints at FF (a probe with ``report_checks
-path_delay min -corner fast`` on S21's final database and SPEF) ended
at two groups of gated registers: chunk queue ring 0 (316 endpoints)
and head0 (348). Every other group was within -71 ps. Both groups' clock
gates, at (68.5, 55.1) and (65.9, 57.8) um, hung on the tree leaf
``clkbuf_leaf_4_clk_core`` at (28.5, 41.6) um, 54 um away across the
bank row, while the gates of rings 1 to 3 beside them hung on a leaf
2.6 um away. At the fast corner the routed leaf wire and the gate took
111 and 118 ps where the tree stage's placement estimate read 45 and
38 ps, and ring 0's registers were clocked at 509 ps against 229 ps
for the free registers that launch into them (estimate: 282 against
211 ps). The tree stage's hold repair trusted the estimate.

Change
------

``flow/lsic_slice/post_cts.tcl`` already moved a register that the tree
builder hung more than 30 um from its leaf driver to the nearest leaf of
the same tree. Clock gates now move under the same rule. In S22 the
rule moved 147 cells (S21: 144): the gates of ring 0 (to the leaf of
rings 1 to 3), of head0 (to a delay-buffer net 0 um away) and of the
fetcher's slot index 1 (to a leaf of the register tree 2 um away).

Run
---

S22 ran ``make slice-final`` from S21's placement (the same synthesis,
floorplan and placement stamps) at eight threads, beside the top's
global route at four: clock tree to GDS in 84 minutes.

==========================================  ================  ================
Figure                                      S22               S21
==========================================  ================  ================
tree stage, setup / hold (placement RC)     -26.7 / +9.4 ps   -15.7 / -3.1 ps
tree stage, hold buffers                    59                10
global route overflow, wire length          0, 314,824 um     0, 310,016 um
detailed route markers after 33 passes      4                 11
routed, before swaps, setup / hold (FF)     -395.1 / -82.3    -281.0 / -193.5
threshold swaps                             218               251
==========================================  ================  ================

Sign-off (``signoff run signoff/lsic_slice.toml -j 3 --record``, build
folder of S22): SIGNOFF FAIL, 20 checks passed; failed routing, drc and
lvs; open rtl, ir, slack, clocks and electrical.

- routing and lvs failed only because the pending rows for the two
  shorts of S13 and S21 had nothing left under them: S22 has no short.
  Its 4 routing markers (M2 spacing at bank 1's pin edge, M4 spacing and
  end-of-line at bank 2's, M4 spacing to a VDD rail in the south band)
  stand in signoff/pending; the two rows for shorts are removed.
- drc failed on 2 markers of M4.S.1 at (61.16, 5.65) um, the routing
  marker at the VDD rail, in 36 of the 150 windows that the deck
  samples; now a pending row.
- Setup at SS: -181.8 ps, 103 endpoints, 1.861 ns in all. The worst two
  paths, from u_install.install_select[0] into the write data of banks 1
  and 0, run through a delay cell (HB4xp67) that the tree stage's hold
  repair put on a net of 415 ps at SS. S21: -67.5 ps on 6 endpoints.
- Hold: -82.3 ps at FF on 303 endpoints, -68.8 ps at TT on 93, -44.7 ps
  at SS on 57 (S21: -193.3, -196.5 and -193.5 ps on 463, 367 and 310).
  The worst endpoints are now spread over rings 0 to 3 (-61 to -82 ps)
  and head0 (-65 ps).
- Port skew at SS 66.1 ps against 62.5 ps (19 of 1,476 port registers;
  S21: 87.0 ps); TT 61.2 ps and FF 61.1 ps pass (S21 failed all three).
- Clock slew 122.3 ps at TT on 69 pins (S21: 150.0 ps on 62).
- Electrical slew 482 pins over 320 ps at SS (S21: 430), worst 1.207 ns;
  capacitance 3 pins, worst 62.8 fF (S21: 1 pin, 59.2 fF).
- IR drop VDD 2.53 %, VSS 7.79 %, as S21. Power 47.9 mW. Die
  98.01 x 146.88 um, 14,395.7 um2. SLVT: 2,401 of 27,958 cells in the
  final netlist (8.6 %).
- ``make scan-check-slice-final`` on S22: pass, 4 chains of 1,231 and
  1,232 flip-flops shift exactly their length.

With the two rows for shorts removed and rows for the 4 routing markers
and the drc markers written, the run was repeated on the same database
(``-j 8 --record``): SIGNOFF OPEN, 21 checks passed; open rtl, routing,
ir, drc, slack, clocks and electrical, every figure as above.

S22 replaces S21 as the slice's result: hold and the shorts were the
worse misses, and setup at SS can still be taken by threshold swaps or
by removing the delay cell on the two bank paths, which S22's swaps did
not do because delay cells are kept out of them.

Hold ECO on S22 (run E5, not kept)
----------------------------------

``make slice-eco`` (flow/common/hold_eco.tcl, four threads) ran on a
copy of S22's routed database: repair on extracted parasitics, the old
cells locked, then a new global and detailed route of the whole slice.

==========================================  ======================
Figure                                      E5
==========================================  ======================
before repair, setup / hold (FF)            -395.1 / -82.3 ps
slew repair                                 59 buffers in 173 nets
setup repair (old wiring's parasitics)      +1.7 ps
hold repair (old wiring's parasitics)       +10.1 ps
cells added / resized                       509 / 125
global route overflow, wire length          0, 318,081 um
detailed route, passes 0, 4, 9, 14, 33      20,640, 1,338, 499, 55, 3
after the new route, setup / hold (FF)      -300.2 ps (TNS -34,716) / -43.6 ps
after 181 threshold swaps                   -180.9 ps (TNS -4,432) / -39.8 ps
==========================================  ======================

Unlike E3 on S19 (1,798 cells, no convergence), the new route converged
(3 markers after 33 passes, 101 minutes at four threads beside other
runs). But the new wiring undid the setup repair, and after the same
threshold swaps setup read -180.9 ps with a total of -4.4 ns against
S22's -181.8 ps and -0.34 ns in the same session's extraction. Hold
halved (-39.8 against -82.3 ps at FF). E5 was not signed off and the
stage stays outside the chain to GDS: a repair that survives the new
route needs the setup margin taken before routing, or a route that keeps
the old wires.

Run S23: swaps with margin and faster delay cells
-------------------------------------------------

S22's sign-off failed setup on 103 endpoints, 100 of them from the
rst_core_n port into the lookup's line_valid and the fetcher's
registers (worst -44.1 ps), which the swap session had read 37 to
51 ps better on its own extraction (line_valid[189] at -7.3 ps), and
the worst two through a delay cell that no swap could touch.
``flow/common/vt_eco.tcl`` now aims its swaps at 50 ps of margin, and
then gives each delay cell on a path still under that margin the
fastest flavor of itself whose hold paths all keep the flow's 10 ps
hold margin (trials that break it are undone). S23 ran ``make
slice-final`` from S22's route (only the swap and finish stages ran
again; eight threads, about 10 minutes).

========================================  ====================  ====================
Figure                                    S23                   S22
========================================  ====================  ====================
swaps, delay cells to a faster flavor     553, 3 (all HB4xp67)  218, 0
in-session setup / hold after swaps       -18.3 / -82.3 ps      -181.8 / -82.3 ps
sign-off setup at SS                      -18.3 ps, 1 endpoint  -181.8 ps, 103
sign-off hold at FF / TT / SS             -82.3 / -68.8 /       -82.3 / -68.8 /
                                          -44.7 ps              -44.7 ps
hold endpoints at FF / TT / SS            304 / 94 / 58         303 / 93 / 57
electrical slew pins at SS                446                   482
SLVT cells (final netlist)                2,739 of 27,958       2,401 of 27,958
                                          (9.8 %)               (8.6 %)
power                                     47.9 mW               47.9 mW
========================================  ====================  ====================

Sign-off (``signoff run signoff/lsic_slice.toml -j 8 --record``):
SIGNOFF OPEN, 21 checks passed; open rtl, routing, ir, drc, slack,
clocks and electrical. Routing (4 markers), drc (2), lvs (clean), ir,
port skew, clock slew and capacitance are S22's, since the wires are
the same. The one setup endpoint left is u_install.u_predecode.position[0]
into position[4]. S23 is the slice's result; the top of run T12 holds
S22's GDS, whose cells differ from S23's only in threshold flavor.

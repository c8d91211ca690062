Run T12: the top routed and streamed
====================================

Run T12 took the top through make from the slice views of run S21
(``make top-grt``, four threads, then ``make top-final``, detailed route
at eight threads), with T11's padded row stations. It is the first top
with a detailed route, a GDS and a whole sign-off run. It was built
beside runs S22 and E5 of the slice, which came later than its views:
its timing views and abstract are S21's, and its GDS merges the slice
GDS that stood in the slice's build folder when it was streamed (S22).
The slice's outline, pins and supply pins are the same in S21, S22 and
E5 (same floorplan and grid); what differs is inside the slice.

The routed top (``make top-image``, 64-colour copy):
runs/lsic_top_t12_routed.png. The spine's wires run over the slices'
spine sides on M7, as the bus plan asks.

Views to global route
---------------------

The four slice views (LEF, slow, fast, typical), synthesis, floorplan,
placement and the tree took about ten minutes; global route with its
repair took 69 minutes (32 of them in 30 congestion rounds).

====================================================  ======================
Figure                                                T12
====================================================  ======================
tree stage: hold endpoints, hold buffers              1,990, 2,931
tree stage: setup WNS / TNS, hold (placement RC)      -184.7 / -1,581.1 ps, +3.4 ps
port register groups after the tree, slow (mean)      963.0 to 994.7 ps (north, 977.6)
global route overflow, wire length                    0, 1,243,559 um
repair at global route: slew buffers                  281 in 202 nets
repair at global route: setup / hold endpoints        332 / 347
after repair and legalization (global-route RC)       setup -430.0 ps (TNS -2,752.3), hold -10.8 ps
====================================================  ======================

Detailed route
--------------

The route ended after the ten passes that ``TOP_DRT_END`` now allows
(eleven rounds, 0 to 10). The first round took 8 minutes (T9: 19 to 33
at six threads); later rounds 4 to 7 minutes.

====  =========
Pass  Markers
====  =========
0     24,094
1     12,866
2     12,644
3     6,605
4     5,432
5     4,805
6     4,560
7     4,302
8     4,008
9     3,722
10    3,229
====  =========

After pass 5, 3,021 of the 4,805 markers lay in the 20 um box x 100 to
120 um, y 620 to 640 um, the north end of the spine where T9's route
stalled too, and 1,276 in x 100 to 120 um, y 460 to 480 um, at the
boundary of slice rows 1 and 2 (``reports/.../5_route_drc.rpt-5.rpt``,
binned by 20 um). By type: 2,086 end-of-line keep-outs, 1,269 shorts,
465 spacing, 459 end-of-line spacing and 411 cut spacing, most on M3 and
M4. The row stations' padding (T11) took the spine's densest bin from
92 to 77.5 % but did not clear the north end: the north station still
needs room beyond the spine's 30 um before the top can route clean.

Clock report on the routed top
------------------------------

``make top-clock-report`` on T12's 6_final.odb, one corner a session,
now reads the top's own extraction (6_final.spef) for a finished top:

==========================================  ===============  ===============
Figure                                      slow             fast
==========================================  ===============  ===============
north-station and L2-port registers         1,077.7 ps,      639.5 ps,
(1,903), mean and spread                    -28.0 to +25.3   -25.9 to +24.9
every clk_core register, mean and spread    1,069.9 ps,      629.3 ps,
                                            -20 to +33       -16 to +35
clk_axi registers against the south band    -36.6 ps         -33.8 ps
slice clock pins                            1,137.5 to       716.3 to
                                            1,159.3          735.7
==========================================  ===============  ===============

The port registers stay within 30 ps of their mean at both corners
(review finding R10), with 2 to 5 ps to spare. The clk_axi registers
arrive 34 to 37 ps before the south band's clk_core registers at the
crossing; the tree stage had them within 5 ps on placement parasitics.

Sign-off
--------

``signoff run signoff/lsic_top.toml -j 8 --record`` (35 minutes, drc
most of it): SIGNOFF FAIL, 19 checks passed; failed equiv, rtl,
routing, ir, drc, lvs, slack, clocks, electrical and levels. Every
failing item now stands in signoff/pending:

- routing: 3,222 markers, 2,673 of them at the spine's north end and
  410 at the row 1/2 boundary; lvs: 109 shorts, the same places, and
  one joining VDD, VSS and two tap clocks at (115.67, 2.16) um, where
  the database has no M5; drc: 50,543 markers in 19 rules on the
  sampled windows, in the same parts of the spine.
- slack: setup -485.8 ps at SS on 103 endpoints (3.052 ns), the worst
  from row 1's response data registers into slices 2 and 3, most others
  at the L2 port's inputs; setup at TT -17.0 ps on 2 scan paths; output
  setup -56.1 ps at scan_out[0]; hold -31.3 ps at FF on 238 endpoints,
  -18.5 ps at TT on 44, -7.5 ps at SS on 1, mostly the AXI registers
  into the event counters and the core request ports into the north
  stations.
- electrical: slew 882 pins at SS (worst 1.40 ns), capacitance 19 pins
  (worst 72.2 fF); clocks: slew 182.0 ps at TT on 93 clock pins.
- ir: VDD 6.76 % and VSS 2.80 % against 2 %, worst at slice 3.
- equiv and rtl: 8 macro inputs, the slices' scan_in[0], which the
  top's scan stitching rewires; ``[[inserted]]`` takes only ports (a
  run with u_slice*/scan_in[0] listed stopped with "matches no port of
  the final netlist"), so these are ``tool:`` rows and the scan check
  below shifts through them.
- levels: the slice's report said FAIL at the time (the two stale rows
  for S21's shorts). Once the slice's sign-off (S23) said OPEN,
  ``signoff run signoff/lsic_top.toml --only levels`` gave OPEN: the
  slice's misses are listed at the slice's level.

Figures recorded in runs/signoff.csv: die 230.36 x 654.48 um (die_area_um2 150,769), power 399.2 mW, 31,698 timed endpoints, hit latency 12 cycles on every slice. The top's
own logic is 33,073 cells in its final netlist (10.3 % SLVT) beside
eight slices of 27,958.

Flat timing
-----------

``make flat-timing`` read both sign-off runs' final netlists and
parasitics (T12's top and the S22 slice that its GDS holds, each slice's
SPEF under its instance), each mode and corner in a session of its own.
Setup and hold WNS in ps:

=====  ======  ==================  ==================
Mode   Corner  slice alone         top, eight slices
=====  ======  ==================  ==================
func   slow    -181.8 / -44.7      -678.6 / -37.6
func   fast    +224.4 / -82.3      +55.1 / -79.9
shift  slow    +8,568.2 / -44.7    +1,192.3 / -37.6
shift  fast    +8,974.4 / -82.3    +1,220.4 / -79.9
=====  ======  ==================  ==================

The worst flat setup path is row 1's response_data[173] register into
the same register inside slices 2 and 3 (-678.6 and -676.9 ps), the
QN that drives 72.2 fF in the top's sign-off. The slice port budgets,
checked in all eight placed contexts, are exceeded in every one: in
func mode at the slow corner 144, 140, 128, 140, 14, 10, 14 and 15
ports of slices 0 to 7 (input setup margins -627 to -1,035 ps, output
setup margins -229 to -524 ps), at the fast corner 2 to 9 ports each;
hold margins at the ports are positive (10 to 154 ps). Rows 0 and 1
(slices 0 to 3) carry the crowded spine of the north end and the row
1/2 boundary. The slice alone reads S22's sign-off figures; S23, whose
swaps came after, reads -18.3 ps of setup in its own sign-off run.

Clock skew report
-----------------

``make clock-skew`` on the sign-off netlists of T12 and S23 (extracted
parasitics, one corner a session), all four sessions pass:

==========================================  ===============  ===============
Figure                                      slow             fast
==========================================  ===============  ===============
slice registers (4,936), min to max         333.1 to 517.9   186.9 to 336.8
slice memories (11), spread                 47.1 ps          36.2 ps
top port registers (1,879), from mean       28.2 ps          26.1 ps
top clk_core registers (5,957), spread      121.9 ps         111.2 ps
top clk_axi registers (113), spread         3.4 ps           3.2 ps
slices' registers in the top                949.8 to         567.2 to
                                            1,171.7 ps       737.8 ps
==========================================  ===============  ===============

Scan shift on the final netlists
--------------------------------

``make scan-check-top-final`` (run through ``make -o top-final``, since
the top's stage keys had moved on with the slice) wrote T12's and S22's
final netlists from their databases and shifted every chain in Icarus
with both clocks: PASS, the 8 chains of 5,675 to 5,679 flip-flops and 7
lockup latches each (45,414 scan flip-flops, all on a chain) shift
exactly their length. The simulation took about 100 minutes.

``make test-scan-check-top-final`` tied low the scan input of the
flip-flop 300 places before slice 5's scan_in[0] in a copy of T12's
netlist: the check failed as it must, on chain 5 alone ("shift chain 5:
2621 of 5241 bits wrong, first at bit 3"; the other seven chains
shifted their length), and the target passed.

Run T13: the top on S23's views, with a clear north end
========================================================

Run T13 took the top through make from the views of the final slice
S23 (``make top-final``, four threads, detailed route at eight): views,
synthesis, floorplan, placement, tree, global route, ten detailed route
passes, the new threshold-swap stage, finish and GDS, merged with S23's
slice GDS. Its views, its GDS and the slice that sign-off reads are now
the same slice run.

Changes against T12
-------------------

Each answers a figure of T12 (runs/top_t12_route.rst):

- Row 0's placement region ends 21.6 um below the slices' north edge
  (``TOP_NORTH_FUNNEL``, regions.tcl). In T12, row 0's station filled
  226 um2 of the 400 um2 box x 100 to 120, y 620 to 640 um, where every
  spine wire turns down from the north band, and 2,673 of the 3,222
  routing markers lay there.
- Global placement aims at a density of 0.35 (the platform's 0.6 packed
  each row station into 20 to 40 um of its spine).
- Each new wire repeater in the spine moves once along the spine by one
  of eleven steps from -25 to +25 um before legalization
  (new_cells.tcl): the resizer spaces a long net's repeaters at fixed
  distances from its driver, and the spine's nets start together, so
  their repeaters lined up (897 BUFx16f between y 330 and 360 um in a
  first placement with T13's other settings, stopped at the tree).
- Design-rule repair keeps 20 % of the slew and capacitance limits in
  hand (T12: 882 slew and 19 capacitance misses at sign-off), and hold
  repair 20 ps (T12: -31.3 ps at FF after route, against 10 ps of
  margin).
- clk_axi is padded on global route to 30 ps after the south band's
  clk_core registers (``TOP_AXI_ROUTE_BIAS``; T12 routed it 36.6 ps
  early at the slow corner and 33.8 ps at the fast one).
- M8 straps every 10.8 um in place of 21.6 um (pdn.tcl), so that the
  slices' current runs at most 5.4 um along their M5 straps (T12: IR
  drop 6.76 %, at the slices' middles).
- ``make top-vt``: the slice's threshold-swap stage on the routed top
  (flow/common/vt_eco.tcl and vt_apply.tcl, 50 ps of margin); the
  top's global route capacity now lives in grt_layers.tcl, which that
  stage reads.

Placement
---------

Cell area in the spine (x 100 to 131 um, 620 um2 a 20 um bin), from
each run's 3_place.odb, for the bins that changed:

==============  ====  ====
Bin (y, um)     T12   T13
==============  ====  ====
600 to 620      60    282
620 to 640      349   44
300 to 320      42    145
==============  ====  ====

The north end is clear, and row 0's station now stands below it. The
other dense bins (y 320 to 360 and 460 to 500, 313 to 398 um2) stayed as
they were: they hold the row stations' ends nearest the north and
1,380 wire repeaters, which the stagger spread from 30 to 70 um of
spine but not below 50 % of a bin.

Tree and global route
---------------------

==================================================  =====================  =====================
Figure                                              T12                    T13
==================================================  =====================  =====================
tree stage: setup WNS / TNS (placement RC)          -184.7 / -1,581.1 ps   -183.4 / -1,596.0 ps
tree stage: hold, hold buffers                      +3.4 ps, 2,931         +14.2 ps, 2,796
global route: congestion rounds, overflow           30, 0                  18, 0
global route: wire length                           1,243,559 um           1,227,644 um
global route stage (with padding and repair)        69 min                 51 min
repair at global route: slew buffers                281 in 202 nets        280 in 208 nets
after repair and legalization (global-route RC)     -430.0 ps, hold -10.8  -774.8 ps, hold +3.3
==================================================  =====================  =====================

The worst paths after global route are the scan paths that the flow
times at the functional period: the lockup latch at the end of each
chain's south-band part, clocked by the L2 port's gated clock, drives
about 640 um of repeated wire to the first north-station flip-flop's SI
pin, with half a period to do it (a probe on 5_1_grt.odb with placement
parasitics read -551.1 ps on u_north1/req_addr[1]/SI from
scan_lockup_1_3; T12's database, read the same way, -392.7 ps on the
same kind of path).

Detailed route
--------------

Ten passes at eight threads, 39 minutes (T12: 55):

====  =========  =========
Pass  T12        T13
====  =========  =========
0     24,094     21,068
1     12,866     8,379
2     12,644     7,720
3     6,605      2,622
4     5,432      1,903
5     4,805      1,416
6     4,560      1,093
7     4,302      835
8     4,008      626
9     3,722      422
10    3,229      246
====  =========  =========

Of the 246 markers left, 204 lie in x 100 to 120, y 460 to 480 um (the
top of row 1's spine, below row 0) and 35 in x 100 to 120, y 600 to
620 um, where row 0's station now stands; none at the north end (T12:
2,673). By type: 107 end-of-line keep-outs, 43 spacing, 34 cut
spacing, 33 shorts, 27 end-of-line spacing; 103 on M3, 67 on M4.

Threshold swaps
---------------

On T13's own extraction, the swap stage read setup -799.6 ps (TNS
-3,370.4 ps) and hold -52.8 ps before, and -351.9 ps (TNS -2,479.4 ps)
after 20 swaps and one delay cell moved to a faster flavor
(logs/.../5_4_vt_eco.log).

Clock report on the routed top
------------------------------

``make top-clock-report`` on T13's 6_final.odb with its own extraction,
one corner a session:

==========================================  ===============  ===============
Figure                                      slow             fast
==========================================  ===============  ===============
north-station and L2-port registers         1,065.2 ps,      648.4 ps,
(1,903), mean and spread                    -30.5 to +37.2   -22.2 to +21.7
clk_axi registers against the south band    -15.3 ps         -6.3 ps
==========================================  ===============  ===============

clk_axi now reaches its registers within 16 ps of the south band's
clk_core registers (T12: 36.6 and 33.8 ps early). The port registers
stay within 30 ps of their mean at the fast corner but spread to +37.2
ps at the slow one (T12: -28.0 to +25.3).

Sign-off
--------

``signoff run signoff/lsic_top.toml -j 8 --record`` (about 38 minutes,
drc most of it): SIGNOFF FAIL, 19 checks passed; failed routing (its
shorts item, now a row of its own) and slack (output setup at TT, now a
row, and the stale row for T12's setup miss at TT, removed); open equiv,
rtl, ir, drc, lvs, clocks, electrical and levels. signoff/pending
carries T13's figures:

- routing: 245 markers and 32 shorts, at the top of row 1's spine; lvs
  25 shorts, one of them the VDD, VSS and tap-clock short at (115.67,
  2.16) um that T12 had too; drc 51,735 markers in 8 rules on 317 of
  1,584 windows.
- slack: setup -351.9 ps at SS on 12 endpoints (1.453 ns), the worst
  u_row1/req_valid[1] through a hold delay cell (HB4xp67, 59.2 fF) and
  an INVx1 into slice 3, the rest mostly scan paths timed at the
  functional period; output setup -135.0 ps at SS and -11.7 ps at TT
  (u_slice1/scan_out[3] to scan_out[1]); hold -12.4 ps at FF on 77, -8.2
  ps at TT on 20, met at SS.
- clocks: port skew passes (clk_core 45.8, 24.8 and 28.6 ps at SS, TT
  and FF against 62.5 ps); clock slew 115.2 ps at TT on 50 pins.
- electrical: slew 398 pins at SS (worst 1.215 ns), capacitance 7 pins
  (worst 59.2 fF).
- ir: VDD 1.787 % passes, VSS 2.0036 % against 2 %.
- equiv and rtl: the same 8 slice scan inputs as T12 (``tool:`` rows,
  tried again).

Figures recorded in runs/signoff.csv: die 230.36 x 654.48 um, power
399.7 mW, 31,698 timed endpoints, hit latency 12 cycles on every slice.
The top's own cells in its final database: 33,867, of them 3,608 SLVT
(10.7 %).

Flat timing, bus slack and clock skew
-------------------------------------

``make flat-timing`` on T13's and S23's sign-off netlists and
parasitics, setup / hold WNS in ps:

=====  ======  ==================  ==================
Mode   Corner  slice alone         top, eight slices
=====  ======  ==================  ==================
func   slow    -18.3 / -44.7       -542.2 / -38.7
func   fast    +239.9 / -82.3      +35.0 / -79.6
shift  slow    +8,731.7 / -44.7    +1,187.4 / -38.7
shift  fast    +8,989.9 / -82.3    +1,218.1 / -79.6
=====  ======  ==================  ==================

The slice port budgets are exceeded in all eight contexts: in func mode
at the slow corner 6, 6, 42, 32, 3, 3, 4 and 6 ports of slices 0 to 7,
at the fast corner 10 to 74 ports each, input hold margins down to
-61.1 ps (slice 3). ``make flat-buses``: every spine bus meets but
station to slice (-542.2 ps, row 1), doc/bus_plan.rst. ``make
clock-skew``: the slice passes both corners; the top passes the fast
corner (port registers within 22.2 ps of their mean) and fails the
slow one (37.4 ps against 30), clk_core registers spread 186.7 ps,
clk_axi 2.9 ps.

Open after T13
--------------

The top of row 1's spine (x 100 to 120, y 460 to 480 um) holds row 1's
station end and the spine's repeaters at 64 % of the bin after
placement, and carries nearly all markers left; the stagger did not
thin it. The functional mode times the scan shift paths at 1.25 ns,
and the flow repairs them: that needs exceptions with a proof in a later
constraint change, which rebuilds the top from synthesis.

Scan shift on the final netlists
--------------------------------

``make scan-check-top-final`` on T13's and S23's final netlists: PASS,
the 8 chains of 5,675 to 5,678 flip-flops and 7 lockup latches each
(45,414 scan flip-flops, all on a chain) shift exactly their length
(about 100 minutes in Icarus). ``make test-scan-check-top-final`` on a
copy of T13's netlist with the scan input 300 flip-flops before slice
5's scan_in[0] tied low failed as it must, on chain 5 alone ("shift
chain 5: 2621 of 5241 bits wrong, first at bit 3"), and the target
passed.

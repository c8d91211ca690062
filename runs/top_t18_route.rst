Runs T18 to T20: the global route after repair, the clock on M6 and M7, and a wider spine
=========================================================================================

T18 and T19 rerun the top's global route stage (``make top-grt``) from
T17's tree stage database (commit c340e5e; commit facf504 changed only
a comment in scan_stitch.tcl, so T17's tree stage stamp was carried to
the new key by hand). Both look for the cause of T17's collapse on the
stage's last incremental route, from +3.5 ps after repair to
-3,301.4 ps.

T17's nets
----------

T17's database after the stage (5_1_grt.odb, read with its own
global route guides in a probe session) named the worst paths: all run
out of row 1's station, such as u_row1/rsp_bundle[25] into
u_north2/rsp_bundle[25] (-3,301.4 ps), whose register output drives
128.2 fF at 2,074 ps of slew. The nets of row 1's station in its pin
band (x 101 to 128, y 449 to 488 um) had guides 25 to 45 times their
half perimeter:

.. code-block:: text

   u_row1/_0197_   hpwl 22.8   guide 1034.0   ratio 45.42   bbox 102 456 106 475
   u_row1/_0658_   hpwl 21.3   guide  947.3   ratio 44.43   bbox 105 454 106 474
   u_row1/_0428_   hpwl 32.7   guide  930.2   ratio 28.44   bbox 104 455 109 483

The route after repair ended with congestion (GRT-0115), 646 gcells
over, all in the spine between y 425 and 525 um. Between the tree stage
and that database 4,065 cells had moved, 1,314 of them in row 1's band
(y 450 to 525 um).

T18
---

T18 (commit 79f3f1b) locked every cell that kept its master and place
through a repair while that repair was legalized, so that only new and
resized cells moved. The legalization after the design repair moved
3,657.5 um in all (T17 6,321.5 um); the timing repair's moved only 312
cells, yet 16,610.4 um in all (T17 3,481 cells, 20,533.0 um). The setup
repair ended at +0.4 ps; the hold repair started from -94.9 ps at
u_row1/rsp_bundle[248]/SI, with about 1,000 row 1 endpoints under its
20 ps margin, and after 1,190 trials kept 4 buffers and 6 resized
cells, ending at -6.2 ps (RSZ-0064). Its incremental route then read

.. code-block:: text

   Repair round 1: setup -5757.7 ps after its route

so the legalization was not the cause. The hold repair's trials insert
and remove buffers on hundreds of row 1 nets (530 cells joined row 1's
region after it, against 69 after the design repair), and the
incremental route routes each such net again with all other nets held,
in a band with no room. A second round of repair on those parasitics
had not finished its design repair after 45 minutes and was stopped.

A whole new global route of T17's repaired database, in a probe
session, took more than 55 minutes for 20 of its 30 rounds, against 14
minutes for the stage's first route: the repaired station no longer
fits the band.

The cause behind the hold repair is the clock tree's route. On
placement parasitics (tree stage) the clk_core groups arrived within
20 ps of each other at the slow corner, and row 1's registers spread
over 20 ps; on T17's first global route the north stations came 192 ps
later than on placement parasitics while the south band came 20 ps
later, and row 1's registers spread over 165 ps (884.8 to 1,049.5 ps).
The clock's nets took the same detours through the spine's lower
layers as the signal nets, while M6 and M7 carried 5 and 11 % of their
tracks.

T19
---

T19 (commits ff797ff, 77b16fb and 34ee021) kept the clock nets on M6
and M7 in global route (``set_routing_layers -clock M6-M7``), let a
legalization with held cells fall back to a free one (its first start
stopped with DPL-0017 on u_north6/req_tag[2], a register that the design
repair had resized, and the second start took that fallback after the
design repair), and routed the top again whole, for 5 rounds, when the
incremental route after the timing repair lost more than 50 ps.

===================================================  ======================  ======================
Figure (slow corner, global route parasitics)        T17                     T19
===================================================  ======================  ======================
first route: rounds, overflow, wire length           17, 0, 1,219,127 um     17, 0, 1,212,792 um
north stations before padding                        1,060.8 ps              989.3 ps
south band before padding                            889.9 ps                830.6 ps
row 1 before padding, min to max                     884.8 to 1,049.5 ps     840.0 to 954.3 ps
pads added on global route                           109                     81
hold repair: start WNS, endpoints under margin       -94.9 ps, 1,004 (T18)   -44.4 ps, 848
repair end: setup / hold WNS                         +3.5 / -0.5 ps          +0.9 / +7.4 ps
incremental route after the timing repair            -3,301.4 ps             -3,540.2 ps
whole route, 5 rounds: setup / TNS                   -                       -73.9 ps / -234.7 ps
whole route: hold WNS, fast / slow                   -                       -72.4 / -53.3 ps
whole route: overflowing gcells                      646 (incremental)       1,600
===================================================  ======================  ======================

The clock on M6 and M7 took 60 to 70 ps off every group and narrowed row
1's spread from 165 to 114 ps, but the north stations still arrived 159
ps after the south band, and the hold repair started from half T18's
miss. The incremental route after it collapsed as before. The whole
route ended with 1,600 overflowing gcells, all in the spine between y
450 and 500 um (row 1's pin band); setup came back to -73.9 ps, but hold
broke by 72.4 ps at the fast corner from the north stations into row
1's request registers (u_north2/req_addr[21] into u_row1/req_addr[21]),
since row 1's tree was routed again through the overflowed band.

A whole route of T17's repaired top, run to its 30 rounds in a probe
session (76 minutes), read setup -730.0 ps, TNS -18.1 ns, hold +17.3 ps
at the slow corner.

T19 was not taken to detailed route: its global route ends with
overflow and a hold miss of 72 ps. Every route after the repair either
detours row 1's station nets or leaves row 1's band overflowed, so the
band needs more room than the repair leaves it. Run T20 tries a spine
channel of 40.8 um in place of 30.0.

T20
---

T20 is T19's flow with a spine channel of 40.8 um (TOP_SPINE_WIDTH, was
30.0 um): 10.8 um, one M5 strap pitch of the top's grid, so that the
east slices keep their place against the grid. The die grows from
230.36 x 654.48 um to 241.16 x 654.48 um. It ran from the floorplan
(``make top-final``, in a second checkout of the same commit).

=============================================  ======================  ==================
Figure (slow corner)                           T19 (30.0 um)           T20 (40.8 um)
=============================================  ======================  ==================
tree stage: setup / hold WNS after repair      +12.3 / +15.7 ps (T17)  -1.8 / +11.9 ps
tree stage: hold buffers                       992 (T17)               1,484
first global route: rounds, overflow           17, 0                   2, 0
first global route: wire length, time          1,212,792 um, 873 s     1,166,801 um, 26 s
first global route: M6 / M7 usage              5.1 / 10.9 %            2.7 / 6.5 %
north stations / south band before padding     989.3 / 830.6 ps        839.9 / 831.2 ps
row 1 before padding, min to max               840.0 to 954.3 ps       826.7 to 865.6 ps
pads added on global route                     81                      11
hold repair: endpoints under its 20 ps margin  848                     99
incremental route after the timing repair      -3,540.2 ps             -0.0 ps
stage end: setup WNS / TNS                     -73.9 / -234.7 ps       -0.0 / 0.0 ps
stage end: hold WNS, both corners              -72.4 ps                +17.2 ps
global route stage, wall time                  51 minutes              6.4 minutes
=============================================  ======================  ==================

The first route needed two rounds in place of seventeen, the clock
groups arrived within 9 ps of each other before padding, and the
repair's own incremental route kept its result. The spine at 30 um had
no room left in row 1's pin band once its station, the buses to rows 2
and 3 and their repeaters stood there; at 40.8 um the band routes with
room to spare.

T20 then went on through detailed route (ten passes, 26.8 minutes),
the threshold swaps and GDS. The detailed route left 13,063 markers
after its first pass and 1 after its last (T15: 19,024 and 94, with 24
shorts at sign-off), with 1,099,596 um of wire (T15 1,184,249 um), 158,813
um of it on M7. On the stage's own extraction after the route, setup
read -8.2 ps and hold -10.6 ps; 66 threshold swaps took setup to +50.3
ps, and hold stays at -10.6 ps, since nothing repairs hold after the
global route stage in the chain to GDS.

.. image:: lsic_top_t20_routed.png
   :width: 240

The picture shows the spine's M7 (pink) spread over the slices' spine
sides beside rows 0 and 1 and narrowing toward the south, as the bus
plan's bit counts at the row boundaries lead one to expect.

T20's whole sign-off run (``signoff run signoff/lsic_top.toml -j 12
--record``) against T15's:

=====================================  ===========================  ===========================
Check                                  T15 (30.0 um spine)          T20 (40.8 um spine)
=====================================  ===========================  ===========================
setup WNS, both modes                  -622.1 ps (scan_out -199.6)  +32.9 ps
hold WNS, both modes                   -8.4 ps at FF                +4.6 ps
electrical slew, pins over at SS       485, worst 1.492 ns          53, worst 413.5 ps
electrical capacitance                 40 pins                      passes
clock slew at TT                       passes                       140.4 ps on 8 pins
routing markers / shorts               94 / 24                      1 / 0
lvs shorts                             13                           1
drc markers                            51,723 in 8 rules            62,796 in 7 rules
IR drop, VSS                           2.0036 %                     2.1481 %
port registers from their mean, SS     42.9 ps                      32.8 ps (``make clock-skew``)
wire length                            1,184,249 um                 1,099,596 um
die area                               150,769 um2                  157,837 um2
=====================================  ===========================  ===========================

The run ended SIGNOFF FAIL with 19 checks passed, partly on pending rows
written for T15 that no longer failed; those rows were taken out, the
new misses (clock slew) written in, and the run repeated (``--out
build/signoff_t20b``, -j 8, recorded): SIGNOFF OPEN, 20 checks passed,
with equiv, rtl, routing, ir, drc, lvs, clocks, electrical and levels
open, the figures as above. The
drc markers are mostly M5 bends and even width multiples where the
router jogs M5 between its tracks in the spine (first at x 115 to 127,
y 476 to 484 um), which the wider spine did not remove. The L2 port's
registers came 33.8 ps before the north stations' at the slow corner,
although the stage padded them 43 ps after on global route parasitics:
the routed trunk to the north is about 77 ps slower than global route
estimates it, so TOP_L2_ROUTE_BIAS of 40 ps falls short.

Scan shift on T20's final netlists with S23's (``make
scan-check-top-final``, Icarus, 90 minutes): the 8 chains of 5,675 to
5,679 flip-flops and 6 lockup latches each shift exactly their length.
The broken-chain copy (``make test-scan-check-top-final``, the SI pin
100 flip-flops before scan_out[5] tied low) fails on chain 5 alone (54
of 116 bits wrong) and passes on the other seven. The same two checks
ran first on T17's global route netlist, where the old 300-deep cut
reached the slice (FLW-7041) and the 100-deep one failed on chain 5
alone.

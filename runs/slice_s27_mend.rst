Runs S27 to S31: the held-miss and carry mend, and the slice's bank row
=======================================================================

Directed runs at the slice and top ports found four faults (a held line
miss filling its line a second time, a held translation miss requesting
its page again, a carried offset taken from a mask that the aligner then
rejects, and AXI valids still high after ``rst_axi_n`` falls). The RTL
was changed and the slice taken again from synthesis. Four runs were
needed before its global route converged, because each form of the
mend put wires across the bank row.

The mend
--------

- A held miss is compared with the line or page installed in the cycle
  before. On a match it is not presented and looks its line up again
  (lsic_fetcher.v, ``stale``). A first form that sent every held miss
  back on any buffer close failed the top's ``install`` run: a cold
  request whose miss went back to lookup was ended by the next request
  before its fill went out (hit latency 49, 71 and 84 cycles on three
  later requests).
- A carried offset is confirmed once the aligner's pointer stands on a
  known start of its line and withdrawn on every index miss. A
  next-line fill waits for a confirmed carry. The fetcher's own line
  waits only while an index miss halts the stream or this stream's own
  carry is unchecked: waiting on any unconfirmed carry stopped the
  slice's ``invalidate`` run (no progress in 5,000 cycles), because an
  invalidation clears the carry that the wait needed. The ``carry`` run
  then found a confirmed carry of an earlier stream surviving the new
  stream's index miss, and an install selected before the withdrawal,
  so every index miss withdraws the carry and such an install is
  deselected. The aligner raises a miss at a clear start bit without
  the second chunk, so that no stream waits on the line after it.
- ``axi_rvalid`` and ``axi_bvalid`` are gated by ``rst_axi_n``.

The directed runs (``make fill-once-check slice-directed-check
top-directed-check``) failed on the RTL before the mend and pass after
it:

=====================  ======================================  ========
Run                    Before the mend                         After
=====================  ======================================  ========
slice fill_once (1     17 of 18 trials fill L+1 twice          pass
buffer)
top fill_once          all 8 slices fill L+1 twice, wrong      pass
                       bundles on slice 0
slice translation      9 of 72 trials translate twice          pass
top translation        28 duplicate translations               pass
slice repair           12 of 16 trials with 2 index misses     pass
slice carry            up to 9 index misses a trial            pass
top axi_responses      24 errors (valids high for 3 edges)     pass
=====================  ======================================  ========

All twelve sign-off runs of each level pass, and the slice's twelve at
``FILL_BUFFERS`` = 1 too.

Global route of the slice
-------------------------

Every install_data bit crosses the bank row, where the fakeram views
block M1 to M4, so M2 and M4 in the bands above and below the banks are
the only horizontal way across. S24's global route had converged. The
mend's wires from the fill unit and the aligner to the fetcher, which
lie on opposite sides of the row, tipped it over:

=====  =============================================  =========  =====  =====
Run    Change                                          Overflow   M2 %   M3 %
=====  =============================================  =========  =====  =====
S27    compares at full width (34-bit lines)           1,918      52.2   64.7
S28    compares at 10 bits                             402        51.4   66.1
S29    6-bit set-index compares, M2 and M4 at full     337        45.7   64.3
       capacity (commit a909dac)
S30    stream and carry lines to the fill unit by      0          42.0   56.3
       set index (commit d01dfe0)
S31    S30, M2 and M4 back at 90 and 95 % (commit      0          46.7   57.7
       7411e5c)
=====  =============================================  =========  =====  =====

The overflowing gcells of S27 to S29 lay over banks 1 and 2, mostly
install_data bits (S29: 232 gcells on four bits and 58 on one other net)::

    violation type: Horizontal congestion
        srcs: net:install_data\[38\]
        comment: capacity:0 usage:1 overflow:1

The ORFS stage's route after its power recovery allows no overflow, so
S27 to S29 stopped there (GRT-0116). S30's detailed route, on bands
routed to their whole capacity, still had 341 markers after 12 passes
and 78 minutes (20,221 after the first; S24 ended with 15 after 33
passes in 54 minutes), and it was stopped. S31 is S30 with the band
layers back at 90 and 95 %; its global route converged as well (and so
did one at 95 and 97.5 %, stopped after global route). Its detailed
route fell faster, to 199 markers after 11 passes (S30: 507), and was
stopped there, so the new RTL has no GDS yet. Markers after each pass
(counted from 1):

=====  ======  ======  =====  =====  =====  =====
Run    1       2       4      5      9      11
=====  ======  ======  =====  =====  =====  =====
S30    20,221  6,651   2,496  2,011  846    507
S31    18,068  4,948   1,300  835    352    199
=====  ======  ======  =====  =====  =====  =====

A false match of a set index
costs at most a repeated lookup, a fill that waits until the stream
moves, or one index miss; data is always checked by the aligner.

Clock root across the bank row
------------------------------

On S29's tree (global route parasitics, registers by second-level
branch, a trial session on S29's tree database) the south-west branch,
whose buffer lies across the bank row from the root in channel B,
was the late one, as in S24:

======================  =========  ============  =============
Branch                  Registers  FF mean (ps)  with repeater
======================  =========  ============  =============
south-west              641        362.2         324.7
other three             405-1,234  247.1-265.3   237.6-251.9
======================  =========  ============  =============

A repeater in the south band below the root (flow/lsic_slice/pre_grt.tcl)
takes about 37 ps off that wire; S30 has it.

S31 to GDS
----------

S31's detailed route was taken up again in a later session from its
global route database (the only change to its inputs in between was a
comment in flow/lsic_slice/grt_layers.tcl), at 8 threads, and this time
ran all 33 passes the flow allows, in 2 h 15 min. The markers fell to
46 by pass 17 and then stayed between 55 and 111; 59 were left
(S24: 15). Every one of them lies at one of two pin edges:

- 31 at the translation memory u_xlate_way0 (x 74.6 to 75.3 um, y 117.7
  to 120.0 um), where the bits of its output word xlate_word0 leave the
  pins beside its VDD and VSS pins;
- 28 at bank 3 (x 77.0 to 77.9 um, y 60.4 to 106.8 um).

The threshold stage swapped 106 cells and took setup on its own
extraction from -121.5 ps (231 endpoints) to +51.3 ps; it read hold at
-32.0 ps.

A route mend (flow/lsic_slice/route_mend.tcl, ``make slice-mend``) was
written for such markers: it takes the swapped database, removes the
wiring of the 47 signal nets that the markers name, and routes them
again around every other net's wires. Two forms were run on S31, and
neither routed:

- along the stored global route guides, with fresh pin access: three
  tries in a row stopped on a pin without an access point (DRT-1231),
  each at a scan input or scan enable of another flip-flop whose net
  had kept its wires (u_fill.g_buffer[2].half1[77] SI, then two SE
  pins), about 4.5 minutes a try; the script routes that net again too
  and starts over, and the fourth try was stopped;
- with the access points stored from the first route
  (``-no_pin_access``) and a new global route for fresh guides: the
  router named five pins without an access point at once (place4188/Y,
  the same SI, and the QN pins of response_valid, response_buffer[0]
  and response_kind), and once their nets were unrouted too it stopped
  on guides not connected to those pins (DRT-0218).

The stage stays outside the chain to GDS, and S31's GDS is the swapped
database as routed. Whether the five pins lost their access points with
the threshold swaps was not checked; a mend ahead of the swaps is the
next form to try.

The whole sign-off run on S31 (``signoff run signoff/lsic_slice.toml
-j 8 --record``, with the feed points of the top's via stacks in run
T23's floorplan, ``make slice-ir-sources``): SIGNOFF OPEN, 22 passed
(S24: 21). A first whole run with the feed points from T22's floorplan
failed ``ir`` on a VSS point that lies on no wire of S31.

==========================  ======================  ======================
Item                        S31                     S24
==========================  ======================  ======================
setup at SS                 +51.3 ps                +50.7 ps
hold at SS / TT / FF        -0.3 / -16.5 / -32.0    -70.9 / -70.9 / -70.2
                            ps on 1 / 35 / 284      ps on 2 / 24 / 76
port skew at SS             74.4 ps, 268 of 1,481   79.8 ps, 3 of 1,474
clock slew                  pass                    78.5 ps on 2 pins
electrical slew             pass                    4 pins, 329.9 ps
routing markers             59, 28 shorts           15, 4 shorts
lvs                         13 shorts               3 shorts
drc (sampled windows)       4 M4, 1 V4 spacing      20 M4.AUX.3
drop VDD / VSS              0.67 % / 3.07 %         0.79 % / 1.48 %
die                         97.52 x 146.34 um       98.01 x 146.88 um
==========================  ======================  ======================

- Hold: the late south-west branch is gone with the repeater below the
  root. The worst paths left are scan inputs of neighbouring
  flip-flops, such as u_fetcher.slot_line[1][31] into
  u_fetcher.lookup_line[21], whose capture leaf clkbuf_leaf_51 takes
  98.5 ps at FF where the launching leaf takes 28.5 ps (sign-off's
  hold report).
- Port skew now fails early rather than late: u_fill.xlate_state[0] at
  393.7 ps against a mean of 468.1 ps at SS.
- Drop: the die follows the synthesized area at 52 % utilization and
  came out 0.5 um narrower and shorter than S24's. The macro grids'
  VSS straps over the tag ways now run 129.50 to 134.92 and 136.75 to
  141.46 um, which the top's straps at y 129.24 and 136.44 um miss, so
  the tag ways get no VSS stack (336 VSS points against T22's 353).
  This was found from the sources and the abstract; no trial has been
  run.
- drc: the M4.AUX.3 bends of S24 are gone with the patches over the
  whole pin length; the markers left are at the router's markers.

``make scan-check-slice-final`` on S31: the four chains (1,233, 1,234,
1,234 and 1,234 flip-flops, 4,935 in all) shift exactly their length.

Runs S27 to S30: the held-miss and carry mend, and the slice's bank row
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

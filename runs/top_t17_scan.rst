Runs E7 and T17: the repair stage routed whole, and scan chains that end in the south band
=========================================================================================

E7 is the repair stage on the routed top (``make top-eco``,
flow/lsic_top/route_eco.tcl) on T15's routed database, with its full
global route allowed to end with overflow (commit f14b0de). T17 is the
top from T15's placement with the chains restitched so that they end in
the south band, and the L2 port's clock padded later on global route
(commits f14b0de and c340e5e); T17a and T17b are its first two tree and
global route stages, which stopped.

E7
--

E7 read T15's routed database (5_4_eco.odb), extracted it, repaired as
T16 did (183 cells added, 139 resized; setup -622.1 to -198.6 ps and
hold -8.2 to +5.1 ps on its own extraction before any route), removed
the wires of all 34,900 signal nets and routed the whole top again. The
global route ran its 30 rounds and ended with 63 overflows (M6 24, M3
19, M7 12, M5 7, M4 1), as T16's did, and this time went on; the
detailed route took 32.4 minutes for ten passes (18,793 markers after
the first, 76 after the tenth; T15 19,024 and 94), 1,189,691 um of wire
(T15 1,184,249 um). The session's own extraction after the route:

==========================================  ================  ================
Figure (the stage's own extraction)         T15, before       E7, after route
==========================================  ================  ================
setup WNS, slow                             -622.1 ps         -463.6 ps (scan_out[1])
setup TNS                                   -1,809 ps         -7,124 ps
hold WNS                                    -8.2 ps           -133.4 ps
slew violators                              301               295, up to 1,020.9 ps
capacitance violators                       3                 5
==========================================  ================  ================

Hold broke at the north stations' core inputs (u_north2/req_addr[27],
-127.5 ps: the north stations' clock came out later once its tree's
wires were routed again), and the slew misses moved to other long nets
of rows 0 and 1 and the arbiter, whose new routes detour through the
same crowded spine. Routing everything again in that spine undoes what
the repair gained, so the stage stays outside the chain to GDS; its
database is not kept. A repair stage on the routed top needs a spine
with room first (the slice's pin plan, runs/top_t15_eco.rst) and a
route that keeps the clock tree's wires.

T17a and T17b
-------------

T17a strung each chain from scan_in[k] straight into slice k (as the
RTL does), then out of the slice through the row and north stations,
the L2 port and the south band to scan_out[k]. Its tree stage passed
(setup -69.3 ps, hold +6.6 ps after repair); on global route the setup
repair met u_slice0/scan_in[0] at -105.5 ps, the 600 um of spine from
the south edge to slice 0 against scan_in's input budget, and stopped
after 24 rounds on it:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (116, 596) usage=65534 limit=3300

T17b (commit f14b0de) was T17a with a lockup latch out of the slice, on
the slice's clock net; it missed by 114.6 ps at the same endpoint, and
global route stopped the same way at (124, 626) after 72 rounds. (The
message of commit c340e5e calls T17b's order "south band ahead"; it was
T17a's order.) T17 (commit c340e5e) keeps T15's order up to the slice
(clk_axi, the L2 port, north station k, the row station beside the
slice, a lockup latch there) and strings the south band's share after
the slice, in the reverse of its serpentine, so that a south band
flip-flop drives scan_out[k] through a buffer beside it and the long
run down the spine ends on a scan input, which the functional mode does
not time for setup (constraints/lsic_top_scan.sdc, make scan-si-proof).
Out of the slice it has no lockup latch: the slice's registers are
clocked after the top's and its clock to scan_out[3] takes about 740
ps, so hold there holds by construction, while a latch on the slice's
clock pin would keep only about 50 ps of setup at its data input in
the functional mode.

T17
---

T17 took T15's placement through the tree stage and global route with
the flow of commit c340e5e (``make top-final``). Its figures so far:

==================================================  ======================  ======================
Figure                                              T15                     T17
==================================================  ======================  ======================
tree stage: setup WNS / hold WNS after repair       -181.1 / +14.9 ps       +12.3 / +15.7 ps
tree stage: hold buffers                            2,503                   992
global route: rounds, overflow, wire length         21, 0, 1,233,036 um     17, 0, 1,219,127 um
global route: north stations before padding (SS)    920.7 ps                1,060.8 ps
global route: south band before padding (SS)        887.0 ps                889.9 ps
global route: row 1 before padding, min to max      not recorded            884.8 to 1,049.5 ps
pads added on global route (taps)                   not recorded            3 to 11 a tap, 109
repair at global route: setup WNS                   -145.2 ps               +3.5 ps
repair at global route: hold WNS, 20 ps margin      +13.0 ps                -0.5 ps (15 buffers, RSZ-0064)
==================================================  ======================  ======================

The scan chains (scan_chains.txt): each chain strings 614 to 616 of the
top's flip-flops ahead of its slice (clk_axi 13 or 14, L2 port 43 or 44,
north station 191, row station 366 to 368) and 136 or 137 of the south
band after it, with 6 lockup latches (48 in all; T15 56); the 8 buffers
of the old paths from the slices to scan_out were removed.

On global route the tree's wires came out much longer than the tree
stage's placement estimate toward the top of the die: the north
stations arrived 170.9 ps after the south band (T15: 33.7 ps), row 0
95 ps after it, and row 1's registers spread over 164.7 ps, so the
padding added 109 pads to bring every other tap up to the north
stations. The L2 port's goal lay TOP_L2_ROUTE_BIAS (40 ps) past that
target: its two groups ended at 1,107.5 and 1,093.7 ps against the north
stations' 1,061.0 ps (slow corner, global route parasitics). Whether
that bias, taken from T15's shift between global route and sign-off,
holds when the north stations' branch is the late one already on global
route, only a sign-off run can tell.

The stage's last incremental global route, after the hold repair,
took about 48 minutes, and on its parasitics the stage then read:

.. code-block:: text

   tns max -215973.28
   worst slack max -3301.42
   worst slack min 6.23

where its repair had ended at +3.5 ps before that route (T15's same
step: -145.2 ps before, -499.0 ps after). The incremental route of the
repaired nets detours them through the crowded spine, as E6's and E7's
routes did; the log names no path, and the guides written before the
hook cannot be read back for parasitics (GRT-0008), so the worst nets
are not yet named. T17 was stopped at the start of its detailed route:
it has no routed database, GDS or sign-off figures. The clock
tree's long routes near the top of the die point to the same crowded
spine as the routing markers (runs/top_t15_eco.rst): the tree's nets
need their own route ahead of the signal nets, or a spine with room.

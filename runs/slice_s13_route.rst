Run S13: slice route with the mended scan stitch, clock tree sized for routed wires
===================================================================================

Run S13 took the slice of commit 709ab33 from its placement to GDS
through ``make slice-final``, on the placement of the mended scan stitch
(the scan output buffer on a net of its own, which run S12's ``rtl``
check had caught). It then ran the whole sign-off.

Changes from run S12
--------------------

Two changes went in ahead of the tree:

* The tree is sized for clock wires of 38 ohm/um and 0.178 fF/um in
  place of M5's 19 ohm/um. Clock nets are routed on M2 to M5, and the
  extracted gated ring branches of S12 came out at 30 to 40 ohm/um with
  their vias.
* Slew and capacitance repair before global route keeps 20 % and 30 %
  margin. In S12 ten hold buffers drove install_data wires across the
  channels at 38 fF against 23 fF once routed, and 509 pins broke the
  slew limit at the slow corner.

Global route ended with no overflow (M2 49.0 %, M3 60.9 %), as in S12.

Gated branches
==============

The tree step's repair ended at -15.7 ps of setup and -3.1 ps of hold on
placement parasitics. At global route the gated registers of the chunk
queue were clocked far later than the free ones. The global route
report gives, at the fast corner:

.. code-block:: text

   clkbuf_leaf_4_clk_core/Y                       191.43
   u_chunk_queue.g_ring[0].u_gate.u_cell/CLK      273.06   (slew 245 ps)
   clkbuf_0_u_chunk_queue.g_ring[0].slot_clk/Y    326.60
   clkbuf_2_0_0_u_chunk_queue.g_ring[0].slot_clk/Y 457.15
   u_chunk_queue.g_ring[0].entry[128]/CLK         508.62
   u_fetcher.read_start[0]/CLK (free tree)        231.83
   slack (VIOLATED)                              -189.04

The tree builder moves each clock gate to the centre of its registers.
The ring and head gates of the chunk queue clock about 90 registers in
each bank channel, so their centre lies over the banks, and the gate
ends up in channel B (g_ring[0] moved from (28.6, 16.5) to (68.5, 55.1)).
Half of each gated tree then reaches channel A round the banks, through
the south band, since the fakeram views block M1 to M4 and M5 runs only
vertically. One such leg (clkbuf_0 to clkbuf_2_0_0 above) takes 130 ps
at the fast corner, and the gate of g_ring[0] hangs on a leaf buffer in
channel A, 55 um away, with 82 ps of wire. The builder's estimate has
neither detour, and wire delay does not shrink at the fast corner, so no
delay buffer on the free tree can balance both corners.

Run S14 (not routed) split each gate whose registers lie on both sides
of the line between the bank pairs (x = 48.0 um) into two, the original
for the east side and a twin with the same clock, enable and test
enable for the west side, ahead of the tree (13 gates). The tree step
then ended at +5.2 ps of hold. Global route did not converge: the
overflow fell to 107 after 20 rounds and then rose to 1,421 after 40,
and the flow stopped at 2,420 (M2 1,357, M4 1,062) with GRT-0116 in its
incremental route after power recovery. The overflow lay on about 20
data nets, most of them ``install_data`` bits, left straight across
banks 1 and 2 on gcells without capacity, since the bands under and over
the banks were full. S13 itself passed through 124 overflows at 30
rounds before it ended at 0, so the slice's global route sits at the
edge of the bands' capacity, and S14 did not show whether the twins
cost tracks or only moved the router's path. Its wire length was
328,925 um against S13's 310,016 um. The twins stay out of the flow
until a run shows a route that converges with them.

Detailed route
==============

Detailed route of S13 started at eight threads from the global route
above. It fell from 18,404 violations after the first pass to 34 after
12 passes and to 4 after 48, in about three hours. Passes 47 and 49 on
took 25 minutes and more each, with only a few workers busy on the last
tiles round the four markers. The run had not ended when this record
was written, so S13 has no GDS, no sign-off run and no record in
runs/signoff.csv yet.

ECO stage
=========

The ECO stage now routes again only the nets of cells that were added,
removed, resized or moved, in place of every net from its guides, which
in run E1 took as long as the first detailed route. Run E2 tried it on a
copy of the routed S12 database with the hold repair bounded
(``-max_iterations 300``, in a scratch copy of the script). Slew and
setup repair resized 89 cells and added 63 buffers. The hold repair
found 1,253 endpoints, down to -287.5 ps, and inserted 12 hold buffers
in about ten minutes. Why it inserted so few was not examined. Legalization with the unchanged cells
locked moved the rest by 1 % of the wire length, and 4,601 nets were
marked to be routed again.
The incremental global route of those nets then ran single-threaded
for over 100 minutes without ending, and E2 was stopped there, so its
detailed route was not reached. The stage stays outside the chain to
GDS.

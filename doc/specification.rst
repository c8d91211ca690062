=====================================
Lauenburg-SIC instruction cache
=====================================

.. sectnum::

Lauenburg-SIC is the compressed shader instruction cache of one GPU cluster.
It serves eight shader cores through eight identical slices, one for each
core, and fetches lines from the L2 fabric. It is built in ASAP7 at 800 MHz as
two levels. The slice (``lsic_slice``) is hardened once and placed eight
times. The top (``lsic_top``) holds the spine stations, the fill arbiter, the
L2 port, the AXI4-Lite registers and the event counters.

The ports and registers of both levels are listed in the interface
specification (Lauenburg-SIC interface specification). This document gives
the function, the pipeline, the floorplan, the clocking and the budgets.

Instruction format
==================

Packed parcels
--------------

Shader code is stored in 16-bit parcels, little-endian, so parcel ``k`` of a
line holds bytes ``2k`` and ``2k+1``. An instruction is one to four parcels.
Bits [1:0] of its first parcel give its length minus one. A packed
instruction of ``n`` parcels is read as one word ``w`` of ``16n`` bits whose
bits [15:0] are the first parcel.

Canonical form
--------------

Every packed form expands to one canonical 64-bit instruction. The canonical
fields are given in the table below.

============  ========  ==============================================
Field         Bits      Meaning
============  ========  ==============================================
``len``       [1:0]     packed length minus one, kept for the scheduler
``opcode``    [9:2]     operation
``rd``        [17:10]   destination register
``rs1``       [25:18]   first source register
``rs2``       [33:26]   second source register
``imm``       [63:34]   immediate, 30 bits, two's complement
============  ========  ==============================================

Field rules
-----------

Each canonical field is taken from one fixed place of each form, or is a
constant. The table below gives the source of every field for the four forms.
``sext(x)`` extends ``x`` with its top bit to 30 bits.

======  ===============  ================  ==============  =============
Field   Form 1 (16 b)    Form 2 (32 b)     Form 3 (48 b)   Form 4 (64 b)
======  ===============  ================  ==============  =============
len     0                1                 2               3
opcode  {4'b0, w[5:2]}   {2'b0, w[7:2]}    w[9:2]          w[9:2]
rd      {3'b0, w[10:6]}  {2'b0, w[13:8]}   w[17:10]        w[17:10]
rs1     {3'b0, w[10:6]}  {2'b0, w[19:14]}  w[25:18]        w[25:18]
rs2     0                {2'b0, w[25:20]}  0               w[33:26]
imm     sext(w[15:11])   sext(w[31:26])    sext(w[47:26])  w[63:34]
======  ===============  ================  ==============  =============

Form 1 is a two-address form, so ``rs1`` repeats ``rd``. Form 4 is the
canonical form itself. Parcels beyond an instruction's length never reach its
canonical fields.

Function
========

Fetch streams
-------------

A request carries a parcel-aligned 40-bit virtual address of an instruction
start (``addr``), a 6-bit warp tag (``tag``) and a 2-bit stream number
(``seq``). It opens a fetch stream. The slice returns the bundles at and
after that address in order, one for each cycle while it holds response
credits and its lines hit. Bundle ``k`` of a stream holds instructions
``2k`` and ``2k+1`` of the stream, slot 0 in bits [63:0] and slot 1 in bits
[127:64]. Every bundle carries the tag and stream number of its request. A
stream past the top of the address space continues at address 0.

A stream runs until the next request, a fault or a fill error. The next
request ends the current stream at a bundle boundary. A bundle that has left
the slice remains valid. Bundles of the old stream can still leave the slice
in the two cycles after the new request reaches it, and every later bundle of
the old stream is discarded. The core can discard old bundles that were
already on the spine by their stream number, and still returns their
credits.

Faults
------

``fault`` has one bit for each slot. A slot faults when any of its parcels
lies on a page whose translation denies execution or whose translation or
line fill returned an error. Slot 1 also faults when slot 0 does. A faulting
slot carries all zeros. A bundle with either fault bit set is the last one of
its stream. A slice whose enable bit is clear answers every new request with
one bundle with both fault bits set. Clearing the enable bit does not stop a
running stream.

Addresses and pages
-------------------

Pages are 64 KB. The virtual page number is VA[39:16] and the physical page
number PPN is PA[39:16], so PA is {PPN, VA[15:0]}. A line is 64 bytes and
holds 32 parcels in four 16-byte chunks of eight parcels. The cache is
virtually indexed and physically tagged. Its set index VA[11:6] lies inside
the page offset.

Slice
=====

Memories
--------

Each slice holds 11 macros, each behind a wrapper module. The table below
gives their organisation.

=================  ===================  =====  ==================================
Unit               Macro                Count  Organisation
=================  ===================  =====  ==================================
translation cache  ``fakeram_32x46``    2      one for each way, 32 sets by VA[20:16]
tags               ``fakeram7_64x28``   4      one for each way, 64 sets by VA[11:6]
data               ``fakeram_256x128``  4      bank b holds chunk b, address {way, set}
line-offset index  ``fakeram_256x64``   1      one entry for each line, address {way, set}
=================  ===================  =====  ==================================

A translation entry holds bit 45 execute, VA tag VA[39:21] in bits [42:24]
and PPN in bits [23:0]. Bits [44:43] are written as zero. A tag entry holds
PA[39:12]. An index entry holds the start mask in bits [31:0] and the known
mask in bits [63:32], bit ``k`` of each for parcel ``k``.

Line valid bits (256), translation valid bits (64), the tree pseudo-LRU bits
of the tags (64 x 3) and the replacement bits of the translation cache
(32) are flip-flops. Reset and invalidation clear the valid bits in one
cycle, so no macro word is read before it was written.

Every macro has one port, reads in one cycle and writes a whole word. A read
result is used only in the cycle after its read.

Lookup
------

A lookup takes a line address (VA[39:6]) through two cycles. In the address
cycle, both translation macros are read at VA[20:16] and the four tag macros
at VA[11:6]. In the compare cycle, each translation way hits when its valid
bit is set and its VA tag equals VA[39:21]. The hitting way gives PPN and the
execute bit. Each tag way then hits when its line valid bit is set and its
tag equals {PPN, VA[15:12]}. The result register holds translation hit,
execute, PPN, line hit and the way. A line hit updates the set's pseudo-LRU
bits.

A translation miss sends a translation request (one outstanding for each
slice). A translation miss on the page of the outstanding translation waits
on it, so a page is requested once. The answer's PPN and execute bit are
written into the way that the set's replacement bit names, and the lookup is
repeated. The replacement bit names the way less recently hit or written.

Hit pipeline
------------

Cycle ``n`` in the table means the register is loaded at the end of cycle
``n``, counting the request's cycle at the north edge as cycle 0. Cycles 0,
1, 10 and 11 are the top's stations. The slice owns cycles 2 to 9, so a
request at a slice input in cycle 2 gives its first bundle at the slice
output in cycle 10.

=====  ==============================  =========================================
Cycle  Register loaded                 Work in the cycle
=====  ==============================  =========================================
0      north station                   core port to flip-flop at the north edge
1      row station                     spine run of up to 600 um
2      slice request register          short hop into the slice
3      macro address, line L           translation and tag reads of line L
4      lookup result L                 compare, PPN select, way encode; reads of L+1
5      lookup result L+1               compare of L+1; chunk ``c0`` and index of L read
6      first chunk in the queue        next chunk (and index of L+1) read
7      second chunk in the queue       macro read data with its start masks
8      aligner register                pointer, two starts, two raw instructions
9      slice response register         expansion by the field rules
10     row station                     short hop out of the slice
11     north station                   spine run; bundle at the north port in cycle 12
=====  ==============================  =========================================

Every request looks up its own line L and the next line L+1, and when L is
the last line of a page the lookup of L+1 reads the next page's translation.
The first window of two chunks (chunk ``c0``, where ``c0`` is VA[5:4], and
the one after it) is always read in cycles 5 and 6, and the aligner waits
for both, so the first bundle reaches the aligner in cycle 8 whatever its
offset. Every hit request therefore has a
latency of 12 cycles at the north port. One cycle of the 13 allowed is
spare.

Chunk fetcher
-------------

The chunk fetcher holds the stream's current line and the next one, each
with its lookup result. After the first window it reads one chunk a cycle
while the chunk queue has room. Each chunk enters the queue with the eight
start and known bits of its parcels from the line's index entry, which is
read in the cycle of the line's first chunk read. When it reads chunk 2 of a
line whose successor has not been looked up, the fetcher looks up the
successor. The result is ready two cycles before that line's first chunk is
read, so sequential hits never wait.

A line that misses stops the fetcher at that line. The fetcher waits on the
fill buffer of the line, then repeats the lookup, which hits. A line on a
faulting page, or whose fill returned an error, enters the queue as fault
chunks, which carry no data and all-ones masks. A line or translation miss
that has not yet been given a fill buffer or the translation slot when its
stream ends sends no request.

Chunk queue and aligner
-----------------------

The chunk queue holds six chunks. How far the fetcher reads ahead of a
stalled aligner is free. The aligner works on a window of the two chunks at
its head (16 parcels) with a parcel pointer ``p`` into the first. In one
cycle it finds the next two set start bits after ``p`` (``s1`` and ``s2``),
extracts the two raw instructions at ``p`` and ``s1``, and moves the
pointer to ``s2``, popping the head chunk when ``s2`` reaches the second
chunk. This pointer loop closes in one cycle and reads no length field.

The aligner checks each bundle against the length fields off the loop. With
``e0 = p + len(p)`` and ``e1 = s1 + len(s1)``, the start bit at ``p`` must be
set, ``s1`` must equal ``e0`` and ``s2`` must equal ``e1``. A bundle that fails
the check is not sent and raises an index miss at the first parcel where the
mask and the lengths disagree. A pointer on a clear start bit raises its
index miss as soon as its chunk is at the head, without the second chunk.
Positions in fault chunks are not checked, and the fault rules apply there
instead.

The aligner issues a bundle only when a response credit is free for it, so
the expander and the response register never stall.

Line-offset index
-----------------

An index entry is always one chain of lengths, from an entry parcel ``e`` to
the end of the line. Its known mask is set from ``e`` to parcel 31, and its
start mask holds the instruction starts of that chain. Because every entry is
one chain, a stream that enters a line at a set start bit finds every later
boundary in the line from the mask.

The fill path decodes a line before it is installed, at one instruction a
cycle, from the entry offset carried from the previous line when the stream
has read that line's last chunk, otherwise from the demand miss's parcel
offset. A carried offset is confirmed once the aligner's pointer stands on
a set start bit of the line it was read from, and every index miss
withdraws it, since the repair can rewrite that line. A next-line fill waits for the confirmed offset while its line
is one of the two after the fetcher's line, or is the fetcher's line itself
while an index miss has halted the stream or its carried offset is not yet
confirmed. When the stream moves past the line, or a line miss finds every
buffer taken, the wait ends and the fill is installed from the offset
carried into it, or with an empty known mask if there is none.

A stream that reaches a parcel whose start bit does not agree with the length
fields has an index miss. This covers an unknown parcel, and also a requested
or fall-through parcel that is known but not marked as a start, as happens
when a fill chained through padding between two shaders. The slice then reads
the line's four chunks, decodes from that parcel to the line's end at one
instruction a cycle, rewrites the whole entry with that one chain, counts the
event and restarts the stream at the start of the bundle that failed. Index
misses arise only where code falls through into a line that a branch filled
first, and the throughput target applies to hits.

Expander and response
---------------------

The expander applies the field rules to both raw instructions in cycle 9.
The slice outputs come straight from the response register. The response
credit counter resets to 8, the number of bundle slots in the core, and the
core sends no credits at start. A bundle leaves the slice only with a
credit.

Misses and fills
----------------

A line miss first compares its physical line address with the open fill
buffers. On a match the stream waits on that buffer, so a line is never
filled twice. Otherwise it takes one of ``FILL_BUFFERS`` line buffers and
sends a fill request. Up to ``FILL_BUFFERS`` line misses are outstanding for
each slice (the demand miss, a next-line fill, and misses of later streams),
and one translation miss. A buffer takes both 256-bit beats whenever they
come, since the fill bus has no flow control for each slice, and holds the
whole line until it is installed.

Installs
--------

One buffer is installed at a time. The install takes a cycle with no lookup
in flight to choose the victim and clear its valid bit. The victim is the
set's pseudo-LRU way, passing over the lines that the active stream reads or
has looked up ahead, the line that the stream waits on and the line of an
index miss. Each chunk is then written to its bank in a cycle in which the
fetcher does not read that bank. The two banks of a pair share one write
bus, so at most one bank of each pair is written in a cycle. The tag and
index entry are written together in a cycle with no lookup and no index
read, and the valid bit is set with them. A stream reads at most two banks a cycle and looks up tags once a line,
so an install waits a few cycles at most and never takes a cycle from a
read.

Invalidation
------------

An invalidation clears every line and translation valid bit in one cycle. It
marks every open fill buffer and the outstanding translation miss. A marked
buffer takes its beats, is not installed and takes no part in the address
match, so a request made after the invalidation fetches the line again. A
marked translation answer is neither installed nor used, and the lookup that
waited on it repeats the translation. Where code changed, a stream running
at the invalidation can deliver the old or the new code of the lines it
reaches.

Request spacing
---------------

Each core link has one request credit. The slice returns it in cycle 5 of
each request, the cycle after its second lookup, so two requests on one link
are at least eight cycles apart at the slice (three are needed: two for the
lookups and one left for installs). Until the credit comes back, the core
cannot send.

Events
------

The slice pulses one event output for one cycle for each counted event. The
table below defines them.

==================  ==================================================
Output              Pulse for each
==================  ==================================================
``evt_hit``         lookup whose line hit
``evt_miss``        fill buffer opened for a line miss (one line fill request)
``evt_index_miss``  index miss
``evt_bundle``      bundle sent to the core
==================  ==================================================

Top
===

Stations
--------

The north stations hold one register stage for each core link, in and out,
next to the pins. The row stations hold one stage for each slice link, in
and out, and one stage of the fill response bus and the slice controls for
each row. Every row has the same stations, so all eight slices have the same
latency.

Fill arbiter and L2 port
------------------------

The fill arbiter takes one fill request a cycle from the eight row stations
in ascending round-robin order, starting after the slice last granted. The
L2 request is ``l2_req_addr`` (PA[39:6] of a line, or the VPN for
``l2_req_kind`` = 1) with the id {slice[2:0], buffer[1:0], kind}.
``l2_req_ready`` reaches only registers next to the port.

The L2 response is registered at the port, decoded by its id into a valid
bit for each slice and broadcast once up the spine to every row. A
translation answer is one beat whose bits [23:0] are the PPN and bit 24 the
execute permission. A line is two beats, beat 0 holding parcels 0 to 15.
The top returns an ``l2_rsp_credit`` pulse for each beat it takes and sends
four pulses after the core reset ends, so the fabric holds at most four
beats' credit.

Registers and counters
----------------------

The AXI4-Lite registers run on ``clk_axi``. The event counters (32 bits,
hit, miss, index miss and bundle for each slice) run on ``clk_core`` in the
south band and are read through a ``clk_axi`` read multiplexer. A control
write reaches the ``clk_core`` logic as a one-cycle pulse made by a toggle
that both domains time as a synchronous path.

Clocks, resets and test
=======================

Clocks
------

``clk_core`` has a period of 1.25 ns. ``clk_axi`` (2.5 ns) is divided from it
outside the block, its rising edges aligned with every second ``clk_core``
rising edge, so paths between them are timed as synchronous paths.
``clk_core`` enters at the south edge on the spine axis. A trunk runs up the
spine with one tap for each row, driving the pair's slice clock pins and that
row's stations, and the north band has its own tap. The top's tree is
balanced to the slices' insertion delay. The north stations and the L2 port
registers must arrive within 30 ps of their mean at every corner, because the
port budgets count from the mean clock arrival. ``clk_axi`` has a small tree
in the south band, balanced to ``clk_core`` there.

Resets
------

Every register has a synchronous reset, because no ASAP7 scan flip-flop has
an asynchronous one. Each reset port goes through a two-stage synchronizer in
its own domain. The core reset is then staged up the spine, one register in
the south band and one at each row station or north station, so every row
leaves reset in the same cycle.

A core reset alone clears the cache and the event counters and brings all
core and L2 links to idle, while the AXI port stays usable. Credits to the
core and to the fabric are sent only after the receiver has left reset, so
no port accepts a transfer while the logic behind it is in reset.

The cores and the L2 fabric are reset with ``rst_core_n`` and drop their
outstanding requests, beats and credits.

An AXI reset alone returns the ``clk_axi`` registers to their reset values
and leaves the cache running.

Test
----

Every flip-flop becomes a scan flip-flop (ASAP7 SDFH, output QN). Clock gates
are ICG cells behind a wrapper, with their test enable on ``scan_en``. The
slice has four chains. The top has eight, chain ``k`` running through slice
``k``'s four chains and a share of the top's flip-flops, with lockup latches
where a chain changes clock branch. The ``shift`` mode runs both clocks at
10 ns with ``scan_en`` and ``test_mode`` at 1.

Size
====

The first synthesis of the slice by the flow (slow corner, flat) gives the
cell counts below for each ``FILL_BUFFERS`` setting, macros included.

==================  ======
``FILL_BUFFERS``    Cells
==================  ======
1                   19,615
2                   21,559
3                   25,081
4                   25,992
==================  ======

Three fill buffers come nearest the planned 24,000 cells, so
``FILL_BUFFERS`` is 3, and the planned size of a slice is corrected to about
25,000 cells. The table below gives the cells of each unit from a
hierarchical synthesis with the same settings, which keeps some logic that
flat synthesis merges (25,876 cells in all).

=====================  =======  ================================================
Unit                   Cells    Content
=====================  =======  ================================================
fill buffers           7,440    three 512-bit line buffers, merge, fill requests
lookup                 4,929    compare, valid and replacement flip-flops
fetcher                3,948    stream slots, reads, carried offset
chunk queue            3,532    six chunks with their masks
aligner                2,739    pointer loop, extraction, checks
install and repair     1,665    install sequence, index repair, predecoder
response               742      two expanders, response register, credits
slice glue             849      port registers, macro port multiplexers
macros                 11       behind their wrappers
=====================  =======  ================================================

Floorplan
=========

Slice
-----

The slice outline is sized by the floorplan script from the synthesized
netlist. The standard-cell area after scan insertion is divided by the
starting utilization of 52% and the macro area is added, and the die is
1.5:1 with its long edge on the spine. The four data banks stand upright
across the south part in two facing pairs. Each pair has a vertical channel
of 10 um between its pin edges, sized for the pair's bank port logic and
read multiplexer rather than for the fill buffers, so it does not depend on
``FILL_BUFFERS``. The banks of a pair share one write-data bus and one
128-bit read bus, so only those buses cross the bank row. The width left
over beyond the narrowest core goes to the two channels. The index macro stands above bank
0, and the tag and translation macros stand in the north part next to the
core-link pins and the request pipeline. Every signal pin is on M4 on the
spine edge (the east edge of a west slice), in the lane order of the
committed pin-order file. ``clk_core`` stands alone just above the bank
row's keep-out, clear of the narrow strip beside bank 3.

Top
---

The die holds four rows of mirrored slice pairs on each side of a vertical
spine channel. Row 0 is at the north, under the cores. The west slice of
each pair is placed R0 and the east slice MY, so every spine edge faces the
spine. Channels between rows are 10 um at most. A north band holds the
north stations and the core pins in the cores' pin order, and a south band
holds the fill arbiter, the L2 port, the AXI4-Lite registers, the counters
and the synchronizers. The spine channel is 40.8 um wide and holds the
row stations, the repeaters and the clock trunk. At 30 um the pin band of
row 1, where its station meets the buses to rows 2 and 3, had no routing
room left after timing repair. The top routes its own cells on M1 to M7 and
keeps M6 and M7 over the slices for the spine, while M8 and M9 carry power.

Power
=====

The slice grid has M1 and M2 rails and M5 straps, with its supply pins on M5.
The top has M8 and M9 straps and drops to the slices' M5 straps through
stacked vias. The IR-drop limit of 2.5% is shared: 0.5% inside the slice and
2.0% from the bumps to the slice pins. Static power counts 3 mW for each
256x128, 2 mW for the 256x64 and 0.6 mW for each smaller macro.

The current of a slice must flow along its M5 straps from the points where
the top's stacked vias land, so a strap is not an ideal source along its
whole length. The via-stack positions are therefore fixed before the slice
is hardened and written into its sign-off configuration as the only sources
of its 0.5% check, and the top's grid script places its stacked vias at
exactly those points. The top's check of 2.0% ends at the same points.

Budgets
=======

Latency and throughput
----------------------

The hit latency is 12 cycles at the north port for every slice, one cycle
inside the limit of 13 (section "Hit pipeline"). A slice sends one 128-bit
bundle a cycle on sequential hits, 102.4 Gb/s at 800 MHz.

The response credit loop is eight cycles. A bundle issued by the aligner in
cycle ``a`` leaves the slice in cycle ``a+2`` and reaches the core port in
cycle ``a+4``. A core that returns the credit in the cycle after it takes the
bundle drives it in cycle ``a+5``, so the credit is at the slice input in
cycle ``a+7`` and the aligner can use it in cycle ``a+8``. Eight credits,
the core's slot count, therefore keep one bundle a cycle. A core that holds
a credit longer lowers the rate by eight bundles for each eight cycles plus
the delay.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers. The
table below gives the top's budgets, which are the specification's, and the
time left inside the block after the clock uncertainty of 40 ps.

=================  =========  ==========  ==============  ======================
Ports              Clock      Outside     Inside          Register
=================  =========  ==========  ==============  ======================
``corei_*``        clk_core   500 ps      710 ps          north station, at the pin
``l2_*``           clk_core   650 ps      560 ps          south band, at the pin
``axi_*``          clk_axi    1,250 ps    1,210 ps        south band, at the pin
=================  =========  ==========  ==============  ======================

The row station stands in the spine next to its pair's spine edges, so the
top's share of a slice port path is one flip-flop and under 100 um of wire.
With a clock-to-output delay of about 50 ps, a repeated M4 or M5 run of
about 60 ps and the 5% derate, that share is under 150 ps. The slice is
given 300 ps outside on every port, which leaves the top 150 ps of margin
for the clock skew between the row station and the slice. Inside the slice,
an input reaches its first flip-flop with 910 ps left, and an output leaves
its last flip-flop with the same, so a slice port path never limits the
slice.

Spine
-----

A spine run of 600 um on repeated M7 takes about 35 to 42 ps for each 100 um
at the slow corner, so 210 to 250 ps. With the clock-to-output delay, the
setup time and the derate, a station-to-station run needs under 400 ps of
the 1,210 ps available, so one station on each row is enough.

RTL freeze
==========

The RTL of both levels is frozen at commit d01dfe0, the last commit that
changed rtl/. The cores' pin order at the north edge of the die is
the committed file flow/lsic_top/north_pins.txt, which the top's pin script
reads, and it is held from the freeze on. A later RTL change needs a reason
from a report, a review finding or a failing test.

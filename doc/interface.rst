===========================================
Lauenburg-SIC interface specification
===========================================

.. sectnum::

This document gives what is seen at the ports and registers of both levels
of Lauenburg-SIC, the top ``lsic_top`` and the slice ``lsic_slice``. The
function behind them is given in the Lauenburg-SIC instruction cache
specification.

Conventions
===========

Every port is sampled or driven on the rising edge of its clock. Valid
signals are active high. A credit is a one-cycle pulse that grants one
transfer. ``i`` is the slice number, 0 to 7.

Top ports
=========

Core links
----------

Each core has one request link and one response link on the north edge. The
table below lists the ports of core ``i``, all on ``clk_core``.

=========================  ===  =====  =======================================
Port                       Dir  Width  Meaning
=========================  ===  =====  =======================================
``corei_req_valid``        in   1      request valid, needs a request credit
``corei_req_addr``         in   40     virtual address of an instruction start
``corei_req_tag``          in   6      warp tag, returned with every bundle
``corei_req_seq``          in   2      stream number, returned with every bundle
``corei_req_credit``       out  1      one request credit
``corei_rsp_valid``        out  1      bundle valid
``corei_rsp_bundle``       out  128    two canonical instructions, slot 0 in [63:0]
``corei_rsp_tag``          out  6      tag of the stream's request
``corei_rsp_seq``          out  2      stream number of the stream's request
``corei_rsp_fault``        out  2      fault bit for each slot
``corei_rsp_credit``       in   1      one response credit (one bundle slot freed)
=========================  ===  =====  =======================================

L2 port
-------

The L2 port is on the south edge, on ``clk_core``. The table below lists its
ports.

=================  ===  =====  ==================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================
``l2_req_valid``   out  1      request valid, held until ``l2_req_ready``
``l2_req_ready``   in   1      request taken in this cycle when valid
``l2_req_addr``    out  34     PA[39:6] of a line, or the VPN for kind 1
``l2_req_kind``    out  1      0 line (two beats), 1 translation (one beat)
``l2_req_id``      out  6      {slice[2:0], buffer[1:0], kind}
``l2_rsp_valid``   in   1      response beat valid, needs a response credit
``l2_rsp_data``    in   256    beat data
``l2_rsp_id``      in   6      id of the request
``l2_rsp_beat``    in   1      beat number, 0 then 1 for a line, 0 for a translation
``l2_rsp_err``     in   1      error; the line or translation is not usable
``l2_rsp_credit``  out  1      one response credit
=================  ===  =====  ==================================================

AXI4-Lite port
--------------

The AXI4-Lite port is on ``clk_axi`` with a 12-bit address and 32-bit data.
It has the channels ``axi_aw``, ``axi_w``, ``axi_b``, ``axi_ar`` and
``axi_r`` with the usual valid and ready signals. The table below lists the
payload ports. The protection signals are not present.

================  ===  =====  ========================================
Port              Dir  Width  Meaning
================  ===  =====  ========================================
``axi_awaddr``    in   12     write address
``axi_wdata``     in   32     write data
``axi_wstrb``     in   4      byte strobes, honoured for every register
``axi_bresp``     out  2      always OKAY
``axi_araddr``    in   12     read address
``axi_rdata``     out  32     read data
``axi_rresp``     out  2      always OKAY
================  ===  =====  ========================================

Clocks, resets and test
-----------------------

The table below lists the remaining ports, all on the south edge.

==============  ===  =====  ================================================
Port            Dir  Width  Meaning
==============  ===  =====  ================================================
``clk_core``    in   1      core clock, 1.25 ns
``clk_axi``     in   1      register clock, 2.5 ns, divided from ``clk_core``
``rst_core_n``  in   1      core reset, active low, asynchronous, held low for at least five ``clk_core`` cycles
``rst_axi_n``   in   1      register reset, active low, asynchronous, held low for at least three ``clk_axi`` cycles
``scan_en``     in   1      scan shift enable
``test_mode``   in   1      test mode
``scan_in``     in   8      scan chain inputs
``scan_out``    out  8      scan chain outputs
==============  ===  =====  ================================================

Slice ports
===========

The slice has the core link ports without the ``corei_`` prefix
(``core_req_*``, ``core_rsp_*``), with the same meaning. All its ports are
on ``clk_core`` and land on its spine edge. The table below lists the
others.

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``fill_req_valid``     out  1      fill request valid, held until ready
``fill_req_ready``     in   1      request taken in this cycle when valid
``fill_req_addr``      out  34     as ``l2_req_addr``
``fill_req_kind``      out  1      as ``l2_req_kind``
``fill_req_buffer``    out  2      fill buffer number (0 for a translation)
``fill_rsp_valid``     in   1      beat for this slice
``fill_rsp_data``      in   256    beat data, shared by the slices of a row
``fill_rsp_buffer``    in   2      buffer number from the id
``fill_rsp_kind``      in   1      kind from the id
``fill_rsp_beat``      in   1      beat number
``fill_rsp_err``       in   1      error
``cfg_enable``         in   1      slice enable, a level
``cfg_invalidate``     in   1      invalidate, a one-cycle pulse
``evt_hit``            out  1      event pulse
``evt_miss``           out  1      event pulse
``evt_index_miss``     out  1      event pulse
``evt_bundle``         out  1      event pulse
``clk_core``           in   1      core clock
``rst_core_n``         in   1      reset, active low, synchronous
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
=====================  ===  =====  ============================================

Credits and link rules
======================

Core request link
-----------------

The core holds one request credit. The slice sends it once after it leaves
reset and again in cycle 5 of each request, the cycle after its second
lookup. The core
sends a request only while it holds the credit, and the credit is used by
the request.

Core response link
------------------

The slice holds eight response credits after reset, one for each bundle slot
in the core, and the core sends no credits at start. The slice sends a
bundle only while it holds a credit. The core returns one credit for each
bundle it has taken, old streams' bundles included.

Fill request link
-----------------

Between the slice and its row station, a fill request is taken in each
cycle in which ``fill_req_valid`` and ``fill_req_ready`` are both high. The
row station drives ``fill_req_ready`` from a register that is low in the
cycle after a transfer and stays low until the fill arbiter has taken the
request, so each slice sends at most one fill request every three cycles.

L2 link
-------

The fabric holds up to four response credits, which the top sends after the
core reset ends. The top returns one credit for each beat it takes. The two
beats of one id arrive in order, and beats of different ids may interleave.

Registers
=========

The register map is given in the table below. Every register is 32 bits
wide, and address bits [1:0] are ignored. A read of an address with no
register returns zero, and a write to it is ignored. Every response is OKAY.

==============================  =======  ======  =====================  ===========
Address                         Name     Access  Fields                 Reset
==============================  =======  ======  =====================  ===========
0x000                           ID       RO      [31:0] 0x4C534943      0x4C534943
0x004                           CONTROL  RW      [7:0] enable, slice i  0x000000FF
0x008                           INVAL    WO      [7:0] invalidate       0
0x00C                           STATUS   RO      see below              0x00000300
0x100 + 16 i + 4 k              COUNT    RW      [31:0] event count     0 after a core reset
==============================  =======  ======  =====================  ===========

STATUS bit 0 is 1 when the core clock domain is out of reset, and bits [10:8]
give ``FILL_BUFFERS``. In the counter address, ``k`` is 0 for hits, 1 for
misses, 2 for index misses and 3 for bundles. A counter counts its slice's
event pulses and wraps. A write loads the written bytes two core cycles
after the write is taken, keeps the bytes whose strobes are clear, and
loses an event in that cycle. A write of 1 to an INVAL bit invalidates that
slice's cache, and INVAL reads zero. CONTROL and INVAL take only byte 0.
The write response follows two ``clk_axi`` cycles after the later of the
address and data handshakes, and read data two ``clk_axi`` cycles after the
read address handshake.

Concurrent requests
===================

The table below gives the outcome wherever two requests can meet on one
address or resource.

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
invalidation while a fill is outstanding          the line is not installed; later requests fetch it again
invalidation while a translation is outstanding   the answer is dropped and the translation repeated
install against a read of the same bank           the read goes first; the install waits
install of a line against a lookup of the victim  the lookup misses from the cycle the victim's valid bit clears
two misses to one line                            one fill; the second waits on the first's buffer
new request against a running stream              the stream ends at a bundle boundary; undelivered bundles are dropped
core reset in mid-traffic                         the links can still complete transfers in the first five core cycles after ``rst_core_n`` falls, then stay idle until the reset ends; credits are sent afresh
AXI reset in mid-traffic                          the cache keeps running; the ``clk_axi`` registers return to their reset values and the counters keep counting
AXI access to a counter during a core reset       reads zero; a write is ignored
response credits at zero                          no bundle is sent; the stream waits
response credits at their maximum (8)             a ninth credit from the core is an error and is not counted
L2 credits at zero                                the fabric sends no beat
AXI write and read in the same cycle              both are served; their order is free
================================================  ==============================================

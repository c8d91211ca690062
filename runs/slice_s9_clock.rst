Run S9: slice clock tree and pin rework
=======================================

Run S8 left a poor clock tree (271 ps between the earliest and latest
flip-flop at the slow corner) and a detailed route that stopped over the
translation column at the north edge. Three changes were made and the
slice was run again from synthesis through global route at eight threads.

1. The lookup macros stand 3.24 um below the north edge of the core
   (``SLICE_TOP_BAND``), so that nets over them can leave on M2 to M4.
2. The memories' clock pins are taken off before the tree is built and
   hung on the nearest leaf net of the register tree afterwards
   (pre_cts.tcl and post_cts.tcl). The builder otherwise put them on a
   macro tree and balanced it with delay buffers.
3. The slice's clock pin moved from the middle of the spine edge, where
   it stood beside bank 3 in the 3 um pin strip, to just above the bank
   row's keep-out (y = 99.71 um).

The first attempt of change 2 followed only buffers named ``clkbuf_*`` and
so took nets one level below the root as leaves. Nine memory pins and
their wires put 234 fF on one net, and the tree spread 338 to 526 ps with
setup at -16.7 ps and hold at -46.3 ps. With leaves found by their
register loads, every memory pin is 4 to 14 um from its leaf driver.

Global route after change 2 alone ended with 89 overflows, 29 of them on
``clk_core`` forced over bank 3 from the pin strip, and 42 vertical at the
north end of channel B. Change 3 removed the first group.

The table gives the figures after the tree at the slow corner with
placement parasitics.

=====================  ===========  ======================  ===========
Figure                 S8           S9, first attempt       S9
=====================  ===========  ======================  ===========
Setup WNS              +27.3 ps     -16.7 ps                +19.4 ps
Hold WNS (fast)        +10.0 ps     -46.3 ps                +10.1 ps
Hold buffers           737          1,876                   906
Delay buffers (CTS)    -            13                      9
Flip-flop latency      154-425 ps   338-526 ps              352-468 ps
Global-route overflow  0            89                      27
=====================  ===========  ======================  ===========

The remaining 27 overflows are single tracks, 25 at the north end of
channel B (x = 65 to 78 um, y = 92 to 98 um) and 2 in the south band;
19 of them are on M5, which is 34 % used overall. M5 keeps 95 % of its
capacity from then on, and global route may end with a few overflows,
which the detailed router takes. The memories' clock pins arrive at 393
to 464 ps, within the flip-flops' range. Latency is high because the
tree balances the gated branches of the chunk queue and the fill buffers
with delay buffers on the free branch.

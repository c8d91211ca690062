Run S8: slice clock tree, global and detailed route
===================================================

The slice was taken from synthesis through the clock tree and global
route with the flow stages added in this commit (``make slice-grt``, then
``make slice-route``), at eight threads.

Clock tree and repair after it, slow corner with placement parasitics:

.. code-block:: text

   Scan stitch: 4925 flip-flops on 389 clock leaves
   [INFO RSZ-0032] Inserted 737 hold buffers.
   worst slack max 27.28
   worst slack min 10.04

The tree is poor. Network latency at the slow corner spreads from 154 to
425 ps (271 ps of skew), and 465 ps at the response data registers.

Global route, with the platform's 25 % reduction cut to 15 % on M2 and M3
and to 10 % on M4 and M5, ended without overflow (438 with the earlier
settings):

.. code-block:: text

   M2   201725   100168   49.66%   0
   M3   281367   177930   63.24%   0
   M4   221383    83858   37.88%   0
   M5   212738    66143   31.09%   0

With global-route parasitics, hold read -132 ps on 1,148 endpoints, most
of them scan inputs in the chunk queue. The flow's repair at that stage
ran 48 minutes and stopped in congestion (GRT-0232). The run was repeated
without it, so that hold could be repaired on the routed database by the
hold ECO stage (``make slice-eco``).

Detailed route then stopped after 2.5 minutes:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net delaynet_3_clk_core
                    in worker of routeBox ( 71820 143640 ) ( 75810 146880 ).

The failing box lies at the slice's north edge, at x = 72 to 76 um,
over the top of the translation macro ``u_xlate_way1`` (69.06 to 75.14 um
wide, top at 145.76 um), which leaves 1.12 um to the die edge. The macro
blocks M1 to M4, so nets there can only leave on M5. The macro must come
down from the edge, or a routing keep-out must keep cells out of that
strip; neither has been tried. The hold ECO stage, the final report, the GDS and
the slice's sign-off run have not run.

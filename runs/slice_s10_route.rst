Run S10: slice detailed route, GDS and the first whole sign-off run
===================================================================

Run S10 took the slice of run S9 through detailed route, finish and GDS
at eight threads, and ran ``signoff run signoff/lsic_slice.toml`` whole on
the result. It is the first slice with a layout.

Detailed route first stopped after five minutes with DRT-0255 at the
upper translation way. The way is 11.2 um tall, which is not a multiple
of the 48 nm M4 track pitch, so stacked on the lower way its M4 pins lay
off track and none could be reached (DRT-0418 on all 100 pins). The
upper way is now put back on track. With that, global route ended without
overflow and detailed route converged in 57 iterations and 78 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16727.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 3851.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 115.     (iteration 9)
   [INFO DRT-0199]   Number of violations = 6.       (iteration 41 to 56)

Four markers remain, all on M4 at a macro edge. Three are at the pin
``[0]`` of a macro that stands directly on another one (the index on bank
0, tag ways 1 and 3 on ways 0 and 2), whose wire meets the lower macro's
obstruction. The fourth is a short at bank 2's pin edge. Stacked macros
need a gap of a few tracks.

The ECO stage (flow/common/hold_eco.tcl) then ran on the routed database
with extracted parasitics. Before it the slice read -227.3 ps of setup
and -142.5 ps of hold. Its repair reached +10 ps of hold on 1,051
endpoints and 159 slew repairs, but the incremental global route of the
8,401 nets that it touched had not ended after 60 minutes, single
threaded, and the run was stopped. The ECO stage therefore stays out of
the chain to GDS, and the layout below is the routed database before it.

.. image:: lsic_slice_routed.png

The table gives the whole sign-off run's failing checks, at commit
11ecb1a (out folder build/signoff_slice).

============  =========================================================
Check         Result
============  =========================================================
routing       4 M4 markers at stacked macros and bank 2's pin edge
ir            VDD 5.9 %, VSS 15.0 % (limit 0.5 %)
slack         setup -227.3 ps at SS (98 endpoints), hold -142.5 ps at
              FF (635 endpoints)
clocks        port skew 120 ps at SS (limit 62.5 ps), clock slew 183 ps
              at 21 pins (limit 60 ps)
electrical    514 pins over the 320 ps slew at SS, three scan outputs
              without a buffer
============  =========================================================

Lock, placement, grid, size, design, LVS, parasitics, corners, crossings,
equivalence, exceptions, constraints, SDC, coverage, bench, macros, power,
gate-level simulation, RTL, DRC (on 36 of 150 windows, as the command
samples them), mutants and goals passed. The first run also failed
structure on two unread inputs (``core_req_addr[0]``, ``test_mode``),
which are now allowed with their reasons.

The IR drop is worst in the band over the tag ways (93 mV at the rows of
y = 143.6 um) and at the north macros. The rows there reach the M5 straps
only at their ends, because the core grid's straps stop at the macro
keep-outs, and the macro grid adds no straps of its own. This is the
supply connection that review finding R9 is about, and it is not fixed.
The setup and hold misses follow from routing without the ECO. The
clock skew and clock slew misses are in the chunk queue's gated ring
subtrees, whose registers spread across the slice.

A second ECO attempt on a copy of the routed database sourced the global
route stage's layer adjustments before the incremental route and locked
every unchanged cell during legalization. It touched 3,800 nets in place
of 8,401, and its incremental global route ended within 10 minutes.
Its detailed route, however, ended the first iteration with 684,563
violations after 17 minutes, so it was stopped as well. Why the router
sees so many violations on a database that routed cleanly is not known
yet; the ECO help notes (destroying every wire and keeping the guides)
give the next thing to try.

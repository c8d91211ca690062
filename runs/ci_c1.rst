====================================
C1: landing checks on a clean clone
====================================

Run C1 ran ``bash .ci/run`` on a clean clone of commit 43bbddc, with an
empty home folder, in 15 minutes 43 seconds. Eight of the nine steps
passed:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 74 s
   --- top-function passed in 337 s
   --- slice-place passed in 390 s
   --- floorplan-check passed in 1 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 29 s
   --- top-synth passed in 75 s
   --- top-early FAILED in 33 s
   ci: 8 passed, 1 failed

The top's early run failed in its ``sdc`` check, because the locked port
budgets cover only the core, L2 and AXI ports in ``func`` mode, and no entry
gave the budgets, driver and load of the scan, clock and reset ports, nor of
any port in ``shift`` mode:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.65] ns as written at SS)
   fail load/shift: axi_arready, axi_awready, axi_bvalid and 1205 more:
        no [[timing.port]] gives load_ff (the SDC has 4)

A project entry for those ports (commit b045116) made the check pass, 21 of
21 items, on the same netlist.

The slice that C1 placed (``FILL_BUFFERS`` = 3, shared bank buses) measured
as follows (``make slice-report`` on the same clone):

=============================  ==============================
Figure                         Value
=============================  ==============================
first synthesis                25,438 cells with the 11 macros
die                            98.01 x 146.88 um (1.499:1)
core                           95.85 x 144.72 um
placed cells                   24,923 and 2,214 taps
utilization, placed            51.8% of the core less the macros
setup WNS and TNS              +124.8 ps, 0
Vt mix                         RVT 82.9%, LVT 8.8%, SLVT 8.3%
global-route probe overflow    0
=============================  ==============================

The worst group was the paths into the macros (+124.8 ps). Clock tree,
hold and the fast corner were not run in C1.

Run C2 then placed the top on the same clone at commit b045116 (``make
top-report``), with the views of the C1 slice:

=============================  ==============================
Figure                         Value
=============================  ==============================
top synthesis                  20,848 cells (slices as blocks)
die                            230.36 x 654.48 um
placed cells                   27,270 and 6,806 taps and end caps
utilization, placed            16.5% of the core less the slices
functional setup WNS and TNS   +225.4 ps, 0 (15,777 endpoints)
scan group in the flow's SDC   -3,710.3 ps (4,917 endpoints)
Vt mix                         RVT 79.6%, LVT 8.6%, SLVT 11.9%
global-route probe overflow    464 in 332 gcells
=============================  ==============================

The picture of C2 (lsic_top_placed.png) shows the placement density, with
the overflow at the spine's row boundaries.

Run C3 ran ``bash .ci/run`` again on a clean clone of commit 0d3cce9 with an
empty home folder. All nine steps passed in 16 minutes 4 seconds:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 71 s
   --- top-function passed in 346 s
   --- slice-place passed in 400 s
   --- floorplan-check passed in 1 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 30 s
   --- top-synth passed in 81 s
   --- top-early passed in 31 s
   ci: 9 passed, 0 failed

The clone had no locked limits beside it, so its ``lock`` check printed
N/A; the same check passes in the work tree.

Run C5 ran ``.ci/run`` on a clean clone of commit 77047d5 with an empty
home folder, with coverage added to both function steps and the top's
slice views taken from the placed slice. All nine steps passed in 24
minutes 46 seconds, on a machine that ran a slice sign-off run and the
slice ECO at the same time:

.. code-block:: text

   --- cases-current passed in 4 s
   --- slice-function passed in 104 s
   --- top-function passed in 453 s
   --- slice-place passed in 687 s
   --- floorplan-check passed in 3 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 50 s
   --- top-synth passed in 127 s
   --- top-early passed in 55 s
   ci: 9 passed, 0 failed

Run C6 ran ``.ci/run`` on a clean clone of commit d6a0e34 with an empty
home folder. All nine steps passed in 29 minutes 51 seconds. The slice's
placement step took 885 s against 400 s in run C3, and is the first
thing to look at to bring CI back towards 20 minutes:

.. code-block:: text

   --- cases-current passed in 5 s
   --- slice-function passed in 99 s
   --- top-function passed in 478 s
   --- slice-place passed in 885 s
   --- floorplan-check passed in 4 s
   --- floorplan-bad passed in 3 s
   --- slice-early passed in 70 s
   --- top-synth passed in 182 s
   --- top-early passed in 64 s
   ci: 9 passed, 0 failed

Run C7 ran ``.ci/run`` on a clean clone of commit f069b3a with an empty
home folder, on an otherwise idle machine. All nine steps passed in 29
minutes 29 seconds. The slice's placement step took 877 s, close to C6's
885 s, so its length does not come from a shared machine:

.. code-block:: text

   --- cases-current passed in 4 s
   --- slice-function passed in 105 s
   --- top-function passed in 506 s
   --- slice-place passed in 877 s
   --- floorplan-check passed in 3 s
   --- floorplan-bad passed in 3 s
   --- slice-early passed in 65 s
   --- top-synth passed in 148 s
   --- top-early passed in 58 s
   ci: 9 passed, 0 failed

Run C8 ran ``.ci/run`` on a clean clone of commit ce471de with an empty
home folder, beside the slice's and the top's detailed routes. All nine
steps passed in 22 minutes (slice placement 628 s, top function 394 s):

.. code-block:: text

   --- slice-function passed in 91 s
   --- top-function passed in 394 s
   --- slice-place passed in 628 s
   --- slice-early passed in 51 s
   --- top-synth passed in 102 s
   --- top-early passed in 40 s


Run C9 ran ``.ci/run`` on a clean clone of commit 93458b3 with an empty
home folder, beside the top's global route (four threads). All nine
steps passed in 29.7 minutes (slice placement 852 s, top function
473 s):

.. code-block:: text

   --- cases-current passed in 5 s
   --- slice-function passed in 120 s
   --- top-function passed in 473 s
   --- slice-place passed in 852 s
   --- floorplan-check passed in 3 s
   --- floorplan-bad passed in 4 s
   --- slice-early passed in 81 s
   --- top-synth passed in 155 s
   --- top-early passed in 87 s
   ci: 9 passed, 0 failed

Run C10 ran ``.ci/run`` on a clean clone of commit 53bbccf with an empty
home folder, beside the top's global-route repair (four threads). All
nine steps passed in 14.8 minutes on this machine (slice placement
359 s, top function 324 s):

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 69 s
   --- top-function passed in 324 s
   --- slice-place passed in 359 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 1 s
   --- slice-early passed in 31 s
   --- top-synth passed in 70 s
   --- top-early passed in 28 s
   ci: 9 passed, 0 failed

Run C11 ran ``.ci/run`` on a clean clone of commit 3ae2412 with an empty
home folder, beside the top's two scan simulations (Icarus, one core
each). All nine steps passed in 15.4 minutes on this machine:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 70 s
   --- top-function passed in 318 s
   --- slice-place passed in 381 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 36 s
   --- top-synth passed in 80 s
   --- top-early passed in 36 s
   ci: 9 passed, 0 failed

Run C12 ran ``.ci/run`` on a clean clone of commit 0f2fd20 with an empty
home folder, its first seven minutes beside the end of the top's main scan
simulation (Icarus, one core).
All nine steps passed in 17.4 minutes on this machine:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 77 s
   --- top-function passed in 358 s
   --- slice-place passed in 434 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 36 s
   --- top-synth passed in 95 s
   --- top-early passed in 36 s
   ci: 9 passed, 0 failed

Run C13 ran ``.ci/run`` on a clean clone of commit 719d5bd (the top's
scan exceptions and their proof) with an empty home folder, beside run
T14's global route (four threads).
All nine steps passed in 17.2 minutes on this machine:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 78 s
   --- top-function passed in 345 s
   --- slice-place passed in 444 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 42 s
   --- top-synth passed in 84 s
   --- top-early passed in 33 s
   ci: 9 passed, 0 failed

Run C14 ran ``.ci/run`` on a clean clone of commit 8f12bcf (T14's
record, the second design-rule repair taken out) with an empty home
folder, alone on the machine. All nine steps passed in 15.8 minutes:

.. code-block:: text

   --- cases-current passed in 2 s
   --- slice-function passed in 69 s
   --- top-function passed in 324 s
   --- slice-place passed in 392 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 1 s
   --- slice-early passed in 35 s
   --- top-synth passed in 85 s
   --- top-early passed in 35 s
   ci: 9 passed, 0 failed

Run C15 ran ``.ci/run`` on a clean clone of commit 357541a (the repair
stage on the routed top) with an empty home folder, beside a top repair
run, a sign-off run and a scan simulation. All nine steps passed in
17.7 minutes:

.. code-block:: text

   --- cases-current passed in 3 s
   --- slice-function passed in 83 s
   --- top-function passed in 382 s
   --- slice-place passed in 417 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 2 s
   --- slice-early passed in 41 s
   --- top-synth passed in 90 s
   --- top-early passed in 40 s
   ci: 9 passed, 0 failed

Run C16 ran ``.ci/run`` on a clean clone of commit 7d7d6a8 (the repair
stages' shared steps) with an empty home folder, beside the flat timing
and skew runs. All nine steps passed in 18.5 minutes.

Run C17 ran ``.ci/run`` on a clean clone of commit 7ac1262 (T15's
recorded sign-off) with an empty home folder, alone on the machine. All
nine steps passed in 18.1 minutes.

Run C30 ran ``.ci/run`` on a clean clone of commit 7751711 (the RTL of
the held-miss and carry mend, with the directed bench runs as a step of
their own) with an empty home folder, beside slice run S30's detailed
route. All eleven steps passed in 26.7 minutes:

.. code-block:: text

   --- cases-current passed in 4 s
   --- slice-function passed in 100 s
   --- top-function passed in 458 s
   --- directed passed in 56 s
   --- slice-place passed in 742 s
   --- floorplan-check passed in 2 s
   --- floorplan-bad passed in 3 s
   --- slice-early passed in 59 s
   --- gds-vias passed in 2 s
   --- top-synth passed in 126 s
   --- top-early passed in 51 s
   ci: 11 passed, 0 failed

Run C31 ran ``.ci/run`` on a clean clone of commit fa132c3 (the sign-off
bench runs extended for four mutant survivors) with an empty home
folder, beside slice run S31's detailed route. All eleven steps passed
in 30.4 minutes:

.. code-block:: text

   --- cases-current passed in 4 s
   --- slice-function passed in 91 s
   --- top-function passed in 467 s
   --- directed passed in 76 s
   --- slice-place passed in 879 s
   --- floorplan-check passed in 4 s
   --- floorplan-bad passed in 4 s
   --- slice-early passed in 69 s
   --- gds-vias passed in 1 s
   --- top-synth passed in 163 s
   --- top-early passed in 65 s
   ci: 11 passed, 0 failed

Run C32 ran ``.ci/run`` on a clean clone of commit b34f61a with an empty
home folder, alone on the machine. All eleven steps passed in 26.6
minutes, over the 20 that CI aims at: the slice's placement took 11.6
minutes and the top's function step, its mutants most of it, 7.5.

.. code-block:: text

   --- cases-current passed in 8 s
   --- slice-function passed in 96 s
   --- top-function passed in 452 s
   --- directed passed in 69 s
   --- slice-place passed in 697 s
   --- floorplan-check passed in 3 s
   --- floorplan-bad passed in 3 s
   --- slice-early passed in 62 s
   --- gds-vias passed in 1 s
   --- top-synth passed in 140 s
   --- top-early passed in 63 s
   ci: 11 passed, 0 failed

Run C33 ran ``.ci/run`` on a clean clone of commit 81064a9 with an empty
home folder, beside the top's flow of run T23 (four threads). All eleven
steps passed in 27.5 minutes.

.. code-block:: text

   --- cases-current passed in 5 s
   --- slice-function passed in 88 s
   --- top-function passed in 437 s
   --- directed passed in 66 s
   --- slice-place passed in 745 s
   --- floorplan-check passed in 3 s
   --- floorplan-bad passed in 4 s
   --- slice-early passed in 63 s
   --- gds-vias passed in 2 s
   --- top-synth passed in 171 s
   --- top-early passed in 68 s
   ci: 11 passed, 0 failed

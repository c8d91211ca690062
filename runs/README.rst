==================
Lauenburg-SIC runs
==================

Every run that decided something is listed below, failed ones too. WNS and
TNS are setup at the slow corner with 5% OCV (10% on the fakeram views) and
40 ps of uncertainty, with ideal clocks until a clock tree exists. Overflow
is the global-route overflow of a probe on the placed database. Hold and
DRC are given once a stage has them. Area is the die. A record of each
series is in the file named in the last column.

======  =====  ==============  ========  ===========  ====  ========  =====  ================  =============================
Run     Level  Stage reached   WNS (ps)  TNS (ps)     Hold  Overflow  DRC    Die (um)          Record
======  =====  ==============  ========  ===========  ====  ========  =====  ================  =============================
S1      slice  placement       -257.7    -627.5       -     20,425    -      94.6 x 141.8      slice_s1_adder_map.rst
S2      slice  placement       +208.9    0            -     18,302    -      94.6 x 141.8      slice_s1_adder_map.rst
S3      slice  placement       +205.3    0            -     17,786    -      94.6 x 141.8      slice_s3_congestion.rst
S4      slice  global place.   -         -            -     -         -      -                 slice_s3_congestion.rst
S5      slice  placement       +221.8    0            -     17,114    -      94.6 x 141.8      slice_s3_congestion.rst
S6      slice  placement       +149.2    0            -     18,939    -      94.6 x 142.0      slice_s3_congestion.rst
S7      slice  placement       +187.0    0            -     16,665    -      94.6 x 142.0      slice_s3_congestion.rst
T1      top    legalization    -2,970    -            -     -         -      224.4 x 637.2     top_t1_placement.rst
T6      top    placement       +235.5    0            -     462       -      223.6 x 636.7     top_t1_placement.rst
C1      slice  placement       +124.8    0            -     0         -      98.0 x 146.9      ci_c1.rst
C2      top    placement       +225.4    0            -     464       -      230.4 x 654.5     ci_c1.rst
C3      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S8      slice  global route    -         -            -132  0         -      98.0 x 146.9      slice_s8_route.rst
C4      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S9      slice  global route    +19.4     0            +10   27        -      98.0 x 146.9      slice_s9_clock.rst
T7      top    global route    -148      -            -80   0         -      230.4 x 654.5     top_t7_clock_route.rst
S10     slice  GDS             -227.3    -9,097       -142  0         4      98.0 x 146.9      slice_s10_route.rst
C5      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C6      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T8      top    clock tree      -172.1    -1,574.6     +3    2,815     -      230.4 x 654.5     top_t8_route.rst
S11     slice  global route    -         -            -     81        -      98.0 x 146.9      slice_s12_grid.rst
S12     slice  GDS             -448.2    -28,760      -265  0         1      98.0 x 146.9      slice_s12_grid.rst
E1      slice  ECO, stopped    -         -            -     -         -      98.0 x 146.9      slice_s12_grid.rst
C7      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S13     slice  GDS             -281.0    -16,060      -194  0         11     98.0 x 146.9      slice_s13_route.rst
S14     slice  global route    -         -            -     2,420     -      98.0 x 146.9      slice_s13_route.rst
E2      slice  ECO, stopped    -         -            -     -         -      98.0 x 146.9      slice_s13_route.rst
T9      top    global route    -575.1    -5,681       -15   0         -      230.4 x 654.5     top_t9_trunk.rst
C8      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S16     slice  global route    -11.8     -29.6        +10   14,533    -      98.0 x 146.9      slice_s13_route.rst
S17     slice  macros, failed  -         -            -     -         -      98.0 x 146.9      slice_s13_route.rst
S18     slice  place, failed   -         -            -     -         -      98.0 x 146.9      slice_s13_route.rst
T10     top    clock tree      -140.7    -1,569.7     +7    -         -      230.4 x 654.5     top_t9_trunk.rst
C9      both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S19     slice  GDS             -281.0    -16,060      -197  0         11     98.0 x 146.9      slice_s19_swaps.rst
S20     slice  global route    -570.0    -60,809      -486  1,184     -      98.0 x 146.9      slice_s19_swaps.rst
E3      slice  ECO, stopped    +1.8      0            -124  658       328    98.0 x 146.9      slice_s19_swaps.rst
E4      slice  ECO, failed     -67.5     -177         -194  -         -      98.0 x 146.9      slice_s19_swaps.rst
S21     slice  GDS             -67.5     -188         -197  0         11     98.0 x 146.9      slice_s19_swaps.rst
T11     top    global route    -181.7    -1,475.2     +2    0         -      230.4 x 654.5     top_t11_padding.rst
C10     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S22     slice  GDS             -181.8    -1,861       -82   0         4      98.0 x 146.9      slice_s22_gates.rst
E5      slice  ECO, not kept   -180.9    -4,432       -40   0         3      98.0 x 146.9      slice_s22_gates.rst
S23     slice  GDS             -18.3     -18          -82   0         4      98.0 x 146.9      slice_s22_gates.rst
T12     top    GDS             -485.8    -3,052       -31   0         3,222  230.4 x 654.5     top_t12_route.rst
C11     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T13     top    GDS             -351.9    -1,453       -12   0         245    230.4 x 654.5     top_t13_spread.rst
C12     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T14     top    global route    -145.2    -358         +12   0         -      230.4 x 654.5     top_t14_scan.rst
C13     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C14     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T15     top    GDS             -622.1    -1,316       -8    0         94     230.4 x 654.5     top_t15_eco.rst
E6      top    ECO, not kept   -1,678.9  -33,990      -839  -         18     230.4 x 654.5     top_t15_eco.rst
C15     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T16     top    ECO, failed     -198.6    -493         +5    63        -      230.4 x 654.5     top_t15_eco.rst
C16     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C17     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
E7      top    ECO, not kept   -463.6    -7,124       -133  63        76     230.4 x 654.5     top_t17_scan.rst
T17a    top    global route    -105.5    -             -     0         -      230.4 x 654.5     top_t17_scan.rst
T17b    top    global route    -114.6    -             -     0         -      230.4 x 654.5     top_t17_scan.rst
T17     top    global route    -3,301.4  -215,973     +6    0         -      230.4 x 654.5     top_t17_scan.rst
C19     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C18     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T18     top    global route    -5,757.7  -            -     -         -      230.4 x 654.5     top_t18_route.rst
T19     top    global route    -73.9     -235         -72   1,600     -      230.4 x 654.5     top_t18_route.rst
C20     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T20     top    GDS             +32.9     0            +5    0         1      241.2 x 654.5     top_t18_route.rst
C21     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C22     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C23     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C24     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T21     top    GDS             +50.0     0            -6    0         0      241.2 x 654.5     top_t21_drc.rst
T21b    top    GDS             +50.8     0            -2    0         0      241.2 x 654.5     top_t21_drc.rst
E8      slice  ECO, not kept   -16.6     -            +8    -         316    98.0 x 146.9      slice_e8_keep_wires.rst
C25     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C26     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S24     slice  GDS             +50.7     0            -71   0         15     98.0 x 146.9      slice_s24_gates.rst
S25     slice  GDS, not kept   +52.1     0            -91   0         13     98.0 x 146.9      slice_s24_gates.rst
T22     top    GDS             +51.6     0            -22   0         0      241.2 x 654.5     top_t22.rst
C27     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S26     slice  GDS, not kept   +51.4     0            -82   0         11     98.0 x 146.9      slice_s24_gates.rst
C28     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S27     slice  global route    -         -            -     1,918     -      98.0 x 146.9      slice_s27_mend.rst
S28     slice  global route    -         -            -     402       -      98.0 x 146.9      slice_s27_mend.rst
S29     slice  global route    -         -            -     337       -      98.0 x 146.9      slice_s27_mend.rst
C29     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C30     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S30     slice  detailed route  -62.6     -162         -23   0         341    98.0 x 146.9      slice_s27_mend.rst
C31     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
S31     slice  GDS             +51.3     0            -32   0         59     97.5 x 146.3      slice_s27_mend.rst
C32     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C33     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
T23     top    GDS             +22.4     0            -6    0         0      240.2 x 653.9     top_t23.rst
G1      gcd    GDS             -         -            -     -         -      -                 slice_s31_wire_gaps.rst
D1      slice  wire gap deck   -         -            -     -         8      97.5 x 146.3      slice_s31_wire_gaps.rst
C34     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
C35     both   CI checks       -         -            -     -         -      -                 ci_c1.rst
======  =====  ==============  ========  ===========  ====  ========  =====  ================  =============================

Runs S1 to S7 and T1 to T6 used ``FILL_BUFFERS`` = 2. Run C1 is the CI's
flow on a clean clone of commit 43bbddc, with ``FILL_BUFFERS`` = 3 and the
shared bank buses, and C2 the top's placement on the same clone at commit
b045116. T2 to T5 are in the top's record. The top's WNS leaves
out its scan group, which the record explains. S8 is the slice from
synthesis through global route at commit c9ff839; its hold figure is
with global-route parasitics and no repair at that stage. C4 is CI on a
clean clone of commit f9ebda8: nine of nine steps passed.
S9's setup and hold are after the tree with placement parasitics, and its
overflow is that of the run before M5 kept 95 % of its capacity. T7's
figures are at global route, where its repair was stopped. S10 is the
slice of commit 11ecb1a; its figures are from the whole sign-off run with
extracted parasitics, hold at the fast corner.
T8 ran the top through make on the finished slice's views. Its setup
and hold are after the tree with placement parasitics, and its overflow
is that of global route after 15 of 30 rounds, where it was stopped.
S11 and S12 are the slice of commit b235fe2 from its floorplan on, and
S12's figures are from the whole sign-off run on its database. Its
layout failed the ``rtl`` check (a scan output buffer on a shared tie
net) and is not kept. E1 is the ECO stage on a copy of the routed S10
database, stopped during its detailed route.
S13 is the slice of commit 709ab33 from its placement on, detailed
route ended after 33 passes (commit deb9675); its figures are from the
whole sign-off run (hold the worst of the three corners, at TT; DRC
column: routing markers). At global route it had -259.7 ps, -10,000.9 ps
and -189 ps of hold at the fast corner. S12's ``rtl`` failure is in
doubt since S13 (see its record).
S14 is S13 with the clock gates split at the bank pairs, and E2 the ECO
stage on a copy of the routed S12 database.
T9 is the top's tree rebuilt on T8's placement; its figures are after
repair at global route, most of the setup miss on half-cycle shift paths.
Its detailed route did not end (see the T9 record). S16 is S13's
floorplan with the chunk queue held in the south band, through global
route, stopped at round 18; WNS, TNS and hold are after the tree on
placement parasitics, the overflow column its congested gcells at round
15. T10 is the top through make on S13's views; its figures are after
the tree on placement parasitics.
S19 is the slice rebuilt from an empty build folder with the flow of
commit 02116c8; it repeated S13 figure for figure. S20 is S19's
placement with the clock gates split at the bank pairs, timed on a
global route of 10 rounds (overflow: congested gcells at round 45). E3
is the hold ECO with a new route of the whole slice on S19's routed
database, in-session figures on extracted parasitics, DRC the markers
after detailed-route pass 18, where it was stopped. E4 finished the
resizer's own database after threshold swaps and failed sign-off's
grid, routing and drc. S21 is S19 with the swaps applied in a session
of their own; its figures are from the whole sign-off run (hold at TT).
T11 is the top on the views of E4's database with padded row stations
and wider north lanes; WNS, TNS and hold are after the tree on
placement parasitics, overflow that of global route.
S22 is S21's placement with the clock gates moved to near leaves after
the tree; its figures are from the whole sign-off run (hold at FF). E5
is the hold ECO with a new route on S22's routed database, in-session
figures on extracted parasitics after its threshold swaps. T12 is the
top through make on S21's views, detailed route ended after 10 passes,
streamed with S22's slice GDS; its figures are from its whole sign-off
run (hold at FF, DRC column: the sign-off routing markers). S23 is
S22's route with the swaps aimed at 50 ps of margin and three delay
cells moved to a faster flavor; figures from its whole sign-off run.
C11 is CI on a clean clone of commit 3ae2412: nine of nine steps
passed.
T14 is the top through make from synthesis with the setup false paths
into SI; its figures are repair_timing's own at global route
(global-route parasitics, before legalization; TNS over the failing
endpoints, hold the repair's last WNS), and the run stopped there with
an error of the incremental global route. C13 is CI on a clean clone of
commit 719d5bd: nine of nine steps passed; C14 on commit 8f12bcf, nine of nine in 15.8 minutes.
T15 is the top from T14's tree stage through GDS with the flow of
commit e3665b6; its figures are from its whole sign-off runs (hold at
FF, DRC column: the sign-off routing markers), recorded in
runs/signoff.csv. E6 is
the first repair stage on T15's routed database; its figures are the
session's own after its route along congested incremental guides
(TNS over all failing endpoints, markers after pass 10), and its
database is not kept. C15 is CI on a clean clone of commit 357541a:
nine of nine steps passed in 17.7 minutes, beside other runs. T16 is
the repair stage of commit 357541a on T15's routed database; its WNS,
TNS (over the failing endpoints) and hold are the session's own after
repair and before any route, its overflow that of the global route of
the whole repaired top after 30 rounds, where it stopped. C16 is CI on
a clean clone of commit 7d7d6a8: nine of nine steps passed in 18.5
minutes; C17 on commit 7ac1262, nine of nine in 18.1 minutes. E7 is the
repair stage of commit f14b0de on T15's routed database, its whole
global route allowed to end with overflow; its figures are the
session's own after its detailed route (TNS over the failing
endpoints, markers after pass 10), and its database is not kept. T17a
and T17b (commit f14b0de) are the tree and global route stages of
chains that run from scan_in[k] straight into the slice; their WNS is
the global route stage's setup repair where it stopped (GRT-0228).
T17 (commit c340e5e) is the top from T15's placement through its global
route stage; its figures are the stage's own on global route
parasitics after its last incremental route, and it was stopped at the
start of detailed route. C19 is CI on a clean clone of commit 5eece8d: nine of nine
steps passed in 16.2 minutes. C18 is CI on a
clean clone of commit c340e5e: nine of nine steps passed in 15.2
minutes. T18 (commit 79f3f1b) and T19 (commit 34ee021) are the global
route stage again from T17's tree stage; T18's WNS is the
stage's own after the incremental route that followed its timing
repair (T18 was stopped before writing its database), T19's figures
after the whole route that follows a lossy incremental one, with hold
at the fast corner and the overflowing gcells of that route. C20 is CI
on a clean clone of commit 9f82819: nine of nine steps passed in 12.7
minutes. T20 is the top with a 40.8 um spine channel from its
floorplan through GDS (commit 6f14423 of a second checkout, the value
that commit 9043545 brings to main with a comment); its WNS, TNS and
hold are its whole sign-off run's, its overflow that of its first
global route, its markers those after detailed route pass 10. C21 is
CI on a clean clone of commit 9043545: nine of nine steps passed in
16.6 minutes. C22 (commit 797b1d5), C23 (commit 8e1594b) and C24
(commit d3a1efb) are CI on clean clones beside other runs: nine of nine
steps passed in 19.3, 17.3 and 16.5 minutes.
T21 (commit bf2f94b) and T21b (commit 6697c2e in a second checkout,
the M8 pitch that commit 73cc224 brings to main) are the top from its
floorplan with the fixes of runs/top_t21_drc.rst; their WNS and hold
come from sign-off's timing checks (T21b's from its whole recorded
run), their overflow from their first global route, their markers
after detailed route. E8 is a hold repair on S23's routed slice that
keeps the routed wires; its figures are sign-off's with ``--only``,
the markers those of its last detailed route pass. C25 is CI on a clean
clone of commit fadd415, beside the top's scan checks: ten of ten steps
(the test of the GDS via renaming is the tenth) passed in 16.0 minutes. C26 is CI on a
clean clone of commit 94923be: ten of ten steps passed in 14.9 minutes.
S24 is the slice from its floorplan with the flow of commit 35005a0
(cloned clock gates, a pin on every M5 strap, M4 patches, slew repair
on global route); its figures are from its whole recorded sign-off
run (hold the worst of the three corners, at SS), its overflow that of
its global route, its markers those after detailed route pass 33. S25
is S24's flow with pin-length M4 patches and clock branch pads on
global route (branch s25, commit 959066b, in a second checkout); its
figures are sign-off's with ``--only``, and it is not kept. T22 is the
top from its views on S24 with the flow of commit 35005a0; its figures
are from its whole recorded sign-off run (hold at FF), its markers
after detailed route. C27 is CI on a clean
clone of commit c8ca0e8, beside the top's scan checks and trial S26:
ten of ten steps passed in 13.9 minutes. S26 is S25's
placement with the clock pad loop of branch s25's commit f0cf38e; its
figures are sign-off's with ``--only``, and it is not kept. C28 is CI on
a clean clone of commit b16ac10: ten of ten steps passed in 15.9
minutes. S27, S28 and S29 are the slice from synthesis on forms of the
held-miss and carry mend (8 threads): S27 and S28 on uncommitted forms
with the new compares at full width and at 10 bits, S29 on commit
a909dac. Each stopped at its global route stage, where the route after
the power recovery fails on overflow (GRT-0116); the overflow column is
that of its main route. C29 is CI on a clean
clone of commit 86c3fda, with the directed bench runs as a step of its
own, beside S29 and its trials: eleven of eleven steps passed in 26.9
minutes. C30 is CI on a clean clone of commit 7751711, beside S30's
detailed route: eleven of eleven steps passed in 26.7 minutes. S30 is
the slice from synthesis on commit d01dfe0; its WNS, TNS and hold are
its global route stage's own on global route parasitics (before the
threshold swaps), its markers those after detailed route pass 12, where
it was stopped. C31 is CI on a clean clone of commit fa132c3, beside
S31's detailed route: eleven of eleven steps passed in 30.4 minutes.
S31 is S30 from its tree with the band layers at 90
and 95 % (commit 7411e5c). Its global route stage read -91.1 ps of
setup (TNS -301 ps) and -42 ps of hold on global route parasitics; its
first detailed route was stopped after 11 passes with 199 markers
(S30: 507 after 11), to leave the machine to CI. A later session took
it up again from its global route database (the only change to its
inputs in between was a comment) and ran all 33 passes to GDS; its
figures in the table are from the whole sign-off run on the finished
slice with T23's feed points (SIGNOFF OPEN, 22 passed), its die the
one that synthesis gave the new RTL at 52 % (S27 to S30's die column
repeats S24's and was not read from their databases). C32 is CI on a
clean clone of commit b34f61a, alone on the machine: eleven of eleven
steps passed in 26.6 minutes. C33 is CI on a clean clone of commit
81064a9, beside T23's flow: eleven of eleven steps passed in 27.5
minutes. T23 is the top from its views on S31 (flow of commit
f60295a, built by make at commit c2c9063); its figures are from its
whole sign-off run (runs/signoff.csv), hold at the fast corner. G1 is
the flow's stock gcd design on asap7, as installed, at 4 threads, on
which the rules of the own wire gap deck were chosen: a rule that this
stock block breaks is left out. D1
is that deck (rules/wire_gaps.drc) on S31 rebuilt by make from the
files of commit 1851c2a on a new machine (59 markers after 33 passes,
as S31); its DRC column counts the deck's markers. C34 is CI on a clean
clone of commit fe04aac, with the faults check at the top and the wire
gap deck's test as a step of its own, beside the top's flow: twelve of
twelve steps passed in 19.2 minutes. C35 is CI on a clean clone of
commit d6a4b28, beside the top's drc run: twelve of twelve steps passed
in 17.8 minutes.

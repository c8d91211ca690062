Runs T15, E6 and T16: the top routed with the SI false paths, and a repair stage on the routed top
==================================================================================================

Run T15 took the top from T14's tree stage (``make top-final``, commit
e3665b6: T13's global route stage with T14's constraints) through global
route, ten detailed route passes at eight threads, the threshold swaps,
finish and GDS, on S23's views and merged with S23's GDS. E6 is the
first version of a repair stage on T15's routed database, and T16 is
T15 with the stage as committed (``make top-eco``,
flow/lsic_top/route_eco.tcl, commit 357541a), which stopped in its
global route.

T15
---

==================================================  =====================  =====================
Figure                                              T13                    T15
==================================================  =====================  =====================
global route stage run time                         -                      49.2 min (global_route 25.9)
global route: rounds, overflow, wire length         18, 0, 1,227,644 um    21, 0, 1,233,036 um
repair_timing at global route, its final setup WNS  -                      -145.2 ps, 4 endpoints
after hold repair and legalization (global route)   -774.8 ps              -499.0 ps, hold +13.0 ps
detailed route: run time, markers after 10 passes   -, 245                 35.4 min, 94
threshold swaps                                     20                     58, and 8 delay cells
==================================================  =====================  =====================

Sign-off on T15's final database, twice with the same figures: first
through a configuration copy that points at T15's results (four jobs),
then with signoff/lsic_top.toml on the same results (``signoff run
signoff/lsic_top.toml -j 12 --record``, recorded in runs/signoff.csv).
The recorded run's verdict is SIGNOFF FAIL with 19 checks passed: every
failing item is open in signoff/pending, and the clocks check failed
only on the pending row for the clock slew that T13 missed and T15 no
longer does, which is removed since. Items as follows.

- Passed (19 in the recorded run): lock, design, bench, coverage,
  mutants, gatesim, size, structure, crossings, placement, macros,
  grid, power, corners, parasitics, sdc, constrained, exceptions,
  goals; clocks passes all its measured items (clock slew and port
  skew; T13: clock slew 115.2 ps) and failed only on the stale pending
  row; levels open (the slice's run is OPEN).
- slack: setup -622.1 ps at SS on 8 endpoints (1.316 ns in all), the
  worst from u_row1/req_addr[77] through u_row1/_1047_, which drives
  90.7 fF of spine wire at 1.49 ns of slew into slice 3's
  core_req_addr[37]; -107.7 ps at TT on the same endpoint; output setup
  -199.6 ps at SS on 4 endpoints and -61.7 ps at TT, u_slice0/scan_out[3]
  to scan_out[0]; hold -8.4 ps at FF on 152 endpoints (func) and 150
  (shift), core0_req_addr[12] into u_north0/req_addr[12].
- electrical: slew 485 pins over at SS (270 at TT, 186 at FF), worst
  1.492 ns at u_row1/_1047_/Y; capacitance 40 pins, worst 90.7 fF
  against 46.1 fF at the same pin.
- routing: 94 markers, 24 of them shorts, no open net.
- drc: 51,723 markers in 8 rules on 317 of 1,584 windows (35,517 M5
  bends, 8,740 and 4,267 width multiples on M5 and M4, 2,640 and 72 M5
  spacing, 477 M6 maximum width, 10 M4 spacing); GDS and database agree.
- lvs: 13 shorts, one of them VDD, VSS and row 1's tap clock traced
  through metal at (115.67, 2.16) um, where the database has no M5.
- ir: VSS 2.0036 % (14.0 mV at slice 5), VDD passes.
- equiv and rtl: the eight rewired slice scan inputs, as in T13.
- die_area_um2 150,768.6; 203,909 cells at all levels; wire 1,184,249
  um.

Flat timing on T15 (``make flat-timing SIGNOFF_OUT=... FLAT_BUILD=...``,
pointed at the T15 sign-off run's netlist and parasitics and at S23's):

=======  =======  ==========  ==========  =====================================
Mode     Corner   Setup WNS   Hold WNS    Slice ports over budget (per slice)
=======  =======  ==========  ==========  =====================================
func     slow     -1,072.8    -37.5       3 to 42
func     fast     -58.1       -79.9       17 to 130
shift    slow     +1,189.0    -37.5       3 to 42
shift    fast     +1,218.8    -79.9       17 to 130
=======  =======  ==========  ==========  =====================================

The flat worst is sign-off's worst path continued into slice 3's
request_addr[37]; the slices' own worst hold is S23's (-82.3 ps at the
fast corner, slice alone).

``make clock-skew`` on the same netlists (functional mode): the port
registers (north stations and L2 port, 1,879) lie up to 42.9 ps from
their mean at the slow corner and 33.0 ps at the fast one, over the 30
ps of the target, so the report fails; the north stations spread 24.6
and 24.2 ps, the L2 port 19.9 and 28.5 ps, and the L2 port's mean lies
43.6 ps (slow) and 29.2 ps (fast) before the north stations'. clk_axi's
113 registers spread 3.7 ps. T13: 37.4 and 22.2 ps.

``scan_shift.py`` (the commands of ``make scan-check-top-final``, on
netlists written from T15's and S23's final databases): 8 chains of
5,675 to 5,678 flip-flops and 7 lockup latches each, all 45,414 scan
flip-flops on the chains, every chain shifts exactly its length: PASS.

``make scan-si-proof`` on T15's and S23's sign-off netlists: 12 SDFH
cells, next state independent of SI when SE is 0; SE the constant 0 on
all 45,414 SDFH instances: PASS. ``make flat-buses`` on the same
netlists: doc/bus_plan.rst, Slack.

The routing markers now stand in two places: x 103 to 106, y 462 to 468
um, at the top of row 1's spine, and x 111 to 116, y 604 to 613 um, at
row 0's station beside slices 0 and 1. Both are where the slices' pins
are: 474 of a slice's 509 signal pins lie in the 47 um of its spine
edge above the bank row (y 99 to 146 um of 146.88 um), 35 below it, and
none beside the banks, whose M1 to M4 blockage reaches the edge (slice
view lsic_slice.lef). Each row station packs beside that band of pins,
with the spine's repeaters (runs/top_t14_scan.rst, T13's density). The
top's placement settings cannot spread what the slice's pins gather;
the slice's pins can spread along the whole edge only on a layer that
crosses the banks, which is a change of the slice's pin plan and a new
slice run.

The remaining setup miss at the output scan_out[k] is the chain's end:
chain k ends in slice k's last chain, and its scan_out[3] runs from the
slice to the south edge. On T13 (sign-off parasitics, SS) the path of
scan_out[1] is 773.6 ps of clock to slice 1, 742.8 ps from its clock
pin to scan_out[3], and 329 ps of spine wire and three repeaters to the
port, against an output budget of 650 ps. A register in the south band
at each chain's end, or chains that run through the slice first and end
in the south band, would take the slice's output delay off the port.

E6: the repair stage, first version
-----------------------------------

E6 repaired T15's routed database on its own extraction (slew and
capacitance, setup, hold), legalized the new cells among the locked old
ones, removed the wires of the changed nets only and routed them again
from an incremental global route. Three findings, each now in the
stage:

- The SDC counts the port budgets from the mean clock arrival at the
  port registers, so it must be read after the extracted parasitics.
  Read before them (as on a first trial on T13's database), the port
  registers' hold read -52.7 ps at the fast corner and -40.1 ps at the
  slow one, where sign-off reads -12.4 ps and none, and the repair
  added 1,255 hold buffers. Read after them, the session's worst hold
  on T13 was -12.37 ps, sign-off's -12.4 ps.
- With the flow's margins (20 % of slew and capacitance, 20 ps of hold)
  the repair on T13 added 693 cells and changed 1,901 nets, and the
  incremental global route of those nets ran over 35 minutes (stopped).
  With 5 % and 5 ps: 263 cells, 790 nets, about 12 minutes.
- With the other wires kept, the detailed router routed every net again
  from its guide beside the old wiring (first pass 3,046,699 markers on
  T13, stopped). With every wire removed after the incremental global
  route, it routed T15 to 18 markers in ten passes, but along the
  incremental router's guides, which it ended with congestion after ten
  rounds: nets of 9 to 42 um came out 670 to 770 um long (net34777 673
  um, the clock leaf clknet_leaf_4_clock_tap_row1_output 768 um), and
  the session read setup at -1,678.9 ps and hold at -838.8 ps. Its
  database is not kept.

E6's repair on T15 itself, before any route: 301 slew and 3
capacitance misses found, 139 cells resized and 26 buffers inserted in
281 nets; setup from -622.1 ps on its own extraction (into slice 3's
core_req_addr[37]) to -198.6 ps on 4 endpoints, the worst at the
output scan_out[0], where the setup repair then changed nothing; hold from
-8.2 to +5.1 ps with 157 hold buffers.

T16
---

T16 repaired T15's routed database as E6 did, to the same figures
(183 cells added, 139 resized; setup -198.6 ps on 4 endpoints and hold
+5.1 ps on the stage's own extraction, before any route), removed the
wires of all 34,900 signal nets and routed the whole top again with the
global route stage's settings. The global route ran its 30 rounds in
about 70 minutes, beside a sign-off run, a scan simulation and CI, and
stopped with 63 overflows (M6 24, M3 19, M7 12, M5 7, M4 1; 1,286,208
um), where T15's own global route had ended at 0 after 21 rounds:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

T16 has no routed database. The stage stays outside the chain to GDS
(flow/lsic_top/top.mk), so that ``make top-final`` builds T15. Its next
version can let the global route end with the few overflows left
(``-allow_congestion``) for the detailed router to settle, as the route
stage's own detailed router settled T15's spine to 94 markers, or repair
with fewer new cells in the two crowded places of the spine.

Not run
-------

Flat timing, the skew report and sign-off on any repaired database:
none exists. ``make top-clock-report`` (the flow's own extraction) and
the broken-chain scan test were not run on T15.

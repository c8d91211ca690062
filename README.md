# Lauenburg-SIC

Lauenburg-SIC is the compressed shader instruction cache of one GPU cluster,
in ASAP7 at 800 MHz. Eight identical slices, one for each shader core, take
a 40-bit fetch address over a credit link and return two expanded 64-bit
instructions a cycle from 16 KB of packed code, with a fixed hit latency of
12 cycles. The top level holds the spine stations, the fill arbiter, the L2
port, the AXI4-Lite registers and the event counters. Each slice is a
hardened block with 11 SRAM macros, and the top places it eight times in
four mirrored rows on a vertical spine.

![Routed slice, run S22 (S23 differs only in cell flavors)](runs/lsic_slice_s22_routed.png)

![Routed top, run T15](runs/lsic_top_t15_routed.png)

**The design is not signed off.** Both levels are routed and have a GDS,
and each has had a whole `signoff` run; every failing item is listed in
signoff/pending with its figure and cause.

- Slice (run S23: clock gates moved to a near tree leaf after the tree
  (S22), then 553 threshold swaps aimed at 50 ps of margin and three
  delay cells moved to a faster flavor on the routed database): SIGNOFF
  OPEN with rtl, routing, drc, ir, slack, clocks and electrical open.
  Setup is -18.3 ps at SS on one endpoint (S21: -67.5 ps), hold -82.3 ps
  at FF (S21: -193.3 ps), 4 routing markers and no short. The rtl failure stands as a `tool:` row:
  the check passes on the placed database of the same synthesis and
  fails once the tree stage's repair has restructured the logic, while
  the same run's equiv proves the final netlist equal to the synthesized
  one and gatesim passes on it (records runs/slice_s13_route.rst and
  runs/slice_s19_swaps.rst).
- Top (run T15, from T14's tree stage with the setup false paths into
  SI, on S23's views and streamed with S23's GDS; whole sign-off run
  recorded in runs/signoff.csv): SIGNOFF FAIL, 19 checks passed, with
  routing, slack, electrical, ir, drc, lvs, equiv and rtl open in
  signoff/pending; the one failed item was the pending row for the
  clock slew that T15 no longer misses, removed after the run
  (runs/top_t15_eco.rst). The detailed route ends after ten
  passes with 94 markers and 24 shorts (T13: 245 and 32), at the top of
  row 1's spine and at row 0's station, beside the slices' pins. Setup
  misses by 622.1 ps at SS on 8 endpoints, the worst through one
  station gate that drives 90.7 fF of spine wire (T13: 351.9 ps through
  a hold delay cell), and by 199.6 ps at the outputs scan_out[0] and
  [1]; hold by 8.4 ps at FF. Clock slew and port skew now pass (T13:
  clock slew 115.2 ps); VSS drop reads 2.0036 % against 2 %. equiv and
  rtl fail only on the eight slice scan inputs that the top's scan
  stitching rewires, which the command cannot take as inserted (`tool:`
  rows).
- A repair stage on the routed top (`make top-eco`, route_eco.tcl)
  repairs on its own extraction and routes the top again; on T15 its
  repair took setup from -622.1 to -198.6 ps and hold from -8.2 to +5.1
  ps before the route (run E6). Its first route, along an incremental
  global route that ended congested, drew short nets over 700 um and is
  not kept; run T16 removed every wire after the same repair and
  stopped in the new global route with 63 overflows after its 30 rounds
  (GRT-0116). Run E7 let that global route end with its 63 overflows
  and routed the whole repaired top in detail (76 markers after ten
  passes), but the new routes undid the repair on the stage's own
  extraction: setup -463.6 ps, hold -133.4 ps (the north stations'
  clock later once its tree was routed again), 295 slew misses
  (runs/top_t17_scan.rst). No repaired top is kept, and the stage stays
  outside the chain to GDS until a run of it passes sign-off's timing
  and routing checks.

- Run T17 (commit c340e5e, from T15's placement) restrings the top's
  scan chains so that both ends lie in the south band: scan_in[k],
  clk_axi's and the L2 port's shares, north station k and the row
  station beside slice k, the slice, then the south band's share,
  whose last flip-flop drives scan_out[k] through a buffer. It also
  pads the L2 port's clock 40 ps past the other groups on global route
  (`TOP_L2_ROUTE_BIAS`), for the port registers' balance. Its tree
  stage ends at +12.3 ps of setup and +15.7 ps of hold (T15's: -181.1
  and +14.9 ps) and its global route repair at +3.5 and -0.5 ps, but
  the incremental global route after that repair read setup at
  -3,301.4 ps (TNS -216.0 ns; T15's same step -145.2 to -499.0 ps), the
  repaired nets detoured through the crowded spine, and the run was
  stopped there: T17 has no routed database, and every sign-off figure
  here is T15's (runs/top_t17_scan.rst).

The RTL is frozen at commit 9506f99.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure and the run that gave it. The runs are recorded in
runs/README.rst. Slice figures marked S23 (and S22) come from the whole sign-off runs
of the slice (`signoff run signoff/lsic_slice.toml -j 8 --record`) and top
figures marked T13 from the top's (`signoff run signoff/lsic_top.toml -j 8
--record`), both recorded in runs/signoff.csv; S21 and S13 are earlier
slice runs (commits f1e67eb and deb9675), T12 the top before T13 (commit
97b8a61). Top figures marked T15 come from the top's whole sign-off run
on T15 (`signoff run signoff/lsic_top.toml -j 12 --record`, recorded in
runs/signoff.csv); T15 is the flow of commit e3665b6, taken from T14's
tree stage, and the figures equal those of a first whole run of T15
through a configuration copy.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at SS, routed | WNS at least 0 | -18.3 ps, 1 endpoint (open); S22 -181.8 ps on 103, S21 -67.5 ps on 6 | S23 |
| Slice hold at SS, TT and FF, routed | WNS at least 0 | -44.7 ps at SS, -68.8 ps at TT, -82.3 ps at FF on 304 endpoints (open), as S22; S21 -193.5, -196.5 and -193.3 ps | S23 |
| Top setup at SS, routed | WNS at least 0 | -622.1 ps, 8 endpoints, 1.316 ns in all, the worst through a row 1 station gate that drives 90.7 fF of spine wire into slice 3; outputs scan_out[0] and [1] -199.6 ps (open); T13 -351.9 ps on 12 | T15 |
| Top hold at SS, TT and FF, routed | WNS at least 0 | met at SS and TT, -8.4 ps at FF on 152 endpoints, the core link inputs into north 0 (open); T13 -8.2 ps at TT, -12.4 ps at FF | T15 |
| North-station and L2-port clock arrival | within 30 ps of their mean | up to 42.9 ps from the port registers' mean at SS and 33.0 ps at FF (over): the L2-port registers' mean lies 43.6 ps (SS) and 29.2 ps (FF) before the north stations'; sign-off's port skew passes (`make clock-skew` on T15's sign-off netlist and parasitics); T13 37.4 and 22.2 ps | T15 |
| Slice outline | 1.5:1, spine edge long, 52% starting utilization | 98.01 x 146.88 um (14,396 um2), 1.499:1 | S10, S13 |
| Die, channels between rows | at most 10 um | 241.16 x 654.48 um (157,837 um2) with a 40.82 um spine channel, 2.70 um channels; 230.36 x 654.48 um (150,769 um2) at 30.02 um up to T19 | T20; C2, T13 |
| Slice routing | no marker | 4 markers after 33 detailed route passes, none a short (open); S21 11 with 2 shorts | S22, S23 |
| Slice static IR drop | 0.5% | VDD 2.53%, VSS 7.79% with straps over every macro, worst at the north macros (open; the limit's macro power misstates the requirements) | S23 |
| Slice DRC and LVS | as the limits say | DRC 2 markers of M4 spacing at one place (open), on the 36 of 150 windows that the command samples; LVS clean | S22, S23 |
| Top routing | no marker | 94 markers and 24 shorts after 10 detailed route passes, at the top of row 1's spine (x 103 to 106, y 462 to 468 um) and at row 0's station (x 111 to 116, y 604 to 613 um), where the slices' pins enter (open); T13 245 and 32 | T15 |
| Top DRC and LVS | as the limits say | DRC 51,723 markers in 8 rules in the spine, on the 317 of 1,584 windows that the command samples (open); LVS 13 shorts (open); T13 51,735 and 25 | T15 |
| Top static IR drop | 2% | VDD passes, VSS 2.0036% at slice 5 (open), with M8 straps every 10.8 um; T12 VDD 6.76%, VSS 2.80% | T13, T15 |
| Flat timing, both levels | WNS at least 0, slice port budgets in all eight contexts | func: setup -1,072.8 ps at SS (the station gate's path of the top's worst setup, into slice 3's request_addr[37]), -58.1 ps at FF; hold -37.5 ps at SS, -79.9 ps at FF; shift: setup +1,189.0 ps, hold -79.9 ps; budgets exceeded in all eight contexts, 3 to 42 ports a slice at SS, 17 to 130 at FF (open); T13 with S23: func -542.2 and -79.6 ps | `make flat-timing` on T15 with S23 slices |
| Hit latency, all eight slices | at most 13 cycles, all equal | 12 cycles on every slice (`hit_latency_s0` to `_s7`) | top bench, workload |
| Hit throughput, every slice | 102 Gb/s | 102.4 Gb/s (`hit_gbps`, `hit_gbps_min`) | both benches, workload |
| SLVT share | at most 35% of cells | slice 9.8% (2,739 of 27,958 final cells); the top's own 10.6% (3,535 of 33,420 cells in its final database, fill and taps aside; T13 10.7%); with eight S23 slices 9.9% | S23, T15 |
| Slice size | about 24,000 cells | 25,427 cells after synthesis | S10, S13 |
| Top's own size | about 16,000 cells | 20,848 cells after synthesis | C2 synthesis |
| Mutants | 26 of 30 and 14 of 20 at each level | slice 28 and 19 of 20, top 29 and 19 of 20 | C1 |
| Coverage | 90% of lines and branches | slice 99.6% and 99.1%, top 99.2% and 98.4% | `signoff run --only coverage` on 0f63cc8, in CI from then on |
| No control output unknown after reset | none | none at either level | `make reset-x-check` |
| Scan shift through every chain | every chain | slice: 4 chains of 1,231 and 1,232 flip-flops on the final netlist, pass (S22 and S23); top: 8 chains of 5,675 to 5,678 flip-flops and 7 lockup latches each through the top's and the slices' final netlists, pass (T15 and T13 with S23; T12 with S22 too), and the broken-chain copy fails on chain 5 alone (T13) | `make scan-check-slice-final`, `make scan-check-top-final`, `make test-scan-check-top-final` |
| Clock insertion delay and skew | report | slice registers 333.1 to 517.9 ps at SS (mean 406.2, spread 184.8 ps) and 186.9 to 336.8 ps at FF (spread 149.9 ps), memories within 47.1 ps; top: port registers (1,879) within 42.9 ps (SS) and 33.0 ps (FF) of their mean (over 30: the report fails), clk_core registers spread 87.4 ps (SS), clk_axi 3.7 ps, the slices' registers 977.7 to 1,175.8 ps at SS; T13 37.4 and 22.2 ps | `make clock-skew` on S23's and T15's sign-off netlists |

## Open items

- Slice hold (runs S22, S23): -82.3 ps at FF on 304 endpoints, the chunk
  queue's gated ring and head registers. With every clock gate on a tree
  leaf within 30 um (S22; in S21 the gates of ring 0 and head0 hung on a
  leaf 54 um away, and hold read -193.3 ps), their registers are still
  clocked about 80 ps later than the tree stage's placement estimate,
  which its hold repair trusts. The hold ECO with a new route of the
  whole slice (`make slice-eco`, run E5) now converges on S22 (3 markers)
  and halves hold, but its new wiring undoes its setup repair (-180.9 ps,
  TNS -4.4 ns after swaps), so it stays outside the chain to GDS.
- Slice setup -18.3 ps on one endpoint, port skew 66.1 ps at SS against
  62.5 ps, clock slew 122.3 ps at TT, electrical slew on 446 pins and
  capacitance on 3 (run S23).
- Slice routing: 4 markers and drc 2 markers at one place after the 33
  detailed route passes that the flow allows; lvs is clean (S22, S23).
- Slice rtl (`tool:` row): the check loses its register partners once
  the tree stage's repair has restructured the logic; equiv and gatesim
  pass on the same netlist, and rtl passes on the placed database.
- Slice IR drop at the north macros (review finding R9): the last VSS
  feed from the top lies 12 to 18 um under the tag ways, and the
  analysis takes each fakeram at its view's own 2.28 mW plus the limits'
  figure, so a tag way counts 2.9 mW where the statement of work takes
  0.6 mW.
- Top routing (run T15): 94 markers and 24 shorts after ten passes
  (T13: 245 and 32), in two places: the top of row 1's spine and row
  0's station beside slices 0 and 1. Both are where the slices' pins
  enter: 474 of a slice's 509 signal pins lie on the 47 um of its spine
  edge above the bank row and none beside the banks, whose M1 to M4
  blockage reaches the edge, so each row station packs beside that band
  with the spine's repeaters (T13: 60 to 75 % of the spine's 10 um bins
  there, the stations' middles under 7 %). The top's placement settings
  cannot spread what the slice's pins gather; the slice's pin plan
  needs pins along the whole edge, on a layer that crosses the banks,
  and a new slice run. lvs finds 13 shorts (T13: 25), and drc 51,723 markers in 8 rules
  on the 317 windows that it samples, most in the spine (T13: 51,735).
- Top timing (run T15): setup -622.1 ps at SS on 8 endpoints, the worst
  from u_row1/req_addr[77] through a station gate (u_row1/_1047_) that
  drives 90.7 fF of spine wire at 1.49 ns of slew into slice 3's
  core_req_addr[37]; the repair at global route read that net lighter.
  Output setup -199.6 ps at scan_out[0] and [1]: each chain ends in its
  slice's last chain, and on T13 the slice's clock (773.6 ps), its clock
  to scan_out[3] (742.8 ps) and 329 ps of spine wire to the south edge
  meet an output budget of 650 ps. The chains of commit c340e5e end on
  a south band flip-flop instead (run T17, not yet routed); chains that
  started in the slice, as the RTL strings them, missed scan_in's budget
  into slice 0 by 105.5 and 114.6 ps on global route (runs T17a, T17b). Hold
  -8.4 ps at FF on 152 endpoints, the core link inputs into north 0.
  The setup false paths into SI within each clock
  (constraints/lsic_top_scan.sdc, proved by `make scan-si-proof`) took
  the scan paths out (T13: most of its 12 failing endpoints). The
  repair stage on the routed top (`make top-eco`, runs E6 and T16)
  takes setup to -198.6 ps and hold to +5.1 ps before its route; its
  global route of the whole repaired top ended with 63 overflows (run
  T16), and the stage stays outside the chain until a routed result of
  it passes. The global route stage's own repair does not survive its
  route either: the hold repair's trials rebuild hundreds of cells in
  row 1's station, and the incremental route after it detours their
  nets around the full pin band (runs T17, T18 and T19: setup -3,301.4,
  -5,757.7 and -3,540.2 ps after a repair that ended near 0), while a
  whole new route leaves 1,600 overflowing gcells there and breaks hold
  by 72.4 ps (T19). With the spine channel widened from 30.0 to 40.8 um
  (run T20) the first global route needs two rounds in place of
  seventeen, and the stage ends at setup -0.0 ps and hold +17.2 ps after
  its incremental route (runs/top_t18_route.rst).
- Top clocks: sign-off's clocks check passes on T15 (clock slew and
  port skew), but the project's skew report (`make clock-skew`) finds
  the port registers up to 42.9 ps from their mean at the slow corner
  and 33.0 ps at the fast one, over the 30 ps of the target (review
  finding R10): the L2-port registers' mean lies 43.6 ps before the
  north stations' at the slow corner (T13: 37.4 and 22.2 ps). Commit
  c340e5e pads the L2 port 40 ps later on global route; in run T17 the
  north stations' branch already came out 170.9 ps after the south
  band on global route (T15: 33.7 ps), and row 1's registers spread
  over 164.7 ps, so the tree's nets near the top of the die need a
  route of their own ahead of the signal nets, or a spine with room
  (runs/top_t17_scan.rst). With the clock nets on M6 and M7 (run T19)
  every group came 60 to 70 ps earlier and row 1's spread fell to 114
  ps, but the north stations still came 159 ps after the south band.
- Top IR drop: VSS 2.0036 % against 2 %, VDD passes (T13, T15).
- Flat timing (`make flat-timing` on T15's and S23's sign-off netlists
  and parasitics): func setup -1,072.8 ps at the slow corner, the path
  of the top's worst setup through the station gate into slice 3's
  request_addr[37] (T13: -542.2 ps), -58.1 ps at the fast one; hold
  -37.5 ps at the slow corner and -79.9 ps at the fast one; the slice
  port budgets are exceeded in all eight contexts (3 to 42 ports a
  slice at the slow corner, 17 to 130 at the fast one).
- `make signoff` has not been run whole: the slice to GDS, the top to
  GDS, both sign-off runs and the own checks take about five hours on
  this machine, and their steps were run one by one (runs S23, T13).
- The top's own logic synthesizes to 20,848 cells against the planned
  16,000, most of it the 32 event counters.
- Mutant survivors (slice 17, 26 and 94, top 30 and 101) have no effect at
  the ports that any test has found.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, asap7
platform), OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Use

`make ci` is the test command. It checks that the generated test cases are
current, runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels, the slice flow through global placement with its placed
checks, the floorplan check and its failure on a bad input, and
`signoff run --early` on the placed slice and on the top's synthesized
netlist, whose slice views then come from the placed slice
(`SLICE_VIEW_STAGE=place`). It prints a pass and fail count.

| Target | Does |
|---|---|
| `make slice-place`, `make slice-report`, `make slice-image` | slice synthesis, floorplan and placement; figures; picture |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-vt`, `slice-final` | slice clock tree, global route, detailed route (33 passes at most), threshold swaps for setup on extracted parasitics (50 ps of margin, delay cells on failing paths to a faster flavor where hold allows), finish and GDS |
| `make slice-routed-image` | picture of the finished slice, and its 64-colour copy |
| `make slice-eco` | slew, setup and hold repair on the routed slice and a new global and detailed route of the whole slice, into 5_4_hold_eco.odb, outside the chain to GDS |
| `make slice-ir-sources` | writes signoff/lsic_slice.power.toml, the slice's feed points at the top's via stacks |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final` | slice views, top synthesis to GDS, detailed route ten passes at eight threads, threshold swaps for setup on extracted parasitics as in the slice (views from the finished slice unless `SLICE_VIEW_STAGE=place`) |
| `make top-eco` | repair of slew, capacitance, setup and hold on the routed top's own extraction after the threshold swaps, the whole top routed again, into 5_5_route_eco.odb; outside the chain to GDS (runs E6, T16, E7) |
| `make top-report`, `make top-clock-report` | placed figures; clock arrival of the port register groups, one corner a session, on the finished top's own extraction once it exists |
| `make reset-x-check` | four-state reset simulation of both levels |
| `make scan-check-slice`, `make scan-check-slice-final` | scan shift through every chain of the placed or the finished slice |
| `make scan-check-top-final`, `make test-scan-check-top-final` | scan shift through the eight chains of the finished top, and its broken-chain test (about 100 minutes each in Icarus) |
| `make top-image` | picture of the finished top |
| `make flat-timing`, `make clock-skew` | flat timing with the slice port budgets in all eight contexts, and the skew report, on the sign-off runs' netlists and parasitics (`-placed` variants on placed databases) |
| `make scan-si-proof`, `make test-scan-si-proof` | the premises of the top's setup false paths into SI (constraints/lsic_top_scan.sdc) on the sign-off runs' final netlists: SE is the constant 0 on every scan flip-flop in the functional mode, and no SDFH next state depends on SI when SE is 0; the test runs it in shift mode, where SE is 1, and must fail |
| `make flat-buses` | worst flat setup slack of each spine bus, for the bus plan's slack table |
| `make signoff` | both levels to GDS, `signoff run` at each, and the project's own checks; it has not been run whole (its steps were run one by one) |
| `make test-reset-x-check`, `test-scan-check-slice`, `test-floorplan-check`, `test-flat-timing`, `test-clock-skew`, `test-scan-si-proof` | each own check on its bad input, which must fail |

Stages are redone only when the content of their inputs changes. The
`build` folder holds every result and can be removed at any time.

## Contents

| Folder | Content |
|---|---|
| rtl/ | Verilog of the slice (rtl/slice), the top (rtl/top) and the wrappers (rtl/common); own macro models in rtl/models |
| sim/ | behavioural model of the clock-gate cell for the project's own simulations |
| tb/ | the self-checking testbenches of both levels |
| model/ | the Python reference model and the generators of the test cases |
| tests/ | test inputs written by the project (tests/cases) and the benches of the own checks |
| constraints/ | SDC of both levels for the modes `func` and `shift` |
| flow/ | synthesis, scan, floorplan, power grid and placement scripts on ORFS |
| signoff/ | sign-off configuration of both levels and the specification's locked limits |
| doc/ | the specification, the interface specification and the review findings |
| runs/ | the run table, run records and layout pictures |

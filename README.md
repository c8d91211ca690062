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

![Routed top, run T20 (40.8 um spine channel)](runs/lsic_top_t20_routed.png)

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
- Top (run T20: the restrung scan chains of commit c340e5e, the clock
  nets on M6 and M7 in global route, and a spine channel of 40.8 um in
  place of 30 um, from the floorplan on S23's views and streamed with
  S23's GDS; whole sign-off run recorded in runs/signoff.csv): setup
  +32.9 ps and hold +4.6 ps in both modes, one routing marker and no
  short after ten detailed route passes (T15: setup -622.1 ps, hold
  -8.4 ps, 94 markers and 24 shorts). Open: electrical slew on 53 pins
  at SS, clock slew 140.4 ps on 8 clock pins at TT, VSS drop 2.1481 %
  against 2 %, drc 62,796 markers (mostly M5 bends where the router
  jogs M5 in the spine), one lvs short traced where the database has no
  metal, and the equiv and rtl `tool:` rows on the eight slice scan
  inputs that the top's stitching rewires. The port registers stand
  32.8 ps from their mean at SS against 30 (`make clock-skew`). The
  first run ended SIGNOFF FAIL, partly on pending rows written for T15
  that no longer failed; with those removed and the clock slew row
  added, the run repeated ended SIGNOFF OPEN with 20 checks passed
  (runs/top_t18_route.rst).
- At 30 um, the spine had no room in row 1's pin band for the station,
  the buses to rows 2 and 3 and their repeaters: every route after the
  global route stage's repair undid it (runs T17 to T19), and T15 left
  94 markers and 24 shorts there. The repair stage on the routed top
  (`make top-eco`, runs E6, T16, E7) stays outside the chain to GDS.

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
through a configuration copy. Top figures marked T20 come from the
top's whole sign-off run on T20 (`signoff run signoff/lsic_top.toml -j 12
--record`, recorded in runs/signoff.csv), the top with a 40.8 um spine
channel from its floorplan (runs/top_t18_route.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at SS, routed | WNS at least 0 | -18.3 ps, 1 endpoint (open); S22 -181.8 ps on 103, S21 -67.5 ps on 6 | S23 |
| Slice hold at SS, TT and FF, routed | WNS at least 0 | -44.7 ps at SS, -68.8 ps at TT, -82.3 ps at FF on 304 endpoints (open), as S22; S21 -193.5, -196.5 and -193.3 ps | S23 |
| Top setup at SS, routed | WNS at least 0 | +32.9 ps, outputs included (met); T15 -622.1 ps on 8 endpoints and -199.6 ps at scan_out[0] with a 30 um spine | T20 |
| Top hold at SS, TT and FF, routed | WNS at least 0 | +4.6 ps, both modes (met); T15 -8.4 ps at FF on 152 endpoints | T20 |
| North-station and L2-port clock arrival | within 30 ps of their mean | up to 32.8 ps from the port registers' mean at SS (over) and 27.4 ps at FF: the L2-port registers' mean lies 33.8 ps before the north stations' at SS; sign-off's port skew passes (`make clock-skew` on T20's sign-off netlist and parasitics); T15 42.9 and 33.0 ps | T20 |
| Slice outline | 1.5:1, spine edge long, 52% starting utilization | 98.01 x 146.88 um (14,396 um2), 1.499:1 | S10, S13 |
| Die, channels between rows | at most 10 um | 241.16 x 654.48 um (157,837 um2) with a 40.82 um spine channel, 2.70 um channels; 230.36 x 654.48 um (150,769 um2) at 30.02 um up to T19 | T20; C2, T13 |
| Slice routing | no marker | 4 markers after 33 detailed route passes, none a short (open); S21 11 with 2 shorts | S22, S23 |
| Slice static IR drop | 0.5% | VDD 2.53%, VSS 7.79% with straps over every macro, worst at the north macros (open; the limit's macro power misstates the requirements) | S23 |
| Slice DRC and LVS | as the limits say | DRC 2 markers of M4 spacing at one place (open), on the 36 of 150 windows that the command samples; LVS clean | S22, S23 |
| Top routing | no marker | 1 marker after 10 detailed route passes, M3 spacing to a VDD rail in the north band, no short (open); T15 94 markers and 24 shorts where the slices' pins enter a 30 um spine | T20 |
| Top DRC and LVS | as the limits say | DRC 62,796 markers in 7 rules, most M5 bends and even width multiples where the router jogs M5 in the spine (open); LVS 1 short traced through metal where the database has none (open); T15 51,723 and 13 | T20 |
| Top static IR drop | 2% | VDD passes, VSS 2.1481% at slice 5 (open), with M8 straps every 10.8 um; T15 2.0036% | T20 |
| Flat timing, both levels | WNS at least 0, slice port budgets in all eight contexts | func: setup -18.3 ps at SS (inside the slices, as the slice alone), +259.8 ps at FF; hold -38.1 ps at SS, -79.6 ps at FF, the worst paths inside the slices' chunk queues (the slice alone -44.7 and -82.3 ps); shift: setup +1,197.8 ps, hold -79.6 ps; budgets exceeded in all eight contexts, 2 or 3 ports a slice at SS (first scan_in[0], which the top's stitching feeds from a station register), 4 to 59 at FF (open); T15 func -1,072.8 ps | `make flat-timing` on T20 with S23 slices |
| Hit latency, all eight slices | at most 13 cycles, all equal | 12 cycles on every slice (`hit_latency_s0` to `_s7`) | top bench, workload |
| Hit throughput, every slice | 102 Gb/s | 102.4 Gb/s (`hit_gbps`, `hit_gbps_min`) | both benches, workload |
| SLVT share | at most 35% of cells | slice 9.8% (2,739 of 27,958 final cells); the top's own 10.5% (3,535 of 33,774 cells in its final database, fill and taps aside; T15 10.6%); with eight S23 slices 9.9% | S23, T20 |
| Slice size | about 24,000 cells | 25,427 cells after synthesis | S10, S13 |
| Top's own size | about 16,000 cells | 20,848 cells after synthesis | C2 synthesis |
| Mutants | 26 of 30 and 14 of 20 at each level | slice 28 and 19 of 20, top 29 and 19 of 20 | C1 |
| Coverage | 90% of lines and branches | slice 99.6% and 99.1%, top 99.2% and 98.4% | `signoff run --only coverage` on 0f63cc8, in CI from then on |
| No control output unknown after reset | none | none at either level | `make reset-x-check` |
| Scan shift through every chain | every chain | slice: 4 chains of 1,231 and 1,232 flip-flops on the final netlist, pass (S22 and S23); top: 8 chains of 5,675 to 5,679 flip-flops and 6 lockup latches each, from scan_in through the top's shares, the slice and the south band's share to scan_out, through the top's and the slices' final netlists, pass (T20 with S23), and the broken-chain copy (cut 100 flip-flops before scan_out[5]) fails on chain 5 alone (T20) | `make scan-check-slice-final`, `make scan-check-top-final`, `make test-scan-check-top-final` |
| Clock insertion delay and skew | report | slice registers 333.1 to 517.9 ps at SS (mean 406.2, spread 184.8 ps) and 186.9 to 336.8 ps at FF (spread 149.9 ps), memories within 47.1 ps; top: port registers (1,879) within 32.8 ps (SS) and 27.4 ps (FF) of their mean (over 30 at SS: the report fails), clk_core registers spread 107.8 ps (SS), clk_axi 4.9 ps, the slices' registers 807.8 to 1,057.5 ps at SS; T15 42.9 and 33.0 ps | `make clock-skew` on S23's and T20's sign-off netlists |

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
- Top routing, DRC and LVS (run T20): one marker after the ten detailed
  route passes (M3 spacing to a VDD rail in the north band), no routing
  short. At a 30 um spine (runs T13 to T19) the rows' pin bands, where
  474 of a slice's 509 signal pins enter, had no room for the station,
  the passing buses and their repeaters: T15 left 94 markers and 24
  shorts there, and every route after the global route stage's repair
  undid it (runs/top_t18_route.rst). The 40.8 um spine routes with room
  to spare. drc finds 62,796 markers in 7 rules, most of them M5 bends
  and even width multiples where the router jogs M5 between its tracks
  in the spine, and lvs one short traced through metal where the
  database has none, as in T12 to T15.
- Top timing (run T20): setup +32.9 ps and hold +4.6 ps at sign-off in
  both modes, the chains ending on a south band flip-flop beside
  scan_out (commit c340e5e). Electrical slew misses on 53 pins at SS
  (worst 413.5 ps) and 1 or 2 at TT and FF, long nets that nothing
  repairs after the global route stage; clock slew 140.4 ps at TT on 8
  clock pins of row 3's response registers (T15 passed), not yet
  traced. The repair stage on the routed top (`make top-eco`) stays
  outside the chain to GDS.
- Top clocks (run T20): the project's skew report (`make clock-skew`)
  finds the port registers up to 32.8 ps from their mean at the slow
  corner, over the 30 ps of the target (review finding R10), and 27.4
  ps at the fast one. The L2 port's registers (mean 824.5 ps) come 33.8
  ps before the north stations' (858.3 ps) at the slow corner, although
  the global route stage padded the L2 port 43 ps after the north
  stations on its own parasitics (TOP_L2_ROUTE_BIAS of 40 ps): the
  routed trunk to the north is about 77 ps slower than global route
  estimates it (T15: 43.6 ps with the clock on M4 to M7). Sign-off's own
  port skew passes; its clock slew misses on 8 pins (above).
- Top IR drop: VSS 2.1481 % against 2 % at slice 5, VDD passes (T20;
  T15 2.0036 %).
- Flat timing (`make flat-timing` on T20's and S23's sign-off netlists
  and parasitics): func setup -18.3 ps at the slow corner, the slice's
  own miss (T15: -1,072.8 ps through a row 1 station gate); hold -38.1
  ps at the slow corner and -79.6 ps at the fast one, the worst paths
  inside the slices' chunk queues; the slice port budgets are exceeded in all eight
  contexts (2 or 3 ports a slice at the slow corner, 4 to 59 at the
  fast one).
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

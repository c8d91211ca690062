# Lauenburg-SIC

Lauenburg-SIC is the compressed shader instruction cache of one GPU cluster,
in ASAP7 at 800 MHz. Eight identical slices, one for each shader core, take
a 40-bit fetch address over a credit link and return two expanded 64-bit
instructions a cycle from 16 KB of packed code, with a fixed hit latency of
12 cycles. The top level holds the spine stations, the fill arbiter, the L2
port, the AXI4-Lite registers and the event counters. Each slice is a
hardened block with 11 SRAM macros, and the top places it eight times in
four mirrored rows on a vertical spine.

![Routed slice, run S31](runs/lsic_slice_s31_routed.png)

![Routed top, run T23 (40.8 um spine channel, M8 straps every 7.2 um)](runs/lsic_top_t23_routed.png)

**The design is not signed off.** The RTL changed at commit d01dfe0:
a held miss could fill its line a second time or request its page
again, a carried line offset was used before the aligner had checked
it, and the AXI valids stayed high into an AXI reset
(runs/slice_s27_mend.rst). Directed bench runs that failed before the
change pass now. Both levels now have a layout of the new RTL, slice
S31 and top T23, each with a recorded whole sign-off run
(runs/signoff.csv).

- Slice S31 (runs/slice_s27_mend.rst): SIGNOFF OPEN with 22 checks
  passed (S24: 21). Setup +51.3 ps; clock slew and electrical slew now
  pass. Open: hold -32.0 ps at FF on 284 endpoints (S24 -70.2 ps),
  scan inputs behind a late leaf; port skew 74.4 ps at SS on 268
  registers; 59 routing markers, 28 of them shorts (13 lvs shorts), at
  the pins of the translation memory u_xlate_way0 and of bank 3, with
  4 M4 and 1 V4 drc markers there in the kit deck's windows; the own
  wire gap deck finds an M3 gap of 2 nm, 4 M4 gaps and a 40 nm M4 piece
  at the same places (run D1, runs/slice_s31_wire_gaps.rst); drop VDD
  0.67 % and VSS 3.07 % on T23's feed points, the tag ways getting no
  VSS stack.
- Top T23 (on S31; runs/top_t23.rst): SIGNOFF FAIL with 23 checks passed, failed only on drc, whose markers lie inside the slices at S31's own routing markers (a pending row was added after the run). A second whole run on T23 rebuilt by make, with the own wire gap deck and the bench's new counter check, gave SIGNOFF FAIL with 25 passed, again only on drc: the deck's 8 markers in the slice cell, for which pending rows were added after it; a drc run that followed read drc as OPEN (runs/slice_s31_wire_gaps.rst). Setup met; hold
  -6.1 ps at FF on 51 core request address inputs into the north
  stations (T22: -21.6 ps on 69 and -8.2 ps at TT), TT and SS met;
  electrical slew on 3 pins at SS, worst 349.1 ps; clock slew and port
  skew pass, and so do routing (0 markers after 7 passes), lvs and ir
  (VDD 0.82 %, VSS 0.81 %); drc finds 422 M4 markers inside the
  slices, all at S31's own routing markers; the equiv and rtl `tool:` rows on the eight
  slice scan inputs that the top's stitching rewires; levels (the slice
  is open). The own clock-skew, flat timing and top scan checks have not
  been run on T23.
- At 30 um, the spine had no room in row 1's pin band for the station,
  the buses to rows 2 and 3 and their repeaters: every route after the
  global route stage's repair undid it (runs T17 to T19), and T15 left
  94 markers and 24 shorts there.
- The repair stages `make slice-eco`, `make slice-keep-eco`, `make
  slice-mend` and `make top-eco` stay outside the chain to GDS. The
  first two and the last ran on the layouts of commit b16ac10 and
  earlier (runs E5, E8, E6, T16, E7); `make slice-mend` ran on S31 and
  stopped in the router's pin access.
- The layouts of the RTL before the change, slice S24 and top T22
  (commit 9506f99), are rebuilt by make at commit b16ac10; their
  figures stay in the table where a row says so.

The RTL is frozen at commit d01dfe0.

## Targets and results

Rows that name S31 or T23, or say new RTL, are of the RTL frozen at
commit d01dfe0; the others are of the RTL before it (slice S24 and
earlier, top T22 and earlier). Slice figures marked S31 come from the
slice's whole sign-off run on S31 with T23's feed points (`signoff run
signoff/lsic_slice.toml -j 8 --record`), and top figures marked T23
from the top's whole sign-off run on T23 (`signoff run
signoff/lsic_top.toml -j 13 --record`), both recorded in
runs/signoff.csv (runs/slice_s27_mend.rst, runs/top_t23.rst).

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
--record`, recorded in runs/signoff.csv until T21b's run), the top with
a 40.8 um spine channel from its floorplan (runs/top_t18_route.rst).
Top figures marked T21b come from the top's whole sign-off run on T21b
(`signoff run signoff/lsic_top.toml -j 12 --record`, recorded in
runs/signoff.csv), the top from its floorplan with the fixes of
runs/top_t21_drc.rst, and the slice's drop figure from the slice's
whole run with T21b's feed points (`signoff run signoff/lsic_slice.toml
-j 8 --record`). Slice figures marked S24 come from the slice's whole
sign-off run on S24 with T22's feed points (`signoff run
signoff/lsic_slice.toml -j 8 --record`), and top figures marked T22
from the top's whole sign-off run on T22 (`signoff run
signoff/lsic_top.toml -j 10 --record`), both recorded in
runs/signoff.csv (runs/slice_s24_gates.rst, runs/top_t22.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at SS, routed | WNS at least 0 | +51.3 ps (met), new RTL; S24 +50.7 ps, S23 -18.3 ps on 1 endpoint | S31 |
| Slice hold at SS, TT and FF, routed | WNS at least 0 | -0.3 ps at SS, -16.5 ps at TT, -32.0 ps at FF, on 1, 35 and 284 endpoints, scan inputs of neighbouring flip-flops (open), new RTL; S24 -70.9, -70.9 and -70.2 ps in the tree's late south-west branch | S31 |
| Top setup at SS, routed | WNS at least 0 | +22.4 ps, outputs included (met), l2_rsp_valid into the L2 port, new RTL; T22 +51.6 ps; T15 -622.1 ps on 8 endpoints with a 30 um spine | T23 |
| Top hold at SS, TT and FF, routed | WNS at least 0 | -6.1 ps at FF on 51 endpoints, core request address inputs into the north stations, both modes (open); +29.8 ps at SS and +6.2 ps at TT (met), new RTL; T22 -21.6 ps at FF on 69 and -8.2 ps at TT on 2 | T23 |
| North-station and L2-port clock arrival | within 30 ps of their mean | within 16.3 ps of the port registers' mean at SS and 16.0 ps at FF (met): the L2-port registers' mean 872.6 ps against the north stations' 873.7 ps at SS; sign-off's port skew passes (`make clock-skew` on T22's sign-off netlist and parasitics); T21b 16.7 and 19.7 ps | T22 |
| Slice outline | 1.5:1, spine edge long, 52% starting utilization | 97.52 x 146.34 um (14,272 um2), 1.501:1, new RTL; S10 to S24 98.01 x 146.88 um | S31 |
| Die, channels between rows | at most 10 um | 240.19 x 653.94 um (157,071 um2) around S31's smaller slices, new RTL (T23); 241.16 x 654.48 um (157,837 um2) with a 40.82 um spine channel, 2.70 um channels (T20 to T22); 230.36 x 654.48 um (150,769 um2) at 30.02 um up to T19 | T23; T20, T21b, T22; C2, T13 |
| Slice routing | no marker | 59 markers after 33 detailed route passes, 28 shorts between nets, at the pins of the translation memory u_xlate_way0 and the pin edge of bank 3 (open), new RTL; S24 15 markers, 4 shorts | S31 |
| Slice static IR drop | 0.5% | VDD 0.67%, VSS 3.07%, worst at the tag ways, which get no VSS stack from the top's straps in T23's floorplan (open; the limit's macro power misstates the requirements), new RTL; S24 on T22's stacks 0.79% and 1.48% | S31 with T23's feed points |
| Slice DRC and LVS | as the limits say | DRC 4 M4 and 1 V4 spacing markers at the router's markers, in the windows that the command samples (open); the own wire gap deck on the whole die: 1 M3 gap of 2 nm between two wire ends (M3.S.1, M3.S.4-5), 4 M4 gaps under 24 nm and one M4 piece of 40 nm (W.5), all at the router's markers (open); LVS 13 shorts, the router's (open), new RTL; S24 20 M4.AUX.3 bends and 3 shorts | S31; D1 |
| Top routing | no marker | none after 7 detailed route passes (met), new RTL (T23); T22 none after 10; T21b none after 7; T15 94 markers and 24 shorts where the slices' pins enter a 30 um spine | T23, T22 |
| Top DRC and LVS | as the limits say | LVS passes; DRC 422 M4 markers in the 330 of 1,650 sampled windows, all inside the slices at S31's own routing markers at its translation memory's pins (open); the own wire gap deck finds the slice cell's 8 markers (D1) and none in the top's own wiring (open), new RTL (T23); T22 DRC and LVS pass (met); T21b 3,449 markers in 2 rules inside the slices, M4 heights of 96 nm at the slice's macro-grid vias | T23, T22 |
| Top static IR drop | 2% | VDD 0.82%, VSS 0.81% (met), new RTL (T23); T22 0.718% and 0.741%, with M8 straps every 7.2 um and M5 to M8 stacks of 8 cut rows; T21b 0.714% and 0.717%; T20 VSS 2.1481% at 10.8 um | T23, T22 |
| Flat timing, both levels | WNS at least 0, slice port budgets in all eight contexts | func: setup +50.7 ps at SS (the slice's own), +289.8 ps at FF; hold -25.2 ps at SS, -46.9 ps at FF (the slice alone -70.9 and -70.2 ps); shift: setup +1,194.0 ps, hold -25.2 and -46.9 ps; budgets exceeded in all eight contexts, 3 to 5 ports a slice at SS (the scan inputs), 27 to 143 at FF (open); T21b with S23 func hold -35.6 and -79.6 ps | `make flat-timing` on T22 with S24 slices |
| Hit latency, all eight slices | at most 13 cycles, all equal | 12 cycles on every slice (`hit_latency_s0` to `_s7`), new RTL | top bench, workload, C31 |
| Hit throughput, every slice | 102 Gb/s | 102.4 Gb/s (`hit_gbps`, `hit_gbps_min`), new RTL | both benches, workload, C31 |
| SLVT share | at most 35% of cells | slice 7.8% (2,154 of 27,633 cells in S31's final netlist, new RTL; S24 8.1%, 2,308 of 28,558); the top's own 10.5% (3,598 of 34,127 cells in its final netlist; T21b 13.0%); with eight S24 slices 8.4% (T22; T23 not counted) | S31, T22 |
| Slice size | about 24,000 cells | 24,844 cells after synthesis, new RTL (S10, S13: 25,427) | S30 and S31 |
| Top's own size | about 16,000 cells | 20,848 cells after synthesis | C2 synthesis |
| Mutants | 26 of 30 and 14 of 20 at each level | slice 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (new RTL) | C31 (commit fa132c3) |
| Coverage | 90% of lines and branches | slice 99.6% and 99.2%, top 99.3% and 98.2% (new RTL) | C31 (commit fa132c3); in CI since 0f63cc8 |
| No control output unknown after reset | none | none at either level, new RTL | `make reset-x-check` on commit 8562070 |
| Scan shift through every chain | every chain | slice: 4 chains of 1,233 and 1,234 flip-flops on S31's final netlist, pass (new RTL; S22 to S24 1,231 and 1,232); top: 8 chains of 5,675 to 5,678 flip-flops and 6 lockup latches each, from scan_in through the top's shares, the slice and the south band's share to scan_out, through the top's and the slices' final netlists, pass (T22 with S24, as T21b and T20), and the broken-chain copy (cut 100 flip-flops before scan_out[5]) fails on chain 5 alone, 54 of 116 bits wrong (T22) | `make scan-check-slice-final`, `make scan-check-top-final`, `make test-scan-check-top-final` |
| Clock insertion delay and skew | report | slice registers 346.9 to 491.5 ps at SS (mean 392.9, spread 144.7 ps; S23 184.8 ps), memories within 39.3 ps; top: port registers (1,879) within 16.3 ps (SS) and 16.0 ps (FF) of their mean, clk_core registers spread 103.7 ps (SS), clk_axi 3.8 ps, the slices' registers 870.4 to 1,049.4 ps at SS | `make clock-skew` on S24's and T22's sign-off netlists |

## Open items

- Own checks on the new layouts: `make clock-skew`, `make
  flat-timing`, `make flat-buses` and `make scan-check-top-final` have
  not been run on T23 with S31; their figures below are T22's with S24.
- Slice hold and port skew (run S31): hold -0.3 ps at SS, -16.5 ps at
  TT and -32.0 ps at FF on 1, 35 and 284 endpoints, scan inputs of
  neighbouring flip-flops whose capture leaf is late (the worst,
  u_fetcher.lookup_line[21] SI, behind clkbuf_leaf_51 at 98.5 ps where
  the launching leaf takes 28.5 ps at FF); port skew 74.4 ps at SS
  against 62.5 ps on 268 of 1,481 registers, early ones
  (u_fill.xlate_state[0] at 393.7 ps against a mean of 468.1 ps). The
  repeater below the root took out S24's late south-west branch (S24:
  -70.9 ps on 2, 24 and 76 endpoints). The threshold stage reads the
  same -32.0 ps, and no hold repair runs on the routed slice: the
  earlier ECOs (`make slice-eco`, run E5; `make slice-keep-eco`, run E8,
  runs/slice_e8_keep_wires.rst) stay outside the chain to GDS.
- Slice routing, drc and lvs (run S31): 59 markers after the 33
  detailed route passes that the flow allows (S24: 15), 28 of them
  shorts between nets (13 lvs shorts), all at two pin edges: the
  translation memory u_xlate_way0 (its output word beside its supply
  pins) and bank 3; drc 4 M4 and 1 V4 spacing markers at the same
  places. S24's M4.AUX.3 bends are gone with the patches over the
  whole pin length (commit 86c3fda). A route mend that routes the
  named nets again around the kept wires (`make slice-mend`) stopped
  in the router's pin access in both forms tried, and stays outside the
  chain (runs/slice_s27_mend.rst). The own wire gap deck finds two
  faults there that the kit deck does not report (run D1): the
  line ends of _02738_ and net3301 2 nm apart on M3 at (77.12, 98.25)
  um, and an M4 piece of 40 nm on _18977_ at (75.12, 119.20) um, which
  the fakeram's 24 nm LEF pin beside it would widen to 45 nm in a GDS
  that held the memory's layout.
- Slice IR drop at the north macros (review finding R9): VDD 0.67 %
  and VSS 3.07 % against 0.5 % (run S31, S24 0.79 % and 1.48 %). The
  feed points are the top's own via stacks over slice 0 (`make
  slice-ir-sources` on T23's floorplan: 327 on VDD and 336 on VSS).
  S31's die follows the new RTL's synthesized area and is 0.5 um
  narrower and shorter than S24's, and the macro grids' VSS straps over
  the tag ways no longer meet the top's straps, so the tag ways get no
  VSS stack; no trial has been run. The analysis also takes each
  fakeram at its view's own 2.28 mW plus the limits' figure, so a tag
  way counts 2.9 mW where the statement of work takes 0.6 mW.
- Top timing (run T23): hold -6.1 ps at FF on 51 endpoints in both
  modes, all core request address inputs into the north stations'
  registers (core1_req_addr[26] into u_north1, core0_req_addr[15] into
  u_north0), timed from the port registers' mean clock arrival. The
  flow's second hold repair on the paths from the inputs
  (`TOP_INPUT_HOLD_MARGIN`, 45 ps) reached +37.5 ps on global route
  parasitics (T22 without it: -21.6 ps at FF on 69 and -8.2 ps at TT).
  Electrical slew on 3 pins at SS, worst 349.1 ps at u_row0/_1631_/Y.
- Flat timing (`make flat-timing` on T22's and S24's sign-off
  netlists and parasitics): func setup +50.7 ps at the slow corner;
  hold -25.2 ps at the slow corner and -46.9 ps at the fast one; the
  slice port budgets are exceeded in all eight contexts (3 to 5 ports a
  slice at the slow corner, the scan inputs, 27 to 143 at the fast
  one).
- `make signoff` has not been run whole: the slice to GDS, the top to
  GDS, both sign-off runs and the own checks take about five hours on
  this machine, and their steps were run one by one (runs S24, T22).
- The top's own logic synthesizes to 20,848 cells against the planned
  16,000, most of it the 32 event counters.
- Mutant survivors: slice 17 (reset value of the fetcher's slot way) and
  27 (reset value of bit 2 of the predecode known mask), top 31 (bit 0 of
  slice 6's install way held at 0 while the install waits for its victim
  grant). Each is rewritten or reloaded before anything reads it, so none
  has an effect at the ports. Slice 2 and top 91, 100 and 102 are caught
  since the faults, victim, index and invalidate runs were extended.
- Top bench gaps, listed and not yet tested: hit counters are checked
  exactly only after a reset (as zero), and as a lower bound after
  traffic; the index-miss counter is checked exactly only in the
  workload and index runs; only two of the 32 counters are read while
  the core reset is held; a counter write during events (the load two
  core cycles after the write is taken, dropping that cycle's event)
  and counter wrap are not tested; STATUS bit 0 is checked after a core
  reset only in the registers and core_reset runs.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, asap7
platform), OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the machine's `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

The kit deck that sign-off's drc runs drops every M1 to M3 spacing
marker that touches both an edge of 36 nm or less and a longer one, so
it never reports a gap at a routed wire's end, and on a large die it
reads a sample of windows (36 of the slice's 150). This is listed as a
`tool:` row (`wire_gaps:kit-deck` in signoff/pending). The project's
own deck rules/wire_gaps.drc stands in: sign-off runs it on each
level's whole GDS (`decks.own`), and `make test-wire-gaps` runs it on
faulty and legal shapes. It measures M2 and M3 gaps by the lengths of
the two facing edges, and M4 to M7 gaps in every direction and pieces
along the track. It leaves out the 25 nm rule between a short and a
long edge, which the flow's stock gcd design breaks 8 times at its via
pads (run G1).

## Use

`make ci` is the test command. It checks that the generated test cases are
current, runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels (with `faults` at the top, whose planted row-station fault
the bench must catch) and the directed bench runs (`make fill-once-check
slice-directed-check top-directed-check`), the slice flow through global placement with its placed
checks, the floorplan check and its failure on a bad input, the test of the
GDS via renaming (`make test-gds-unique-vias`), the test of the wire gap
deck (`make test-wire-gaps`), and
`signoff run --early` on the placed slice and on the top's synthesized
netlist, whose slice views then come from the placed slice
(`SLICE_VIEW_STAGE=place`). It prints a pass and fail count.

| Target | Does |
|---|---|
| `make slice-place`, `make slice-report`, `make slice-image` | slice synthesis, floorplan and placement; figures; picture |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-vt`, `slice-final` | slice clock tree, global route, detailed route (33 passes at most), threshold swaps for setup on extracted parasitics (50 ps of margin, delay cells on failing paths to a faster flavor where hold allows), finish and GDS, whose via cells get the prefix lsic_slice_ so that none merges into a top via cell of the same name |
| `make slice-routed-image` | picture of the finished slice, and its 64-colour copy |
| `make slice-eco` | slew, setup and hold repair on the routed slice and a new global and detailed route of the whole slice, into 5_4_hold_eco.odb, outside the chain to GDS |
| `make slice-keep-eco` | hold repair on the swapped slice that keeps every routed wire and routes only the nets it changes, into 5_4_keep.odb, outside the chain to GDS (run E8) |
| `make slice-ir-sources` | writes signoff/lsic_slice.power.toml, the slice's feed points where the top's via stacks in its floorplan land on slice 0 |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-vt`, `top-final` | slice views, top synthesis to GDS, detailed route ten passes at eight threads, threshold swaps for setup on extracted parasitics as in the slice (views from the finished slice unless `SLICE_VIEW_STAGE=place`) |
| `make top-eco` | repair of slew, capacitance, setup and hold on the routed top's own extraction after the threshold swaps, the whole top routed again, into 5_5_route_eco.odb; outside the chain to GDS (runs E6, T16, E7) |
| `make top-report`, `make top-clock-report` | placed figures; clock arrival of the port register groups, one corner a session, on the finished top's own extraction once it exists |
| `make reset-x-check` | four-state reset simulation of both levels |
| `make fill-once-check`, `make slice-directed-check`, `make top-directed-check` | directed runs of the benches on the RTL beyond the twelve a level that sign-off takes: the slice's fill_once run at `FILL_BUFFERS` = 1, its translation, repair and carry runs, and the top's fill_once, translation and axi_responses runs |
| `make scan-check-slice`, `make scan-check-slice-final` | scan shift through every chain of the placed or the finished slice |
| `make scan-check-top-final`, `make test-scan-check-top-final` | scan shift through the eight chains of the finished top, and its broken-chain test (about 100 minutes each in Icarus) |
| `make top-image` | picture of the finished top |
| `make flat-timing`, `make clock-skew` | flat timing with the slice port budgets in all eight contexts, and the skew report, on the sign-off runs' netlists and parasitics (`-placed` variants on placed databases) |
| `make scan-si-proof`, `make test-scan-si-proof` | the premises of the top's setup false paths into SI (constraints/lsic_top_scan.sdc) on the sign-off runs' final netlists: SE is the constant 0 on every scan flip-flop in the functional mode, and no SDFH next state depends on SI when SE is 0; the test runs it in shift mode, where SE is 1, and must fail |
| `make flat-buses` | worst flat setup slack of each spine bus, for the bus plan's slack table |
| `make signoff` | both levels to GDS, `signoff run` at each, and the project's own checks; it has not been run whole (its steps were run one by one) |
| `make test-wire-gaps` | the wire gap deck (rules/wire_gaps.drc) on a small layout: each of its rules must mark one faulty pair of shapes and leave the legal pair beside it unmarked |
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
| rules/ | the project's own KLayout deck, run by sign-off's drc beside the kit's |
| doc/ | the specification, the interface specification and the review findings |
| runs/ | the run table, run records and layout pictures |

# Lauenburg-SIC

Lauenburg-SIC is the compressed shader instruction cache of one GPU cluster,
in ASAP7 at 800 MHz. Eight identical slices, one for each shader core, take
a 40-bit fetch address over a credit link and return two expanded 64-bit
instructions a cycle from 16 KB of packed code, with a fixed hit latency of
12 cycles. The top level holds the spine stations, the fill arbiter, the L2
port, the AXI4-Lite registers and the event counters. Each slice is a
hardened block with 11 SRAM macros, and the top places it eight times in
four mirrored rows on a vertical spine.

![Placed slice, run C1](runs/lsic_slice_placed.png)

**The design is not signed off.** Both levels have been taken through
placement. Clock trees, routing, the whole `signoff` runs, flat timing and
the bus plan are the next work, and the RTL is not frozen yet.

## Targets and results

The table gives each target of the statement of work against the latest
measured figure and the run that gave it. The runs are recorded in
runs/README.rst. Bench and mutant figures come from the CI run C1 (commit
43bbddc), coverage from `signoff run --only coverage` on commit b045116.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at SS, placed | WNS at least -62 ps | +124.8 ps, TNS 0 | C1 (commit 43bbddc) |
| Top setup at SS, placed, functional paths | WNS at least -62 ps | +225.4 ps, TNS 0 | C2 (commit b045116) |
| Top scan paths in the flow's SDC | shift at 10 ns | -3,710 ps when timed at 1.25 ns (open, see runs/top_t1_placement.rst) | C2 |
| Slice outline | 1.5:1, spine edge long, 52% starting utilization | 98.01 x 146.88 um, 1.499:1, 51.8% placed | C1 |
| Die, channels between rows | at most 10 um | 230.36 x 654.48 um, 2.70 um channels | C2 |
| Slice routing congestion | no overflow | 0 in a global-route probe of the placed slice | C1 |
| Hit latency, all eight slices | at most 13 cycles, all equal | 12 cycles on every slice (`hit_latency_s0` to `_s7`) | top bench, workload |
| Hit throughput, every slice | 102 Gb/s | 102.4 Gb/s (`hit_gbps`, `hit_gbps_min`) | both benches, workload |
| SLVT share | at most 35% of cells | slice 8.3%, top 11.9% | C1, C2 |
| Slice size | about 24,000 cells | 25,438 cells at `FILL_BUFFERS` = 3 | C1 synthesis |
| Top's own size | about 16,000 cells | 20,848 cells after synthesis | C2 synthesis |
| Mutants | 26 of 30 and 14 of 20 at each level | slice 28 and 19 of 20, top 29 and 19 of 20 | C1 |
| Coverage | 90% of lines and branches | slice 99.6% and 99.1%, top 99.2% and 98.4% | coverage run, commit b045116 |
| No control output unknown after reset | none | none at either level | `make reset-x-check` |
| Scan shift through every chain | every chain | slice: 4 chains, all flip-flops, pass; top: chains not stitched | `make scan-check-slice` |
| Hold at SS and FF, static IR drop, DRC, LVS | as the limits say | not run yet | |

## Open items

- The top's scan chains are not yet stitched, and the flow's SDC times the
  top's scan-enable paths at 1.25 ns (-3,710 ps in run C2); sign-off times
  shift at 10 ns.
- A global-route probe of the placed top overflows by 464 at the spine's row
  boundaries (run C2).
- The top's own logic synthesizes to 20,848 cells against the planned
  16,000, most of it the 32 event counters.
- The slice flow runs through the clock tree and global route
  (`make slice-grt`, no overflow, run S8). Its clock tree spreads 154 to
  425 ps at the slow corner, hold reads -132 ps on 1,148 scan inputs with
  global-route parasitics, and detailed routing stops with DRT-0255 over the
  translation macro at the north edge (run S8). The hold ECO stage
  (`make slice-eco`) is written but has not run.
- The top's clock tree, routing, GDS, hold at the fast corner, IR drop,
  DRC, LVS, flat timing across both levels, whole sign-off runs and the RTL
  freeze are not done. The bus plan has its first version, from the placed
  top of run C2, without flat slack.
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
current, runs `signoff run --only lock,design,bench,mutants` at both levels,
the slice flow through global placement with its placed checks, the
floorplan check and its failure on a bad input, and `signoff run --early` on
the placed slice and on the top's synthesized netlist. It prints a pass and
fail count, and passed all nine steps in 16 minutes in run C3.

| Target | Does |
|---|---|
| `make slice-place`, `make slice-report`, `make slice-image` | slice synthesis, floorplan and placement; figures; picture |
| `make top-place`, `make top-report` | slice views, top synthesis, floorplan and placement; figures |
| `make reset-x-check` | four-state reset simulation of both levels |
| `make scan-check-slice` | scan shift through every chain of the placed slice |
| `make test-reset-x-check`, `make test-scan-check-slice`, `make test-floorplan-check` | each own check on its bad input, which must fail |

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

Run T23: the top on S31, the RTL after the held-miss mend
=========================================================

T23 is the top from its views on slice S31 (runs/slice_s27_mend.rst),
the first top of the RTL frozen at commit d01dfe0, with the flow of
commit f60295a: after global route, the paths from the input ports get
a second hold repair to ``TOP_INPUT_HOLD_MARGIN`` (45 ps), the other
paths being set false for it (flow/lsic_top/post_grt.tcl). It ran
through make (``make top-final``, four threads, detailed route eight)
beside the slice's sign-off runs and CI run C33, which slowed its
stages against T22's. Picture: lsic_top_t23_routed.png.

Stages
------

========================  ===================================================================
Stage                     Figures (flow's own estimates)
========================  ===================================================================
clock tree (42.3 min)     slice insertion from S31's views 407.1 ps (slow) and 262.1 ps
                          (fast); 4 stray sinks moved to a nearer leaf
global route (24.9 min)   first route 4 extra rounds, no overflow; hold repair on 233
                          endpoints to +20.0 ps, then the input paths on 49 endpoints to
                          +37.5 ps of the 45 asked (RSZ-0064); setup +0.8 ps after the
                          repair, +0.2 ps after its route
detailed route            0 markers after 7 passes (32.9 min; T22 0 after 10, 22.7 min)
threshold swaps           extraction: setup -82.0 -> +51.5 ps, hold -38.1 -> -34.9 ps; 562
                          cells slower on 535 hold paths, 574 swaps in all
========================  ===================================================================

Sign-off
--------

``signoff run signoff/lsic_top.toml -j 13 --record`` on T23 with S31's
recorded run: SIGNOFF FAIL with 23 checks passed, failed only on drc; open: equiv, rtl, slack, electrical, levels. The drc markers (6 M4.AUX.3, 6 M4.S.1, 404 M4.S.2, 6 M4.W.5 in the 330 sampled windows) were traced after the run to (75.09, 119.95) um inside the slice, S31's own routing markers at the pins of its translation memory, seen in each sampled copy (u_slice1 at (162.94, 610.27) um, u_slice6 at (77.25, 163.15) um); a pending row now names them, and the run was not repeated (runs/signoff.csv). The pending rows of T22
for hold and electrical slew were brought up to date after the run;
their checks stay open.

=============================  ==========================================  ==========================================
Item                           T23                                         T22
=============================  ==========================================  ==========================================
verdict                        FAIL, 23 passed (drc)                               OPEN, 24 passed
setup (SS)                     +22.4 ps, l2_rsp_valid into the L2 port's   +51.6 ps
                               start_credits[1]
hold SS / TT / FF              +29.8 / +6.2 / -6.1 ps, 51 endpoints at     TT -8.2 ps on 2, FF -21.6 ps on 69,
                               FF, core request address inputs into the    all input ports
                               north stations
clock slew, port skew          met                                         met
electrical slew (SS)           3 pins, worst 349.1 ps                      1 pin just over 320 ps
drc                            6 M4.AUX.3, 6 M4.S.1, 404 M4.S.2, 6 M4.W.5 in the slices, at S31's routing markers                                     met, on 330 of 1,650 windows
routing, lvs                   met                                         met
drop VDD / VSS                 0.82 / 0.81 %                               0.718 / 0.741 %
equiv, rtl                     the 8 slice scan inputs (`tool:` rows)      the same
levels                         the slice is open (S31)                     the slice is open (S24)
=============================  ==========================================  ==========================================

The input paths' second hold repair took the worst hold from -21.6 to
-6.1 ps at FF and cleared TT, at the cost of setup on other inputs
(+22.4 ps where T22 had +51.6). The own checks (``make clock-skew``,
``make flat-timing``, ``make flat-buses``, ``make
scan-check-top-final``) have not been run on T23.

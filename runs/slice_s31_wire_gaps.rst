Run D1: wire gaps of S31 over the whole die
===========================================

Sign-off's drc runs the kit deck on 36 of the slice's 150 windows of
10 um, and its M1 to M3 spacing rules never report a gap at a routed
wire's end. Two faults of S31's GDS passed it: an M3 gap of 2 nm at
(77.12, 98.25) um and an M4 piece 40 nm long at (75.12, 119.20) um.
The project's own deck rules/wire_gaps.drc now runs in sign-off's drc
on each level's whole GDS (``decks.own``) and finds both.

Cause
-----

The kit deck's M3.S.1 (18 nm) drops a marker that touches an edge of
36 nm or less, and its M3.S.2 to M3.S.4-5 (25 to 31 nm) drop one that
touches a longer edge. A marker at a wire end touches the 18 nm end
and the wire's long sides, so it is dropped from all four. M1 and M2
are written the same way. The kit deck, run by hand on the test layout
of ``make test-wire-gaps``, reported only the pair of 30 nm squares 25
nm apart: it missed the 12 nm gap beside an L-shaped wire, the 25 nm
gap between an 18 nm and a 30 nm edge, and two wire ends 25 nm apart,
on both M2 and M3.

The deck
--------

rules/wire_gaps.drc measures edge pairs rather than markers, on the
whole die in deep mode:

==========  ===========================================================
Rule        Measured
==========  ===========================================================
M2, M3      any gap under 18 nm, euclidian (S.1); gaps under 27 nm
            between edges of at most 36 nm, one over 24 nm (S.3); gaps
            under 31 nm between edges of at most 24 nm (S.4-5)
M4 to M7    any gap under 24 nm (M4, M5) or 32 nm (M6, M7), corners
            included (S.1); pieces under 44 nm along the track (W.5)
==========  ===========================================================

Gaps between an edge of 36 nm or less and a longer one (the kit's 25
nm rule) are left out. On run G1, the flow's stock gcd design on asap7
as installed (4 threads), an edge-pair form of that rule gave 8 markers
at via pads, such as a 34 nm pad 21 nm from a wire at (6.17, 7.54) um;
every rule of the deck above gave none on G1. ``make test-wire-gaps``
draws one faulty and one legal pair for each rule and passes: 16
faults found, no legal shape marked. With the 18 nm of M2.S.1 and
M3.S.1 changed to 10 nm, it failed on both.

Results on S31
--------------

S31 was rebuilt by make from the committed files on a new machine: 59
markers after 33 detailed route passes, as before. The deck took 87 s
on its GDS (48.2 MB):

==========  =====  ==========================  =========================
Rule        Count  Place (um)                  Router's marker there
==========  =====  ==========================  =========================
M3.S.1      1      (77.12, 98.25), 2 nm        Metal Spacing, _02738_
                                               and net3301
M3.S.4-5    1      the same pair of 18 nm
                   ends
M4.S.1      4      (75.09, 119.12) and         Metal Spacing, _18977_
                   (77.17, 98.94)              and VSS; _01442_ and
                                               _10483_
M4.W.5      2      one piece from x 75.121 to  beside the first
                   75.161 at y 119.196
others      0
==========  =====  ==========================  =========================

Every finding lies at one of the router's 59 markers, which the routing
check already fails on. The M4 piece ends on a pin of the translation
memory u_xlate_way0. The fakeram has no layout, so the GDS holds the
40 nm piece alone. Sign-off's drc draws a black box's LEF pins into its
windows, and there the 24 nm pin box (x 75.116 to 75.140) joins the
piece into 45 nm: the window over it (window 32) reports no M4.W.5.

``signoff run signoff/lsic_slice.toml --only drc`` on S31 (512 s, 4 of
11 items passed) listed own/wire_gaps/M3.S.1, M3.S.4-5, M4.S.1 and
M4.W.5 as above, beside the kit deck's rule/M4.S.1, M4.S.2 and
V4.S.1-2-3 in its windows, as in S31's earlier run. signoff/pending now
lists the four own items with their figures, and a row of the project's
own (``wire_gaps:kit-deck``) gives the kit deck's gap. The whole run
that followed (``signoff run signoff/lsic_slice.toml -j 6``) gave
SIGNOFF OPEN, 23 passed, open on routing, ir, drc, lvs, slack and
clocks, and its record check found all 17 figures within 2 % of
runs/signoff.csv.

Results on T23
--------------

T23 was rebuilt by make on the rebuilt S31 (detailed route 0 markers
after its passes, as before), and the top's whole sign-off run
(``signoff run signoff/lsic_top.toml -j 13``, 1,603 s for drc) gave
SIGNOFF FAIL, 25 passed, failed on drc alone. The deck ran in deep
mode and reported the slice cell's same 8 markers once, in the cell
that all eight slice copies share, and none in the top's own wiring or
where it meets the slices. The kit deck's windows gave T23's M4
markers (6 M4.AUX.3, 6 M4.S.1, 404 M4.S.2, 6 M4.W.5), and every other
figure and open item equals T23's (record 29 of 29 within 2 %). The
four own items now have pending rows at the top as well, and a drc
run that followed (``signoff run signoff/lsic_top.toml -j 7 --only
drc``, 2,254 s) read drc as OPEN, each failing item under its row.

Not done
--------

The faults were not removed: they are the router's markers at two pin
edges (lsic_slice:routing), and a change to the slice needs the slice
and the top taken to GDS again. The deck's M1 rules were not written,
since only kit cells use M1.

.. ============================================================================
.. release.rst -- router rules, clean rebuilds and release 1.0
.. ============================================================================

===========================================
LAMBALLE-DME Router Rules and Release 1.0
===========================================

1. Runs
=======

Every run below was made on this machine at 8 threads unless noted. The
three clean rebuilds each ran one ``make signoff`` (clean-c with ``-j2``) from a fresh clone of the
repository with an empty build folder, without a stop or a second call.

============ ============================================ ============================================================
Run          What                                         Result
============ ============================================ ============================================================
clean-a      ``make signoff`` on a clean checkout of      rc 0 in 2 h 32 min; 9_final.def and 9_final.gds equal,
             1f2cd12 (the closure pass's flow)            byte for byte, to those of the closure pass
signoff-8    closed database of clean-a                   SIGNOFF PASS, 29 checks, setup +7.0 ps, hold +10.4 ps
signoff-9    recovered database of clean-a                SIGNOFF PASS, 31 checks (record and rebuilt among them),
                                                          setup +6.8 ps, leakage saved 16.7 uW
rroute-1     detailed routing of the closure pass's       converged in 7 passes to 0 router markers; in 8 sample
             6_grt with the keep-out and pin flags        windows M4.S.5 104 to 0, V1.S.4 106 to 15
             below, 4 threads
rroute-2     rroute-1 with V1 spacing 27 nm, 4 threads    converged in 7 passes; V1.S.4 to 0, M1.S.6 17 to 22;
                                                          adopted (commit 64ef3a4)
rroute-3     rroute-2 with M1 corner spacing 20 nm,       stopped in its third pass (4,106 markers at 60%) after 94
             4 threads                                    minutes, not judged in the windows (section 6)
clean-b      ``make signoff`` on a clean checkout of      rc 2 in 2 h 17 min: stopped after signoff-11 failed; route
             64ef3a4 (the router rules)                   and ECO as in section 4
signoff-10   closed database of clean-b                   SIGNOFF PASS, 29 checks, setup +1.3 ps, hold +10.3 ps
signoff-11   recovered database of clean-b                SIGNOFF FAIL: 30 checks passed, rebuilt failed (Liberty
                                                          models of the closure pass committed), setup +1.1 ps
signoff-12   ``--release`` on clean-b's recovered         SIGNOFF PASS, 31 checks, release bars applied
             database, checkout at 217b8d0
clean-c      ``make -j2 signoff`` on a clean checkout     rc 0 in 2 h 0 min; DEF and GDS equal to clean-b's
             of 217b8d0 (release 1.0)
signoff-13   closed database of clean-c                   SIGNOFF PASS, 29 checks, figures of signoff-10
signoff-14   recovered database of clean-c                SIGNOFF PASS, 31 checks (record and rebuilt among them),
                                                          figures of signoff-11
============ ============================================ ============================================================

The route trials started from the closure pass's ``6_grt.odb`` in their
own build folders and were not kept as databases. The sample windows of
the trials are eight clips of 14 x 9 um (plus a 1 um border that is not
counted) in the rows where the sign-off had found the most router
markers, streamed by ``flow/stream_gds.py`` and checked with the kit's
deck from the platform. A clip cuts cells at its edge, so the trials'
window counts serve only to compare one trial with another on the same
clips; the figures in section 4 are the sign-off's.

clean-a repeated the closure pass exactly: the same stage outputs, the
same sign-off figures to the last digit, and SIGNOFF PASS in both
configurations. Detailed routing at 4 threads (rroute-2) and at 8 threads
(clean-b) gave the same marker count after every pass.

2. Router rules
===============

The sign-off of the closure pass's closed database (signoff-3; the
recovered database has the same wires) set aside, besides the grid's and
the cells' markers, 1,742 markers that touched the router's own wires and
vias in its 68 windows: V1.S.4 530, M4.S.5 462, M1.S.2 303, V5.M6.AUX.2
234, M1.S.6 181, M5.S.5 12, M4.S.3 12 and M4.S.4 8 (``flow/drc_markers.py``;
the M4.S.3 and M4.S.4 markers touch a grid stack pad as well).
The detailed router reads its rules from the technology in the database,
which the floorplan reads from the kit's technology LEF.

- M4.S.5 and M5.S.5 (two wires on adjacent tracks must run side by side
  for 44 nm or not at all). Every marker looked at was a pair of wire ends
  that overlapped by 1 nm, one on each track. The LEF has the rule as an
  end-of-line keep-out whose side extension of 0.02425 um reads as 24
  database units at 1000 units per um, which is exactly the spacing to the
  next track, and the router's test for a corner inside the keep-out
  leaves out the boundary. The route stage now sets the side extension one
  unit wider on M4 and M5 (25) and, for the same reason, on M6 and M7 (33
  for 0.03225 um).
- V1.S.4 (27 nm corner to corner between a V1 with an M2 end cap and one
  without). Of its 538 markers, 530 touched a router VIA12 and 455 a V1
  shape inside SDFHx1; the other 8 lie inside DFFASRHQNx1. The LEF gives V1 a spacing of 18 nm; the route stage sets
  27 nm.
- M1.S.2 and M1.S.6 (M1 spacing and corner spacing). The router's share
  of these markers touched its VIA12 landings on the cells' M1 pins.
  ``detailed_route`` now places every access via inside the pin
  (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), so that the
  landing lies on the pin's own M1. The landing positions themselves were
  not measured.

``flow/router_rules.tcl`` holds these settings with their reasons; the
route stage applies them before detailed routing, and the ECO stage again
before its routing pass. They stay in the technology of 7_route.odb and of
every later database. The kit's files are not changed, and the sign-off
reads the kit's technology LEF as before. The procedure stops the flow when
a layer lacks the one rule it changes; asked to widen M8, which has no
keep-out rule, it stopped with "M8 has 0 end-of-line keep-out rules, not
one". In rroute-2 the access analysis
found 11,192 valid access points on standard-cell pins, against 11,217
without the V1 spacing, and no pin without one.

3. Remaining router markers
===========================

After release 1.0, two more router rules removed the M1.S.6, M4.S.3 and
M4.S.4 markers below (record of the last router markers and release 1.1).

- M1.S.6, 221 markers in signoff-10, each touching a router VIA12 and
  most an M1 shape of AOI21x1 (131) or OAI21x1 (53): two M1 corners closer
  than the deck's 20 nm, where the LEF's M1 corner spacing asks 18 nm.
  Run rroute-3 sets 20 nm.
- M4.S.3 and M4.S.4, 16 markers: a router M4 wire end on the track next to
  the end of a grid stack pad (via4_5), closer than the 40 nm tip to tip.
- V5.M6.AUX.2, 250 router markers besides the grid's 860: the deck's rule
  reads the cut's width across a vertical M6 wire, and M6 is horizontal in
  this kit, so every VIA56 on a horizontal M6 wire is flagged, the router's
  as the grid's. No layout with horizontal M6 meets the rule as it is
  coded.

4. Clean rebuild with the router rules
======================================

Run clean-b rebuilt the design from a clean checkout of commit 64ef3a4 with
one ``make signoff``. Up to global routing its stages gave the outputs of
clean-a. Detailed routing converged in seven passes (32,462, 3,983, 2,667,
65, 1, 1 and 0 markers), as in rroute-2, against five in the closure pass.
The routed design entered the ECO stage at -6.0 ps of setup at SS (+4.5 ps
in the closure pass); the ECO changed 16 cells, removed 2, rerouted 31
nets and left no router marker. The leakage ECO kept 13,253 swaps (13,266
in the closure pass).

The closed database passed its sign-off (signoff-10, SIGNOFF PASS, 29
checks) and every own check of ``make signoff-final``. The recovered
database's sign-off (signoff-11) passed 30 checks and failed the rebuilt
check only: the committed Liberty models were those of the closure pass's
database, and port timing had moved by a few picoseconds (489 entries of
the SS model and 530 of the FF model beyond 1% and 0.5 ps). The LEF
abstract and the pin order were unchanged. Commit 217b8d0 holds the
models that ``make views`` wrote in clean-b, and run clean-c (section 5)
rebuilt the design with them. ``make signoff`` stopped after the failed
sign-off, so clean-b wrote no leakage table.

The table sets the two sign-offs of clean-b against those of the closure
pass (ps unless noted; closed / recovered database where both are given).

=================================== ===================== =====================
Figure                              signoff-3, signoff-5  signoff-10, signoff-11
=================================== ===================== =====================
Setup WNS, func SS                  +7.0 / +6.8           +1.3 / +1.1
Hold WNS, func FF                   +10.4                 +10.3
Hold WNS, func SS                   +22.4                 +26.5
Shift setup WNS, SS (ns)            +4.40 / +4.32         +4.40 / +4.32
Pair skew SS / FF                   46.4 / 39.7           47.9 / 41.7
core_clk insertion SS (spread)      358.5 (67.8)          360.6 (70.8)
core_clk insertion FF (spread)      201.3 (55.6)          203.0 (57.0)
Port registers from the mean        33.8                  34.8
Placed cells                        100,171               100,182
Wire length (um)                    501,187               503,246
Vias                                1,039,693             1,035,571
DRC markers set aside               16,295 in 14 rules    15,040 in 12 rules
On router shapes                    1,742                 487
IR drop VDD / VSS                   1.84% / 2.37%         1.84% / 2.37%
Power at TT (mW)                    53.92 / 53.78         53.94 / 53.80
Leakage at TT (uW)                  678.7 / 661.9         678.7 / 661.9
=================================== ===================== =====================

The router's markers by rule, from ``flow/drc_markers.py`` on the closed
database's markers (the same 68 windows in both runs):

================ ========== ========== ===========================================
Rule             signoff-3  signoff-10 Cause in signoff-10
================ ========== ========== ===========================================
V1.S.4           538        8          inside DFFASRHQNx1 only
M4.S.5           462        0          --
M1.S.2           2,809      2,506      inside SDFHx1 only (router share 303 to 0)
V5.M6.AUX.2      1,094      1,110      grid 860, router VIA56 250
M1.S.6           181        221        router VIA12 against AOI21x1, OAI21x1 M1
M5.S.5           12         0          --
M4.S.3           12         14         grid stack pads against router M4 ends
M4.S.4           8          2          grid stack pads against router M4 ends
================ ========== ========== ===========================================

The other set-aside rules kept their counts (V7.M8.AUX.2 8,577, LIG.S.4-5
2,510, LIG.LISD.S.7 52, GATE.ACTIVE.S.4 18, V0.S.1 18, LIG.SDT.S.8 4).

Setup at SS lost 5.7 ps, and the routed design entered the ECO 10.5 ps
lower than in the closure pass. The worst paths of the two runs were not
compared, and the ECO's setup margin (5 ps) was not raised.

5. Release build
================

Run clean-c rebuilt the design from a clean checkout of commit 217b8d0,
which adds the rebuilt Liberty models to the router rules, with one
``make -j2 signoff`` (rc 0 in 2 h 0 min). Its 9_final and 10_vt DEF and GDS equal
those of clean-b byte for byte. The closed database passed its sign-off
(signoff-13, SIGNOFF PASS, 29 checks passed, 5 not applicable) and the
recovered database its own (signoff-14, SIGNOFF PASS, 31 checks passed, the
rebuilt and record checks among them, 3 not applicable), with the figures
of signoff-10 and signoff-11. The skew script at SS and FF, the scan flush,
the reset simulation, the Vt mix and the floorplan check passed on both
databases.

The release run (signoff-12) ran ``signoff run signoff/lamballe_dme_vt.toml
--release`` on the recovered database of clean-b with the checkout at
217b8d0, before clean-c had finished: SIGNOFF PASS, 31 checks passed, 3 not
applicable (the kit has no antenna rules, no macro is a hardened block,
and no fault is listed), with the release bars applied.

6. Not done or not checked
==========================

- The M1 corner spacing of 20 nm (rroute-3) slowed detailed routing: its
  first two passes left 33,338 and 5,000 markers (rroute-2: 32,462 and
  3,983), and its third pass stood at 4,106 markers at 60% after 94
  minutes, where rroute-2 had finished all seven passes in 52. It was
  stopped and not judged in the windows. A VIA12 with an asymmetric M1
  landing, which could keep the landing off the neighbouring corners
  without a wider rule, was not tried.
- The router's M4.S.3 and M4.S.4 markers beside the grid's stack pads were
  not worked on.
- ``runs/signoff.csv`` keeps the figures of the closure pass (signoff-5 and
  signoff-6). The sign-offs of clean-b and clean-c lie within its 2% (a
  slack within 20 ps), and no run with ``--record`` followed the router
  rules, since the sign-off does not record in a release run.
- The release run (signoff-12) judged the recovered database of clean-b,
  not that of clean-c; their DEF and GDS were compared byte for byte and
  are equal (section 5), the .odb files were not compared.
- The DRC covers the sign-off's 68 windows of 338, and the trials' window
  counts come from eight clips only.

7. Report excerpts
==================

``runs/excerpts`` holds short excerpts of the release build's reports,
each headed with the script that wrote it and its run: the DRC markers by
rule and cause of signoff-13, the skew script's summary on the recovered
database of clean-c, the leakage table and the leakage ECO's report of
clean-c, the verdict lines of clean-c's ``make -j2 signoff``, and the
checks of the release run signoff-12.

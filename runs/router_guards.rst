.. ============================================================================
.. router_guards.rst -- the last router-caused DRC markers and release 1.1
.. ============================================================================

================================================
LAMBALLE-DME Last Router Markers and Release 1.1
================================================

1. Runs
=======

Every run below was made on this machine at 8 threads unless noted. Run
clean-d is one ``make -j2 signoff``, without a stop or a second call. Run
guard-a took three calls: the first (``make signoff``) was stopped in the
route stage after four minutes to add ``SIGNOFF_ARGS=--record``, and the
second in the ECO stage after about two minutes to add ``-j2``; the third
kept the finished route and extraction stages and ran to the end.

============ ============================================ ============================================================
Run          What                                         Result
============ ============================================ ============================================================
guard-a      ``make -j2 signoff SIGNOFF_ARGS=--record``   route to the end rerun (the stages up to global routing
             at 7066619, in a build folder holding        kept, their inputs unchanged); detailed routing converged
             clean-c's databases                          in 8 passes in 31 min to 0 router markers; rc 2, since
                                                          signoff-16 failed its rebuilt check
signoff-15   closed database of guard-a, ``--record``     SIGNOFF PASS, 28 checks (record written, not compared),
                                                          setup +7.5 ps, hold +9.7 ps
signoff-16   recovered database of guard-a, ``--record``  SIGNOFF FAIL: 29 checks passed, rebuilt failed (the Liberty
                                                          models of release 1.0 committed), setup +8.0 ps
rroute-5     detailed routing of clean-c's 6_grt with     converged in 7 passes in 31 min, beside guard-a; not
             the M4 keep-out only, 7 threads              checked with the deck, not kept
clean-d      ``make -j2 signoff`` on a clean checkout     rc 0 in 2 h 8 min (beside other runs for part of it); DEF,
             of c39fe20 (release 1.1)                     GDS, netlists and views equal to guard-a's
signoff-17   closed database of clean-d                   SIGNOFF PASS, 28 checks (record among them), lock not
                                                          applicable; figures of signoff-15
signoff-18   recovered database of clean-d                SIGNOFF PASS, 30 checks (record and rebuilt among them),
                                                          lock not applicable; figures of signoff-16
signoff-19   ``--release`` on clean-d's recovered         SIGNOFF PASS, 31 checks (lock, record and rebuilt among
             database, checkout at fbfd8e5                them), 3 not applicable; 23 min
============ ============================================ ============================================================

The build folder of guard-a was a copy of clean-c's (release 1.0, commit
217b8d0). Commit 7066619 changes ``flow/router_rules.tcl`` only, which the
route and ECO stages read, so the stages up to global routing kept clean-c's
outputs and every later stage ran again.

2. Causes
=========

The release 1.0 build (signoff-13) left 237 markers on the router's own
shapes in rules that the router can meet: M1.S.6 221, M4.S.3 14 and
M4.S.4 2 (runs, router rules and release 1.0, section 3).
``flow/drc_markers.py`` names the objects that touch each marker; three
M1.S.6 and five M4.S.3 markers were looked at shape by shape in the GDS
with a probe script (not kept), and the cells' pins in the kit's cell LEF.

- M1.S.6 (20 nm corner to corner between two M1 shapes). Each of the 221
  markers touches a router VIA12 and an M1 shape of AOI21x1 (167, R and L
  flavours) or OAI21x1 (54). These cells have a
  short horizontal bar of Y, 45 nm long, at either end of the cell, 18 nm
  across and 9 nm along from a convex corner of B. The router's access
  via on that bar is centred on an M2 track, and the bar lies 9 nm off the
  track in every row (the rows are 7.5 M2 pitches high, so the track's
  offset alternates by half a pitch). Where the cut hangs 9 nm off the bar
  towards B, its landing (2 nm beyond the cut, as the deck's V1 enclosure
  asks) comes to 18 nm along the bar and 7 nm across it from B's corner:
  19.3 nm, in each of the three markers looked at. The LEF's corner spacing
  on M1 is 18 nm, so the router accepts it. The cut cannot stay there with
  a different landing: the landing must enclose the cut by 2 nm on two
  opposite sides.
- M4.S.3 and M4.S.4 (40 nm tip to tip between M4 ends on adjacent tracks).
  Each of the 16 markers touches a routed M4 wire, its VIA34 and a grid
  stack's M4 landing (via4_5, 216 x 24 nm). In the five looked at, the
  routed end stops 11 nm short of the landing's end. The stacks sit on
  the rails' centre lines, which lie off the M4 tracks, so the nearest
  routed wire runs 42 nm to the side of the landing, not 24 nm. The deck
  grows each M4 end by 48 nm across the track, so it judges any two facing
  ends less than 48 nm apart sideways. The router's end-of-line keep-out
  reached 25 nm sideways (24 in the LEF; 25 by the router rules of release
  1.0).

3. Router rules
===============

``flow/router_rules.tcl`` adds two rules to those of release 1.0, with
their reasons; the route stage applies them before detailed routing and the
ECO stage before its routing pass.

- M4 end-of-line keep-out side extension 48 nm (25 before). Routed wires lie
  on tracks 24 or 72 nm apart, so among themselves the rule is unchanged;
  only shapes off the track grid, such as the grid's stack landings, lie
  between 24 and 48 nm to the side.
- Corner guards: an M1 obstruction square of 4 x 4 nm on each convex corner
  of B that faces a short Y bar, in AOI21x1 and OAI21x1 of every threshold
  flavour (two corners a cell), added to the cell masters in the database.
  The square reaches 2 nm past B's corner both ways, so a landing corner
  less than 20 nm from B's corner is less than 18 nm from the square, which
  the router refuses, while landings 20 nm or more away stay open. The
  pin-access analysis reads a cell's obstructions, so it moves those access
  vias to other points of Y. The procedure checks that each corner it
  guards is a convex M1 corner of the pin it names; given a corner of B that
  is not convex (0.090, 0.207 in AOI21x1), it stopped the flow with
  "(90, 207) is not a convex M1 corner of AOI21x1_ASAP7_75t_R/B".

The database cannot remove an obstruction from a cell master, so the
squares stay in every database from 7_route.odb on. The DEF and GDS do not
carry them, and the sign-off's layout checks passed on the databases that
hold them (sections 1 and 4). Cells that the ECO stages add or swap reuse
the same masters.

4. Results
==========

Detailed routing in guard-a converged in eight passes (32,450, 4,328,
2,714, 75, 9, 7, 7 and 0 markers) in 31 minutes, beside rroute-5 at 7
threads, against seven passes in 25 minutes alone in clean-c. The routed
design entered the ECO at +4.9 ps of setup at SS (-6.0 ps in clean-b and
clean-c); the ECO changed 7 cells, removed 1, rerouted 14 nets and left no
router marker. The leakage ECO kept 13,235 swaps (L to R 12,929, SL to R
219, SL to L 87).

The sign-off drew 67 of the same 68 windows in signoff-13 and signoff-15.
On those 67 windows, the markers by rule:

================ ============ ============ ==========================================
Rule             signoff-13   signoff-15   Cause in signoff-15
================ ============ ============ ==========================================
M1.S.6           216          0            --
M4.S.3           14           0            --
M4.S.4           2            0            --
V5.M6.AUX.2      1,093        1,106        grid and router VIA56 (section 5)
V7.M8.AUX.2      8,577        8,577        grid
LIG.S.4-5        2,495        2,495        inside SDFHx1 only
M1.S.2           2,492        2,492        inside SDFHx1 only
LIG.LISD.S.7     52           52           inside TIEHIx1 and TIELOx1 only
GATE.ACTIVE.S.4  18           18           inside AO211x2 only
V0.S.1           18           18           inside TIEHIx1, TIELOx1, DFFASRHQNx1
V1.S.4           8            8            inside DFFASRHQNx1 only
LIG.SDT.S.8      4            4            inside DFFASRHQNx1 only
================ ============ ============ ==========================================

The one window that differs held 15 + 14 + 5 + 17 markers (LIG.S.4-5,
M1.S.2, M1.S.6, V5.M6.AUX.2) in signoff-13 and 1 + 1 + 61 + 336 (LIG.S.4-5,
M1.S.2, V5.M6.AUX.2, V7.M8.AUX.2) in signoff-15. The comparison by window
was made with a probe script on the two runs' marker lists and window
layouts (not kept). ``flow/drc_markers.py`` on signoff-15's markers sorts
all of them: 15,169 markers in 9 rules, every one inside a kit cell or on a
cut inside a horizontal M6 or M8 wire, none on the router's shapes in any
other rule (excerpt: ``runs/excerpts/drc_markers_signoff-17.txt``, the same
table for clean-d).

The table sets guard-a against release 1.0 (ps unless noted; closed /
recovered database where both are given).

=================================== ========================= =========================
Figure                              signoff-13, signoff-14    signoff-15, signoff-16
=================================== ========================= =========================
Setup WNS, func SS                  +1.3 / +1.1               +7.5 / +8.0
Hold WNS, func FF                   +10.3                     +9.7 / +10.1
Hold WNS, func SS                   +26.5                     +30.5
Shift setup WNS, SS (ns)            +4.40 / +4.32             +4.39 / +4.32
Pair skew SS / FF                   47.9 / 41.7               48.3 / 41.7
core_clk insertion SS / FF          360.6 / 203.0             361.6 / 203.7
ring_clk arrival SS / FF            92.8 / 52.2               92.4 / 52.0
Port registers from the mean        34.8                      32.4
Clock slew at TT                    32.3                      31.4
Placed cells                        100,182                   100,174
Wire length (um)                    503,246                   503,631
Vias                                1,035,571                 1,038,851
DRC markers set aside               15,040 in 12 rules        15,169 in 9 rules
On router shapes, rules it can meet 237                       0
IR drop VDD / VSS                   1.84% / 2.37%             1.84% / 2.37%
Power at TT (mW)                    53.94 / 53.80             53.93 / 53.80
Leakage at TT (uW)                  678.7 / 661.9             678.7 / 662.0
=================================== ========================= =========================

Setup gained 6.2 ps at SS on the closed database against release 1.0. The
worst paths of the two runs were not compared, so the gain is not
attributed to a cause.

Run clean-d rebuilt the design from a clean checkout of commit c39fe20,
which adds the rebuilt Liberty models and the closed database's recorded
figures to 7066619, with one ``make -j2 signoff`` (rc 0 in 2 h 8 min, part
of it beside a CI run and the end of guard-a). Every stage gave the outputs
of guard-a: 1_synth.v, 9_final and 10_vt DEF, GDS and netlists, and the
views equal byte for byte (the .odb files were not compared). The closed
database passed its sign-off (signoff-17, SIGNOFF PASS, 28 checks passed)
and the recovered database its own (signoff-18, SIGNOFF PASS, 30 checks
passed, the record and rebuilt checks among them), with the figures of
signoff-15 and signoff-16, and the skew script at SS and FF, the scan flush,
the reset simulation, the Vt mix and the floorplan check passed on both
databases. The checkout lay where the lock check finds no locked limits,
so that check was not applicable in both sign-offs; it passed in
signoff-15, signoff-16 and signoff-19. The record check of signoff-18
compared the figures at c39fe20, whose recovered-database lines were still
the closure pass's (signoff-16 recorded them in 5723d3a); all lie within
the 2%.

The release run (signoff-19) ran ``signoff run
signoff/lamballe_dme_vt.toml --release`` on clean-d's recovered database,
from a checkout of fbfd8e5 (c39fe20 with the recovered database's recorded
figures and the shorter list of open items) next to the locked limits:
SIGNOFF PASS, 31 checks passed, 3 not applicable (the kit has no antenna
rules, no macro is a hardened block, and no fault is listed), with the
release bars applied.

5. Markers that stay
====================

- V5.M6.AUX.2 and V7.M8.AUX.2: the deck requires a V5 (V7) cut to be as
  wide as its M6 (M8) wire across the wire, and measures that width on the
  wire's vertical edges, as for a vertical wire; M6 and M8 are horizontal
  in the kit's technology LEF. Every cut inside a horizontal M6 or M8 wire
  is flagged, the grid's and the router's VIA56 alike (signoff/pending,
  row drc_grid_horizontal_vias).
- The other rules lie inside the kit's cells, as in release 1.0.

6. Not done or not checked
==========================

- rroute-5 (the M4 keep-out alone) was not checked with the deck and its
  database was not kept; it shows only that the keep-out alone lets the
  route converge in the usual time.
- The corner guards cover the two masters in which the deck found M1.S.6
  markers. Other cells were not searched for the same geometry beyond the
  markers of the 68 windows.
- The DRC covers the sign-off's 68 windows of 338.

7. Report excerpts
==================

``runs/excerpts`` holds short excerpts of the release 1.1 build's reports,
each headed with the script that wrote it and its run: the DRC markers by
rule and cause of signoff-17, the skew script's summary on the recovered
database of clean-d, the leakage table and the leakage ECO's report of
clean-d, the verdict lines of clean-d's ``make -j2 signoff``, and the checks
of the release run signoff-19.

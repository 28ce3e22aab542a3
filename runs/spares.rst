.. ============================================================================
.. spares.rst -- spare cells and release 1.3
.. ============================================================================

==========================================
LAMBALLE-DME Spare Cells and Release 1.3
==========================================

1. Runs
=======

The base layout of release 1.3 holds spare cells for a later fix in metal
only (specification, section 9.4). The RTL is that of the freeze (commit
d9ce873), and the synthesis, floorplan and power grid stages are those of
release 1.2, whose stage inputs did not change. Every run below was made on
this machine at 8 threads.

============ ============================================ ============================================================
Run          What                                         Result
============ ============================================ ============================================================
spare-1      ``make place`` at 00a9651 with the spare     placement stage stopped on 162 unclocked register pins
             flops' clock pins tied low                   (section 2)
spare-2      ``make place``, spare flop clocks on         floorplan check PASS with the spare items, WNS -55.4 ps
             ``core_clk`` (commit 00a9651)                as in release 1.2
bad-1        ``make test-spares`` on spare-2's placement  FLOORPLAN CHECK FAIL with the four planted faults named,
                                                          the target passes (section 3)
spare-3      ``make -j2 signoff`` from placement at       routed and repaired; the final stage stopped on 3,456
             f612848 (delay buffer added to the set)      spare supply pins on no net (section 4)
probe-2      sign-off's logic and layout checks on        placement, grid, LVS, macros PASS; structure, crossings and
             spare-3's database, supply pins joined by    equiv stopped reading the netlist, where a tie net shared its
             a script                                     tie cell's name (section 4)
probe-3      probe-2's database with the tie nets         structure, crossings, equiv, routing, gatesim and DRC PASS
             renamed                                      (section 5)
spare-4      ``make -j2 signoff SIGNOFF_ARGS=--record``   routed without markers; signoff-23 on the closed database
             from placement at c647c76                    SIGNOFF FAIL, electrical: one net over the slew limit
                                                          (section 4); stopped before the leakage recovery
spare-5      the same from the ECO stage at b49566f       ECO: slew misses 3 to 0; signoff-24 on the closed database
             (slew repair in the ECO)                     SIGNOFF PASS (27 checks, figures recorded); spare check PASS
                                                          on the closed and the recovered database; skew script FAIL
                                                          at FF, 55.5 ps against 45 ps (section 5); stopped in the
                                                          views
spare-6      ``make -j2 signoff SIGNOFF_ARGS=--record``   spare flop clocks hung on the nearest ungated leaves after
             from the tree stage at 36bd985               the build: up to 113.8 um from the leaf's driver, about
                                                          210 ps of estimated slew at those clock pins at SS after
                                                          the tree stage; stopped in global routing
spare-7      the same at 4521918, spare flop clocks on    tree stage: spare pins 15.2 um at most from their leaf's
             the nearest leaf of any ``core_clk`` branch  driver, 34.7 ps of estimated slew at most, 3,438 hold
                                                          buffers; global route -8.6 ps at SS, no overflow; routed
                                                          without markers; pair skew on the routed database 39.0 ps
                                                          at FF and 47.9 ps at SS (section 5); signoff-25 on the
                                                          closed database SIGNOFF FAIL, routing: one M4 end-of-line
                                                          keep-out marker of the router (section 5), 26 checks passed,
                                                          electrical among them, setup +8.6 ps, hold +10.1 ps, figures
                                                          recorded; skew script on the sign-off's extraction 39.0 ps
                                                          at FF and 47.9 ps at SS, both within budget; stopped with the
                                                          session before the leakage recovery's sign-off
spare-8      ``make -j2 signoff THREADS=8                 same placement, tree and routing as spare-7; route stage
             SIGNOFF_ARGS=--record`` in a fresh clone of  reported 0 markers, the M4 marker of signoff-25 found in
             6e9cf85 on a new machine, from synthesis;    ``7_route.odb`` by ``drt::check_drc`` (section 4); ECO:
             stopped in the ECO stage and called again    30 cells changed, 60 nets rerouted (2 listed), 0 markers,
             from it at ac76354 (reroute list)            setup +4.7 ps, hold +0.9 ps on the flow's extraction;
                                                          signoff-26 on the closed database SIGNOFF PASS (27 checks,
                                                          figures recorded); skew 47.9 ps at SS, 39.0 ps at FF on
                                                          both databases; scan flush PASS on the closed database
                                                          (419 s); leakage recovery 13,292 swaps; signoff-27 on the
                                                          recovered database 28 checks passed, failed only rebuilt
                                                          (release 1.2's views still committed), figures recorded;
                                                          model check of those committed models FAIL (10,175 and
                                                          9,984 of 22,444 at SS and FF), of the rebuilt models PASS
                                                          at SS and FF (``make check-models
                                                          MODELS_DIR=build/views``); scan flush of the recovered
                                                          database stopped at its 480 s limit on a loaded machine,
                                                          PASS in 593 s when its simulation was run again by hand
                                                          without the limit; Vt mix PASS; spare check PASS on both
                                                          databases
eco-bad-1    ECO stage with a reroute list that names a   FLOW FAIL before any repair, naming the net
             net not in the routing, on spare-8's
             routed database
eco-id-1     ECO stage of 5219bbc (list read before the   ``8_eco.odb`` equal to spare-8's byte for byte
             repair) on spare-8's routed database
clean-f      ``make -j2 signoff THREADS=8                 databases and views equal to spare-8's byte for byte;
             RELEASE_ARGS=--release`` from a clean        signoff-28 SIGNOFF PASS (29 checks, lock and record among
             checkout of f6057b4 next to the locked       them); skew, Vt mix and spare check PASS; scan flush of the
             limits                                       closed database stopped at its 480 s limit; signoff-29
                                                          (recovered, --release) passed lock, rebuilt and size, then
                                                          was stopped by hand at the session's end (section 8)
clean-g      ``make -j2 signoff THREADS=8                 databases, netlists and views equal to spare-8's and clean-f's
             RELEASE_ARGS=--release`` from a clean        byte for byte; signoff-30 SIGNOFF PASS (29 checks, lock and
             checkout of 2d2fd09 next to the locked       record among them); signoff-31 with ``--release`` SIGNOFF
             limits                                       PASS (31 checks, lock, record and rebuilt among them); skew,
                                                          scan flush (693 s and 591 s), reset simulation, Vt mix,
                                                          spare check and model check at SS and FF PASS; make rc 0 in
                                                          3 h 56 min (section 8); release 1.3
============ ============================================ ============================================================


2. Plan and placement
=====================

The spares are placed by ``flow/spares.tcl``, which the placement stage
sources after global placement and scan stitching. The plan follows from
the floorplan alone (rows, taps and macros): 53 clusters on the lattice of
the specification and one more where the sampled reach still exceeded the
plan's 23.5 um, in the channel between the matrix banks at the north edge.
Every cluster holds the full set of 18 spares and the 17 ties that hold
their inputs, 1,890 cells and 192.9 um2 in all.

The first placement (run spare-1) tied the spare flops' clock pins low with
the rest of their inputs. The stage's own check then stopped on them:

.. code-block:: text

   Warning: There are 162 unclocked register/latch pins.
     spare_00_dff0/CLK
   FLOW FAIL: check_setup is not clean

An unclocked register pin fails the timing checks as well as the flow's, so
the spare flops' clock pins now join ``core_clk`` before port buffering and
become leaves of its ungated branch (design review, DR-19). Run spare-2
placed that version and its floorplan check passed on the spare items. The
review of the specification's section then added a delay buffer to the set
(DR-15), which run spare-3 placed and took on to the routed and the
leakage-recovered database.

The placement of spare-3 matched release 1.2's (run clean-e) closely. The
legalizer moved cells by 0.2 um on average and 20.8 um at most in both, and
the legalized wire length rose by 0.2%. The timing at placement is the same
to 0.1 ps of WNS.

============================ ============ ============
Placement (SS, ideal clocks) clean-e      spare-3
============================ ============ ============
WNS (ps)                     -55.4        -55.4
TNS (ps)                     -4,278.2     -4,285.4
Hold WNS (ps)                +29.1        +29.1
============================ ============ ============

The picture shows the placed design of run spare-3 with each cluster framed
in magenta (``flow/place_image.py`` from ``4_place.def``).

.. image:: images/place_spares.png

The routed, leakage-recovered layout of spare-8 (``flow/route_image.py``,
drawn the same by clean-f) is ``images/route_spares.png``.

3. Spare check
==============

``flow/check_floorplan.tcl`` sources the plan and holds a database to it:
the count by type, every planned cell present under its name and master, at
its planned place and orientation and FIRM, the reach of one full set
(sampled on every fourth row at 1 um, plus the sampling error of 1.2 um),
every input on the net of its own tie or, for a flop's clock pin, on the
``core_clk`` tree, each tie holding its own spare alone, and every output
open. ``make ci`` runs it on the placed database, and ``make signoff`` on
the closed and on the handed-over database, where a stage that moved,
sized, swapped or removed a spare fails it.

``make test-spares`` (in ``make ci``) writes a copy of the placed database
with spare_10_nand2 removed, spare_20_xor2/A disconnected, spare_30_nor3
moved by one site and spare_40_inv resized, and requires the check to fail
on each. Run bad-1 (the placement of spare-2):

.. code-block:: text

   MISS   spare count by type          54 clusters, INVx2 53, ..., NAND2x1 53, ...
   MISS   spare cells of the plan      1782 planned, 1 missing spare_10_nand2, 0 not planned
   MISS   spare masters                1 resized or swapped {spare_40_inv (INVx3_ASAP7_75t_R)}
   MISS   spare places                 1 moved or turned spare_30_nor3
   MISS   spare reach                  one full set within 38.95 um of every sampled row point ...
   MISS   spare inputs tied            1 not held by their own tie spare_20_xor2/A, 0 on a rail
   FLOORPLAN CHECK FAIL: 6 misses in build/lamballe_dme/spares_bad/4_place.odb
   test-spares: PASS, the check failed the faulty copy on all four faults

The same target simulates the two-bit register of section 9.4, built from
one set's cells with the kit's cell models (``tb/spares``), over 2,000
random cycles of data, clear and reset, and requires a variant whose clear
ignores the reset to fail (141 of 2,000 cycles wrong).

4. Faults found on the way
==========================

Run spare-3 reached the final stage, which stopped because no spare but
the flops had supply pins on a net:

.. code-block:: text

   [WARNING ODB-0383] spare_01_oai22 is marked do not touch and will be skipped in global connections.
   FLOW FAIL: 3456 supply pins are on no net, spare_01_oai22/VDD spare_01_oai22/VSS ...

``global_connect`` passes over dont_touch cells, and the placement set
dont_touch before it joined the supplies. The spares are now joined to the
grid first, and the spare check judges their supply pins as well. On
spare-3's ECO database the check failed on exactly that item (3,456 pins,
``runs/excerpts/spares_check_supply_spare-3.txt``), which no other stage
before the final one had reported.

Run probe-2 took spare-3's database, joined the supplies by a script and
ran the final stage and the sign-off's logic and layout checks on it. The
netlist that the sign-off writes could not be read, because each tie net
had its tie cell's name:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_aoi21_hold' because a signal with the
   same name was already created

The nets are now spare_NN_KIND_low and spare_NN_KIND_high. With the nets
renamed on the same database (probe-3), structure, crossings, equiv,
routing and gatesim passed, and so did the DRC deck.

The sign-off of spare-4's closed database (signoff-23) failed one item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 412 s
           fail slew/func/SS: 3 pins over; worst u_sequencer.lane_hold$_SDFF_PN0_/SI 0.3284 ns (at most 0.32), _183506_/A 0.322 ns (at most 0.32)

The three pins lie on one net, the output of
``u_sequencer.u_matrix.delay2_col[1]`` that feeds the next scan flop and a
gate, 328.4 ps at the far pin against the 320 ps limit. The flow's own
extraction gives the same 328.4 ps, so the miss was not a difference of
extraction. The ECO stage repaired timing only, and the route stage's slew
repair had seen the net on estimated wires. The ECO stage now repairs slew
first, with a 5% margin, and reports the count before and after (3 and 0
in spare-5, with two buffers on that net). The count after repair is read
on the extraction from before it, which still describes a changed net by
its old wires, so in spare-7 it stayed at 3 on the same driver while the
sign-off's own extraction of the closed database found no pin over the
limit (electrical, 13 of 13 items).
Release 1.2's sign-off found no pin over the limit, and the spares changed
the placement around this hop.

The sign-off of spare-7's closed database (signoff-25) failed the routing
check on one marker that the router had not reported (section 5). Run
spare-8 rebuilt the same flow from synthesis on a new machine and gave the
same routed database, whose route stage again reported no marker
(``route_drc.rpt``, 0 violations). OpenROAD's ``drt::check_drc`` over a box
around the point, on ``7_route.odb`` and with the database's rules, showed
the marker there already:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:net11048 net:net11044
       bbox = (180.7440, 93.0000) - (180.7770, 93.0240) on Layer M4

Both nets are long M4 runs from placement buffers to the lane 0 update
registers on adjacent tracks. net11044 ends at x = 180.744 um on the track
at y = 92.988 um, and net11048 on the next track up ends 33 nm further
east, so its corner lies inside the 48 nm side extension that
``flow/router_rules.tcl`` gives M4's end-of-line keep-out. With the kit's
24 nm the same check on the same box finds no marker there, so the
sign-off judges the database's rules, and the router broke one of them
without reporting it. Over the whole die, ``drt::check_drc`` gives several
hundred markers on the edges of its own tiles (pieces of a wire cut at an
edge of 23.94 um by 35.91 um tiles, such as "Min Width" on 9 nm slivers),
so the flow does not use it as a check.

The ECO stage, which already lays again every net whose cells it changed,
now also lays again the nets listed in ``flow/reroute_nets.txt``, each with
the marker that put it there; a name that the routed database does not
hold stops the stage before any repair (run eco-bad-1:
``FLOW FAIL: .../bad_list.txt names net_not_in_routing, which the routed
database does not hold``). In spare-8 the ECO then rerouted 60 nets (2 of
them listed) with no marker, the box check on ``8_eco.odb`` found nothing on
those nets, and the sign-off's routing check of the closed database passed
(signoff-26, 6 of 6 items). The list holds the names of this routing. After a
change ahead of the route stage, a listed name may be missing, which stops
the stage, or may name another net, which is then laid again for nothing;
either way the list is to be drawn again from the new routing's markers.

5. Closure and leakage recovery
===============================

The tables set release 1.3 against release 1.2. Release 1.3's figures are
those of run spare-8 (flow of commit ac76354; the views and the record of
commit f6057b4 come from it); run clean-f, the clean-checkout ``make
signoff`` of f6057b4, rebuilt the same databases (section 8). Release
1.2's are those of run clean-e (commit a174780), whose databases equal
release 1.1's byte for byte. Timing, power, IR drop and DRC are the
sign-off's own figures, in func; skew is ``flow/clock_skew.tcl`` on the
sign-off's extraction; the Vt mix is ``flow/vt_mix.tcl`` and leakage by
unit ``flow/leakage.py`` on the sign-off's power of each database.

Closed database, before leakage recovery:

============================== ================ ================ ==========================
Figure                         Release 1.2      Release 1.3      Note
                               signoff-20       signoff-26
============================== ================ ================ ==========================
Setup slack, SS                +7.5 ps          +8.6 ps
Setup slack, FF                +243.6 ps        +250.2 ps
Hold slack, SS                 +30.5 ps         +28.9 ps
Hold slack, FF                 +9.7 ps          +10.1 ps
Placed cells                   100,174          102,113          spares 1,890
Design cells                   100,174          100,223          ECO and repair cells
Cell area (um2)                13,294.2         13,490.7         spares 192.9, design 13,297.8
Utilization, cells and macros  57.9%            58.5%
Wire length (um)               503,631          505,238          +0.3%
Static IR drop, VDD / VSS      1.84% / 2.37%    1.84% / 2.37%
Power at TT                    53.93 mW         54.12 mW
Clock power at TT              7.70 mW          7.74 mW          spare flop clock pins
Leakage at TT                  678.7 uW         678.2 uW         spares 0.13 uW
Vt mix, design cells           RVT 83.5%,       RVT 83.5%,       with spares RVT 83.8%
                               SLVT 0.6%        SLVT 0.5%
core_clk skew over pairs, SS   48.3 ps          47.9 ps          budget 80 ps
core_clk skew over pairs, FF   41.7 ps          39.0 ps          budget 45 ps
Port registers from the mean   32.4 ps          28.7 ps          limit 50 ps
DRC markers set aside          15,169 in 9      16,169 in 9      by rule below
                               rules            rules
============================== ================ ================ ==========================

Handed-over database, after leakage recovery:

============================== ================ ================ ==========================
Figure                         Release 1.2      Release 1.3      Note
                               signoff-21       signoff-27
============================== ================ ================ ==========================
Setup slack, SS                +8.0 ps          +7.8 ps
Setup slack, FF                not recorded     +252.1 ps
Hold slack, SS                 not recorded     +28.9 ps
Hold slack, FF                 +10.1 ps         +9.9 ps
Leakage at TT                  662.0 uW         661.9 uW         memories 644.5 uW in both
Standard-cell leakage at TT    17.5 uW          17.4 uW          spares 0.13 uW (0.8%)
Leakage saved by the swaps     16.7 uW          16.8 uW
Vt mix, design cells           RVT 96.6%,       RVT 96.7%,       with spares RVT 96.8%,
                               LVT 3.1%,        LVT 3.0%,        LVT 3.0%, SLVT 0.3%
                               SLVT 0.3%        SLVT 0.3%
Power at TT                    53.8 mW          53.99 mW
Static IR drop, VDD / VSS      1.84% / 2.37%    1.84% / 2.37%
core_clk skew over pairs,      not run          47.9 ps /
SS / FF                                         39.0 ps
DRC markers set aside          15,169           16,169
============================== ================ ================ ==========================

Release 1.2's figures for setup at FF and hold at SS of the recovered
database were not written into the record, and the machine that held its
reports has been replaced, so they are left out rather than estimated.

DRC markers by rule (``flow/drc_markers.py`` on the deck's markers;
release 1.2 from signoff-17, whose GDS equals clean-e's):

==================== ========== ========== ==============================================
Rule                 1.2        1.3        Where
==================== ========== ========== ==============================================
V7.M8.AUX.2          8,913      8,577      grid vias; follows the windows drawn
LIG.S.4-5            2,496      2,534      inside SDFHx1 (108 spare scan flops more)
M1.S.2               2,493      2,530      inside SDFHx1
V5.M6.AUX.2          1,167      1,108      grid 864 to 860, router VIA56 303 to 248
LIG.LISD.S.7         52         1,068      TIELOx1 936, TIEHIx1 132 (the spares' ties)
V0.S.1               18         285        TIELOx1 234, TIEHIx1 33, DFFASRHQNx1 17
V1.S.4               8          33         inside DFFASRHQNx1 (54 spare reset flops)
GATE.ACTIVE.S.4      18         18         inside AO211x2
LIG.SDT.S.8          4          16         inside DFFASRHQNx1
==================== ========== ========== ==============================================

The deck runs on 68 of the die's 338 windows of 10 um, which the sign-off
draws. The power grid did not change from release 1.0 on, and V7.M8.AUX.2,
which marks each of its M7-to-M8 cuts in the windows, read 8,577 in release
1.0 and 8,913 in release 1.1, so its count follows the windows drawn; the
other counts are read with that in mind. The rises lie in the set-aside
classes that the kit's own cells break, in the cells that the spares add
(design review, DR-18), and no marker lies on the router's shapes in a rule
that the router can meet. The sign-off's routing check, which holds the
database's own router rules, found no marker in either database of
release 1.3.

No setup or hold margin fell by more than 2 ps: the largest fall is hold
at SS on the closed database, 1.6 ps, which keeps 28.9 ps. The cells and
the area grew by the spares and 49 more design cells of the repairs; the
utilization by 0.6 points. Clock power rose by 0.04 mW, the spare flops'
own clock pins. The leakage recovery swapped 13,292 cells (release 1.2:
13,266), refused 864 spares by name before any trial (its log's
count; the tie cells are no candidates of any flavour swap), and left every
spare RVT.

The timing models of release 1.3 give ``core_clk`` a shorter late clock
tree path than release 1.2's: at the SDC's point at SS the late arc reads
379.8 ps rising and 401.6 ps falling, where release 1.2's read 393.1 and
416.8 ps, and the early arc 262.9 and 267.1 ps (265.2 and 268.7). The skew
script sees the same: mean insertion 359.2 ps at SS (361.6 ps) and a
spread over the register clock pins of 63.0 ps (72.4 ps). The tree of
release 1.3 was built on a placement that the spares moved, and its
latest leaves came out earlier; the paths were not traced further. At FF
the latest clock pin of the skew script is a spare (``spare_00_dffr``,
231.1 ps), whose pin joins no pair. The ``ring_clk`` arcs moved by less
than 1 ps. The top takes the new models with the rest of the views
(integration notes, section 9).

5.1 On the way
--------------

Run spare-5 (signoff-24) had closed at SIGNOFF PASS with the spare flop
clock pins given to the tree builder; its figures differed from release
1.2's as follows: setup +7.6 ps at SS, hold +10.2 ps at FF, clock power
8.11 mW and pair skew 55.5 ps at FF, which failed the 45 ps budget.

In spare-5 clock power rose by 0.42 mW, which is the
spare flops' own clock pins: each takes internal energy at every edge
though its data never changes. The pair skew at FF rose by 13.8 ps, within
the DFE output queue (``u_dfe_out.queue_re[260]`` to ``queue_re[212]``
capture later by 55.5 ps), and the port registers spread by 12 ps more.
Given to the builder as 162 more sinks of the ungated branch, the spare
flops changed its clustering (the builder made 114 buffers for that
branch where release 1.2 had 92), and the queue's registers came out on leaves far apart in
latency. The tree stage now takes the spare clock pins off before the
build, so that the builder sees the sinks of release 1.2, and hangs them
on leaves after it. Hung on the nearest leaf of the ungated branch (run
spare-6), the spare pins lay 1.3 to 113.8 um from their leaf's driver (26.3
um at the median), and the farthest showed about 210 ps of slew at SS on
the tree stage's estimated wires, far above a clock's. They are now hung
on the nearest net of the tree that clocks registers, gated or not (run
spare-7). The spare pins then lie within 15.2 um of their leaf's driver,
with at most 34.7 ps of estimated slew. On spare-7's routed database, with
the flow's extraction and before the ECO stage, the skew script gave 39.0
ps over pairs at FF and 47.9 ps at SS, within the budgets and below
release 1.2's 41.7 and 48.3 ps (``runs/excerpts/spares_skew_spare-7.txt``).
The script's count of register clock pins (10,110) and its earliest and
latest arrivals take in the spare flops, whose pins join no pair.

The sign-off of spare-7's closed database (signoff-25) passed every check
but routing, which found one marker that the router had not reported:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1312 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net11044 and net11048 at 180.760 93.012 um

The marker lies just below the south halo of the second matrix bank, on
nets that no spare touches. It was not traced further in this session.

The leakage recovery of spare-5 refused the 864 spare gates by name before
any trial, and the recovered database kept the Vt mix (design cells RVT
96.6%, LVT 3.1%, SLVT 0.3%; with the spares RVT 96.7%). Its spare check
passed on every item (``runs/excerpts/spares_check_spare-5.txt``).

The DRC markers rose in the classes that the kit's own cells carry, as the
review expected (DR-18): LIG.LISD.S.7 from 52 to 1,068 (936 in TIELOx1,
132 in TIEHIx1), V0.S.1 from 18 to 285, V1.S.4 from 8 to 33 and
LIG.SDT.S.8 from 4 to 16 (DFFASRHQNx1), by ``flow/drc_markers.py`` on the
deck's markers of probe-3. V5.M6.AUX.2 on the router's VIA56 fell from 303
to 279, and no marker lies on the router's shapes in another rule.

6. Where the tools see the spares
=================================

The sign-off's equivalence proof lists only ``scan_lockup_7`` as a point of
the final netlist alone (probe-3, signoff-24, and signoff-26 and signoff-27
of spare-8, 6 of 6 items each). The spares drive nothing, so their cones
reach no compared point and are left out of the proof, and the result
stands for the design's own logic. The structure check and LVS passed with
them (7 of 7 items each in signoff-26 and signoff-27): LVS traces the GDS's
metal to every pin, the spares' inputs to their ties and their open outputs
to nothing, and the netlist holds the same open outputs. The bench on both
netlists passed (gatesim, 24 of 24), where the spares hold constants. The
scan trace of ``make signoff`` found the 10,031 chain flops in 8 chains
with the 108 spare scan flops counted apart by name, and the flush passed
on both databases of spare-8 (the recovered one by hand, section 1). The
sign-off's power and IR checks count the spares' leakage and the spare
flops' clock pins with the rest (0.13 uW, about 0.04 mW). The four-state
reset simulation runs on the RTL, which holds no spares, so it does not
see them.

7. Not done
===========

The ECO's own sign-off configuration, with the [frozen] table of section
9.4, belongs to the later fix and is not written. The router's unreported
marker was mended by a list of nets, not at its cause inside the router;
the flow holds no whole-die check of the router's rules of its own, since
``drt::check_drc`` over the die marks the edges of its own tiles.
``flow/reroute_nets.txt`` holds the names of this routing only. The scan
flush stopped at its former 480 s limit in spare-8 (handed-over database,
beside three other jobs) and in clean-f (closed database, beside the
leakage recovery and the views); alone beside one stage it took 419 s, and
in clean-g 693 s beside the leakage recovery and the views.

8. Release 1.3
==============

Run clean-f was ``make -j2 signoff THREADS=8 RELEASE_ARGS=--release`` from
a clean checkout of commit f6057b4 next to the locked limits, started at
22:49 UTC. It rebuilt spare-8's databases byte for byte (``7_route.odb``,
``8_eco.odb``, ``9_final`` DEF and GDS, ``10_vt.odb`` and its GDS) and the
five committed views (LEF, pin order and the four timing models equal to
``views/``). The sign-off of its closed database, signoff-28, gave SIGNOFF
PASS with 29 checks passed, the lock and the record among them, and every
figure equal to signoff-26's but the simulation time. The skew script
passed at SS (47.9 ps) and FF (39.0 ps), and so did the Vt mix and the
floorplan check with the spare items. The scan flush of the closed
database stopped at its 480 s simulation limit, with the leakage
recovery's last swaps and the views' flat timing (8 threads each) beside
it:

.. code-block:: text

   SCAN_FLUSH FAIL: the simulation timed out
   make signoff-final: a part failed, see above
   make: *** [Makefile:184: signoff-final] Error 1

The other branch of make had already started the sign-off of the
handed-over database with the release bars (signoff-29), which passed the
lock, the rebuilt views (5 of 5, the committed views equal to clean-f's)
and the size check before it was stopped by hand when the session ended,
so its verdict, the model check and the recovered database's flush were
not reached (``runs/excerpts/make_signoff_clean-f.txt``). The same netlist flushed clean in spare-8 in 419 s,
so the failure is the check's time limit, not the design; it is a failure
all the same. The limit is now 1800 s (commit c6171f5), three times the
longest run seen.

Run clean-g was the same command from a clean checkout of commit 2d2fd09,
whose flow differs from f6057b4's only in that limit, next to the locked
limits, started at 01:54 UTC; make ended with rc 0 after 3 h 56 min. It rebuilt
the same databases, netlists, DEF and GDS byte for byte (``7_route.odb``,
``8_eco.odb``, ``9_final`` and ``10_vt`` in each form, compared with
clean-f's) and five views equal to the committed ones. The sign-off of the
closed database, signoff-30, gave SIGNOFF PASS with 29 checks passed, the
lock and the record among them, and 5 not applicable (frozen, antenna,
rebuilt, levels, faults); the sign-off of the handed-over database with
the release bars, signoff-31, gave SIGNOFF PASS with 31 checks passed, the
lock, the record and the five rebuilt views among them, and 3 not
applicable (antenna, levels, faults). Every figure that the two sign-offs
give equals signoff-26's and signoff-27's (setup +8.6 and +7.8 ps at SS,
hold +10.1 and +9.9 ps at FF, power 54.124 and 53.99 mW, wire length
505,238 um). The project's own checks passed on both databases: the skew
at SS and FF (47.9 and 39.0 ps), the scan flush (693 s on the closed
database beside the leakage recovery and the views, 591 s on the
handed-over one), the reset simulation, the Vt mix and the floorplan check
with the spare items, the model check at SS and FF (least safe at another
point 0.162 ps and 0.125 ps optimistic, as in spare-8), and the leakage by
flavour and unit. The verdict lines are in
``runs/excerpts/make_signoff_clean-g.txt``. Release 1.3 is commit
2d2fd09.

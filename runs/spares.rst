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

@@RUNS@@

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

@@CLOSURE@@

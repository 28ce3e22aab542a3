.. ============================================================================
.. leakage.rst -- leakage recovery on the routed database
.. ============================================================================

==============================
LAMBALLE-DME Leakage Recovery
==============================

1. Run
======

The leakage recovery (run eco-vt-1) ran as the stage ``make eco-vt`` of the
closure pass, from a clean checkout of commit f88a565 at 8 threads, on the
final database of run eco-2, which run signoff-3 had signed off. It read
the final database's own extraction (``make extract-final``) at SS and FF
in one session and took 1,389 s, 1,290 s of it in the swap loop. Its result
was signed off with ``signoff/lamballe_dme_vt.toml`` against a frozen start
of the final database in run signoff-4 (``make signoff-vt``), which passed
30 checks and failed the record check only, since ``runs/signoff.csv`` had
no row for the configuration, and again with ``--record`` in run
signoff-5, which passed. ``--release`` on the same database (signoff-7)
passed 31 checks. The own checks of ``make signoff-vt`` passed on the
recovered database: skew at SS and FF (46.4 and 39.7 ps), the scan flush,
the Vt mix and the floorplan check.

Every LVT and SLVT cell outside the clock network was tried, in order of
its typical leakage gain, on the twin of the same size and a higher
threshold: RVT first, and LVT for an SLVT cell where RVT failed. A swap
was kept when the setup slack through the cell and its sinks stayed at
10 ps or more at SS, the hold slack at 10 ps or more at FF or no worse than
before, and the output slew within 10 ps of the 320 ps limit. The fill to
the right of a swapped cell takes the new implant. No cell moved and no
wire changed, so only the GDS was streamed again. The frozen check of
signoff-4 found no change to ports, pins, pin order, outline, placement,
clock tree, logic or any layer from M1 to M9 apart from the swaps.

2. Cells swapped
================

The ECO's report gives the counts below.

========================================== ========
Swap or refusal                            Cells
========================================== ========
LVT to RVT                                 12,960
SLVT to RVT                                216
SLVT to LVT                                90
Total swapped                              13,266
Fill given a new implant                   57,395
Resized                                    0
Refused: clock network                     317
Refused: setup slack below 10 ps before    53
Refused: setup slack after the swap        2,885
Refused: hold or slew after the swap       0
========================================== ========

Setup slack at SS is what stops further recovery: 2,885 cells would have
taken a path below the 10 ps margin. Where they lie was not counted by
unit. Downsizing was not tried, since a smaller cell changes its pins
and needs an ECO route.

3. Vt mix and leakage
=====================

The mix is measured by ``flow/vt_mix.tcl`` over the placed cells, without
fill, taps and decaps.

======== ================= ================= =========================
Flavour  Before (eco-2)    After (eco-vt-1)  Limit
======== ================= ================= =========================
RVT      83,650 (83.5%)    96,826 (96.7%)    at least 35%
LVT      15,946 (15.9%)    3,076 (3.1%)
SLVT     575 (0.6%)        269 (0.3%)        at most 28%
======== ================= ================= =========================

The leakage at TT comes from the sign-off's power check on the workload
(``test=workload``), before (signoff-3) and after (signoff-5), split by
``flow/leakage.py``. Units are taken from register and macro names, and
the other cells from the register that they feed.

============== ============ ============ ========
Flavour        Before (uW)  After (uW)   Change
============== ============ ============ ========
SLVT           6.340        2.769        -56.3%
LVT            17.925       3.210        -82.1%
RVT            9.909        11.464       +15.7%
Memories       644.500      644.500      0
Total          678.673      661.942      -2.5%
============== ============ ============ ========

The five memories hold 95% of the leakage, and their typical views set it,
so the standard cells' 34.2 uW fell by 49% to 17.4 uW while the total fell
by 2.5%. The table gives the largest units.

======================== ============ ============ ========
Unit                     Before (uW)  After (uW)   Change
======================== ============ ============ ========
gain unit                9.279        4.525        -51.2%
lane 0                   3.854        1.970        -48.9%
lane 1                   3.823        1.557        -59.3%
capture                  2.785        1.544        -44.6%
Farrow interpolator      2.721        1.484        -45.5%
clock tree               2.427        2.427        0
DFE output               1.751        0.564        -67.8%
basis generator          1.536        0.880        -42.7%
lane 0 update datapath   1.474        0.612        -58.5%
reciprocal               1.328        0.633        -52.3%
delay unit               1.288        0.460        -64.3%
======================== ============ ============ ========

4. Timing
=========

The sign-off's flat timing of func before and after is given below.

==================== ============ ============
Check                signoff-3    signoff-5
==================== ============ ============
Setup, SS (ps)       +7.0         +6.8
Hold, FF (ps)        +10.4        +10.4
Hold, SS (ps)        +22.4        +22.4
Setup, FF (ps)       +246.4       +246.7
Shift setup, SS (ns) +4.40        +4.32
Power at TT (mW)     53.92        53.78
==================== ============ ============

The worst setup path lost 0.2 ps. The loop reads slack at each swapped
cell and its sinks only, so a change on a side branch of the path is seen
only by the whole-design check, which undoes swaps near a violation and
found none. The ECO's own timing after the swaps (+6.8 ps at SS, +10.2 ps
at FF) agreed with the sign-off's.

5. Not done
===========

- Cells were not downsized, and ``repair_timing -recover_power`` was not
  run.
- The clock network keeps its RVT buffers and gates, so the clock tree's
  2.4 uW stays.
- The memories' leakage rests on typical views, and its share makes the
  total's change small.

6. Release build
================

The release build repeated the stage on the database routed with the
router rules (runs clean-b and clean-c, record of the router rules and
release 1.0). The ECO kept 13,253 swaps (L to R 12,943, SL to R 222, SL
to L 88) of 16,032 tried, and left 2,908 candidates whose setup slack the
swap would have taken below the margin. Its own timing went from +1.3 to
+1.1 ps at SS and stayed at +10.0 ps at FF. The Vt mix after it is RVT
96.7%, LVT 3.1%, SLVT 0.3%, and the TT leakage 678.7 uW before and
661.9 uW after (signoff-10 and signoff-11), as in the closure pass.

7. Release 1.1 build
====================

The release 1.1 build repeated the stage on the database routed with the
M4 keep-out and the M1 corner guards (runs guard-a and clean-d, record of
the last router markers and release 1.1). The ECO kept 13,235 swaps (L to
R 12,929, SL to R 219, SL to L 87) and left 2,904 candidates whose setup
slack the swap would have taken below the margin. Its own timing went from
+7.5 to +8.0 ps at SS and from +9.7 to +10.0 ps of hold at FF. The Vt mix
after it is RVT 96.6%, LVT 3.1%, SLVT 0.3%, and the TT leakage 678.7 uW
before and 662.0 uW after (signoff-17 and signoff-18; standard cells 34.2
to 17.5 uW, against 17.4 uW in release 1.0).

.. ============================================================================
.. closure.rst -- second full pass on the fixed outline
.. ============================================================================

==============================
LAMBALLE-DME Closure Pass
==============================

1. Runs
=======

The second full pass rebuilt the frozen RTL (commit d9ce873) from a clean
checkout of commit f88a565 with ``make -j2 signoff-final views`` at 8
threads, on the fixed outline of the freeze, with the power grid, the clock
tree stage and the scan stitching changed as described below. The stages
reported the figures in the table (setup and hold slow / fast, in ps).

========= ============== ============== ============== ======== ======== =========
Run       Stage          Setup (ps)     Hold (ps)      Overflow Markers  Time (s)
========= ============== ============== ============== ======== ======== =========
place-6   placement      -55.4          +29.1          --       --       229
cts-6     clock trees    -15.1 / +281.0 +27.7 / -11.1  --       --       645
grt-4     global route   -12.6 / +232.1 +34.0 / +14.7  0        --       302
route-2   detailed route --             --             --       0        1,432
eco-2     extracted      +4.5 / +246.2  +21.9 / +5.0   --       0        712
========= ============== ============== ============== ======== ======== =========

Placement is timed with ideal clocks, and from cts-6 on with propagated
clocks at both corners in one session. The eco-2 row gives the routed
design with its own extraction before the ECO's repair, which resized one
cell for setup (worst slack then +7.0 ps at SS) and added 3 hold buffers
(worst +10.2 ps at FF), rerouted 8 nets and left no router marker.
Detailed routing converged in five passes (28,625, 3,766, 2,055, 36 and 0
violations) to 504,343 um of wire.

The sign-off of the final database (run signoff-3, within ``make -j2
signoff-final views``) gave SIGNOFF PASS in func and shift with 29 checks
passed and 5 not applicable, and the project's scan flush, reset
simulation, Vt mix and floorplan check passed. A repeat with ``--record``
(signoff-6) passed 28 checks and wrote ``runs/signoff.csv``.

2. Fixed outline
================

The floorplan stage now takes the die (254.88 x 129.60 um) and the core
(250.56 x 125.28 um, 2.16 um margin) from the flow settings, and fails when
the starting utilization lies more than one point from 54%. On the frozen
netlist it reports 54.0%. The floorplan check holds the same outline and
was seen to miss on settings with a core widened to 280.80 um, where the
floorplan stage itself stopped at 48.2%.

3. Clock tree and hold buffers
==============================

The spread of 153 ps that the first pass reported at the tree stage was
the early-derated earliest register against the late-derated latest, not
an offset between gated and free branches. Measured at the midpoint of
early and late, the branches of cts-5 lay as below (SS, ps).

========== ========= ============ ======= =============
Branch     Registers Mean latency Stages  Buffers below
========== ========= ============ ======= =============
free       1,239     384.3        9       --
gain       4,272     378.3        8       290
basis      1,518     342.8        7       110
capture    741       373.6        7       58
lane 0     1,201     381.4        8       83
lane 1     676       382.2        8       50
delay      301       371.0        9       23
========== ========= ============ ======= =============

Four gated branches lay within 13 ps of the free tree. The basis
generator's branch lay 41.5 ps early, because the tree builder balances a
gate's subtree to its own leaves only and built it one stage short. The
tree stage now measures each branch after the tree is built and puts a
delay buffer, sized by measurement among BUFx2, BUFx4f, BUFx8 and BUFx16f,
ahead of any gate more than 10 ps before the latest branch. In cts-6 the
basis branch moved from 358.2 ps to 381.6 ps behind a BUFx4f, against the
latest branch at 380.9 ps, and no other gate qualified.

Most hold buffers of the first pass sat on shift hops: 2,305 of 5,854 ended
at scan flop SI pins. The chains are now stitched within clock branches,
which cut the hops between branches from 1,065 to 6, the fewest that eight
chains of 1,253 or 1,254 flops allow, for 1.7% more stitch wire.

The table gives the tree on the final layout before and after, measured
by ``flow/clock_skew.tcl`` with the sign-off's extraction at each corner:
on the database of signoff-1 (a run of the script on that database while
it was written) and on that of signoff-3, the closed database of this
pass. The skew is the worst difference of clock arrival over the register
pairs of the four worst setup and four worst hold paths into every
``core_clk`` endpoint. The hold buffers are counted in the final netlist.

=================================== ================ ================
Figure                              signoff-1        signoff-3
=================================== ================ ================
Insertion delay SS, mean (ps)       355.5            358.5
Insertion spread SS (ps)            82.4             67.8
Insertion delay FF, mean (ps)       198.9            201.3
Insertion spread FF (ps)            61.4             55.6
Pair skew SS (ps), budget 80        70.4             46.4
Pair skew FF (ps), budget 45        44.2             39.7
Hold buffers                        5,855            3,969
Hold buffers at the tree stage      5,292 (cts-5)    3,750 (cts-6)
=================================== ================ ================

The report of signoff-3 at SS closes with the lines below.

.. code-block:: text

   capture later (hold)        +46.4 ps  u_basis.terms_valid$_DFF_P_ -> u_sequencer.u_matrix.corr_row[2]$_SDFFE_PN0P_
   launch later (setup)        -45.8 ps  u_core_rst_sync.stage4$_DFF_P_ -> u_basis.u_farrow.sum_valid$_SDFF_PN0_
   worst pair skew              46.4 ps
   budget                       80.0 ps

The hold buffers fell by a third, most of it from the stitching. The
capture unit's branch stays wide (its registers spread 56 ps at FF in
cts-5), and the worst setup path at global route ran inside it, from
``u_capture.wr_data_peak[125]`` launched at 424.8 ps to
``u_capture.cross_im[0][32]`` captured at 343.4 ps, -12.6 ps. The tree
stage does not balance registers within one branch.


4. Power grid rules
===================

The first pass's grid set M8 and M9 strap pairs 0.8 um apart, where M8.S.8
and M9.S.8 ask 1.0 um, and the sign-off's DRC of signoff-1 set aside 29,496
markers in 20 rules that stock blocks break too. ``flow/drc_markers.py``
sorts each marker by the layout under it (grid shapes from the DEF's
special nets, router wires and vias, pins, macros, fill, taps, and the
inside of a standard cell). The table gives the result for signoff-1.

================ ====== ======================================================
Rule             Count  Cause
================ ====== ======================================================
V4.M5.AUX.2      8,405  grid: M2 to M5 stack vias and SRAM M4 to M5 vias
V7.M8.AUX.2      7,693  grid: M7 to M8 via arrays
V2.M3.AUX.2      4,230  grid: three-cut V2 of the M2 to M5 stack
M1.S.2           2,829  cells (SDFHx1, 89%), router VIA12 pads (11%)
LIG.S.4-5        2,530  cells (SDFHx1)
V6.M7.AUX.2      1,398  grid: M6 to M7 via arrays
V5.M6.AUX.2      1,135  grid (75%), router VIA56 (25%)
V1.S.4             530  router VIA12 beside V1 cuts inside SDFHx1
M4.S.5             438  router M4 wires and VIA34 and VIA45 pads
M1.S.6             175  router VIA12 pads against AOI21x1 and OAI21x1 M1
LIG.LISD.S.7        52  cells (TIELOx1, TIEHIx1)
V0.S.1              18  cells (TIELOx1, TIEHIx1, DFFASRHQNx1)
GATE.ACTIVE.S.4     17  cells (AO211x2)
M4.S.3              13  grid stack pads against router M4 ends
M9.S.8              11  grid: M9 strap pairs 0.8 um apart
M5.S.5               8  router
M8.S.8               6  grid: M8 strap pairs 0.8 um apart
LIG.SDT.S.8          4  cells (DFFASRHQNx1)
M4.S.4               3  grid stack pads against router M4 ends
M1.S.4-5             1  router
================ ====== ======================================================

No marker touched a signal pin, a fill, tap or decap cell, or a macro halo.
Placing the kit's cells alone in a small layout and running the deck gave
every cell rule above, so those come from the kit's own layouts.

The grid was changed for every grid rule that the deck lets a grid meet.
The M8 and M9 pairs stand 1.0 um apart. M5 straps of 0.216 um and M7
straps of 0.288 um take the kit's wide power vias, whose bars span the strap
as V4.M5.AUX.2 and V6.M7.AUX.2 ask, and M7 is laid at half the pitch to
keep its conductance. The M2 to M5 stack uses single-cut V2 and V3, whose
M3 is as wide as the cut. Over the SRAMs a wider strap gives a V4 pad as
tall as the 96 nm pin, which M4.W.3 forbids, so the core straps stop at the
halo and the macro grid lays 24 nm M5 straps, each filled by one V4 cut,
with their ends pulled out for the V5 end enclosure. V5.M6.AUX.2 and
V7.M8.AUX.2 flag every cut inside a horizontal wire, so no grid can meet
them. The router's rules (M1.S.2 in part, V1.S.4, M4.S.5, M1.S.6, M5.S.5,
M1.S.4-5, M4.S.3 and M4.S.4) are not in the technology LEF, so the router
cannot see them, and they were not worked on.

The sign-off of the closure pass (signoff-3) drew the same 68 windows and
set aside 16,295 markers in 14 rules, against 29,496 in 20. The table gives
the rules that changed, from ``flow/drc_markers.py`` on each run's markers.
The cell rules and the router rules moved by a few percent with the new
placement.

================ ========== ========== ===================================
Rule             signoff-1  signoff-3  Cause in signoff-3
================ ========== ========== ===================================
V4.M5.AUX.2      8,405      0          --
V2.M3.AUX.2      4,230      0          --
V6.M7.AUX.2      1,398      0          --
M9.S.8           11         0          --
M8.S.8           6          0          --
V7.M8.AUX.2      7,693      8,577      grid, M7 to M8 arrays at twice the straps
V5.M6.AUX.2      1,135      1,094      grid (79%), router VIA56 (21%)
M4.S.3           13         12         grid stack pads against router M4 ends
M4.S.4           3          8          grid stack pads against router M4 ends
M1.S.2           2,829      2,809      cells (89%), router (11%)
LIG.S.4-5        2,530      2,510      cells (SDFHx1)
V1.S.4           530        538        router VIA12
M4.S.5           438        462        router
M1.S.6           175        181        router
M5.S.5           8          12         router
M1.S.4-5         1          0          --
================ ========== ========== ===================================

The sign-off's static IR drop on the changed grid, fed over the 12 M9 pin
shapes of each rail, rose from 1.75% to 1.84% on VDD and from 1.65% to
2.37% on VSS, each worst at a matrix bank (VSS 16.6 mV at bank 1, VDD
12.9 mV at bank 0), against the 3% limit. The 24 nm macro straps carry
the banks' supply, and the estimate from placement had given 2.4% on VSS
before the run.


5. Before and after
===================

The table sets the closed database of this pass (signoff-3, 29 checks
passed, SIGNOFF PASS in func and shift) against that of the first pass
(signoff-1). Both are the flat timing of the whole block from the
sign-off, before leakage recovery. Leakage recovery follows in the leakage
record.

=================================== ================ ================
Figure                              signoff-1        signoff-3
=================================== ================ ================
Setup WNS, func SS (ps)             +12.4            +7.0
Setup TNS, func SS (ps)             0                0
Hold WNS, func FF (ps)              +10.1            +10.4
Hold WNS, func SS (ps)              +25.0            +22.4
Shift setup WNS, SS (ns)            +4.40            +4.40
Clock skew, sign-off (ps)           82.4             67.8
Port registers from the mean (ps)   32.4             33.8
Hold buffers                        5,855            3,969
Placed cells                        101,988          100,171
Standard-cell area (um2)            13,428.6         13,294.0
Utilization, with taps              58.3%            57.9%
Wire length (um)                    502,652          501,187
DRC markers set aside               29,496           16,295
IR drop VDD / VSS                   1.75% / 1.65%    1.84% / 2.37%
Power at TT (mW)                    53.9             53.9
Leakage at TT (mW)                  0.678            0.679
=================================== ================ ================

Setup lost 5.4 ps. The worst path of signoff-3 runs inside the gain unit,
from ``u_sequencer.u_gain.norm_started`` to ``normalizer[41]``, and the
ECO's repair found a single endpoint below its 5 ps margin. The sign-off's
clock skew figure is the spread of all register arrivals, which is why it
exceeds the pair skew.


6. Not done or not checked
==========================

- The grid rules V5.M6.AUX.2 and V7.M8.AUX.2 remain, since the deck flags
  every cut inside a horizontal M6 or M8 wire, and V7.M8.AUX.2 rose with
  the doubled M7 straps. The router's markers were not worked on in this
  pass; the route stage's rules that followed are in the record of the
  router rules and release 1.0.
- The DRC ran on 68 of the 338 windows of the die, as the sign-off draws
  them, so the counts are of those windows only.
- The capture unit's branch is not balanced within itself. A trial of the
  tree stage alone also showed that a wider hold margin at the tree stage
  could remove more hold buffers, which was not tried.
- The skew script covers the pairs of the worst paths into each endpoint,
  not every connected pair, and the func mode only.
- The IR drop uses ideal sources at the block's M9 pins, and the SRAM
  power rests on typical views.
- The first closure run started the skew script with a malformed
  environment, so it did not run inside ``make signoff-final``; it was run
  by hand with the same command on the same database and SPEF, and the
  Makefile was fixed.


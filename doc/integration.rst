.. ============================================================================
.. integration.rst -- integration notes for the top level
.. ============================================================================

===============================
LAMBALLE-DME Integration Notes
===============================

1. Block
========

``lamballe_dme`` is one flat, hardened ASAP7 partition with one supply pair
(VDD, VSS at 0.63 V at SS). It is placed in the top as a macro from its LEF
abstract and timed from its Liberty models or, for sign-off of the top,
from its netlist and SPEF. Four instances serve the SoC, each daisy-chained
on the configuration ring. Release 1.4 is commit 669288a, and ``views/`` holds its views: its
clean-checkout ``make signoff`` (run clean-i) rebuilt them byte for byte,
and both of its sign-offs (signoff-41 and signoff-42) end SIGNOFF OPEN on
the size check alone, so it is not signed off. It replaces release 1.3
(commit 2d2fd09) and changes only the update arithmetic and the clock
split of the ECO fix; its outline,
pins, supply grid, memories and spare cells are release 1.3's.

The figures of sections 2 to 9 are those of release 1.3 (the sign-off
signoff-27 of run spare-8, flow of commit ac76354, views of commit
f6057b4) unless another run is named. Release 1.4's own figures that
differ, from run clean-i on the sign-off's extraction: ``core_clk``
insertion 379.0 ps at SS (spread 79.7 ps) and 210.1 ps at FF (spread
48.0 ps), pair skew 71.2 ps at SS and 39.8 ps at FF; static IR drop
1.86% on VDD and 2.38% on VSS at 56.83 mW (TT, workload activity), so
the top keeps the drop at the block's M9 pins within 1.14% on VDD and
0.62% on VSS; the models' least safe difference away from the SDC's
point 0.212 ps optimistic at SS and 0.170 ps at FF.

2. Outline and pins
===================

The outline is fixed at the RTL freeze. The origin is the lower left
corner of the die. The block is placed in R0, so that its south pins meet
the DFE in its port order and its supply straps keep the pitch and offset
of section 3.

========== ============ ============= ==============
Outline    Width (um)   Height (um)   Area (um2)
========== ============ ============= ==============
Die        254.88       129.60        33,032.4
Core       250.56       125.28        31,390.2
========== ============ ============= ==============

The signal pins sit on the die edge as listed below. The order along each
edge is the DFE's port order, and ``views/lamballe_dme_pins.txt`` gives each
pin's edge, layer and position, generated from the final database.

====== ======= ========================================================= ==========================
Edge   Layer   Pins, in order (west to east, or south to north)          Span (um)
====== ======= ========================================================= ==========================
South  M5      s_main_*, s_peak_*, s_obs_*, core_clk, core_rst_n,         2.16 to 252.72
               m_coef_*, m_delay_*
West   M4      ring_in_*, ring_out_*, ring_clk, ring_rst_n               2.16 to 41.44
East   M4      scan_en, test_mode, scan_in, scan_out                     2.16 to 127.44
====== ======= ========================================================= ==========================

Each pin is 24 nm wide and 240 nm deep on its track. The LEF covers M1 to
M7 with an obstruction that leaves one track pitch free around each pin.
The top must not route signals over the block on M1 to M7.

3. Supply
=========

M8 and M9 carry only the top's power. The block's own straps on both layers
are laid in VDD and VSS pairs at the pitch below, and the M9 straps are the
block's supply pins. The top's M8 and M9 grid must run on the same tracks
over the block, with the same net on each, so that its straps land on the
block's and join them through V8.

====== =========== ========= =========== ============ ===========================
Layer  Direction   Width     Pitch       Pair gap     First straps (um)
====== =========== ========= =========== ============ ===========================
M8     horizontal  1.60 um   21.60 um    1.00 um      VDD 6.76, VSS 4.16 (centres from the bottom)
M9     vertical    1.60 um   21.60 um    1.00 um      VDD 6.76, VSS 4.16 (centres from the left)
====== =========== ========= =========== ============ ===========================

The static IR drop limit of 3% of the supply is shared between the block
and the top, since their drops add. With ideal sources at its 12 M9 pins of
each rail, the block drops 1.84% on VDD and 2.37% on VSS at its power
of 54.0 mW (TT, workload activity), so the top's grid and bumps must keep
the drop at the block's M9 pins within 1.16% on VDD and 0.63% on VSS of
the supply. The worst drop of both rails lies at the matrix banks, whose
supply comes through 24 nm M5 straps.

4. Clocks and resets
====================

``core_clk`` enters on the south edge and ``ring_clk`` on the west edge.
The insertion delay below runs from the clock pin to the register clock
pins (mean, and the spread over all registers), from the sign-off's
extraction of the final database. The ``core_clk`` figures were measured by
``flow/clock_skew.tcl`` on the closed and on the handed-over database (run
spare-8), which gave the same figures; the leakage recovery leaves the
tree unchanged. The spare flops' clock pins are counted in the mean and
the spread, but join no pair. The ``ring_clk`` figures are the sign-off's mean clock arrival.

========== ========= =================== =================== ===================
Clock      Period    Insertion SS (ps)   Insertion FF (ps)   Skew SS / FF (ps)
========== ========= =================== =================== ===================
core_clk   1.0 ns    359.2, spread 63.0  202.3, spread 55.3  47.9 / 39.0
ring_clk   10 ns     92.9                52.4                --
========== ========= =================== =================== ===================

The port budgets count from the mean register arrival, so the top balances
its tree to the block's ``core_clk`` pin with the insertion delay above and
keeps the clock at the pin within the uncertainty of the budgets (30 ps
setup, 8 ps hold). ``ring_clk`` is asynchronous to ``core_clk`` in func.

Both resets are active low and asserted asynchronously. Each passes a
four-stage synchronizer in its own domain.

============ =========== ==================================================
Reset        Minimum     Note
============ =========== ==================================================
core_rst_n   40 ns       clears the estimator, registers and DFE outputs
ring_rst_n   40 ns       clears the ring node only
============ =========== ==================================================

The core outputs take their reset values on the third ``core_clk`` edge
after ``core_rst_n`` falls and keep them through at least the fourth edge
after it rises (LAMBALLE-DME Interface, section 1). After power-up they are
undefined until that third edge, and ``core_clk`` must run during a core
reset.

5. Port budgets
===============

The budgets below are those of the func constraints
(``flow/constraints/lamballe_dme.sdc``), in which every core port is timed
against the mean register arrival of its clock, with a 4 fF load and a
BUFx4 driver.

================================= =========== ============= ==============
Ports                             Clock       Input delay   Output delay
================================= =========== ============= ==============
s_main_*, s_peak_*, s_obs_*        core_clk    400 ps        400 ps
m_coef_*, m_delay_*                core_clk    400 ps        400 ps
scan_in[0..6], scan_out            core_clk    400 ps        400 ps
ring_*, scan_in[7]                 ring_clk    5 ns          5 ns
================================= =========== ============= ==============

6. Scan
=======

Eight chains run from ``scan_in[c]`` to ``scan_out[c]`` with ``scan_en`` and
``test_mode`` at 1, shifted at 100 MHz with both clock pins driven from one
source. The scan flops (SDFHx1 to SDFHx3) have only an inverted output, so
a chain of odd length inverts. Chain 7 starts with the 85 ``ring_clk``
flops and enters the ``core_clk`` flops through the lockup latch
``scan_lockup_7`` (DLLx1). ``test_mode`` opens every clock gate and hands
both synchronized resets to the reset pins. The chains and their lengths
are given below.

===== ======= ======== ===============================================
Chain Flops   Inverts  Clock branches, from scan_in to scan_out
===== ======= ======== ===============================================
0     1,254   no       delay unit, capture, basis generator
1     1,254   no       basis generator
2     1,253   yes      basis generator, lane 0
3     1,254   no       gain unit
4     1,254   no       gain unit
5     1,254   no       gain unit, free core_clk branch
6     1,254   no       free core_clk branch, lane 1
7     1,254   no       ring_clk (85 flops), lockup latch, gain unit
===== ======= ======== ===============================================

A chain changes clock branch only where the table shows it, six times in
all, including the crossing through the lockup latch of chain 7.

7. Memories
===========

The three capture banks (``fakeram_256x128``) and the two matrix banks
(``fakeregfile_128x64``) have typical views only. Their arcs are derated by
10% at every corner, so every timing figure through them, the hold at their
pins, their power (2 mW each capture bank and 1.5 mW each matrix bank for
IR) and the leakage, of which they hold 644.5 of the 661.9 uW at TT, are estimates. A
top that receives corner views of the memories must time the block again
from its netlist and SPEF.

8. Views
========

The views are built from the signed-off database after leakage recovery
by ``make views`` into ``build/views``. The LEF and the four Liberty models
are committed in ``views/`` and held to the rebuilt ones by the sign-off.

===================================== ================================================
View                                  File
===================================== ================================================
Layout                                build/views/lamballe_dme.gds
Abstract                              views/lamballe_dme.lef
Timing model, SS (0.63 V, 100 C)      views/lamballe_dme_ss.lib (late), views/lamballe_dme_ss_early.lib (early)
Timing model, FF (0.77 V, 0 C)        views/lamballe_dme_ff.lib (late), views/lamballe_dme_ff_early.lib (early)
Netlist                               build/views/lamballe_dme.v
Parasitics (the kit's one corner)     build/views/lamballe_dme.spef
Constraints, func and shift           build/views/lamballe_dme_func.sdc, lamballe_dme_shift.sdc
Pin order                             views/lamballe_dme_pins.txt
===================================== ================================================

8.1 Reading the models
----------------------

Each corner has a late and an early model of the cell ``lamballe_dme``. A
top reads both, the late one for the max analysis and the early one for the
min analysis, for example at SS::

    read_liberty -max views/lamballe_dme_ss.lib
    read_liberty -min views/lamballe_dme_ss_early.lib

(with ``-corner`` where the top defines several). Both files hold the same
setup, hold and recovery tables and both clock tree path arcs; they differ
in the clock to output, late in the one and early in the other, and in the
pins' capacitance, which is the pin's load in the max analysis in the late
model and in the min analysis in the early one. A top that reads the late
model alone times hold at the block's outputs with the late clock to output
and is optimistic there.

8.2 What the figures hold
-------------------------

Every figure is the block's flat timing at SS or FF, taken on the
leakage-recovered database with its extracted parasitics and the func
constraints as signed off, counted from the block's pins
(``flow/models.tcl``, ``flow/port_timing.tcl``, written by
``flow/models.py``; record: runs, hand-off timing models and release 1.2):

- The SDC's derates are folded in: 0.95 and 1.05 on every cell and net, and
  0.90 and 1.10 on the memories, with on-chip variation (early data and
  late clock for hold, late data and early clock for setup). The top must
  not derate the block's models again: a top-wide ``set_timing_derate``
  applies to the model's arcs too, so the top sets the block's cells back
  to 1.0, for example ``set_timing_derate -cell_delay -early 1.0
  [get_lib_cells {lamballe_dme_ss/lamballe_dme lamballe_dme_ss_early/lamballe_dme}]``
  and the same with ``-late``, and likewise ``-cell_check``.
- The block's clock uncertainty (30 ps setup, 8 ps hold) is not in the
  models. The top applies its own uncertainty to its clocks, and with it to
  every check at the block's pins.
- Setup and hold requirements are tables over the data pin's slew and the
  clock pin's slew, the clock to output a table over the clock pin's slew
  and the output load, and the clock tree path arcs tables over the clock
  pin's slew. Each table holds the SDC's own point (BUFx4 driving every
  input and clock pin, 4 fF on every output), where it equals the flat
  timing, and points with stronger cells and more load; between the points
  the tables are never more optimistic than the flat timing that was
  measured there, which the model check reads back (section 8.4). Below
  the first point (BUFx16f into the pin, the sharpest edge that the kit's
  buffers give there) the timer extends the first segment.
  ``max_transition`` on each input and clock pin (the slew of BUFx4 under
  80 fF of extra load on a data pin, 40 fF on a clock pin) and
  ``max_capacitance`` of 92.16 fF on each output bound the tables.
- The clock tree path arcs carry the insertion delay from the clock pin to
  the registers: ``min_clock_tree_path`` the earliest arrival (early
  derate), ``max_clock_tree_path`` the latest (late derate). At the SDC's
  point they are (models of release 1.3 read back by the model check of
  run spare-8; release 1.2's late ``core_clk`` arcs were 393.1 / 416.8 ps
  at SS and 234.3 / 245.6 ps at FF):

  ============ ====== ============================ ============================
  Clock        Edge   SS early / late (ps)         FF early / late (ps)
  ============ ====== ============================ ============================
  core_clk     rise   262.9 / 379.8                148.5 / 232.1
  core_clk     fall   267.1 / 401.6                152.0 / 242.9
  ring_clk     rise   68.7 / 90.6                  37.3 / 52.3
  ring_clk     fall   72.7 / 94.3                  38.3 / 53.8
  ============ ====== ============================ ============================

- With ideal clocks, OpenSTA takes the top's clock for the arrival at the
  block's registers and moves the block's clock pin back by these arcs
  ("macro clock tree delay" in its reports), the early arc at a capture
  and the late one at a launch. With propagated clocks the figures count
  from the clock pin as the top's tree delivers it.
- ``scan_en`` and ``test_mode`` have no arcs: func holds them at 0. The
  models are of func; the shift mode has none and is timed flat.

8.3 Reset pins
--------------

``core_rst_n`` and ``ring_rst_n`` carry a ``recovery_rising`` arc against
their own clock, a rise table for the release and a fall table for the
assertion, with no removal arc. Its figure is the delay from the pin to
the reset's endpoints and their check, without the clock's latency, since
the block's constraints bound the reset paths with ``set_max_delay 1000
-ignore_clock_latency`` and check no hold: the release reaches the
synchronizer's first two stages (recovery) and the test-mode bypass of its
output, and the assertion the bypass, whose later arcs func holds off.
At the SDC's point (release 1.3, run spare-8's model check):

============ ============ ================= =================
Pin          Clock        SS rise / fall    FF rise / fall
============ ============ ================= =================
core_rst_n   core_clk     38.8 / 45.8 ps    20.2 / 21.2 ps
ring_rst_n   ring_clk     55.0 / 60.8 ps    30.0 / 30.7 ps
============ ============ ================= =================

The top times each reset pin as the block does: from its reset source to
the pin with ``set_max_delay 1000 -ignore_clock_latency`` and
``set_false_path -hold``. OpenSTA then adds the recovery arc's figure to
the top's path, so that the whole path, the block's part included, stays
within one core period.

8.4 Check
---------

``make signoff`` compares both models of each corner with the flat timing
of the handed-over database on the sign-off's own extraction
(``flow/check_models.sh``), reading the models back in OpenSTA through a
wrapper netlist with propagated clocks, at the SDC's point and at the 40
other points that ``make views`` timed flat. The table gives the model minus
the flat timing, by port group, at the SDC's point (least and most), and
the least safe difference at the other points (negative is optimistic; for
the early arcs the sign is turned so that negative is optimistic too).

============ ======================== ================= ========= ================= =========
Group        Arc                      SS at SDC         SS other  FF at SDC         FF other 
============ ======================== ================= ========= ================= =========
core_clk     insertion early          0.000 to 0.000    0.000     0.000 to 0.000    -0.001   
core_clk     insertion late           0.000 to 0.000    0.000     0.000 to 0.000    0.000    
core_rst_n   reset recovery           0.000 to 0.000    0.000     0.000 to 0.000    0.000    
m_coef in    input hold               0.000 to 0.000    0.000     0.000 to 0.000    0.000    
m_coef in    input setup              0.000 to 0.000    -0.001    0.000 to 0.000    0.000    
m_coef out   clock to output, early   0.000 to 0.000    -0.001    0.000 to 0.000    -0.002   
m_coef out   clock to output, late    0.000 to 0.000    -0.001    0.000 to 0.000    0.000    
m_delay out  clock to output, early   0.000 to 0.000    -0.001    0.000 to 0.000    -0.002   
m_delay out  clock to output, late    0.000 to 0.000    -0.001    0.000 to 0.000    0.000    
ring in      input hold               0.000 to 0.000    -0.002    0.000 to 0.000    -0.047   
ring in      input setup              0.000 to 0.000    -0.001    0.000 to 0.000    -0.002   
ring out     clock to output, early   0.000 to 0.000    -0.001    0.000 to 0.000    -0.001   
ring out     clock to output, late    0.000 to 0.000    -0.001    0.000 to 0.000    -0.047   
ring_clk     insertion early          0.000 to 0.000    -0.001    0.000 to 0.000    0.000    
ring_clk     insertion late           -0.001 to 0.000   -0.162    0.000 to 0.000    -0.125   
ring_rst_n   reset recovery           0.000 to 0.000    0.000     0.000 to 0.000    0.000    
s_* in       input hold               0.000 to 0.000    -0.001    0.000 to 0.000    -0.001   
s_* in       input setup              0.000 to 0.000    -0.002    0.000 to 0.000    -0.001   
s_* out      clock to output, early   0.000 to 0.000    -0.001    0.000 to 0.000    -0.002   
s_* out      clock to output, late    0.000 to 0.000    0.000     0.000 to 0.000    0.000    
scan in      input hold               0.000 to 0.000    -0.001    0.000 to 0.000    -0.046   
scan in      input setup              0.000 to 0.000    -0.001    0.000 to 0.000    -0.001   
scan out     clock to output, early   0.000 to 0.000    -0.001    0.000 to 0.000    -0.001   
scan out     clock to output, late    0.000 to 0.000    -0.001    0.000 to 0.000    -0.001   
============ ======================== ================= ========= ================= =========

The figures are those of the check of the models of release 1.3 on run
spare-8's handed-over database and the extraction of its sign-off
signoff-27 (``make check-models MODELS_DIR=build/views``, with the models
that commit f6057b4 holds). Run clean-g's ``make signoff`` ran the same
check on its own handed-over database, equal to spare-8's, and passed at
SS and FF (runs, spare cells and release 1.3, section 8).

9. Spare cells
==============

The base layout holds spare cells for a later fix in metal only
(specification, section 9.4). They enter with release 1.3; the layout and
the views of release 1.2 hold none. They carry no function and are counted apart
from the design's own cells in every figure of these notes. The top sees
them only as cells inside the block's outline: they add no pin, no arc and
no path at the block's ports, and the LEF abstract and the timing models
are those of a block that holds them.

The spares stand in 54 clusters on a lattice over the core, each of three
rows (0.81 um) and about 4.9 um wide, so that one full set lies within 25
um (Manhattan) of every row site of the core. The table gives one set.

=========== ======================= ======== ==========================================
Kind        Cell (RVT)              Per set  Inputs held
=========== ======================= ======== ==========================================
inverter    INVx2                   1        A low
buffer      BUFx4                   1        A low
delay       HB4xp67                 1        A low
NAND        NAND2x1, NAND3x1        1 each   all low
NOR         NOR2x1, NOR3x1          1 each   all low
AOI, OAI    AOI21x1, OAI21x1,       1 each   all low
            AOI22x1, OAI22x1
XOR, XNOR   XOR2x1, XNOR2x1         1 each   all low
flop        SDFHx1                  2        D, SI and SE low, CLK on ``core_clk``
reset flop  DFFASRHQNx1             1        D and RESETN low, SETN high, CLK on ``core_clk``
tie         TIEHIx1, TIELOx1        1 each   none
=========== ======================= ======== ==========================================

The cells are named spare_NN_KIND (NN is the cluster, 00 to 53, and KIND
is inv, buf, delay, nand2, nand3, nor2, nor3, aoi21, oai21, aoi22, oai22,
xor2, xnor2, dff0, dff1, dffr, tiehi or tielo). Each spare with inputs has
its own tie, spare_NN_KIND_hold on the net spare_NN_KIND_low, placed just
west of it. The reset flop's set pin has spare_NN_dffr_holdhi on
spare_NN_dffr_high. A query
such as ``get_cells spare_*`` in OpenSTA, or a match on the instance name
in OpenDB, finds them all. Every spare and tie is placed FIRM, the gates,
ties and tie nets carry dont_touch, and every spare output is unconnected.
The spare flops hang on the nearest leaf nets of the ``core_clk`` tree,
gated or not, added after the tree was built, and stand outside the scan
chains.

A metal-only fix changes the signal wiring only, on V1 to V6 and M2 to M7.
The base stays: every cell with its placement and its own layers up to M1,
the power grid and the pins. To use a spare, the fix cuts from its tie net
the branches to the pins that it reconnects, joins them to the fix's nets
and joins the output to its loads. Unused pins stay on the tie, and a tie
with no pin left drives nothing and stays in place. A spare flop keeps its
leaf where that leaf's clock gate suits the fix, and is otherwise moved to
a leaf of the right branch (a ``ring_clk`` leaf for that domain).
The fix is then timed with the new pairs against the skew budget, and a
hold miss takes a set's delay buffer. A fix changes the block's netlist,
SPEF and timing models, so the top takes all three again.

In release 1.3 (run spare-8; clean-f and clean-g rebuilt the same
databases) the spares take 1,890
cells and 192.9 um2, 1.45% of the design's own 13,297.8 um2 of standard
cells, and one full set lies within 23.38 um of every sampled row point
(24.56 um with the sampling error). They add 0.13 uW of TT leakage and
about 0.04 mW of clock power, from the spare flops' clock pins, and the
pair skew stays within its budget (47.9 ps at SS, 39.0 ps at FF). The
floorplan check holds both databases to the plan in ``make signoff``.

10. Open items
==============

The open items of the block are listed in the README. Those that concern
the top are these.

- The timing models hold the block's figures for a top that drives its
  pins with the kit's buffers, within their ``max_transition`` and
  ``max_capacitance``; they are of func only (section 8).
- The memories have typical views only (section 7).
- The IR figure uses ideal sources at the block's M9 pins, so the top's
  own drop adds to it (section 3).
- The branch delay estimate does not converge over every case of the long
  model runs, which the DFE sees as a delay that settles away from the true
  one for some drives (specification and runs, long model runs).
- The block's GDS keeps the DRC markers that the sign-off sets aside as
  ones that stock blocks break too (16,169 in its 68 windows, run
  signoff-26 of spare-8): inside the kit's cells, the spares' tie cells and
  flops among them, and on V5 and V7 cuts in horizontal wires (the grid's,
  and 248 of the router's V5). A DRC of the top with
  the kit's deck reports them in the
  block's area.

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
on the configuration ring. The figures below come from the sign-off of the
handed-over database of release 1.1 (run signoff-18), built by ``make -j2
signoff`` from a clean checkout of commit c39fe20 (run clean-d), unless
another run is named.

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
of 53.8 mW (TT, workload activity), so the top's grid and bumps must keep
the drop at the block's M9 pins within 1.16% on VDD and 0.63% on VSS of
the supply. The worst drop of both rails lies at the matrix banks, whose
supply comes through 24 nm M5 straps.

4. Clocks and resets
====================

``core_clk`` enters on the south edge and ``ring_clk`` on the west edge.
The insertion delay below runs from the clock pin to the register clock
pins (mean, and the spread over all registers), from the sign-off's
extraction of the final database. The ``core_clk`` figures were measured by
``flow/clock_skew.tcl`` on the closed database (run clean-d). The
leakage recovery left the tree unchanged, and the same script on the
handed-over database gave the same figures. The ``ring_clk`` figures are the sign-off's mean clock arrival.

========== ========= =================== =================== ===================
Clock      Period    Insertion SS (ps)   Insertion FF (ps)   Skew SS / FF (ps)
========== ========= =================== =================== ===================
core_clk   1.0 ns    361.6, spread 72.4  203.7, spread 59.4  48.3 / 41.7
ring_clk   10 ns     92.4                52.0                --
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
IR) and the leakage, of which they hold 644.5 of the 662.0 uW at TT, are estimates. A
top that receives corner views of the memories must time the block again
from its netlist and SPEF.

8. Views
========

The views are built from the signed-off database after leakage recovery
by ``make views`` into ``build/views``. The LEF and both Liberty models
are committed in ``views/`` and held to the rebuilt ones by the sign-off.

===================================== ================================================
View                                  File
===================================== ================================================
Layout                                build/views/lamballe_dme.gds
Abstract                              views/lamballe_dme.lef
Timing model, SS (0.63 V, 100 C)      views/lamballe_dme_ss.lib
Timing model, FF                      views/lamballe_dme_ff.lib
Netlist                               build/views/lamballe_dme.v
Parasitics (the kit's one corner)     build/views/lamballe_dme.spef
Constraints, func and shift           build/views/lamballe_dme_func.sdc, lamballe_dme_shift.sdc
Pin order                             views/lamballe_dme_pins.txt
===================================== ================================================

Each Liberty model is written with one corner loaded, from constraints
with no driving cell on the clock ports. ``write_timing_model`` leaves out
the SDC's derates (5% on every cell and net, 10% on the memories), so the
models match the block's flat timing without derates and are optimistic
against the signed-off timing. The table gives the largest difference
(model minus derated flat timing) of each group, from
``flow/compare_liberty.tcl``, which the top must add as margin or cover by
timing the block flat.

==================================== ============ ============
Group                                SS (ps)      FF (ps)
==================================== ============ ============
s_main, s_peak, s_obs inputs, setup  -29.2        -16.0
s_main, s_peak, s_obs inputs, hold   -28.8        -17.2
m_coef_ready input, setup            -36.7        -23.3
s_*_tready outputs                   -37.4        -20.8
m_coef and m_delay outputs           -30.2        -16.6
ring inputs, setup and hold          -8.7         -4.6
ring outputs                         -35.7        -17.7
scan inputs (core_clk and ring_clk)  -24.7        -14.8
scan outputs                         -40.3        -22.4
==================================== ============ ============

Against the flat timing without derates every arc of both models lies
within 0.92 ps. The models hold one clock-to-output table, the late one,
while the flat early clock-to-output is shorter by up to 86 ps on the
core outputs and 380 ps on the ring outputs at SS, so hold at the top's
side of the block outputs must be judged flat or with that margin. The
resets carry setup arcs, not recovery and removal, and ``scan_en`` and
``test_mode`` have no arcs, since func holds them constant.

9. Open items
=============

The open items of the block are listed in the README. Those that concern
the top are these.

- The Liberty models leave out the derates and the early clock-to-output
  (section 8).
- The memories have typical views only (section 7).
- The IR figure uses ideal sources at the block's M9 pins, so the top's
  own drop adds to it (section 3).
- The branch delay estimate does not converge over every case of the long
  model runs, which the DFE sees as a delay that settles away from the true
  one for some drives (specification and runs, long model runs).
- The block's GDS keeps the DRC markers that the sign-off sets aside as
  ones that stock blocks break too (15,169 in its 68 windows, run
  signoff-17): inside the kit's cells, and on V5 and V7 cuts in horizontal
  wires (the grid's, and 303 of the router's V5). A DRC of the top with
  the kit's deck reports them in the
  block's area.

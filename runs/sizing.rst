.. ============================================================================
.. sizing.rst -- first synthesis by unit and the lane count
.. ============================================================================

===========================
Sizing and the Lane Count
===========================

1. First synthesis
==================

Run synth-1 synthesized the first complete RTL (commit cdb9d9a) at two lanes
with the project's flow (``make synth``: Yosys with read_slang, Booth
multipliers, Kogge-Stone adders, the ABC speed script at SS, RVT first with
LVT). The hierarchy was kept until mapping so that cells could be counted by
unit. The counts from ``synth_cells_by_unit.txt`` are given below.

================================= ============= ======== ======
Instance                          Module        Cells    Flops
================================= ============= ======== ======
u_sequencer.u_gain                dme_gain      36,784   3,238
u_sequencer.g_lane[0].u_lane      dme_lane      17,964   1,028
u_sequencer.g_lane[1].u_lane      dme_lane      17,964   1,028
u_capture                         dme_capture   9,510    796
u_basis                           dme_basis     8,533    1,005
u_basis.u_farrow                  dme_farrow    7,775    561
u_sequencer.u_gain.u_recip        dme_recip     6,422    240
u_sequencer.u_delay               dme_delay     3,665    282
u_dfe_out                         dme_dfe_out   3,316    607
u_sequencer.u_matrix              dme_matrix    2,703    395
u_sequencer                       dme_sequencer 1,812    118
u_regs                            dme_regs      774      111
u_ring_node                       dme_ring_node 424      79
others (wrappers, synchronizers)                127      14
Total                                           117,777  9,502
================================= ============= ======== ======

The cell area was 18,674 um2, against the plan's estimate of 5,500 um2.
The flops alone take about 2,770 um2. About 12,000 of the cells are buffers
that ABC inserts, which the sign-off size figure leaves out.

2. Lane count
=============

At one lane the second lane's 17,964 cells go, which gives about 99,800
cells, still twice the planned 48,000. One lane, however, takes 260 cycles
per update (unit bench of the core), above the locked goal of 200 cycles
(bench_update_cycles). A third lane is not built, since the two matrix banks
already bound both passes, and it would add about 18,000 cells. LANES is
therefore set to 2, the count nearest 48,000 cells that meets the update
goal. The worst update then takes 189 cycles, 11 under the goal.

After the pipelining of the placement runs (placement timing record) lane 1
no longer builds the update datapath, and the block had 112,936 cells
(run place-3), 10,091 of them flops, 2.3 times the planned 48,000. The
gain unit, at 44,770 cells, was the largest unit.

3. Size against the requirement
===============================

The changes that bore on the size are listed below. Counts are those of
synthesis, ABC's buffers included, at two lanes unless stated.

========= ========== ======== ==========================================================
Run       RTL        Cells    Change
========= ========== ======== ==========================================================
synth-1   cdb9d9a    117,777  first complete RTL
synth-1   cdb9d9a    99,800   one lane, estimated, rejected at 260 cycles per update
place-3   9498d39    112,936  Booth trees in the lanes, lane 1 without the update path
place-4   d9ce873    99,632   Booth trees in the gain unit and the reciprocal
place-5   d9ce873    99,374   the frozen RTL, the sign-off's ``synth_cells``
========= ========== ======== ==========================================================

A third lane was not built, since it adds about 18,000 cells and saves no
cycles. In the frozen RTL the gain unit with its reciprocal (38,683 cells)
and the two lanes (25,323) hold 64% of the cells, and the standard cells
take 12,190 um2 against the plan's 5,500 um2.

The limits held 96,000 cells, twice the planned 48,000 (synthesis bar
144,000), up to release 1.3, and the size check passed against them.
They are now back at the specification's about 48,000 cells, with a
synthesis bar of 72,000. The frozen RTL's 99,374 cells (signoff-27) are
2.07 times that figure and 27,374 over the bar, so the size check fails
and ``signoff run`` ends SIGNOFF OPEN on it. The miss stands in
``signoff/pending`` as ``lamballe_dme*:size`` and stays open. No sign-off
has been run since the limit changed, and the failure follows from the
recorded figure.

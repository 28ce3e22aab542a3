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
no longer builds the update datapath, and the block has 112,936 cells
(run place-3), 10,091 of them flops. The size stays within the sign-off
bar of 1.5 times the locked 96,000, but the block is 2.3 times the planned
48,000 cells. The gain unit, at 44,770 cells, is the first place to look for
a reduction. This miss stays open.

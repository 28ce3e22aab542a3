.. ============================================================================
.. placement.rst -- placed timing at SS and the pipelining that followed
.. ============================================================================

=====================================
Placed Timing and the RTL Pipelining
=====================================

1. Runs
=======

Every run below is ``make place`` (synthesis, floorplan, power grid,
timing-driven global placement, scan stitching, repair_design and detailed
placement) on the full block at two lanes. Timing is read at SS with 5%
derate, 30 ps setup uncertainty, 10% on the SRAM views, placement
parasitics and ideal clocks, with the scan flops and clock gates in. The
figures are copied from ``reports/place_timing.txt`` of each run.

======== ========== ======== ========== ============ ========
Run      RTL        WNS (ps) TNS (ps)   Failing ends Cells
======== ========== ======== ========== ============ ========
place-1  95b7120    -338.6   -327,461   about 2,200  110,933
place-2  9498d39    -99.7    -16,752    677          113,816
place-4  d9ce873    -34.0    -2,364     181          99,632
======== ========== ======== ========== ============ ========

2. place-1: multipliers and wide adds in one cycle
==================================================

The first placement missed by a third of the period. The worst path ran from
the gain unit's sum to its a priori error:

.. code-block:: text

    u_sequencer.u_gain.sum_im[9]$_DFFE_PP_/QN  128 ps
    ... 13 x MAJx2_ASAP7_75t_L  ripple carry, 36 ps each
    u_sequencer.u_gain.e_im[4]$_SDFFCE_PN1P_/D  arrival 1270 ps, required 931 ps
    slack -339 ps (VIOLATED)

Grouped by unit, 1,498 failing endpoints lay inside the gain unit, 420 in
the lanes and 88 in the reciprocal. Each lane and the gain unit formed a
24x9 partial product in one cycle, and the error, coefficient and
normalizer stages each did a wide subtract, round and saturate together.
With a cone that deep ABC could not meet the target, and it also left the
plain adders beside it as ripple chains. The scan flop's 128 ps clock to
output and 39 ps setup leave about 800 ps of logic per cycle at SS.

3. place-2: Booth trees in the lanes
====================================

The lane multiplier became a radix-4 Booth carry-save tree over the same
three stages (rows, two compression levels, one final add), the accumulate
select moved after the adder, and the lane took local copies of the hold
flag and the forgetting exponent. The reciprocal took three cycles per
multiply, which added 4 cycles to the update (189 to 193). Lane 1 stopped
building the update datapath, which it never uses. The worst lane endpoint
went from -331 to -21 ps, and the remaining misses were almost all in the
gain unit's partial products and its error subtract.

A repeat with the ABC delay target at 750 ps instead of 1,000 (place-3)
gave -108.9 ps and was not kept.

4. place-4: Booth trees in the gain unit and the reciprocal
===========================================================

The gain unit's complex multiplier and the reciprocal's 24x24 multiply took
the lanes' Booth carry-save structure, the conjugate controls were decoded
into the operand registers, and the error subtract, gain limit and
coefficient sum lost their wide adds. Timing reached -34.0 ps, within the
-50 ps aim, and the block shrank by 14,000 cells. The worst paths left are:

======================================= ========== ==========
Path                                    Slack (ps) Endpoints
======================================= ========== ==========
lane pi_im to gain pi24_im              -34.0      24
gain half_re to k_re                    -28.2      124
gain final product add to its copies    -26 to -23 6
lane pi_re to gain pi24_re              -9.4       23
dme_farrow                              -15.8      4
======================================= ========== ==========

Two further versions of the gain unit, one with a registered pi16 operand
and one with the rounding moved into the shift stage, passed the bench but
placed at -47.3 and -124.5 ps and were discarded. Hold at placement, with
ideal clocks and the SS corner only, is +28.8 ps. No repair_timing has been
run, and the FF corner, the clock trees and routing are not part of these
runs.

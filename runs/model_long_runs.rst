.. ============================================================================
.. model_long_runs.rst -- long runs of the bit-exact estimator model
.. ============================================================================

==============================
LAMBALLE-DME Long Model Runs
==============================

1. Runs
=======

The bit-exact model runs whole snapshots from a restart, with the register
configuration given in each section. The drives are band-limited complex multitones
(24 tones within plus or minus 0.35 cycles per sample, 0.28 rms per drive),
and the observation is formed from 12 known coefficients, a true branch
delay and receiver noise of 1e-4 rms per part. These runs are outside CI.
The two runs recorded here were made with 2 threads and the commands below,
from the top of the checkout.

.. code-block:: sh

    python3 model/run_long.py --out build/model/long_runs.txt
    python3 model/run_long.py --study convergence --snapshots 60 --out build/model/long_convergence60.txt

The first command runs every study with seed 101 (each study adds its own
offset to the seed, as printed in its report) and took 41 s. The second
repeats the convergence study over 60 snapshots and took 9 s. Both exit
with 1. The first fails the delay and coefficient checks at m = 12, and the
second fails the delay checks at both m. Every other check passes. The
figures below are copied from the two reports.

2. Convergence with the protections
===================================

The estimator ran 24 snapshots at m = 6 and at m = 12 with the register
defaults otherwise (s = 4, INIT_DELAY = 1024). The true delay is 1054.7 LSB,
0.03 sample above INIT_DELAY. The peaking drive is zero in snapshots 10 to
12, so the energy gate must skip them. P was checked after each of the 2,667
updates.

The checks of the 24-snapshot run are listed below.

=================================== ============ ============ ==========================================
Check                               m = 6        m = 12       Figure
=================================== ============ ============ ==========================================
P32 exactly Hermitian               pass         pass         largest skew 0 in both
No part of P at its limit           pass         pass         largest part 64.8 and 16.0, limit 128
Diagonal positive                   pass         pass         smallest P_ii 0.563 and 0.024
Skipped snapshots keep P            pass         pass         flags 8 in snapshots 10 to 12
w error below -30 dB                pass         fail         -34.9 dB and -29.0 dB at snapshot 23
tau within 4 LSB of 1054.7          pass         fail         1051 and 1029 at snapshot 23
=================================== ============ ============ ==========================================

Over 60 snapshots the delay check fails at both m (tau 1070 and 1030), and
the w error ends at -36.7 dB and -30.4 dB. The trajectories of the
60-snapshot run are given below, with the w error against the known
coefficients and tau after the snapshot. The first 24 snapshots are
those of the 24-snapshot run.

======== ======= ============= ======= ==============
Snapshot tau m6  w err m6 (dB) tau m12 w err m12 (dB)
======== ======= ============= ======= ==============
0        1004    -22.2         1000    -16.5
1        1021    -25.2         1023    -20.0
2        1025    -26.9         1023    -22.0
5        1029    -29.0         1025    -25.4
10       1035    -30.9         1022    -27.8
20       1046    -35.6         1024    -29.0
30       1057    -38.1         1029    -29.4
40       1064    -43.5         1032    -29.8
50       1067    -39.5         1031    -30.1
59       1070    -36.7         1030    -30.4
======== ======= ============= ======= ==============

P stays Hermitian, bounded and positive definite, and w converges while the
delay is right. The delay does not converge reliably. At m = 6 tau reaches
the target in snapshot 28 and then keeps rising by about 0.4 LSB per
snapshot, to 1070 (15 LSB past) at snapshot 59, while the w error worsens
from -43.5 dB to -36.7 dB. At m = 12 tau stays near 1030, 25 LSB short, and
the w error settles at -30 dB. The hold flag engaged in 17 updates at m = 6
(cube directions near half scale) and never at m = 12.

The Newton step itself is accurate when w is held at the true coefficients
(``--study gradient``), as the table below shows. Its zero lies 3.4 LSB
above the true delay, which is the bias of the cubic interpolator at this
bandwidth.

====== =========== =========== =====
tau    tau - true  1024 G / C  step
====== =========== =========== =====
1006   -48.7       51.1        51
1038   -16.7       20.2        20
1054   -0.7        4.0         4
1070   15.3        -12.2       -12
1102   47.3        -44.1       -44
====== =========== =========== =====

The weakness therefore comes from the adaptation. The three peaking taps
(phi6 to phi11) can represent part of a fractional delay, so w absorbs a
delay error within each snapshot and the residual gradient is small and
biased. The first snapshot after a restart also steps with w still
converging from zero, which moved tau by -20 and -24 LSB above. The first
two steps from a restart against the offset of the true delay
(``--study offsets``, seed 501) are given below. A delay that is larger
than tau is absorbed most easily, and the step clamps at +64 only for a
delay 2.6 samples above INIT_DELAY, which case ``clamp_pos`` uses.

================ ============ ====== ====== ======
Offset (samples) Offset (LSB) Step 0 Step 1 tau
================ ============ ====== ====== ======
-0.4             -409.6       -64    -64    896
-0.1             -102.4       -25    -12    987
+0.1             102.4        2      3      1029
+0.4             409.6        2      -9     1017
+1.0             1024.0       -11    4      1017
+2.6             2662.4       64     64     1152
================ ============ ====== ====== ======

3. Idle peaking drive
=====================

With the peaking drive at zero for six snapshots at m = 6, the table below
compares the energy gate at its reset value with the gate switched off
(ENERGY_MIN = 0).

========== ============ ================= ==================== ================
ENERGY_MIN Idle flags   max P_ii (6..11)  Newton step          w err after (dB)
========== ============ ================= ==================== ================
0x400      8 (skipped)  31.35, unchanged  not taken, skipped   -41.5
0x0        5 (hold)     64.70 to 64.41    not taken, flat      -43.0
========== ============ ================= ==================== ================

Without the gate, the peaking block grows until the hold flag stops it at
half scale, and C is 0, so the curvature floor keeps tau. Both protections
behind the gate hold in this run, and the estimator recovers within two
snapshots in either setting.

4. Single tone and the hold flag
================================

Both drives carried one unmodulated tone (0.0625 cycles per sample) at
m = 6 for 8 snapshots. The table below gives the largest diagonal entry.

======== ===================== ===================== ==========================
Snapshot hold flag off         hold flag on          hold updates, flag on
======== ===================== ===================== ==========================
0        117.797               64.759                39
1        -128.000              64.759                166
7        -128.000              64.759                928
======== ===================== ===================== ==========================

Without the hold flag the unexcited directions grow by 1/lambda at every
update. A part of P reaches its limit in snapshot 1, at the update of
n = 48, and every diagonal entry then sits at the negative limit, so P is
no longer positive definite. With the flag, P stays at 64.76 and stays
Hermitian, and the flag stays set from snapshot 1 on.

5. Guard bits after a drive drop
================================

At m = 12 a drive of 0.5 rms ran for 10 snapshots (seed 301), which pulls
P_00 down to 0.016, about 1,000 LSB of the 24-bit lane operand. The drive
then dropped by 20 dB for 40 snapshots, with the Newton step off
(CURV_FLOOR = 0xFFFFFF) so that both variants see the same terms. The
table below compares P_00 and the mean gain |k| with a floating-point RLS
on the same terms.

======== ========== =========== =========== ================ ================
Snapshot P_00 ideal P_00 32-bit P_00 24-bit |k|/ideal 32-bit |k|/ideal 24-bit
======== ========== =========== =========== ================ ================
9        0.015752   0.015752    0.014343    1.000            0.957
10       0.016180   0.016180    0.014343    1.000            0.934
24       0.023407   0.023404    0.014343    1.000            0.655
49       0.042243   0.042231    0.014343    1.000            0.372
======== ========== =========== =========== ================ ================

With 24-bit parts only, the growth of p / 4096 LSB per update is rounded
away, so P_00 stays at 0.014343 from snapshot 9 on and the gain falls to
0.37 of the ideal. With the 32-bit parts P follows the ideal to within
0.03% and the gain ratio is 1.000.

6. Mirrored update
==================

The update was run with all 144 entries computed on their own
(seed 401, Newton step off, 40 snapshots at m = 6 and 100 at m = 10). The
table below gives the largest difference between P_ij and conj(P_ji), the
largest part and the w error.

=============== ================ ============= ============= ==============
Variant         Snapshot         max skew      max part      w err (dB)
=============== ================ ============= ============= ==============
m = 6 mirrored  39               0             35.832        -57.2
m = 6 separate  2                0.0677        45.677        -52.2
m = 6 separate  4                256.0         128.000       +34.0
m = 10 mirrored 99               0             1.517         -71.5
m = 10 separate 42               0.0295        1.354         -69.7
m = 10 separate 48               256.0         128.000       +33.9
=============== ================ ============= ============= ==============

Without mirroring the skew grows by 1/lambda per update and P reaches its
limit in snapshot 3 at m = 6 and in snapshot 44 at m = 10, after which w is
lost (+34 dB). The mirrored update keeps the skew at exactly 0 in both.

7. Not covered
==============

The runs use one drive bandwidth, one set of coefficients and one seed per
study. The delay results of section 2 were not repeated over seeds or
bandwidths, and the interaction of tau with the peaking taps was not
studied further. The ring, the capture marks and the DFE handshake are not
part of the model, and no RTL was compared in these runs.

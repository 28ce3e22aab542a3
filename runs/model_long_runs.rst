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
The two runs of sections 2 to 6 were made with 2 threads and the commands
below, from the top of the checkout. Section 7 gives its own commands.

.. code-block:: sh

    python3 model/run_long.py --out build/model/long_runs.txt
    python3 model/run_long.py --study convergence --snapshots 60 --out build/model/long_convergence60.txt

The first command runs every study with seed 101 (each study adds its own
offset to the seed, as printed in its report) and took 41 s. The second
repeats the convergence study over 60 snapshots and took 9 s. Both exit
with 1. The figures below are those of the arithmetic of commit 37688c7,
with the leak of one row of P per update (runs long-2 and long-3; runs,
estimator update mend and layout, section 5). The first command fails the
delay check at both m and the coefficient check at m = 12, and the second
fails the delay checks at both m. Every other check passes. On the
arithmetic before the leak the first command passed the delay check at
m = 6 (tau 1051 at snapshot 23, against 1050 now). Sections 3 to 7 give
the figures of the arithmetic of e8ac21c, before the leak. In long-2 their
checks pass as before (the tone keeps P below its limit, largest part
65.014 of 128; the guard bits let P climb and track the ideal gain, ratio
0.999; mirrored P stays Hermitian at m = 6 and 10), and their tables were
not compared figure by figure.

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
No part of P at its limit           pass         pass         largest part 53.4 and 16.0, limit 128
Diagonal positive                   pass         pass         smallest P_ii 0.550 and 0.024
Skipped snapshots keep P            pass         pass         flags 8 in snapshots 10 to 12
w error below -30 dB                pass         fail         -34.8 dB and -29.0 dB at snapshot 23
tau within 4 LSB of 1054.7          fail         fail         1050 and 1029 at snapshot 23
=================================== ============ ============ ==========================================

Over 60 snapshots the delay check fails at both m (tau 1069 and 1029), and
the w error ends at -37.3 dB and -30.3 dB. The trajectories of the
60-snapshot run are given below, with the w error against the known
coefficients and tau after the snapshot. The first 24 snapshots are
those of the 24-snapshot run.

======== ======= ============= ======= ==============
Snapshot tau m6  w err m6 (dB) tau m12 w err m12 (dB)
======== ======= ============= ======= ==============
0        1004    -21.7         1000    -16.5
1        1021    -25.1         1023    -20.0
2        1025    -27.0         1023    -22.0
5        1028    -28.9         1025    -25.4
10       1034    -31.1         1022    -27.8
20       1045    -35.4         1024    -28.9
30       1056    -38.3         1028    -29.3
40       1063    -44.3         1031    -29.7
50       1066    -40.1         1030    -30.0
59       1069    -37.3         1029    -30.3
======== ======= ============= ======= ==============

P stays Hermitian, bounded and positive definite, and w converges while the
delay is right. The delay does not converge reliably. At m = 6 tau reaches
the target near snapshot 29 and then keeps rising by about 0.4 LSB per
snapshot, to 1069 (14 LSB past) at snapshot 59, while the w error worsens
from -44.3 dB to -37.3 dB. At m = 12 tau stays near 1029, 26 LSB short, and
the w error settles at -30 dB. No hold flag was set in any update at
either m (17 updates at m = 6 before the leak).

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
0x0        5 (hold)     64.92 to 65.01    not taken, flat      -43.0
========== ============ ================= ==================== ================

Without the gate, the peaking block grows until the hold flag stops it at
half scale, and C is 0, so the curvature floor keeps tau. Both protections
behind the gate hold in this run, and the estimator recovers within two
snapshots in either setting.

4. Single tone and the hold flags
=================================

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
no longer positive definite. With the flags, P stays at 64.76 and stays
Hermitian, and a flag is set from snapshot 1 on (hold updates count the
updates with any flag set).

5. Guard bits after a drive drop
================================

At m = 12 a drive of 0.5 rms ran for 10 snapshots (seed 301), which pulls
P_00 down to 0.016, about 1,000 LSB of the 24-bit lane operand. The drive
then dropped by 20 dB for 40 snapshots, with the Newton step off
(CURV_FLOOR = 0xFFFFFF) so that both variants see the same terms. The
table below compares P_00 and the mean gain magnitude k with a floating-point RLS
on the same terms.

======== ========== =========== =========== ================ ================
Snapshot P_00 ideal P_00 32-bit P_00 24-bit k/ideal 32-bit   k/ideal 24-bit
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

7. Delay convergence attempts
=============================

7.1 Grid
--------

The delay grid runs the estimator from a restart for 24 snapshots in 84
cases: seeds 101, 111 and 121, drive bandwidths of plus or minus 0.35 and
0.20 cycles per sample, m = 6 and 12, and true delays of -0.5, -0.25, -0.1,
0, +0.1, +0.25 and +0.5 sample from INIT_DELAY (1024). A case passes when
the final tau lies within 4 LSB of the true delay plus its bias, and the w
error is -30 dB or better. The bias is the zero of the Newton step with w
held at the true coefficients, summed over the first four snapshots. The
grid also prints the least-squares optimum, which is the tau at which a
floating-point fit of the 12 terms over the first four snapshots leaves the
least residual. The study exits with 1 when a case fails. The commands
below made every figure of this section, with three processes.

.. code-block:: sh

    python3 model/run_long.py --study delay_grid --out build/model_delay/final_default.txt
    python3 model/run_long.py --study delay_grid --delay-warmup 2 --out build/model_delay/final_warmup2.txt
    python3 model/run_long.py --study delay_grid --delay-residual 12 --out build/model_delay/final_residual12.txt
    python3 model/run_long.py --study delay_grid --delay-residual 6 --delay-warmup 2 \
        --out build/model_delay/final_residual6_warmup2.txt
    python3 model/run_long.py --study delay_optimum --out build/model_delay/final_optimum.txt

Each grid run took 58 s to 67 s and exited with 1. The optimum study took
14 s. The trials are fields of the model's ``Config`` (``delay_warmup`` and
``delay_residual``), and both are 0 in the design, so the design default is
unchanged and the cases in tests/cases still match.

7.2 Design default
------------------

The present model fails 79 of the 84 cases. Only offset 0 passes, in five
of the six cases at plus or minus 0.35, and none at 0.20. The summary below
gives the worst miss (tau - true - bias) and the worst miss without the
+0.5 sample offset, which section 7.3 treats on its own.

====== ==== ===== ========== ================= ====================
Band   m    Fails Worst miss Worst, to +0.25   Worst w err (dB)
====== ==== ===== ========== ================= ====================
0.35   6    18    -492.1     -142.6            -3.8
0.35   12   19    -507.1     -235.2            -4.5
0.20   6    21    -517.7     -253.9            -4.1
0.20   12   21    -517.7     +364.6            -4.1
====== ==== ===== ========== ================= ====================

The report closes with the lines below.

.. code-block:: text

    CHECK delay grid                         FAIL  79 of 84 cases fail, 58 s with 3 processes
    1 checks failed: delay grid

At +0.5 sample tau ends between 1018 and 1069, so it has hardly left
INIT_DELAY, and at +0.25 sample it covers at most 180 of the 256 LSB. At
0.20 and offset 0 the first steps move tau 17 to 38 LSB away from the true
delay, and it does not come back within the 24 snapshots.

7.3 Cause
---------

The optimum study fits the 12 terms in floating point on the model's own
integer terms and gives, for each seed, bandwidth and offset, the share of
C that the terms cannot absorb, the least-squares optimum and the w error of
the fit. The ranges below cover the three seeds and the six offsets other
than 0.

========================================= ================ ================
Figure                                    Band 0.35        Band 0.20
========================================= ================ ================
C outside the terms / C, at the true tau  0.044 to 0.439   0.011 to 0.038
Held-w zero - true (LSB)                  -11.7 to +11.2   -2.9 to +2.7
Least-squares optimum - true (LSB)        +17.3 to +145.0  +19.8 to +77.5
w error of the fit at the true tau (dB)   -17.6 to -31.9   -33.0 to -49.6
w error of the fit at the optimum (dB)    -12.6 to -26.0   -20.1 to -34.3
========================================= ================ ================

Three causes follow from these figures.

1. C counts the whole of D, but the peaking taps absorb all of a delay error
   except the share in the first row. A step of 1024 G / C is therefore
   2 to 90 times too short, and at 0.20 it rounds to 0 for errors of some
   tens of LSB. This is the stall at m = 12 (cause a).
2. The fit is best well above the true delay at every offset other than 0.
   The causal peaking taps correct the droop of the cubic interpolator,
   and the phase lead of that correction is taken up by a larger tau. A
   gradient formed with w adapted to the data is zero at this optimum, not
   at the held-w zero, whatever the curvature. The bias of the adapted
   estimator is therefore 17 to 145 LSB, against the 3.4 LSB of the held
   step (cause c). The drift past the target at m = 6 in section 2 goes in
   the same direction. Even with tau exactly right, the fitted w misses
   -30 dB at 13 of the 18 offsets other than 0 at 0.35.
3. At +0.5 sample the residual has a local minimum at the integer delay
   1024, where the interpolator is exact and the taps represent the half
   sample. The table below (seed 101) gives the residual energy against tau.
   At 0.35 it rises to a ridge at 1280, and at 0.20 it is flat from 1024 to
   1152, so a clamped step from INIT_DELAY stays near 1024.

====== ======== ======== ======== ======== ======== ======== ========
Band   1024     1088     1152     1280     1408     1536     1648
====== ======== ======== ======== ======== ======== ======== ========
0.35   1.08e-01 1.13e-01 1.20e-01 1.27e-01 1.03e-01 4.31e-02 8.82e-03
0.20   3.44e-03 3.46e-03 3.37e-03 2.79e-03 1.62e-03 3.30e-04 2.08e-04
====== ======== ======== ======== ======== ======== ======== ========

The first steps after a restart (cause b) matter only at offset 0.

7.4 Attempt 1: Newton step held after a restart
-----------------------------------------------

The first two steps after a restart are taken while w is still converging
from zero, and section 7.2 shows them pushing tau away at offset 0. With
``delay_warmup = 2`` a counter, cleared by a restart, counts the adapted
snapshots up to 2. While it is below 2 the STEP state keeps tau and sets
neither the stepped flag nor STATUS.flat. G and C are accumulated as
before. The cost in the RTL is a 2-bit counter in the sequencer.

The grid fails 75 of 84 cases. Offset 0 now passes in 9 of 12 cases, and
misses by 6 to 8 LSB at 0.20 and m = 12. Every other offset fails as
before, because the step is still too short.

7.5 Attempt 2: derivative less its fit on the terms
---------------------------------------------------

The curvature of the cost with w re-fitted is the energy of the part of D
that the terms cannot represent (cause 1). The RLS gain k already solves
the fit of any signal on the 12 terms, so a second coefficient vector v
fits D with the same gain, and G and C use the remainder. With
``delay_residual = 12`` the update changes as follows.

* v holds 12 complex entries of 24-bit parts in Q4.20, cleared with w at a
  restart.
* Step 2 forms D as before and subtracts sum over k of conj(v_k) phi_k,
  both exact at LSB 2^-35, then rounds the remainder to D24 and D16 as
  before. G and C accumulate these.
* Step 10 also sets v_i = sat24(v_i + rnd(k_i conj(D16), 11)), with the
  same k as w and the D16 of the same update.

The Newton step, its clamp and its rounding are unchanged. The RTL needs
12 more complex 16x24 products per update for the fit, 12 more 24x16
products for the update of v, and 576 bits of state.

The grid fails 73 of 84 cases. At m = 6 tau now converges, and ends within
5.4 LSB of the least-squares optimum at every offset from -0.5 to +0.25 in
both bands. That optimum lies 17 to 145 LSB above the true delay, so these
cases miss the criterion by about as much. At m = 12 the fit v averages
over about 32 snapshots (2^12 updates) and lags tau, which is still up to
203 LSB from the optimum after 24 snapshots. At +0.5 tau ends between 1009
and 1087.

7.6 Attempt 3: fit on the peaking terms, step held after a restart
------------------------------------------------------------------

The derivative terms come from the peaking drive alone, which is
independent of the main drive, so the main terms take almost no part in
the fit of D. With ``delay_residual = 6`` v has only the entries 6 to 11
and the fit and its update use only those terms, which halves the added
products. ``delay_warmup = 2`` keeps the first steps off a fit that starts
from zero.

The grid fails 72 of 84 cases. At m = 6 tau ends within 1 LSB of attempt 2
at every offset to +0.25, and at m = 12 the worst distance from the
optimum is 256 LSB.
The one pass off offset 0 (seed 111, 0.35, m = 12, +0.1) is tau passing
the target on its way to the optimum.

7.7 Summary
-----------

The table below gives the failed cases of each run and the worst miss
without the +0.5 sample offset, as m = 6 / m = 12.

================ ===== =================== =================== ========================
Run              Fails Worst, band 0.35    Worst, band 0.20    Worst to LS optimum, m6
================ ===== =================== =================== ========================
Design default   79    -142.6 / -235.2     -253.9 / +364.6     -305.2
Attempt 1        75    -155.6 / -242.2     +250.6 / +401.6     -297.6
Attempt 2        73    +134.8 / +115.5     +78.1 / -142.7      +5.4
Attempt 3        72    +133.8 / -122.2     +77.1 / +135.6      +5.4
================ ===== =================== =================== ========================

None of the three attempts passes the grid. Attempt 2 and attempt 3 make
the step converge at m = 6, but to the least-squares optimum of the
model's own terms, which the criterion does not accept. The held-w zero is
not a point at which any step on the residual of the adapted w comes to
rest, so no choice of curvature or counter within the method reaches it.
The grid could pass only against the least-squares optimum, or with an
interpolator whose error lies below the receiver noise at these bandwidths.
Neither was tried.

8. Not covered
==============

The runs of sections 2 to 6 use one drive bandwidth, one set of
coefficients and one seed per study. The delay grid of section 7 uses
three seeds and two bandwidths but one set of coefficients, one drive level
and INIT_DELAY at its reset value. No snapshot of the grid is skipped, and
the trials were not combined with idle peaking drives or restarts in
mid-run. The ring, the capture marks and the DFE handshake are not part of
the model, and no RTL was compared in these runs.

.. ============================================================================
.. spec.rst -- LAMBALLE-DME block specification
.. ============================================================================

==========================
LAMBALLE-DME Specification
==========================

1. Design
=========

LAMBALLE-DME estimates the branch delay and the memory-polynomial mismatch of
a dual-input Doherty power amplifier. It captures aligned 1,024-sample
snapshots of the main drive, the peaking drive and the observation receiver.
A complex recursive least-squares (RLS) estimator of 12 memory-polynomial
terms then runs over every eighth sample, and one clamped Newton step per
snapshot refines the fractional delay of the peaking branch. After each
adapted snapshot the 12 coefficients and the new delay are written to the
digital front-end (DFE).

The block is one flat partition, ``lamballe_dme``, closed in ASAP7 at
1.0 GHz. It holds three capture SRAMs (``fakeram_256x128``) and two matrix
register files (``fakeregfile_128x64``). The DFE applies the estimates. Four
instances in the SoC each serve four chains in turn, and software switches
the chain through the configuration ring.

Ports, registers and the outcome of colliding requests are given in the
interface document (LAMBALLE-DME Interface). This document gives the
function, the arithmetic, the schedule and the physical plan.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed below.

========== ========== ============================================================
Clock      Frequency  Use
========== ========== ============================================================
core_clk   1.0 GHz    capture, estimator, registers, DFE outputs
ring_clk   100 MHz    configuration ring node, asynchronous to ``core_clk``
========== ========== ============================================================

Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 30 ps setup and 8 ps hold uncertainty and 5% derate on every cell and
net. The SRAM macros have typical views only, so their arcs carry a 10%
derate and every figure that rests on them is an estimate.

2.2 Modes
---------

In ``func`` both clocks run at their own rate and ``scan_en`` and
``test_mode`` are 0. In ``shift`` the tester drives both clock pins from one
100 MHz source, so the two clocks are timed in phase, and ``scan_en`` and
``test_mode`` are 1. Eight scan chains run from ``scan_in[c]`` to
``scan_out[c]``. Chain 7 starts with the ``ring_clk`` flops and enters the
``core_clk`` flops through one lockup latch.

2.3 Reset synchronizers
-----------------------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each passes a reset synchronizer of four stages in its own
domain. The first two stages are cleared asynchronously and release on the
clock. The last two stages have no asynchronous clear, so their output
changes only on a clock edge in both directions. Every synchronous reset,
every clock-gate enable and the core-ready level are taken from the fourth
stage. All registers of a domain therefore enter and leave reset on the same
edge, whatever the phase of the pin. With ``test_mode`` at 1 the
synchronizer output follows the reset pin directly, so that the tester
controls the reset. Every other register has a synchronous reset, because
the ASAP7 scan flip-flops have no asynchronous clear.

2.4 Reset of one domain alone
-----------------------------

A core reset clears every ``core_clk`` register to the value listed in the
interface document. The stream ``tready`` outputs and ``m_coef_valid`` fall
while the core is in reset, and ``m_delay_valid`` stays low. The capture in
progress, the adaptation and any pending coefficient writes are discarded,
and the configuration registers return to their defaults. The core-ready
level to the ring node falls, so the node rejects frames and withdraws a
request in flight (section 8.4). The matrix banks have no reset, so when the
reset ends the restart sequence of section 5.3 runs before the estimator can
be armed.

A ring reset clears every ``ring_clk`` register, the dropped flag among
them. The node drops any frame in
progress and then discards bytes until it has sampled the input strobe low
once after the reset (section 8.2). A request in flight to the core is
withdrawn. The core side sees the request fall, lowers its acknowledge and
applies nothing that it had not already applied. The estimator, its
registers and the DFE outputs are not affected.

2.5 Minimum reset lengths
-------------------------

A core reset must reach every core register, open every clock gate for at
least one edge, and be seen by the ring node. The synchronizer passes the
assertion to its output in at most 2 ``core_clk`` edges, the registers need
one more edge, and the clock gates open one edge before that, which gives
4 ns. The core-ready level crosses to the ring domain through a two-flop
synchronizer. To be sampled low on at least two ``ring_clk`` edges it must
stay low for three ring periods plus the 4 ns above. ``core_rst_n`` must
therefore be held low for at least 34 ns, and 40 ns is specified.

A ring reset must reach every ring register and withdraw a request in flight.
The synchronizer passes the assertion in at most 2 ``ring_clk`` edges, and the
registers need one more. A pin asserted just after an edge sees its third
edge 30 ns later, plus setup. ``ring_rst_n`` must therefore be held low for
at least 4 ``ring_clk`` periods, 40 ns. The core side clears its
acknowledge within 3 ``core_clk`` cycles of the request falling, which the
40 ns cover.

================ =========== =================================================
Reset            Minimum     Set by
================ =========== =================================================
core_rst_n       40 ns       3 ring periods for the ready level, 4 core cycles
ring_rst_n       40 ns       4 ring periods for the synchronizer and the logic
================ =========== =================================================

3. Data flow and units
======================

The streams enter on the south edge and are written into the capture banks.
During adaptation the basis generator reads the banks, delays the peaking
drive and forms the terms. The MAC lanes run the two matrix passes against
the matrix banks, and the gain unit forms the gain and the coefficient
update. The delay unit accumulates its gradient beside the passes. The DFE
output unit sends the results from its own copy. The units are listed below,
one module each.

=================== ===============================================================
Module              Function
=================== ===============================================================
dme_capture         three channels, mark alignment, packing, energy sums
dme_sram_capture    wrapper of one ``fakeram_256x128``
dme_basis           snapshot reads, the 12 terms and the 6 derivative terms
dme_farrow          cubic Lagrange interpolator in Farrow form and its derivative
dme_lane            complex 24x16 multiply-accumulate, ``LANES`` instances
dme_matrix          the two matrix banks, address sequencing, write buffers
dme_sram_matrix     wrapper of one ``fakeregfile_128x64``
dme_gain            normalizer, gain vector, a priori error, coefficient update
dme_recip           24-bit reciprocal with a shift exponent
dme_delay           gradient, curvature, clamped Newton step, branch delay
dme_sequencer       snapshot states, update steps, restart, halt
dme_dfe_out         coefficient writes and delay strobe from an own copy
dme_ring_node       ring protocol, hop addressing, the register handshake
dme_regs            configuration and status registers
dme_clock_gate      wrapper of ``ICGx1_ASAP7_75t_R``
dme_sync            two-flop synchronizer
dme_reset_sync      four-stage reset synchronizer
=================== ===============================================================

The block is planned at about 48,000 cells. The present RTL synthesizes to
111,140 cells at two lanes and misses the plan, which stays open. Two lanes
are built because one would take 265 cycles per update against the
200-cycle goal. The breakdown below is counted by the synthesis stage
before the floorplan removes ABC's buffers (``synth_cells_by_unit.txt`` of
run rel15-a). Each row counts the unit's own cells, without those of the
units below it.

=================================== ============= ======== ======
Instance                            Module        Cells    Flops
=================================== ============= ======== ======
u_sequencer.u_gain                  dme_gain      35,247   3,988
u_sequencer.g_lane[0].u_lane        dme_lane      22,277   1,728
u_sequencer.g_lane[1].u_lane        dme_lane      9,814    676
u_capture                           dme_capture   8,288    741
u_basis                             dme_basis     8,066    1,048
u_sequencer.u_matrix                dme_matrix    6,040    878
u_basis.u_farrow                    dme_farrow    5,624    470
u_sequencer.u_gain.u_recip          dme_recip     4,957    399
u_sequencer.u_delay                 dme_delay     4,089    301
u_dfe_out                           dme_dfe_out   3,316    607
u_sequencer                         dme_sequencer 1,952    146
u_regs                              dme_regs      774      111
u_ring_node                         dme_ring_node 436      79
others (wrappers, gates, sync)                    260      14
Total                                             111,140  11,186
=================================== ============= ======== ======

The flat netlist has 110,800 cells, since flattening merges a few constant
and equal cells across units. Lane 1 carries only the correlation datapath,
and lane 0 also the update pass with the leak's multiplier, so lane 0 is
the larger.

4. Arithmetic
=============

4.1 Notation
------------

All values are two's complement integers unless marked unsigned. A format
Qa.b has a integer bits, the sign included, and b fraction bits, so an
integer v stands for v * 2^-b. A complex value has a real and an imaginary
part of the same format, and every operation below is applied to each part.

Every narrowing rounds half up and then saturates. For an exact rational x
and a target LSB of 2^-b, the rounded integer is floor(x * 2^b + 1/2),
which is then limited to the range of the target width. ``rnd(v, k)`` is
floor((v + 2^(k-1)) / 2^k) for an integer v and k >= 1, and ``satN(v)``
limits v to [-2^(N-1), 2^(N-1) - 1]. Accumulators are wide enough that no
sum inside a pass can overflow, so the order of accumulation is free.

4.2 Formats
-----------

The formats are listed below.

=========================== ======== ============= ==========================================
Quantity                    Width    Format        Note
=========================== ======== ============= ==========================================
samples x, observation y    16       Q1.15         {Q, I} in each 32-bit transfer
basis terms phi, g          16       Q1.15
Farrow weights W, V         16       Q2.14
P entry as stored (P32)     32       Q8.24         exact Hermitian, 64-bit word
P entry in the lanes (P24)  24       Q8.16         rnd(P32, 8)
correlation pi              45       Q14.31        exact sum of 12 products
pi for the normalizer       29       Q13.16        rnd(pi, 15)
pi for the update (pi16)    16       block         sat16(rnd(pi, E)), one E per update
leak row u                  16       Q8.8          sat16(rnd(P24, 8)), row r of P
normalizer A                49       Q18.31        at least 2^30
reciprocal R                24       Q1.23         unsigned, [2^22, 2^23]
gain k                      24       Q8.16
coefficients w              24       Q4.20
a priori error e            16       Q1.15
delay derivative D24 / D16  24 / 16  Q4.20 / Q1.15
gradient G, curvature C     48       LSB 2^-35
energy sums                 42       LSB 2^-30     unsigned
branch delay tau            12       U2.10         unsigned, integer part 0 to 3
=========================== ======== ============= ==========================================

The 45-bit correlation accumulator follows the word-growth rule of the
reference documents (Doulos, FIR filter reference model; Low-pass FIR filter
for ECG denoising in VHDL): a 41-bit complex product part plus log2 of the
12 terms summed.

4.3 Farrow weights
------------------

The branch delay tau is split into an integer part d = tau[11:10] and a
fraction u = tau[9:0], with mu = u / 1024. It is constant over a snapshot, so
the four interpolation weights and the four derivative weights are computed
once, when adaptation starts. They are the cubic Lagrange weights on the
points t = -1, 0, 1, 2 and their derivatives in mu, scaled by 2^14 and
rounded half up. The numerators and denominators below are exact integers.

====== ================ ================================ ========= =====================================
Weight Sample           Numerator of W                   Denom.    Numerator of V (denominator)
====== ================ ================================ ========= =====================================
a      x[k - d + 1]     -u (u - 1024) (u - 2048)         393216    -(3u^2 - 6144u + 2097152)  (384)
b      x[k - d]         (u + 1024) (u - 1024) (u - 2048) 131072    3u^2 - 4096u - 1048576     (128)
c      x[k - d - 1]     -(u + 1024) u (u - 2048)         131072    -(3u^2 - 2048u - 2097152)  (128)
d      x[k - d - 2]     (u + 1024) u (u - 1024)          393216    3u^2 - 1048576             (384)
====== ================ ================================ ========= =====================================

Each weight is floor(N / Dn + 1/2) for numerator N and denominator Dn, and
fits 16 bits without saturation. For a sample index k, the interpolated
peaking sample and its derivative with respect to the delay are, for each
part,

    z[k]  = sat16(rnd(Wa x[k-d+1] + Wb x[k-d] + Wc x[k-d-1] + Wd x[k-d-2], 14))

    dz[k] = sat16(rnd(Va x[k-d+1] + Vb x[k-d] + Vc x[k-d-1] + Vd x[k-d-2], 14))

so z[k] approximates x(k - tau) and dz[k] its derivative in tau, per sample.

4.4 Basis terms
---------------

For a complex 16-bit value v, the cubic term is

    mag(v)  = min(65535, rnd(vr^2 + vi^2, 15))        (unsigned, Q1.16 scale 2^-15)

    cube(v) = sat16(rnd(vr * mag(v), 15)) + j sat16(rnd(vi * mag(v), 15))

and for the interpolated sample z with derivative dz, the derivative of
cube(z) in tau is formed from

    p = rnd(3 zr^2 + zi^2, 15),   q = rnd(2 zr zi, 15),   r = rnd(zr^2 + 3 zi^2, 15)

    dcube(z, dz) = sat16(rnd(p dzr + q dzi, 15)) + j sat16(rnd(q dzr + r dzi, 15))

which is 2 ``|z|^2`` dz + z^2 conj(dz) before rounding. The update at sample n
uses the terms below, where xm, xp and xo are the main, peaking and
observation snapshots.

====== =================== ====== ===================
Term   Value               Term   Value
====== =================== ====== ===================
phi0   xm[n]               phi6   z[n]
phi1   xm[n-1]             phi7   z[n-1]
phi2   xm[n-2]             phi8   z[n-2]
phi3   cube(xm[n])         phi9   cube(z[n])
phi4   cube(xm[n-1])       phi10  cube(z[n-1])
phi5   cube(xm[n-2])       phi11  cube(z[n-2])
====== =================== ====== ===================

The derivative terms are g0 = dz[n], g1 = dz[n-1], g2 = dz[n-2],
g3 = dcube(z[n], dz[n]), g4 = dcube(z[n-1], dz[n-1]) and
g5 = dcube(z[n-2], dz[n-2]). The observation is y = xo[n].

A snapshot runs 127 updates, at n = 8, 16, ... 1016. The reads of an update
then lie in samples n - d - 4 to n + 1, which is within 1 to 1,017 for every
d from 0 to 3, so no read wraps to the other end of the snapshot.

4.5 One update
--------------

An update takes the terms phi, g and y, the coefficients w, the matrix P,
the forgetting exponent m and one hold flag h_i for each term. Lambda is
1 - 2^-m. The update at sample n takes its leak from row r = (n/8 - 1)
mod 12, so the row steps through the 12 terms in turn. Products below are
exact, sums are exact, and only the marked narrowings round.

1. A priori error. s = sum over k of conj(w_k) phi_k, with LSB 2^-35.
   e = sat16(rnd(2^20 y - s, 20)).
2. Delay derivative. D = sum over k = 6..11 of conj(w_k) g_(k-6), with LSB
   2^-35. D24 = sat24(rnd(D, 15)) and D16 = sat16(rnd(D, 20)). Then
   G = G + e.re D24.re + e.im D24.im and C = C + D24.re D16.re + D24.im D16.im.
3. Correlation. pi_i = sum over j of P24_ij phi_j for i = 0..11, exact in 45
   bits, where P24 = rnd(P32, 8) for each part. The same pass keeps row r
   as u_j = sat16(rnd(P24_rj, 8)) for j = 0..11, in Q8.8.
4. Normalizer. pi29_i = rnd(pi_i, 15) for each part. A = L0 + sum over i of
   (phi_i.re pi29_i.re + phi_i.im pi29_i.im), with L0 = 2^31 - 2^(31-m).
   If A < 2^30 then A = 2^30.
5. Reciprocal. L is the bit length of A, so 2^(L-1) <= A < 2^L and
   31 <= L <= 48. Mn = rnd(A, L - 24). If Mn = 2^24 then Mn = 2^23 and
   L = L + 1. The seed index is i8 = floor(Mn / 2^15) - 256, and the seed is
   X0 = T[i8] * 2^14 with T[i] = floor(2^18 / (513 + 2i) + 1/2). Two Newton
   steps follow, each t = rnd(Mn X, 23), then X = rnd(X (2^24 - t), 23).
   R = min(2^23, max(2^22, X)). Then 1/alpha is R * 2^(9-L).
6. Block exponent. E is the least e >= 0 for which every part v of every
   pi_i lies in [-2^(15+e), 2^(15+e)). pi16_i = sat16(rnd(pi_i, E)), or pi_i
   itself when E = 0.
7. Gain. k_i = sat24(rnd(R pi16_i, L + 6 - E)) for each part. L + 6 - E is
   at least 8.
8. Leak shift. Bp is the bit length of P24_rr.re, or 0 when it is not
   positive. Bc is the largest bit length over the two parts v of pi_r,
   taken of v for v >= 0 and of -v - 1 for v < 0. The floor F is 8 when
   P24_rr.re >= 7 * 2^19 (56 in Q8.16), and m + 4 otherwise. Then
   sigma = max(F, Bp - 14, 2 Bc - 58), which lies in 8 to 30.
9. Update pass, for i = 0..11 and j = i..11. q = k_i conj(pi16_j), with LSB
   2^(E-47). Q = rnd(q, 23 - E), or q * 2^(E-23) when E >= 23.
   l = conj(u_i) u_j, with LSB 2^-16, and V = rnd(l, sigma - 8), or l when
   sigma = 8. X = P32_ij - Q - V.
   Y = X + rnd(X, m) + rnd(X, 2m) when neither h_i nor h_j is set, and
   Y = X when either is set. P32_ij becomes Y limited to
   [-(2^31 - 129), 2^31 - 129] in each part, with a zero imaginary part when
   i = j, and P32_ji becomes its conjugate.
10. Hold flags. h_i for the next update is set when the new diagonal entry
    has P32_ii.re > 2^30 (half scale), and cleared otherwise. STATUS.hold is
    1 while any h_i is set.
11. Coefficients. w_i = sat24(w_i + rnd(k_i conj(e), 11)).

Step 9 computes only the 78 entries with j >= i and writes the 66
off-diagonal results twice, so P stays exactly Hermitian in its 32-bit
parts. Rounding both halves on their own would let their difference grow by
1/lambda at every update. The symmetric limit keeps the conjugate in range.

The multiplication by 1/lambda is taken as 1 + 2^-m + 2^-2m, which differs
from 1/lambda by 2^-3m / (1 - 2^-m).

pi enters the normalizer without a limit. Every part of pi_i lies within
12 * 2 * 2^23 * 2^15, so pi29 fits 29 bits and A fits 49. A limited operand
would make A smaller than 2^31 (lambda + phi^H P phi), the gain would
overshoot, and P - k pi^H could lose positive definiteness for good. Since
P24 is rounded from P32, A can fall below 2^31 lambda by up to 7.1 * 10^6
(2^31 * 0.0033) with P positive definite, so the floor at 2^30 is not
reached then.

The leak bounds P along every direction, whatever the drives excite. With
rho = P e_r, the column of P whose conjugate u holds, and c = 2^-sigma,
step 9 forms P - k pi^H - c rho rho^H. In information form this adds at
least c along e_r + phi conj(pi_r) / lambda to the inverse of P, so once
every 12 updates each term's own direction gains information that the
forgetting then discounts like the data. P - k pi^H - c rho rho^H stays
positive definite while c (P_rr + |pi_r|^2 / lambda) < 1, and the second and
third terms of sigma keep that product below 1/2, which leaves the other
half for the rounding of u and V. The floor m + 4 scales the leak with
1 - lambda, so it weighs the same against the data at every m and is far
below what a driven term gathers. A direction that the drives hardly
excite, such as a cubic term of a backed-off drive, a peaking term of a
Doherty below its transition point, or any direction but the driven one
under a single tone, grows by 1/lambda at every update until its diagonal
entry reaches 56. The floor of 8 then removes an eighth or more of the
entry at every visit of its row, so it settles near half scale and its
flag is set only now and then (0.7 of the 12 flags on average under a
backed-off drive). Under a tone no flag is set, every entry is forgotten,
and a change of the amplifier is followed at the rate that lambda gives.

The hold flags remain as the limit of each term near half scale. Once a
diagonal entry passes 2^30, its row and column are not forgotten in the
next update, and the data and the leak can only lower the entry, so no
diagonal entry passes 2^30 (1 + 2^-m + 2^-2m) for the smallest m used since
the restart, at most 2^30 (1 + 2^-6 + 2^-12), and every entry stays below
full scale. With no flag set, step 9 divides P - k pi^H - c rho rho^H by
lambda. With flags set, it adds (1/lambda - 1) times the block of that
matrix whose rows and columns have clear flags, which is positive
semidefinite, so P stays positive definite.

The 8 fraction bits below the lane operand keep the forgetting factor in
effect at m = 12. An entry of p LSB of P24 grows by p / 4096 per update,
which is below half an LSB for p < 2048, so without them the rounding would
cancel the growth and the gain would stop tracking a falling drive.

4.6 Snapshot results
--------------------

The capture channels sum I^2 + Q^2 of the main and the peaking snapshot over
all 1,024 samples, exactly, with LSB 2^-30. A snapshot is adapted only if
both sums are at least ENERGY_MIN * 2^17. A snapshot that is not adapted
changes nothing (P, w, tau, the hold flags and STATUS.flat keep their
values), sends
nothing and sets STATUS.skipped, which the next snapshot that passes the
energy check clears.

G and C are cleared when the adaptation of a snapshot starts. After the 127
updates of an adapted snapshot the delay unit takes one Newton step if
C > 0 and C >= CURV_FLOOR * 2^16, even when the step comes out as 0:

    step = floor((2048 G + C) / (2 C))  limited to [-64, 64]

    tau  = tau + step  limited to [0, 4095]

which is 1024 G / C rounded half up and clamped to plus or minus 1/16
sample. Otherwise tau is kept and STATUS.flat is set. The 12 coefficients and
tau are then handed to the DFE output unit.

4.7 Restart
-----------

A restart loads P = 2^s I, with P32_ii = 2^(24+s), clears w, loads tau from
INIT_DELAY and clears the hold flags. They otherwise carry from update to
update and across snapshots, skipped ones included. A restart leaves STATUS.skipped,
STATUS.flat and the snapshot count as they are. The exponent s is RESTART_EXP taken as a signed
4-bit value and limited to at most 6, so the restart value is at most half
scale and the flags stay clear after it. The forgetting exponent m is LAMBDA_EXP
limited to [6, 12].

5. Snapshot sequence
====================

5.1 States
----------

The sequencer states are listed below. STATUS.state reads the code.

===== ========= ==================================================================
Code  State     Action
===== ========= ==================================================================
0     IDLE      halted (CONTROL.enable is 0)
1     RESTART   72 write cycles on each matrix bank
2     ARMED     waits for a main mark
3     CAPTURE   the three channels fill their banks
4     ADAPT     127 updates
5     STEP      Newton step of the delay unit
6     OUTPUT    waits until the DFE output unit is idle, then hands over
===== ========= ==================================================================

While CONTROL.enable is 1 the sequencer runs ARMED, CAPTURE, ADAPT, STEP and
OUTPUT in a loop, and a skipped snapshot goes from CAPTURE to ARMED. After
the hand-over it arms again at once, while the DFE output unit sends, and a
main mark on the first edge at which ``m_coef_valid`` is 1 for the new set,
or later, starts the next capture. After a skipped snapshot a main mark is
taken from the sixth cycle after the snapshot's last sample, and an earlier
mark is ignored.

5.2 Capture
-----------

An arm takes effect at the next main transfer with ``tuser`` at 1, at cycle
c0, and is ignored while a capture is armed or running. That transfer is sample 0 of the main snapshot. The peaking and
observation channels each start at their first transfer with ``tuser`` at 1
in cycles c0 to c0 + MARK_WINDOW, and that transfer is their sample 0. Marks
before c0 are ignored. If either channel has not started by cycle
c0 + MARK_WINDOW, the capture is aborted, nothing is kept, and the capture
arms again for the next main mark after that cycle. With MARK_WINDOW at 0
only a mark in cycle c0 itself is taken. Each channel then stores the next 1,024
transfers of its stream. A mark inside a channel's window is stored as an
ordinary sample. Samples outside a capture window are accepted and dropped.
Sample k is written to word k div 4 of the channel's bank, in bits
32 (k mod 4) + 31 to 32 (k mod 4). The capture ends when all three channels
hold 1,024 samples.

5.3 Restart and halt
--------------------

A restart runs when the core reset ends and when CONTROL.restart is written
with 1. It waits for the update in progress to finish its matrix writes,
abandons the snapshot in progress, loads the values of section 4.7 and then
arms again if CONTROL.enable is 1. The DFE output unit is not affected and
goes on sending from its own copy.

Writing CONTROL.enable with 0 halts the estimator. A capture in progress is
aborted at once. An adaptation stops once the update in progress has
finished all its effects (P, w, the hold flags, G and C), and its snapshot
is discarded
with no Newton step, no hand-over and no count. Without a restart, P, w and
the hold flags keep the updates that finished. A halt or restart during STEP lets the
step finish, so tau is updated, and drops the hand-over. In OUTPUT it drops
the pending hand-over. A restart request is held, and shown as STATUS
restart pending, until the sequencer can serve it. The DFE output
unit finishes what it was handed. STATUS.output_idle is 1 when the sequencer
is in IDLE and the DFE output unit has nothing left to send. To switch chains,
software clears enable, waits for output_idle, selects the next chain in the
DFE, and writes CONTROL with restart and enable both 1.

6. Update schedule
==================

6.1 Cycle budget
----------------

The matrix banks give one read and one write per cycle each. At two lanes the
correlation pass reads both banks at once, lane b taking the rows of bank b.
The update pass issues one entry per cycle and writes it through a short
buffer in front of each bank, since a mirrored pair whose rows have the same
parity lands in one bank. The table below gives the budget, counted from the
first correlation read to the last matrix write.

=================================================== ======== ======== ========
Step                                                1 lane   2 lanes  3 lanes
=================================================== ======== ======== ========
Correlation pass (144 reads)                        144      72       72
Lane drain (operand, multiply 3, accumulate, round) 6        6        6
Normalizer tail (multiply 4, accumulate, round)     6        6        6
Reciprocal (normalize, seed, two Newton steps 8, 2) 12       12       12
First gain entry (multiply 4, round)                5        5        5
Update pass (78 entries, one per cycle)             78       78       78
Write drain and sequencing                          4        4        4
Planned total                                       255      183      183
Limit                                               370      200      190
=================================================== ======== ======== ========

The RTL adds the update entry's own latency of 9 cycles and one write
register, and the pipelining for 1.0 GHz added four cycles to the
reciprocal. The testbench's workload run measures 194 cycles at two lanes
(``FIGURE update_cycles``, recorded in ``runs/``) and 265 at one lane, with
snapshots of 25,320 and 34,334 cycles.

The a priori error, the delay derivative and the normalizer products share
the gain unit's complex multiplier during the correlation pass, so they add
no cycles. The gain entries and the coefficient update follow the reciprocal
on the same multiplier and overlap the update pass. The basis generator forms
the next update's terms while the current one runs. The next correlation
pass starts at row 0 while the last writes drain. It reaches rows 10 and 11,
which hold the last writes, 49 cycles later at two lanes and 63 at
one, so no read meets an outstanding write to its address. The RTL asserts
this. The update pass runs on lane 0 alone, one entry per cycle in a fixed
order that lets each bank's write buffer hold a single entry, so lane 1
carries only the correlation datapath. The leak row's operands u are kept
by the matrix unit as the correlation pass reads row r, and lane 0 forms
conj(u_i) u_j on a second, 16-bit complex multiplier beside the first.

A third lane would need a third read port, since the two banks already bound
both passes, so ``LANES`` is built for 1 and 2, and 3 is rejected when the
design is elaborated. A snapshot at two lanes adapts in 127 updates of at
most 200 cycles, about 23,000 to 25,400 cycles.

6.2 Matrix layout
-----------------

Bank b holds the rows i with i mod 2 = b, entry (i, j) at word
12 (i div 2) + j. The 64-bit word holds P32.re in bits 63 to 32 and P32.im
in bits 31 to 0. Words 72 to 127 are not used.

7. DFE output
=============

At the hand-over the DFE output unit copies the 12 coefficients and tau.
It then sends coefficients 0 to 11 in order on ``m_coef_*`` with a
valid/ready handshake, one per cycle while ``m_coef_ready`` is 1. Once raised,
``m_coef_valid`` stays at 1 with the same index and data until the transfer,
and it falls only after coefficient 11 or in a core reset. In the cycle after
the transfer of coefficient 11 it raises ``m_delay_valid`` for one cycle with
``m_delay_value`` equal to the copied tau. ``m_delay_value`` then holds that
value. Because the unit sends from its own copy, a restart or a halt while
``m_coef_ready`` is held low changes neither the values sent nor the
handshake.

8. Configuration ring
=====================

8.1 Bytes and frames
--------------------

The ring is a daisy chain of nodes, one in each instance. Each byte on
``ring_in_data`` is qualified by ``ring_in_strobe``. A frame is a run of
bytes with the strobe at 1, and frames are separated by at least one cycle
with the strobe at 0. Every node forwards each byte to ``ring_out_*`` one
``ring_clk`` cycle later. Byte 0 of a frame is the hop count. Each node
forwards it decremented by one, modulo 256, and the node that receives 0 is
addressed.

========= ==================================================================================== =======
Command   Bytes                                                                                Length
========= ==================================================================================== =======
write     hop, 0x01, address, data[23:16], data[15:8], data[7:0]                               6
read      hop, 0x02, address, 4 turnaround bytes, status, data[23:16], data[15:8], data[7:0]   11
========= ==================================================================================== =======

A frame is applied only if its length matches its command, and a frame with
any other command byte is forwarded and ignored. The addressed node applies
a write when the strobe falls after the sixth byte. For a read, the master
sends any values in bytes 3 to 10, and the addressed node replaces bytes 7
to 10 with the status byte and the register's value as it forwards them.
Four turnaround bytes cover the request, the two-flop synchronizer into the
core, the register read and the acknowledge back. From the cycle in which
the address byte arrives, the request rises after 2 ring edges, the
acknowledge is through its synchronizer after 4 and the value is held after
5, so the data is ready one cycle before the status byte and two before the
first data byte. A read of the wrong length still reads the register, since
reads have no side effects, and replaces those of bytes 7 to 10 that it
has.

A write leaves its transfer pending for about 4 ring cycles after the
strobe falls. A frame to the same node must therefore follow a write frame
after at least 4 cycles with the strobe at 0, or it is rejected as in
section 8.4. A read of 5 bytes or more leaves nothing pending at the end of
its frame. After a read of 3 or 4 bytes, a frame to the same node must
follow after at least 3 or 2 cycles with the strobe at 0, or it is
rejected.

The status byte is listed below.

===== ============================================================
Bit   Meaning
===== ============================================================
7:4   0xA
3     0
2     a 6-byte write was rejected or withdrawn since the last read status
1     the core is ready
0     1 if the data bytes hold the register, 0 if each holds 0xEE
===== ============================================================

8.2 Frame errors
----------------

A node that leaves reset, or that sees the strobe fall before the end of a
frame whose command it knows, drops the rest of that frame. While dropping it
forwards nothing, holds ``ring_out_strobe`` at 0 and applies nothing. It
stops dropping once it has sampled ``ring_in_strobe`` at 0 on a ``ring_clk``
edge after its synchronizer releases, the fifth edge after ``ring_rst_n``
rises (the sixth if the pin rises within an edge's setup time). A frame that is in progress when a reset ends is therefore never
taken as a new one. A frame cut by a ring reset is forwarded as far
as it came, plus at most two bytes during the synchronizer's latency, so
downstream nodes see a short frame and apply nothing.

8.3 Register handshake
----------------------

A register access crosses to ``core_clk`` through a four-phase request and
acknowledge handshake. The ring side holds the write flag, address and data
stable and raises its request. The core side synchronizes it in two flops,
performs the access once, loads the read data and raises its acknowledge,
which crosses back through two flops. The ring side then lowers the request,
and the core side lowers the acknowledge. Every crossing path is bounded to
one ``core_clk`` period.

8.4 Core not ready
------------------

The fourth stage of the core reset synchronizer crosses to the ring domain
as the core-ready level. While the core is not ready, or while a transfer is
pending, the node rejects frames. Whether a frame is rejected is
decided at its address byte, and a write is also dropped if the core stops
being ready before the frame ends. A rejected 6-byte write, or a write
request withdrawn before its acknowledge, sets the dropped flag, and the
flag is cleared when the status byte of a read is sent. A write of the
wrong length is ignored and sets no flag. A rejected read returns status
bit 0 at 0 and 0xEE in each of its three data bytes. Status bits 0 and 1
are taken when byte 7 is sent. When the ready level falls the ring side withdraws its request.
A transfer in flight is therefore either completed once or dropped, and
never applied twice.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of about 2:1 with the long edge south. At the RTL
freeze it is set so that the synthesized cells and the macros fill 54% of the
core. The first floorplan follows the data flow from west to east. The
capture banks stand as columns flush with the north edge and leave a strip
along the south edge. MAIN (mirrored, pins east) and PEAK (pins west) face
each other across one channel that holds both packers and the Farrow front
end. OBS (mirrored, pins east) faces the basis generator. The matrix banks
stand flush with the north edge further east and face each other across the
lanes. The gain, delay and output units sit south-east of them, near their
pins. Routes across the capture banks use M5 to M7.

The RTL was frozen at commit d9ce873. The update arithmetic changed twice
after the freeze (design review DR-20, DR-21 and DR-23) within the same
outline, which the present design fills to 58.7% at the floorplan
(13,640.4 um2 of standard cells). The floorplan stage and its check take a
starting utilization from 53% to 60%, which keeps ten points for the tree
and the timing repair under the placed bound of 70%. At the
freeze the synthesized standard cells take
12,190.3 um2 (ABC's buffers removed) and the five macros 4,775.2 um2, so a
starting utilization of 54% needs a core of 31,417.7 um2. The outline
below rounds that to whole rows and sites at an aspect ratio of 2:1, inside
a 2.16 um margin on every side.

========== ============ ============= ==============
Outline    Width (um)   Height (um)   Area (um2)
========== ============ ============= ==============
Core       250.56       125.28        31,390.2
Die        254.88       129.60        33,032.4
========== ============ ============= ==============

The core holds the frozen design at 54.0%. Any later change to the RTL needs
a reason from a report, a review or a failing test.

9.2 Pins
--------

The south edge carries the wide interfaces in the DFE's port order, and the
capture banks take the same order from west to east. The order is kept in
the DFE port list of the flow.

====== =================================================================
Edge   Pins, in order
====== =================================================================
South  s_main_*, s_peak_*, s_obs_*, core_clk, core_rst_n, m_coef_*, m_delay_*
West   ring_*, ring_clk, ring_rst_n
East   scan_en, test_mode, scan_in, scan_out
====== =================================================================

9.3 Power and clocks
--------------------

The grid uses the M1 and M2 rails, straps on M5, M6 and M7, and straps on M8
and M9 at the top's pitch, which carry the block's power pins. The M5 and
M7 straps take the widths of the kit's wide power vias (0.216 um and
0.288 um), so that each via bar spans its strap, and the M8 and M9 pairs
stand 1.0 um apart. Over the memories the core straps stop at the halo and
24 nm M5 straps, one V4 cut wide, reach the memories' M4 supply pins.
Signals are routed on M2 to M7, and M1 holds only the cells' own shapes and
the rails. Static drop is judged at 3% per rail, with 2 mW for each capture
bank and 1.5 mW for each matrix bank.

The ``core_clk`` tree starts at its south-edge pin. The SRAM clock pins are
hung on the register tree after it is built. Unit clock gates (ICGx1, test
enable from ``test_mode`` or ``scan_en``) sit on the capture channels, the
basis generator, the lanes, the gain unit and the delay unit, and each
gate's enable includes its domain's reset. The ``ring_clk`` tree stays near
the west edge.

The builder balances each gate's subtree to its own leaves only, which left
the basis generator's branch one stage short of the others. After the tree
is built, a gate whose registers are clocked more than 10 ps before the
latest branch gets a delay buffer ahead of its clock pin, sized by
measurement. A tree buffer whose net reaches a sink with more than 130 ps
of estimated slew at SS gets a second buffer of its size. The sinks are
halved along the longer side of their bounding box, and each half is
driven from its centre, so that no branch clocks its far registers late.
The tree stage estimates the clock wires before they are routed, so the
ECO fix stage applies the same rule again on the extracted routed wires:
each clock net driven by a tree buffer whose loads see more than 130 ps of
slew at SS or FF has its loads halved in the same way, and the farther half
moves to a new buffer of the driver's size, fed from the driver's input,
so that every leaf keeps its depth in the tree. The split nets are routed
again, and the second ECO fix round times them on their own extraction.
The scan chains are stitched within clock branches, so that a
shift hop crosses between branches only where a chain must change branch.

The skew budget applies to pairs of ``core_clk`` registers joined by a
timing path, as the capture clock arrival minus the launch clock arrival
in either direction. It is measured over the four worst setup and the four
worst hold paths into every ``core_clk`` endpoint. The tree may take 8% of the period at SS, which
leaves 890 ps of the 1,000 ps period for the register, the logic and the
30 ps setup uncertainty. The skew of a tree scales with its insertion delay,
which at FF is 0.56 of that at SS (199 ps against 356 ps in run
signoff-1), so the budget at FF is 45 ps. A direct register-to-register hop
at FF stands 22 ps of skew without hold buffers (35.7 ps of clock to output
against 5.3 ps of hold time and the 8 ps hold uncertainty), so hold repair
covers the rest.

====== ============= =========================================
Corner Budget (ps)   Measured on the final layout by
====== ============= =========================================
SS     80            ``flow/clock_skew.tcl``, in ``make signoff``
FF     45            ``flow/clock_skew.tcl``, in ``make signoff``
====== ============= =========================================

Registers and clock buffers are RVT. Synthesis maps to RVT and LVT, and
repair may use SLVT. The leakage-recovery step later brings SLVT to at most
28% of the cells and RVT to at least 35%.

9.4 Spare cells
---------------

The base layout holds spare cells, so that a late logic fix can be made in
metal alone once the top has taken the block. The spares are a reserve for
such an ECO and carry no function of the design. Every figure of the block
(cells, area, Vt mix, leakage) gives them apart from the design's own cells.

The spares stand in clusters, and each cluster holds one full set. The set
gives the gates that a fix of a few gates needs, a delay buffer for a hold
fix, and a two-bit register cleared by a synchronous condition. It has one
flop of each kind that the design uses, the scan flop (no reset) and the
set/reset flop. All spares are RVT, the lowest leakage of the three
flavours.

=========== ======================= ========== =======================================
Kind        Cell                    Per set    Inputs held (all low unless stated)
=========== ======================= ========== =======================================
inverter    INVx2                   1          A
buffer      BUFx4                   1          A
delay       HB4xp67                 1          A
NAND        NAND2x1, NAND3x1        1 each     all
NOR         NOR2x1, NOR3x1          1 each     all
AOI, OAI    AOI21x1, OAI21x1,       1 each     all
            AOI22x1, OAI22x1
XOR, XNOR   XOR2x1, XNOR2x1         1 each     all
flop        SDFHx1                  2          D, SI and SE low
reset flop  DFFASRHQNx1             1          D and RESETN low, SETN high
tie         TIEHIx1, TIELOx1        1 each     none (outputs for the fix)
=========== ======================= ========== =======================================

The drive follows from the reach below. An ECO gate drives at most 25 um of
wire (4.3 fF at the platform's 0.173 fF/um) and a few loads of about 0.9 fF,
so about 7 fF. At SS a NAND2x1 rises in about 55 ps into 7 fF, and the x1
gates allow 46 fF, so x1 serves every gate. The inverter is x2 and the
buffer x4, so that either can also drive a longer net or a group of loads.
The delay buffer adds about 36 ps at FF and 73 ps at SS, enough for a hold
miss of the size that a direct hop across two clock branches can show
(section 9.3), and a metal-only fix cannot add a cell.

The two-bit register takes one set. SDFHx1 has only the inverted output, so
each flop stores the complement. With n = NOR2(clr, rst), bit 1 takes D =
NAND2(d1, n) and bit 0 takes D = AOI21(d0, n) with its B input left on its
tie, so that each QN is d AND NOT clr AND NOT rst. The domain's synchronous
reset (section 2.3) is rst. The inverter, the buffer and the delay buffer
stay free.

Clusters stand on a lattice of rows 20.88 um apart (the core height in six
steps). Centres along a row are 35.79 um apart (twice the core width in
fourteen steps), and alternate rows are shifted by half that. Every point
of the core then lies within (17.90 + 20.88) / 2 = 19.39 um (Manhattan) of
a centre, and the lattice's outer rows and columns lie on the core's edges.
A cluster takes three rows, 0.81 um, and about 4.9 um along them. Its cells'
centres lie within 2.5 um of its centre, so one full set lies within 21.9
um of every point. The place of a cluster is the nearest to its lattice
point at which its three rows fit, whole groups stepping over a tap, within
one row segment. A lattice point on a macro or its halo moves to the nearest
rows beside it. A further cluster is then placed at any row point that is
still more than 23.5 um from a full set. The check samples the rows every
1 um along every fourth row, which can miss the worst point by 1.2 um, so
23.5 um keeps the reach within 25 um with 0.3 um to spare.

The release 1.3 floorplan gives 53 lattice clusters and one more in the
channel between the matrix banks at the north edge, 54 in all. A cluster
holds 18 spares and 17 ties, so the reserve is 1,890 cells and 192.9 um2,
1.5% of the 13,294 um2 of the design's own standard cells in release 1.2,
and 0.8% of the row area. The control units get no extra clusters, because
the uniform lattice already reaches them within 25 um and the site of a fix
is not known beforehand.

Every spare's inputs are held by a tie cell of its own, placed just west of
the spare, on a net named after the spare. The reset flop has a second,
high tie for its set pin. No input is tied to a rail, and every output is
left unconnected. To use a spare, an ECO cuts from the tie net only the
branches to the pins that it reconnects, joins those pins to the fix's nets
and the output to its loads. Pins that the fix leaves unused stay on the
tie at their held level, and a pin that needs the other level takes the
set's spare TIEHIx1 or TIELOx1. A tie with no pin left on it is retired. It
stays in place and drives nothing. Cutting one spare's tie net leaves every
other spare held.

The spare flops' clock pins are on the ``core_clk`` tree. Each is hung,
after the tree is built, on the nearest net of the tree that already
clocks registers, gated or not, as the SRAM clock pins are hung after the
build. A clock pin tied low would leave an unclocked register pin, which
the timing checks refuse (the placement stage stopped on 162 of them in
run spare-1). Given to the tree builder as sinks, the 162 pins reshaped the
ungated branch, and the DFE output queue's registers then reached 55.5 ps
of pair skew at FF against the 45 ps budget (run spare-5). Hung on the
ungated branch alone, the farthest lay 114 um from their leaf with about
210 ps of estimated clock slew (run spare-6). The nearest leaf of any
branch lies within a few microns, so each pin adds about 0.45 fF of pin
and a little wire to a leaf that the builder balanced without it. The
wires and pins take about 63 uW at 0.7 V and 1 GHz, and each spare flop
also spends its own internal energy at every clock edge. The sign-off's
power run of spare-5 gave 0.42 mW more clock power than release 1.2 on the
same workload (8.11 against 7.70 mW) with the pins given to the builder.
Hung after the build, as now, they cost 0.04 mW (7.74 mW in the sign-off
of release 1.3, run spare-8), and the pair skew is 47.9 ps at SS and 39.0
ps at FF, below release 1.2's 48.3 and 41.7 ps. A spare flop on a gated leaf is clocked only while that unit's
gate is open. A fix in ``core_clk`` uses a spare flop with
its clock as it stands where the leaf's gate suits it, so the flop's
arrival is the one that the sign-off measured. Otherwise the fix cuts the
clock pin from its leaf and joins it to a nearby leaf of the right branch. The ECO's sign-off times every new pair against the skew budget
of section 9.3 and the hold margin at SS and FF, and a hold miss takes the
delay buffer of a set in reach. A fix in ``ring_clk`` cuts the clock pin from its
leaf and joins it to a ``ring_clk`` leaf, which the ECO's own sign-off then
times. No spare is in a scan chain. The spare flops hold scan enable and scan
input low and drive nothing, and the chain trace and the flow's checks find
them by name and count them apart. A spare flop taken by an ECO stays out of
the chains.

The spares are placed in the placement stage, after global placement and
scan stitching and before port buffering, repair and legalization. After
stitching the chains are fixed, so no spare flop can join one. Before
legalization every other cell is still movable and is legalized around the
spares. Every spare and tie is placed FIRM. The gates, the ties and the tie
nets carry dont_touch. The spare flops are not marked dont_touch, because
the tree builder then stops (ODB-0370), but they are FIRM and their inputs
are dont_touch nets. No later stage sizes, buffers, moves, removes or swaps
a FIRM cell. The timing ECO locks only PLACED cells, the leakage ECO refuses
every cell named spare_* and swaps only LVT and SLVT cells, and fill takes
only empty sites. The spares are found by name. The cells are
spare_NN_KIND and their ties spare_NN_KIND_hold on the net
spare_NN_KIND_low. The reset flop's set pin has spare_NN_dffr_holdhi on
spare_NN_dffr_high. A net may not take a cell's name, because the written
netlist would then declare one name twice.

A metal-only ECO keeps the base, which is every cell with its placement and
its own layers up to and including M1, the power grid (M1 and M2 rails,
straps on M5 to M9, and their vias) and the block's pins. It may change the
signal wiring only, on V1 to V6 and M2 to M7. Since no signal is routed on
M1, a tie net runs from M2 up and can be cut there. The ECO's own sign-off
configuration keeps the base with a [frozen] table (base_layers,
placement, pins, pin_order and outline, with M1, V7, M8, V8 and M9 held
whole). The grid on M2 and M5 to M7 shares those layers with the fix's
signals, so it is held there by the sign-off's grid and IR checks, and by
an ECO script that touches signal nets only.

The spares add tie cells and set/reset flops to the layout, whose own
shapes give DRC markers in the classes that the sign-off sets aside for the
kit's cells (LIG.LISD.S.7 and V0.S.1 among them). Their count in release 1.3
is given in the run record.


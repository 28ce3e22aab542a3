.. ============================================================================
.. mutants.rst -- mutant runs and the survivors
.. ============================================================================

======================
Mutants and Survivors
======================

1. Runs
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bars are 26 and 14 caught. The runs below were made
with ``signoff run signoff/lamballe_dme.toml --only design,bench,mutants``
on a copy of the checkout, with every bench run passing unmutated.

========================================= =========== ============
RTL and bench                             All modules Control
========================================= =========== ============
first bench, RTL before the pipelining    26 of 30    17 of 20
pipelined RTL (d9ce873), first bench      26 of 30    17 of 20
pipelined RTL, bench with the new tests   28 of 30    17 of 20
same, with the bank collision check       28 of 30    17 of 20
func-3, bench with the restart arm probe  28 of 30    17 of 20
========================================= =========== ============

Run func-3 is ``make signoff-function`` at 12 threads on dce889d (the RTL
of 7277f05 with the bench of section 3): lock, design, bench (12 of 12
runs, 24.3 s of simulation), coverage (99.0% of lines, 98.8% of branches)
and mutants pass, with the survivors 13, 28, 96, 105 and 109 of the table
below.

Before the bench changed, ``signoff run --only design,bench`` on b42e7b6
(bench of 7277f05, run bench-5) passed both checks, 12 of 12 runs, the
bench check taking 50 s at 12 jobs. It gave the arm of an enable alone, 16
edges after the ring strobe falls, which func-3 repeats.

The pipelining moved one mutant of the draw into the lane's update tree, so
the survivor lists of the first two rows differ in one entry. The last row
was run with ``--only lock,design,bench,mutants`` on the working checkout,
after the matrix bank model gained its collision check. It draws the same
mutants and leaves the same five survivors.

2. Survivors
============

Each survivor was given a test where a port-level test can reach it. The
tests added are the ``peak_full`` case (a clipped peaking drive whose
interpolation passes full scale), the ``cube_cross`` case (a strong peaking
cube, so the cross product of the derivative cube carries the Newton step)
and a check of UPDATE_CYCLES after every snapshot against the measured
adaptation time. They catch the Farrow saturation constant and the inverted
``oldest`` pointer of the update counter. The survivors that remain are
listed below with the reason, which rests on reading the RTL and on the
bench runs, not on a proof, except for the lane mutant at the end.

================================================ =====================================================
Mutant                                           Reason no short test sees it
================================================ =====================================================
dme_dfe_out: out_idle stuck at 1 at the last     output_idle rises one cycle early, in the strobe
transfer                                         cycle, which a ring read cannot sample
dme_sequencer: corr_begin inverted in counting   the count of a slot restarts at its own start, so
                                                 the value moves only if updates start closer than
                                                 the schedule allows
lamballe_dme: reset term of lane 1's gate enable an active lane gets the edge on which its enable
                                                 falls with reset low, and an idle lane holds nothing
dme_delay: STEP_PREPARE match inverted           the remainder registers already hold their final
                                                 values in the idle cycles the mutant reloads
dme_lane:146 carry bit 28 of the update tree     equivalent at the ports for m from 6 to 12,
                                                 see below
================================================ =====================================================

The lane mutant drops the ``x & y`` term from bit 28 of the carry in the
first carry-save adder of the forgetting factor, whose inputs are the
difference ``x``, ``x >>> m`` and ``x >>> 2m``. The carry changes only when
bit 28 of the first two is set and bit 28 of the third is clear. Because
the sequencer limits m to 6 to 12, bit 28 of ``x >>> 2m`` is the sign of
``x``, so ``x`` must be positive with bit 28 + m set, which is at least
2^34. The sum is then far above the symmetric limit, and the entry is
written at the limit with or without the lost 2^29. No test can catch the
mutant, so none was added.

This was checked with a SAT proof (Yosys ``sat``) on a scratch copy of the
lane that carries both adders side by side. The last three update stages
start from a free state with the shift registers set for one m, and the two
entries are compared. No difference was found for m from 3 to 12, and a
counterexample was found for m of 1 and 2, which the limit excludes
(entry 0x879E0609 against 0x80000081 at m = 1). The scratch copy and the
proof script are not kept in the repository, so the proof is not rerun by
any target.

3. Mutants outside the draw
===========================

One mutant outside the sign-off's draw passed every bench run of the bench
of 7277f05 in a clean-checkout run of b42e7b6: ``rtl/dme_sequencer.sv``
line 418, the RESTART state's ``else if (load_done)`` inverted. The
sequencer then leaves RESTART as the matrix load of section 4.7 of the
specification starts, and arms while the load goes on for 72 cycles. No
run looked at when the arm lands after a restart: those that restart wait
for STATUS to read ARMED or IDLE, or place their next window some hundreds
of cycles after the write, when the load has ended.

The specification gives RESTART 72 write cycles on each matrix bank before
the sequencer arms (section 5.1). Run ``test=skew`` now measures the arm
after CONTROL = 3 written from IDLE with the probes it uses for an enable:
a window of other data with its main mark d edges after the ring strobe
falls, read back as captured or not once the window has passed, searched
from the enable's arm edge to 200 edges after it. The run fails if the
restart arms fewer than 72 edges after an enable alone.

================================== ========================================
Bench build                        Restart arm after an enable's arm
================================== ========================================
RTL of 7277f05                     75 edges (91 after the strobe, the enable
                                   16); BENCH PASS
same, line 418 inverted            2 edges; BENCH FAIL, "restart armed 2
                                   edges after an enable alone, before its
                                   72 matrix write cycles"
================================== ========================================

Both builds were made with the sign-off's Verilator command on a scratch
folder outside the checkout, the mutant on a copy of the RTL with that one
line changed, and run with ``+test=skew`` at seed 1. The RTL was not
changed. The search also fails the run if a mark 200 edges after the
enable's arm starts no capture, so the restart's arm is bounded on both
sides.

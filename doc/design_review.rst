.. ============================================================================
.. design_review.rst -- LAMBALLE-DME design review findings
.. ============================================================================

=============================
LAMBALLE-DME Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements for ordinary operation, for
limits, errors and mode changes, and against its budgets. Each row gives the
failing case that was shown, its severity, the fix now in the specification,
and the test or run that covers it. Bench tests are selected by their
plusargs (``test=NAME``) in the top-level testbench, where one run may list
several tests separated by commas, and model runs are recorded in ``runs/``.

DR-1. Matrix loses Hermitian symmetry (high)
   *Case.* The update pass computed all 144 entries independently, rounding
   (i, j) and (j, i) on their own. The anti-Hermitian part is not damped by
   the data and grows by 1/lambda per update, and w diverged within a few
   snapshots at m = 6.
   *Fix.* Only the 78 entries with j >= i are computed. The conjugate is
   written to (j, i) and the diagonal gets a zero imaginary part
   (LAMBALLE-DME Specification, section 4.5, step 9).
   *Cover.* Long model runs of 20 snapshots at m = 6 and m = 12 that assert
   exact symmetry, bounds and convergence, with the independent variant for
   contrast (runs, model long runs). Bench runs ``test=workload`` (m = 6,
   6 snapshots) and ``test=m_range``, bit-exact against the model.

DR-2. Capture arm races skewed marks (high)
   *Case.* An arm between the main mark and the observation mark of one
   window paired main and peak of window N+1 with observation of window N.
   *Fix.* An arm takes effect at a main mark. Peak and observation start at
   their first mark within MARK_WINDOW cycles, and a missed mark aborts and
   re-arms (Specification, section 5.2).
   *Cover.* Bench run ``test=skew``: mark skew, an arm in each cycle between
   the marks, a missing mark and a repeated mark, each followed by a checked
   snapshot.

DR-3. Reads outside the snapshot (high)
   *Case.* Updates at n = 0 and n = 1,023 read samples -7 and 1,024, which
   wrap to the other end of the snapshot.
   *Fix.* 127 updates at n = 8 to 1,016, which read samples 1 to 1,017 for
   every integer delay (Specification, section 4.4).
   *Cover.* Bench run ``test=delay`` at delays 0, 4095/1024 and across an
   integer boundary, bit-exact, and an RTL assertion on the read address
   range in ``dme_basis``.

DR-4. Reciprocal missing from the cycle budget (high)
   *Case.* The reciprocal's 11 to 19 cycles were not in the budget, which
   put three lanes at up to 191 cycles against 190.
   *Fix.* The reciprocal has its own 12-cycle row and the write drain
   overlaps the next correlation pass (Specification, section 6.1).
   *Cover.* ``test=workload`` prints ``FIGURE update_cycles``, which the
   locked goal bench_update_cycles holds to 200. The sizing record in
   ``runs/`` gives the margin at the chosen lane count.

DR-5. Matrix windup on an idle drive (medium)
   *Case.* With the peaking drive at zero, P's peaking block grows by
   1/lambda per update and saturates within three snapshots at m = 6.
   *Fix.* Energy sums gate the adaptation and a curvature floor gates the
   Newton step (Specification, section 4.6).
   *Cover.* Bench test ``test=idle`` (run ``test=idle,ring_reset``): three snapshots with a zero peaking
   drive, then normal ones, bit-exact. Long model run at m = 6.

DR-6. Core reset alone leaves stale state behind closed clock gates (high)
   *Case.* A core reset in mid update pass gave closed gates no edge, so
   their synchronous resets did not act.
   *Fix.* Every gate's enable includes the domain's reset, and the restart
   sequence runs when the reset ends (Specification, sections 2.4 and 5.3).
   *Cover.* Bench run ``test=core_reset``: a core reset in capture, early,
   mid and late in adaptation and in output, each followed by a snapshot
   checked against the model.

DR-7. Ring node leaving reset in mid-frame (high)
   *Case.* A node whose ring reset ended while a frame passed took a data
   byte as a hop count and applied a write nobody sent.
   *Fix.* Frame gaps, drop until the strobe is sampled low, and a length
   check for every command (Specification, section 8.2).
   *Cover.* Bench test ``test=ring_reset`` (run ``test=idle,ring_reset``): the ring reset released in each
   byte of a frame, then a checked write and read.

DR-8. Ring handshake while the core is in reset (medium)
   *Case.* A write during a long core reset was applied after it, and a
   short core reset let the ring side miss the acknowledge and apply a
   restart twice.
   *Fix.* The core-ready level, rejection of frames while not ready or
   pending, and a minimum core reset of 40 ns (Specification, sections 2.5
   and 8.4).
   *Cover.* Bench run ``test=core_ring``: ring writes and reads during a core
   reset, and a core reset starting in each cycle of a register transfer.

DR-9. Chain switch while coefficients are being output (high)
   *Case.* With ``m_coef_ready`` held low, a restart for the next chain let
   the old chain's coefficients land on the new chain, withdrew valid, or
   sent the cleared w.
   *Fix.* ``dme_dfe_out`` sends from its own copy and never withdraws valid,
   and STATUS.output_idle orders the switch (Specification, sections 5.3
   and 7).
   *Cover.* Bench run ``test=ready_hold``: ready held low across a halt and a
   restart, checking the handshake and the values sent.

DR-10. Timing table figures (low)
   *Case.* The capture input path has about 490 ps after setup, uncertainty
   and derates, not 540, and the SRAM clock to output is 240 ps with its
   derate.
   *Fix.* The figures were corrected in the timing budget.
   *Cover.* The sign-off's timing of the routed design, with the SRAM
   views derated 10% (runs, first full pass, run signoff-1).

2. Findings of the second review
================================

A second reading of the plan against the requirements gave three more
cases. Each held for the plan as it stood, and each is fixed in the
specification and the model.

DR-11. Energy gate does not stop windup from a tone (high)
   *Case.* At m = 6 with an unmodulated tone on both drives only one of P's
   12 directions is excited, yet both energies pass the threshold. The
   other 11 directions grow by 64/63 per update, saturate in the fourth
   snapshot, and P loses positive definiteness.
   *Fix.* When a new diagonal entry exceeds half scale, the next update does
   not forget that term's row and column, and the restart value 2^s is
   limited to half scale (Specification, section 4.5, steps 9 and 10, and
   section 4.7). DR-20 replaced the single flag of the first fix.
   *Cover.* Model run with the hold flags off and on (runs, model long runs),
   and bench run ``test=registers`` on the ``tone`` case, bit-exact, with
   STATUS.hold checked.

DR-12. Rounding P to 24 bits cancels the forgetting factor at m = 12 (medium)
   *Case.* An entry of p LSB grows by p/4096 per update, below half an LSB
   for p < 2048, so rounding removes the growth and the gain stays too small
   after a 20 dB drop in drive.
   *Fix.* P is stored with 32-bit parts, and the lanes multiply the parts
   rounded to 24 bits (Specification, sections 4.2 and 4.5).
   *Cover.* Model run at m = 12 with 24-bit and 32-bit parts after a 20 dB
   drop (runs, model long runs), and ``test=m_range`` on the ``m12`` case.

DR-13. Reset synchronizer outputs change between clock edges (high)
   *Case.* The synchronizers' asynchronously cleared flops drove the
   synchronous resets directly, so a reset that fell just before an edge
   reached some registers before the edge and others after it. A DFE port
   could then show valid with index and data already cleared.
   *Fix.* Two flops without asynchronous clear follow each synchronizer,
   and every synchronous reset, gate enable and the ready level are taken
   from the second (Specification, section 2.3).
   *Cover.* The sign-off crossings check, which holds the raw resets to the
   synchronizer chains, and the setup and hold checks on the paths from the
   fourth stage, both passed on the routed design (runs, first full pass,
   run signoff-1). RTL simulation cannot show the race, because it resets
   every flop on one edge.

3. Findings of the spare-cell review
====================================

The spare cells of the specification's section 9.4 changed the floorplan
after the release 1.2 hand-off, so the section was reviewed on its own
against the requirements and the plan. The review worked reach, drive, tie
fan-out, clocking, the later two-bit register and the ECO's layers through
the section, and gave five faults. The runs that followed gave one more.

DR-14. Base layers and ECO layers disagree (medium)
   *Case.* Section 9.3 stated signals on M1 to M7 while section 9.4 put M1
   in the base, so a tie net joined on M1 could not be cut in the layers
   that the ECO may change. The sign-off's base_layers item holds cells and
   their places, not wires.
   *Fix.* Section 9.3 now states the routing layers that the flow sets (M2
   to M7). Section 9.4 names the ECO's [frozen] table with M1, V7, M8, V8
   and M9 held whole, pins, pin order and outline, and leaves the grid on
   the shared layers to the sign-off's grid and IR checks.
   *Cover.* The floorplan check's routing-layer item (signals M2 to M7) in
   ``make ci`` and ``make signoff``. The ECO's own configuration belongs to
   the later ECO and is not written yet.

DR-15. Spare flop clocked from the nearest leaf (medium)
   *Case.* At FF the pair budget is 45 ps with 41.7 ps used in release 1.2,
   and a direct hop stands 22 ps of skew without hold buffers. A spare flop
   joined to whichever leaf lies nearest could break both, and the set held
   no cell that a metal-only fix could use to add delay.
   *Fix.* The spare flops are on the ``core_clk`` tree from the start, hung
   on its nearest leaves once the tree is built, and timed by every
   sign-off. The ECO's sign-off times each new pair against the
   budget, and every set holds a delay buffer (HB4xp67, about 36 ps at FF).
   *Cover.* The floorplan check's items on spare flop clocks and on the
   count by type, on the placed database in ``make ci`` and on the closed
   and handed-over databases in ``make signoff``, and the skew script of
   ``make signoff`` on both.

DR-16. Two-bit register recipe does not fit one set (medium)
   *Case.* SDFHx1 has only QN, so the recipe of two NOR2 or AOI21 gates
   needed the true data inverted, a second inverter that one set does not
   hold, and it left out the domain's synchronous reset.
   *Fix.* With n = NOR2(clr, rst), bit 1 takes NAND2(d1, n) and bit 0 takes
   AOI21(d0, n) with B held low, so each QN is d AND NOT clr AND NOT rst
   (section 9.4).
   *Cover.* ``make test-spares``, in ``make ci``, simulates that register
   built from the kit's cell models against its behaviour over random
   cycles.

DR-17. Retiring a tie leaves inputs floating (medium)
   *Case.* One tie holds every input of its spare. Retiring the tie of a
   used SDFHx1 would leave its scan enable and scan input floating, and the
   section gave no held level for the gates.
   *Fix.* The table gives every held level. An ECO cuts only the branches
   to the pins that it reconnects, unused pins stay at their level, and a
   tie is retired once no pin is left on it.
   *Cover.* The floorplan check's items on tied inputs and on ties that hold
   only their own spare, and ``make test-spares``, which shows the check
   failing on a copy with an input left open.

DR-18. DRC markers of the new cells are not counted (low)
   *Case.* The spares add 972 tie cells and 54 set/reset flops, whose own
   layouts give markers in classes that the sign-off sets aside, so the
   count given to the top would rise unstated.
   *Fix.* The count by rule is measured again and stated with its run.
   *Cover.* The DRC check of the release 1.3 sign-off runs, by rule, in the
   run record of the spare cells.

DR-19. Tied-off spare clocks are unclocked registers (high)
   *Case.* With the spare flops' clock pins on their ties, the placement
   stage stopped on 162 unclocked register pins (run spare-1). Given to the
   tree builder instead, they spread the DFE output queue to 55.5 ps of
   pair skew at FF, over the 45 ps budget (run spare-5).
   *Fix.* The spare flops' clock pins join ``core_clk`` at placement, are
   taken off for the tree build and hung on the nearest leaf of the tree
   after it, gated or not, since the ungated branch alone lay up to 114 um
   away (run spare-6, section 9.4).
   *Cover.* The placement stage's check_setup and ``signoff run --early``
   in ``make ci``, the sign-off's constrained check on both databases, and
   the skew script of ``make signoff`` at SS and FF.

DR-20. One hold flag stops the forgetting of every term (high)
   *Case.* The single flag H set lambda to 1 for the whole matrix while any
   diagonal entry was above half scale. A term that the drives hardly
   excite kept it set, so the terms that they do excite were not forgotten
   either and the estimate followed a change of the amplifier only as 1/n.
   After the main gain changed from 0.5 to 0.4 at 10 degrees the residual
   fell from 274.1 to 221.8 LSB in three snapshots under a backed-off drive,
   and from 889.0 to 580.9 LSB in four under a Doherty drive.
   *Fix.* One flag per term. An entry in a held row or column is not
   forgotten, so the forgetting adds (1/lambda - 1) times the block of the
   terms with clear flags, and those terms keep lambda (Specification,
   section 4.5, steps 9 and 10).
   *Cover.* Bench test ``test=tracking`` (run ``test=tracking,recovery``),
   cases ``track_backed_off`` and ``track_doherty``: the residual of the
   third snapshot after the change must be at most 5% of the first under
   the backed-off drive, and of the fourth at most 15% under the Doherty
   drive, bit-exact against the model; the README's targets table gives
   the result of the present RTL.

DR-21. A saturated normalizer operand leaves P indefinite (high)
   *Case.* A was formed from sat24(rnd(pi, 15)). Six snapshots with equal
   main and peaking drives left P large along their difference, and full-
   scale opposed drives then took |P phi| past 128. A fell below
   lambda + phi^H P phi, the gain overshot, P lost positive definiteness,
   and every coefficient went to its rail and stayed there on a normal
   drive (error 11.67 after seven normal snapshots).
   *Fix.* pi enters the normalizer as rnd(pi, 15) without a limit, in the 29
   bits that its bound needs, and A widens to 49 bits (Specification,
   sections 4.2 and 4.5, steps 4 and 5).
   *Cover.* Bench test ``test=recovery`` (run ``test=tracking,recovery``),
   case ``rail_recovery``: the coefficients must be within 0.05 of the
   amplifier's after seven snapshots of a normal drive, bit-exact against
   the model; the README's targets table gives the result of the present
   RTL.

DR-22. Scaling P by a diagonal rotates what was learnt (high)
   *Case.* A first form of DR-20's fix scaled P on both sides by D, with
   D_ii = lambda^(-1/2) for a clear flag and 1 for a set one. A D that is
   not a multiple of I turns information about the driven directions into
   undriven ones. After 100 snapshots of two tones at m = 12 the estimator
   took P as small in directions that the tones never drove, and a
   broadband drive then left the a priori error at -38.8 dB after 40
   snapshots, against -76 dB with the single flag.
   *Fix.* The forgetting adds the clear-flag block of X instead of scaling
   X, so the forgetting only adds to P and no direction becomes more
   certain than its data
   (Specification, section 4.5, step 9).
   *Cover.* Review runs of the bit-exact model, two tones followed by a
   broadband drive at m = 8, 10 and 12 (runs, estimator update mend and
   layout, section 3).

DR-23. A single tone stops the forgetting of every term (high)
   *Case.* A tone excites one of the 12 directions, which has a part in
   every term. The 11 directions that it leaves unexcited took every
   diagonal entry past half scale, so every flag was set in every update
   and no entry was forgotten. After the amplifier's main gain changed from
   0.5 to 0.4 at 10 degrees under a tone, the residual fell from 1,014 to
   573 LSB in 508 updates at m = 6, where a floating-point RLS reaches
   1.17 LSB.
   *Fix.* Every update removes 2^-sigma rho rho^H from P, where rho is the
   column of P of term r = (n/8 - 1) mod 12, and sigma keeps the removal
   within half of what leaves P positive definite. In information form
   this is a leak of information into every direction in turn, which the
   forgetting discounts like the data, so the bound acts on the directions
   that the drives leave unexcited and not on whole terms. The leak grows
   from 2^-(m+4) to 2^-8 once a diagonal entry reaches 56, which keeps the
   entries near half scale (Specification, section 4.5, steps 3, 8 and 9).
   Under the tone no flag is set, all 78 entries are forgotten in every
   update, and the residual is 1.27 LSB after the 508 updates.
   *Cover.* Bench test ``test=tracking``, case ``track_tone``: after the
   fourth snapshot of the changed amplifier the residual must be at most
   twice that of a floating-point RLS at m = 6 on the same samples, plus
   1 LSB (3.331 LSB), bit-exact against the model. Review runs of the
   bit-exact model (runs, estimator update mend and layout, section 5).

DR-24. STATUS.hold is set in normal operation (low)
   *Case.* With one flag per term, a term that the drives hardly excite
   can reach half scale for a few updates at a time (0.7 flags set on
   average under a backed-off drive with the leak of DR-23, 6.0 without),
   so STATUS.hold is set in ordinary traffic and tells little about the
   drive.
   *Fix.* The interface states what the bit means (LAMBALLE-DME Interface,
   section 2). A count of held terms would tell more, and is not in the
   register map.
   *Cover.* Bench run ``test=registers`` on the ``tone`` case checks
   STATUS.hold bit-exact against the model.

DR-25. Held terms raise the gain in the driven ones (low)
   *Case.* Under two tones held on their own, terms whose flags change at
   every few updates leave the clear block forgotten while the held one is
   not, and the gain in the driven directions rose to about 43,000 LSB at
   m = 8 (250 to 900 with the single flag). With 98 LSB of receiver noise
   the a priori error sat 0.88 dB above the noise (0.10 dB with the single
   flag) and 0.19 dB above it at m = 12.
   *Fix.* None. It is the price of keeping lambda in the driven terms, and
   it stays within the noise figures above. With the leak of DR-23 no flag
   was set under the two tones of the review runs, and the a priori error
   matched that without the leak (-33.7 and -33.8 dB at m = 8).
   *Cover.* Review runs of the bit-exact model (runs, estimator update
   mend and layout, sections 3 and 5).

DR-26. The diagonal bound depends on the smallest m used (low)
   *Case.* With m drawn per snapshot from 6 to 12, a held diagonal entry of
   1.01135 * 2^30 was seen at m = 12, above 2^30 (1 + 2^-12 + 2^-24).
   *Fix.* The bound is stated for the smallest m since the restart, at
   most 2^30 (1 + 2^-6 + 2^-12), which the limit 2^31 - 129 covers
   (Specification, section 4.5). With the leak the largest entry seen under
   a tone with m changing was 1.01581 * 2^30, within that bound.
   *Cover.* Review runs of the bit-exact model with m changing between
   snapshots (runs, estimator update mend and layout, sections 3 and 5).

DR-27. The leak slows the learning of weakly excited terms (low)
   *Case.* The leak adds information in every direction, so a term that
   the drives excite only a little, such as a cubic term at 15% rms or a
   peaking term of a Doherty drive below its knee, learns more slowly than
   without it. After the saturating sequences of DR-21 and seven snapshots
   of a normal drive, 10 of 40 sequences ended with a coefficient error
   above 0.05 (6 of 40 without the leak; median 0.029 against 0.037). After
   an amplifier change the residual under a Doherty drive was 4.02 LSB
   after 508 updates (3.24 without the leak, 1.54 for a floating-point
   RLS), and under a narrowband drive 6.54 LSB (6.66 without, 1.42 for the
   floating-point RLS).
   *Fix.* None. The model was tried with floors of 2^-(m+2) to 2^-(m+4),
   alone and with a stronger leak from 40, 48 or 56. Of the forms that kept
   every flag clear under the tone, this one gave the smallest recovery
   error and tracking residuals. Part of the narrowband gap comes from the range of P,
   which cannot hold what the weakest direction would need at that level.
   *Cover.* Review runs of the bit-exact model (runs, estimator update
   mend and layout, section 5), and bench test ``test=recovery`` on the
   ``rail_recovery`` case (0.0389 against the limit of 0.05).


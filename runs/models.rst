.. ============================================================================
.. models.rst -- hand-off timing models and release 1.2
.. ============================================================================

=====================================================
LAMBALLE-DME Hand-off Timing Models and Release 1.2
=====================================================

1. Runs
=======

Every run below was made on this machine, on the leakage-recovered database
of release 1.1 (run clean-d, commit c39fe20) unless noted; none changes a
database. The flat timing is taken on the sign-off's extraction of that
database (signoff-18's ``parasitics/SS.spef`` and ``FF.spef``) or on the
views' extraction, which since commit 8a1f92e sets the platform's via
resistances as the sign-off does; the two SPEF files were compared and
differ in their date line only.

============ ============================================ ============================================================
Run          What                                         Result
============ ============================================ ============================================================
models-1     ``flow/check_models.sh`` of a174780 on the   MODEL CHECK FAIL at both corners: 21,003 (SS) and 20,954
             Liberty models of release 1.1 (one file      (FF) of 22,444 arcs and points outside the bounds or
             per corner, given as the late one), with     missing; at the SDC's point 825 and 834 of 836 (section
             the views' flat table of views-2             4); the failing run that the check was to show
models-2     first model writer: flat timing with ideal   MODEL CHECK FAIL at SS: 9 arcs of s_peak_tdata[26], [27],
             input ramps (set_input_transition) as the    [30] and [31] (setup up to +14.7 ps, hold -12.4 ps;
             input slew axis, 1-axis tables; the check    section 2.3), and the 4 reset arcs, whose flat figures
             as it then stood, at the SDC's point only    named no clock, which the measurement then gained
models-3     writer with the input slew taken as a top's  MODEL CHECK PASS at SS and FF at the SDC's point (the
             timer finds it (a cell driving the pin's     check as it then stood); not kept, since the probe below
             capacitance), 1-axis tables                  showed the clock pin's slew unmodelled
probe-1      ``flow/models_clock_slew.tcl``, clock pins   at SS the insertion shortens by 9.1 (early) and 12.2 ps
             driven by BUFx16f in place of BUFx4          (late), a setup requirement grows by up to 11.4 ps and the
                                                          early clock to output shortens by up to 11.4 ps (section
                                                          2.4)
models-4     writer with tables over the data and the     MODEL CHECK PASS at SS and FF, with the SDC's point up to
             clock pin's slew, points moved on both       2.6 ps pessimistic where the clock axis was moved; not kept
             ends of a segment
models-5     the same, the SDC's point held and the       MODEL CHECK PASS at SS and FF at the SDC's point and at
             tables read at each analysis's own pin       the 40 other points (section 3); the writer of commit
             loads                                        8a1f92e
views-2      ``make views`` at 8a1f92e                    VIEWS PASS in 11 min; the four models committed in 8a1f92e
check-1      ``make check-models`` on the committed       MODEL CHECK PASS at SS and FF, 22,444 arcs and points each
             models and signoff-18's extraction, with     (section 4)
             the check of a174780
clean-e      ``make -j2 signoff`` on a clean checkout     rc 0 in 2 h 20 min; DEF, GDS and netlists of the closed
             of a174780 (release 1.2), one call           and the recovered database equal clean-d's byte for byte,
                                                          the views' models and their flat tables equal views-2's;
                                                          MODEL CHECK PASS at SS and FF, 22,444 arcs and points each
signoff-20   closed database of clean-e                   SIGNOFF PASS, 28 checks (record among them), lock not
                                                          applicable; setup +7.5 ps, hold +9.7 ps
signoff-21   recovered database of clean-e                SIGNOFF PASS, 30 checks (record and rebuilt, 5 of 5 views,
                                                          among them), lock not applicable; setup +8.0 ps, hold
                                                          +10.1 ps
signoff-22   ``--release`` on clean-e's recovered         SIGNOFF PASS, 31 checks (lock, record and rebuilt among
                                                          them), 3 not applicable; 24 min
             database, checkout next to the locked
             limits
============ ============================================ ============================================================

Runs models-2 to models-5 wrote their tables and models under ``/tmp`` and
were not kept; their writers are the states of ``flow/models.py`` and
``flow/models.tcl`` described in section 2, of which only the last is
committed.

2. Causes
=========

2.1 The release 1.1 models
--------------------------

The models of release 1.1 were written by OpenROAD's ``write_timing_model``
from constraints without a driving cell on the clock pins
(``flow/views.tcl`` and ``flow/constraints/lamballe_dme_views.sdc`` at
c39fe20). The tool's own usage line offers no control over derates or the
min and max analysis:

::

    write_timing_model [-scene scene] [-library_name lib_name]
       [-cell_name cell_name] filename

and its models show three faults:

- The SDC's ``set_timing_derate`` (0.95 and 1.05 on cells and nets, 0.90 and
  1.10 on the memories) is not in any arc. Against the derated flat timing
  every group is optimistic, by up to 52.1 ps at SS on the s_*_tready
  clock to output and 50.8 ps on the stream inputs' hold (models-1).
- Each arc carries one clock-to-output table, the late one, as
  ``timing_type : rising_edge`` with ``cell_rise`` and ``cell_fall``. Read as
  the early clock to output, it is longer than the flat early figure by up
  to 351.6 ps at SS (ring_out_data[2]).
- The reset pins carry a setup arc against the clock, with the clock's
  insertion taken off (``core_rst_n``: ``timing_type : setup_rising;``,
  ``values("-320.99112")``), and no fall arc. The block's constraints bound
  the reset paths with ``set_max_delay 1000 -ignore_clock_latency`` and no
  hold, so the arc stated a requirement the block does not have and left
  out the 45.8 ps (SS) that the assertion edge takes to its endpoint.

2.2 How OpenSTA reads a block model
-----------------------------------

The version of OpenSTA on this machine moves a block's clock pin back by
its clock tree path arcs when the clock is ideal: a setup check at the
release 1.1 model read

::

                  1000.000 ^ u_block/core_clk (lamballe_dme)
         -274.487  725.513   macro clock tree delay
          125.352  850.865   library setup time

It takes an ideal clock for the arrival at the block's own registers. With
propagated clocks the line is gone and the model's figures count from the
clock pin. The check therefore times the models with propagated clocks, and
the integration notes state how a top at an ideal-clock stage sees them.

2.3 Input slew as the table's axis
----------------------------------

The first writer (models-2) took the requirement at set input ramps
(``set_input_transition``) as the table's points, and the SDC's point at
the flat pin slew after the driving cell. Ports with a long wire inside
the block did not agree: s_peak_tdata[31] carries 11.0 fF, its flat pin
slew with BUFx4 is 55.4 ps at SS, and its setup requirement there is
-174.7 ps, while an ideal ramp of 55 ps gives -158.5 ps, since the wire's
resistance shields the driver in the one case and not in the other. A top
drives the model's pin as a lumped capacitance, so the writer now takes
each point's slew as the top's timer finds it: the driving cell's output
transition at the pin's capacitance plus the extra load, from the kit's
Liberty, and each point's figure from the flat timing with that cell and
load (models-3). The check then agreed at every port.

2.4 The clock pin's slew
------------------------

Models-3 held every figure at the clock pin's slew that the SDC's driving
cell gives (BUFx4 into 15.1 fF on core_clk, 63 ps as a top's timer finds
it at SS). Probe-1 drove the clock pins with BUFx16f (core_clk 23.4 ps
after the driving cell in the flat timing, against 65.4 ps) and measured
at SS:

======================= =========== ===============================
Figure                  Largest     Port
======================= =========== ===============================
core_clk insertion      -12.2 ps    late, rise
setup requirement       +11.4 ps    m_coef_ready fall
hold requirement        -13.3 ps    m_coef_ready rise
clock to output, late   -13.3 ps    m_coef_im[0] rise
clock to output, early  -11.4 ps    m_delay_valid fall
ring_clk insertion      -6.3 ps     late, rise
======================= =========== ===============================

At FF the same probe moved the figures by at most 3.6 ps (hold
requirement, scan_in[6]); both corners' reports are in
``runs/excerpts/models_clock_slew_probe-1.txt``.

A top whose clock reaches the pins sharper than the SDC's driver would have
been optimistic by up to 11.4 ps on setup at the inputs and on hold at the
outputs, so the clock pin's slew became the second axis of every table.

3. Fix
======

``flow/models.tcl`` times the database flat in one OpenROAD session per
corner, with the func constraints as signed off (derates, on-chip
variation, the SDC's driving cell and load), using the procedures of
``flow/port_timing.tcl``, which read each path of ``report_checks`` in the
``full_clock_expanded`` form:

- input setup: data delay from the pin to the register plus its setup,
  less the capture clock's delay from the clock pin to the register;
  hold the other way round; the worst endpoint of each pin and data edge;
- reset: delay from the pin to its endpoint plus that endpoint's check,
  without the clock's latency, as ``set_max_delay -ignore_clock_latency``
  bounds it;
- clock to output, late and early: from the clock pin to the output pin;
- insertion, early and late: ``report_clock_latency
  -include_internal_latency`` less the clock pin's own arrival.

The time at a pin is the time after the SDC's driving cell, so that cell's
delay stays outside every figure and its slew inside. Clock uncertainty is
not in any figure. The reconvergence credit is turned off in these
sessions, since no figure reads a slack.

Besides the SDC's own point it times the data pins with BUFx16f and BUFx8
and with BUFx4 under 2 to 80 fF more load on the port, the clock pins alike
with the data at the SDC's point, the outputs at the kit's loads (2.88 to
184.32 fF), points between each pair, two corners of every table, and the
SDC's point again at the end, which must give the first figures.

``flow/models.py`` writes from that table, per corner, a late model
(``views/lamballe_dme_ss.lib``, ``_ff.lib``, read with ``read_liberty
-max``) and an early one (``_ss_early.lib``, ``_ff_early.lib``, ``-min``):

- setup and hold: tables over the data pin's slew and the clock pin's slew;
  recovery on the reset pins (rise and fall), over the pin's slew;
- clock to output: tables over the clock pin's slew and the output load,
  the late model with the late figures and the early model with the early
  ones; both clock tree path arcs over the clock pin's slew;
- each table the sum of a data part and a clock part; at two corners of
  every table, timed flat, the sum is at most 0.002 ps optimistic, at SS
  and at FF (``build/views/models_*_moves.txt``, run views-2);
- a measured figure between two points that linear reading would read
  optimistic moves the points of its segment to the safe side, the SDC's
  point last; the largest move is 4.4 ps at SS and 5.8 ps at FF, and the
  SDC's point never moved (views-2);
- a timer reads each table at the slews of its own analysis, with the pin
  loads of the model of that analysis: the data pin's in the max analysis
  for setup and recovery and the min one for hold, the clock pin's in the
  min analysis for setup and the max one for hold, and each clock to output
  and insertion arc on its own side. The writer places each table's SDC
  point there, which the check found exact to 0.001 ps (models-5);
- max_transition on every input and clock pin is the slew of the tables'
  last point, max_capacitance on every output 92.16 fF.

``flow/check_models.sh`` takes the flat figures at the SDC's point on the
sign-off's own extraction (``flow/models.tcl`` with ``MODELS_POINTS=sdc``),
reads both models back in sta through a wrapper netlist with propagated
clocks and the SDC's driving cell and load (``flow/check_models.tcl``), at
the SDC's point and at the other 40 points of the views' flat table, and
compares them (``flow/check_models.py``): at every point no arc may be more
than 0.5 ps optimistic, and at the SDC's point none more than 3 ps
pessimistic; a missing arc or a missing point fails. ``make signoff`` runs
it at SS and FF after the sign-off of the handed-over database, and fails
when it fails; ``make check-models`` runs it alone.

4. Before and after
===================

Model minus the derated flat timing at the SDC's point, the least safe
arc of each group (negative is optimistic; for the early clock to output
and the early insertion the sign is turned, so that here too negative is
optimistic), both edges, from the check's reports: before from models-1 on
the release 1.1 models, after from the check in clean-e's ``make
signoff`` (equal to check-1's).

============ ======================== ========== ========== ========== ==========
Group        Arc                      SS before  SS after   FF before  FF after  
============ ======================== ========== ========== ========== ==========
core_clk     insertion early          -14.7      0.000      -8.3       0.000     
core_clk     insertion late           -25.8      0.000      -3.9       0.000     
core_rst_n   reset recovery           -359.8     0.000      -208.3     0.000     
m_coef in    input hold               -42.7      0.000      -16.4      0.000     
m_coef in    input setup              -23.7      0.000      -21.7      0.000     
m_coef out   clock to output, early   -53.6      0.000      -35.5      0.000     
m_coef out   clock to output, late    -44.9      0.000      -17.1      0.000     
m_delay out  clock to output, early   -44.9      0.000      -32.3      0.000     
m_delay out  clock to output, late    -44.6      0.000      -17.1      0.000     
ring in      input hold               -16.4      0.000      -4.9       0.000     
ring in      input setup              -0.9       0.000      -3.5       0.000     
ring out     clock to output, early   -351.6     0.000      -175.1     0.000     
ring out     clock to output, late    -41.9      0.000      -17.3      0.000     
ring_clk     insertion early          +1.0       0.000      -1.9       0.000     
ring_clk     insertion late           -10.7      0.000      -2.2       0.000     
ring_rst_n   reset recovery           -101.1     0.000      -59.8      0.000     
s_* in       input hold               -50.8      0.000      -20.5      0.000     
s_* in       input setup              -23.4      0.000      -21.9      0.000     
s_* out      clock to output, early   -66.9      0.000      -43.9      0.000     
s_* out      clock to output, late    -52.1      0.000      -21.3      0.000     
scan in      input hold               -39.0      0.000      -15.2      0.000     
scan in      input setup              -18.7      0.000      -19.7      0.000     
scan out     clock to output, early   -80.4      0.000      -50.8      0.000     
scan out     clock to output, late    -45.7      0.000      -17.5      0.000     
============ ======================== ========== ========== ========== ==========

At the 40 other points the least safe arc of the models read back is
0.143 ps optimistic at SS and 0.124 ps at FF, both the late insertion of
``ring_clk``'s falling edge with the clock pin driven by BUFx12f, a point
between two of the table's points. The writer moved that table so that its
own reading of the slew covers the flat figure; the timer reads the pin's
slew there about 0.1 ps apart, which was not traced further. The check
holds the other points to the same 0.5 ps as the SDC's point.

5. Not done or not checked
==========================

- The tables cover a top that drives each pin with a buffer of the kit
  (input slew 0, as the SDC's driving cell); a driver with a slow input
  slew gives another waveform at the same pin slew and was not timed.
- Between the points, and beyond the two corners of each table that were
  timed flat, the tables rest on linear reading and on the sum of a data
  and a clock part, which the corners bear out to 0.002 ps.
- The models are of func. The shift mode, which the tester runs at
  100 MHz, has no model; a top times it flat.
- Input pins' ``max_transition`` and outputs' ``max_capacitance`` bound the
  tables; beyond them the timer extends the last segment.
- The check and the writer share the flat measurement of
  ``flow/port_timing.tcl``; the check's flat side runs in its own session
  on the sign-off's extraction, and its model side through OpenSTA's own
  reading of the written files.

6. Report excerpts
==================

``runs/excerpts`` holds short excerpts of this work's reports, each headed
with the script that wrote it and its run: the model check on the release
1.1 models (models-1) and in clean-e's ``make signoff``, the clock pin probe
(probe-1), the writer's summary of table moves of clean-e, the verdict lines
of clean-e's ``make -j2 signoff``, and the checks of the release run
signoff-22.

.. ============================================================================
.. interface.rst -- LAMBALLE-DME ports, registers and collisions
.. ============================================================================

=======================
LAMBALLE-DME Interface
=======================

1. Ports
========

Every port of ``lamballe_dme`` is listed below. Each stream carries one
sample per transfer as {Q[15:0], I[15:0]} in two's complement, and a
transfer takes place on a ``core_clk`` edge with ``tvalid`` at 1.

==================== ===== ===== ========== ==================================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== ==================================================
core_clk             in    1                core clock, 1.0 GHz
ring_clk             in    1                ring clock, 100 MHz, asynchronous
core_rst_n           in    1     async      core reset, active low, at least 40 ns
ring_rst_n           in    1     async      ring reset, active low, at least 40 ns
s_main_tdata         in    32    core_clk   main drive sample
s_main_tvalid        in    1     core_clk   sample valid
s_main_tuser         in    1     core_clk   first sample of a snapshot window
s_main_tready        out   1     core_clk   1 whenever the core is out of reset
s_peak_*             same        core_clk   peaking drive, as s_main_*
s_obs_*              same        core_clk   observation receiver, as s_main_*
m_coef_index         out   4     core_clk   coefficient number, 0 to 11
m_coef_re            out   24    core_clk   real part, Q4.20
m_coef_im            out   24    core_clk   imaginary part, Q4.20
m_coef_valid         out   1     core_clk   coefficient valid
m_coef_ready         in    1     core_clk   DFE accepts the coefficient
m_delay_value        out   12    core_clk   branch delay, unsigned, 2 integer and 10 fraction
                                            bits, 0 from a core reset until the first strobe
m_delay_valid        out   1     core_clk   one-cycle strobe of a new delay
ring_in_data         in    8     ring_clk   ring byte in
ring_in_strobe       in    1     ring_clk   ring byte valid
ring_out_data        out   8     ring_clk   ring byte out
ring_out_strobe      out   1     ring_clk   ring byte valid
scan_en              in    1                scan shift enable, 0 in func
test_mode            in    1                test mode, 0 in func
scan_in              in    8     core_clk   scan chain inputs
scan_out             out   8     core_clk   scan chain outputs
==================== ===== ===== ========== ==================================================

The streams are never stalled. ``s_*_tready`` is 1 whenever the core is out
of reset, and a transfer outside a capture window is accepted and dropped.
``ring_out_data`` is 0 whenever ``ring_out_strobe`` is 0. Before scan
insertion ``scan_out`` is driven with 0.

On a core reset, ``s_*_tready`` reads 0 from the third ``core_clk`` edge
after ``core_rst_n`` falls, and the other core outputs take their reset
value, 0, on that edge. A stream transfer can therefore still take place on
the first two edges, and a coefficient transfer or a delay strobe on the
first three. The outputs keep their reset values through at least the
fourth edge after ``core_rst_n`` rises, and ``core_clk`` must run during a
core reset.

2. Registers
============

The registers are in the ``core_clk`` domain and are reached through the
ring (LAMBALLE-DME Specification, section 8). Each holds up to 24 bits. A
read of an unlisted address returns 0, and a write to it is ignored. Bits
not listed read 0. Reads have no side effects.

======= ============= ==== ========= =========================================================
Address Name          Kind Reset     Fields
======= ============= ==== ========= =========================================================
0x00    ID            RO   0x444D45  block identity
0x01    CONTROL       RW   0x000000  [0] enable, [1] restart (write 1 to request, reads 0)
0x02    STATUS        RO   0x000008  [2:0] state, [3] output_idle, [4] skipped, [5] flat,
                                     [6] hold, [7] restart pending, [23:8] snapshot count
0x03    LAMBDA_EXP    RW   0x000008  [3:0] m, used limited to 6 to 12
0x04    RESTART_EXP   RW   0x000004  [3:0] s, signed, used limited to at most 6
0x05    INIT_DELAY    RW   0x000400  [11:0] branch delay loaded by a restart
0x06    MARK_WINDOW   RW   0x000040  [15:0] window W in cycles after the main mark
0x07    ENERGY_MIN    RW   0x000400  [23:0] energy threshold, compared as value * 2^17
0x08    CURV_FLOOR    RW   0x000001  [23:0] curvature floor, compared as value * 2^16
0x09    DELAY         RO   0x000400  [11:0] current branch delay tau
0x0A    UPDATE_CYCLES RO   0x000000  [15:0] longest update since reset, in core cycles
======= ============= ==== ========= =========================================================

STATUS.state holds the sequencer state code. STATUS.output_idle is 1 when
the sequencer is in IDLE and the DFE output unit has nothing left to send. A
write to CONTROL sets enable and, with bit 1 at 1, requests one restart in
the same write. STATUS.skipped is 1 if the last
captured snapshot was not adapted because an energy sum was below the
threshold. STATUS.flat is 1 if the last adapted snapshot kept its delay
because the curvature was below the floor. STATUS.hold is 1 while the
forgetting is held for at least one term, which happens for a few updates
at a time when a term that the drives hardly excite reaches half scale. STATUS.snapshot count counts the snapshots
handed to the DFE output unit since the core reset, modulo 2^16. UPDATE_CYCLES counts from the first
correlation read of an update to its last matrix write, both cycles
included, and is cleared only by a core reset. RESTART_EXP values 8 to 15
stand for -8 to -1. The reset value of
DELAY follows INIT_DELAY once the restart after the reset has run.

The sequencer samples each register at one point, so a write takes effect
as listed below and never part-way through the step that uses it. A write
that lands in the cycle of the sampling acts at that sampling or at the
next one, never as a mix.

=============== ================================================
Register        Sampled
=============== ================================================
LAMBDA_EXP      when adaptation of a snapshot starts
RESTART_EXP     when a restart loads P
INIT_DELAY      when a restart loads tau
MARK_WINDOW     at each main mark that starts a capture
ENERGY_MIN      when the capture ends
CURV_FLOOR      when the Newton step is taken
=============== ================================================

3. Colliding requests
=====================

Where two requests can meet on one address or resource, the outcome is given
below.

=========================================== ======================================================
Case                                        Outcome
=========================================== ======================================================
ring write during capture                   the register changes at once; the capture goes on
ring write during adaptation or output      the register changes at once; LAMBDA_EXP and the
                                            other sampled registers act at their next sampling
restart during capture                      the capture is aborted; P, w and tau are loaded;
                                            the estimator arms again if enabled
restart during adaptation                   the update in progress finishes its writes; the
                                            snapshot is discarded; then as above
restart during output                       the DFE output unit goes on from its copy; the
                                            restart runs beside it
restart during restart                      ignored
enable written with 1 while enabled         no effect, including during capture
enable written with 0                       halt, as in the specification, section 5.3
second ``tuser`` mark inside a window       stored as an ordinary sample
mark missing on peak or observation         the capture aborts at c0 + MARK_WINDOW and arms again
peak or observation mark before main mark   ignored
matrix read and write in one cycle          different addresses by construction; a read of an
                                            address with a write outstanding never happens, and
                                            the RTL asserts it
ring access during a core reset             a write is dropped and flagged; a read returns 0xEEEEEE
ring frame while a transfer is pending      rejected as during a core reset
``m_coef_ready`` low across halt, restart   valid stays up with the same index and data; the
                                            copy sent is the one handed over before the halt
capture bank write and read                 never together: written only in CAPTURE, read only
                                            in ADAPT
=========================================== ======================================================

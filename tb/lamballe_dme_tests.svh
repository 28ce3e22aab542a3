// ============================================================================
// lamballe_dme_tests.svh -- test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic clear_streams();
    plan_mark     = '{-1, -1, -1};
    plan_stray    = '{-1, -1, -1};
    plan_second   = '{-1, -1, -1};
    window_active = '{0, 0, 0};
  endtask

  task automatic halt();
    ring_write(ADDR_CONTROL, 24'h000000);
  endtask

  // options back to their start values, between the tests of one run
  task automatic bench_defaults();
    clear_streams();
    flush_expect();
    valid_pct          = 100;
    ready_pct          = 100;
    ready_hold_low     = 1'b0;
    random_skew        = 1'b0;
    skew_peak          = 0;
    skew_obs           = 0;
    score_values       = 1'b1;
    tau_free           = 1'b0;
    ring_idle_random   = 1'b0;
    ring_gap_write     = 8;
    drop_flag_free     = 1'b0;
    drop_flag_expected = 1'b0;
    watchdog_ns        = 2_000_000.0;
  endtask

  task automatic wait_coef_valid(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (m_coef_valid !== 1'b1 && cycle < deadline)
      @(posedge core_clk);
    if (m_coef_valid !== 1'b1)
      fail("m_coef_valid never raised");
  endtask

  task automatic expect_done(input string what);
    if (queue_count != 0)
      fail($sformatf("%s: %0d results not sent", what, queue_count));
    flush_expect();
  endtask

  task automatic wait_strobes(input int target, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (strobes < target && cycle < deadline)
      @(posedge core_clk);
    if (strobes < target)
      fail($sformatf("%0d delay strobes seen, %0d expected", strobes, target));
  endtask

  // Every register at its reset value, after the restart that follows reset.
  task automatic check_defaults();
    for (int a = 0; a < REGISTERS; a++)
      ring_check(8'(a), register_default(8'(a)));
    ring_check(8'h0B, 24'h000000);
    ring_check(8'hFF, 24'h000000);
  endtask

  // Drives marks on every stream at the first core edge after the release,
  // and a ring read in the first ring cycle, both while the block is still
  // in reset. The read may be rejected or answered, never anything else.
  task automatic first_access_after_core_reset();
    bit got;
    logic [7:0] status;
    logic [23:0] data;
    plan_stray = '{cycle + 1, cycle + 1, cycle + 1};
    ring_read_raw(8'h00, ADDR_ID, got, status, data);
    if (!got)
      fail("read in the first ring cycle after a core reset: no frame came back");
    else if (status[0] && data != ID_VALUE)
      fail($sformatf("read in the first ring cycle after a core reset: ID %h", data));
    plan_stray = '{-1, -1, -1};
  endtask

  // Random traffic on every input, with outputs judged by protocol only.
  task automatic random_traffic(input longint edges);
    logic [7:0]  address;
    logic [23:0] data;
    longint      stop;
    score_values     = 1'b0;
    ring_idle_random = 1'b1;
    drop_flag_free   = 1'b1;
    valid_pct        = 50 + $urandom_range(50);
    ready_pct        = $urandom_range(100);
    stop = cycle + edges;
    plan_window(-1, cycle + 50, $urandom_range(64), $urandom_range(64));
    while (cycle < stop) begin
      address = 8'($urandom_range(15));
      data    = 24'($urandom);
      if (address == ADDR_MARK_WINDOW)
        data = 24'($urandom_range(200));
      if (address == ADDR_CONTROL)
        data = 24'($urandom_range(3));
      ring_write(address, data);
      if (!window_active[0] && !window_active[1] && !window_active[2] && plan_mark[0] < 0
          && plan_mark[1] < 0 && plan_mark[2] < 0 && $urandom_range(3) == 0)
        plan_window(-1, cycle + 10 + $urandom_range(100), $urandom_range(64), $urandom_range(64));
      if ($urandom_range(5) == 0)
        ring_read(ADDR_STATUS, data);
      wait_edges($urandom_range(2000));
    end
  endtask

  // Back to ordinary traffic after random traffic and a reset.
  task automatic quiet_traffic();
    clear_streams();
    ring_idle_random = 1'b0;
    drop_flag_free   = 1'b0;
    drop_flag_expected = 1'b0;
    valid_pct        = 90;
    ready_pct        = 100;
    ready_hold_low   = 1'b0;
  endtask

  // Reconfigures the loaded case and checks its first snapshot from the
  // restart state.
  task automatic check_first_snapshot();
    flush_expect();
    score_values = 1'b1;
    configure_case();
    start_chain();
    run_snapshot(0, cycle + 200, cycle + 200 + ADAPT_LIMIT);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    logic [23:0] update_cycles;
    watchdog_ns = 400_000.0;
    valid_pct = 80;
    ready_pct = 70;
    load_case("workload_m6");
    reset_all();
    configure_case();
    skew_peak = 3;
    skew_obs  = (case_skew > 0) ? case_skew : 11;
    start_chain();
    run_snapshots(0, case_snapshots - 1, case_period);
    ring_read(ADDR_UPDATE_CYCLES, update_cycles);
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles_worst);
    // An update at two lanes takes at most 200 cycles. The next update starts
    // before the last writes of one end, so 127 of the longest cover the
    // adaptation less at most 1000 cycles of set-up, step and output.
    if (update_cycles > 200)
      fail($sformatf("UPDATE_CYCLES %0d, at most 200 expected at two lanes", update_cycles));
    if (127 * longint'(update_cycles) < adapt_worst - 1000)
      fail($sformatf("UPDATE_CYCLES %0d is too short for an adaptation of %0d cycles",
                     update_cycles, adapt_worst));
    if (snapshot_cycles_worst == 0 || snapshot_cycles_worst >= case_period)
      fail($sformatf("snapshot took %0d cycles against a mark period of %0d",
                     snapshot_cycles_worst, case_period));
  endtask

  // ==========================================================================
  // Forgetting exponent range and delay range
  // ==========================================================================

  task automatic test_m_range();
    watchdog_ns = 600_000.0;
    valid_pct = 90;
    run_case("m12", 0);
    run_case("m_low", 0);
    run_case("m_high", 0);
  endtask

  task automatic test_delay();
    watchdog_ns = 600_000.0;
    valid_pct = 75;
    random_skew = 1'b1;
    run_case("delay_zero", 0);
    run_case("delay_max", 0);
    run_case("delay_cross", 0);
    run_case("cube_cross", 0);
  endtask

  // ==========================================================================
  // Idle peaking drive
  // ==========================================================================

  task automatic test_idle();
    watchdog_ns = 400_000.0;
    valid_pct = 85;
    run_case("peak_idle", 0);
  endtask

  // ==========================================================================
  // Mark skew, arm offsets and missing marks
  // ==========================================================================

  // Plans a window of other data and checks that its capture aborts.
  task automatic aborted_window(input int peak, input int obs, input string what);
    longint mark;
    int     window;
    window = int'(shadow[ADDR_MARK_WINDOW]);
    mark = cycle + 200;
    plan_window(-1, mark, peak, obs);
    wait_until_edge(mark + window + 40);
    check_state(STATE_ARMED, what);
    wait_windows(1'b1, 1'b1);
  endtask

  // Sends CONTROL = 1 with a main mark d edges after the edge on which the
  // node samples the strobe low after the frame, then reads whether the
  // capture of that window started.
  task automatic arm_probe(input int d, input int snapshot, output bit captured);
    longint base;
    @(posedge ring_clk);
    base = cycle;
    plan_window(snapshot, base + 80 + d, 3, 6);
    ring_write(ADDR_CONTROL, 24'h000001);
    read_status();
    captured = status_state() != STATE_ARMED;
    if (captured && status_state() != STATE_CAPTURE)
      fail($sformatf("arm probe %0d: STATUS.state %0d", d, status_state()));
  endtask

  // Sends CONTROL = 3 (restart and enable) with a main mark d edges after
  // the edge on which the node samples the strobe low after the frame, as
  // arm_probe does, and reads, once the mark's window has passed, whether its
  // capture started. The restart's load has ended by then, so the state is
  // ARMED or CAPTURE.
  task automatic restart_probe(input int d, output bit captured);
    longint base;
    longint mark;
    @(posedge ring_clk);
    base = cycle;
    mark = base + 80 + d;
    plan_window(-1, mark, 3, 6);
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_until_edge(mark + longint'(shadow[ADDR_MARK_WINDOW]) + 40);
    read_status();
    captured = status_state() == STATE_CAPTURE;
    if (!captured && status_state() != STATE_ARMED)
      fail($sformatf("restart probe %0d: STATUS.state %0d", d, status_state()));
  endtask

  task automatic test_skew();
    int window;
    int low;
    int high;
    int boundary;
    int restart_boundary;
    bit captured;
    longint mark;

    watchdog_ns = 1_500_000.0;
    valid_pct = 85;
    load_case("workload_m6");
    reset_all();
    configure_case();
    start_chain();
    window = int'(shadow[ADDR_MARK_WINDOW]);

    // skew at both ends of the window
    skew_peak = 0;
    skew_obs  = window;
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // marks before the main mark and second marks inside the windows
    skew_peak = window;
    skew_obs  = 17;
    mark = cycle + 300;
    plan_stray  = '{-1, mark - 5, mark - 2};
    plan_second = '{100, 1023, 513};
    run_snapshot(1, mark, mark + ADAPT_LIMIT);
    plan_stray  = '{-1, -1, -1};
    plan_second = '{-1, -1, -1};

    // missing peaking mark, then a normal window
    aborted_window(-1, 5, "missing peaking mark");
    random_skew = 1'b1;
    run_snapshot(2, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // observation mark one cycle after the window
    aborted_window(2, window + 1, "late observation mark");
    run_snapshot(3, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // missing observation mark
    aborted_window(window, -1, "missing observation mark");
    run_snapshot(4, cycle + 300, cycle + 300 + ADAPT_LIMIT);
    random_skew = 1'b0;

    // Find the arm latency by probes on windows of other data. A probe that
    // captures is halted at once, which aborts the capture.
    halt();
    check_state(STATE_IDLE, "halt");
    low  = -20;
    high = 80;
    arm_probe(low, -1, captured);
    halt();
    wait_windows(1'b1, 1'b1);
    if (captured)
      fail("arm probe: capture started with the mark well ahead of the arm");
    arm_probe(high, -1, captured);
    halt();
    wait_windows(1'b1, 1'b1);
    if (!captured)
      fail("arm probe: no capture with the mark well after the arm");
    while (high - low > 1) begin
      boundary = (low + high) / 2;
      arm_probe(boundary, -1, captured);
      halt();
      wait_windows(1'b1, 1'b1);
      if (captured)
        high = boundary;
      else
        low = boundary;
    end
    boundary = high;
    note($sformatf("arm lands %0d edges after the ring strobe falls", boundary));

    // Arm in each cycle from the main mark to one past the observation mark:
    // the window must be skipped whole and the next one captured.
    skew_peak = 3;
    skew_obs  = 6;
    for (int d = boundary - 7; d < boundary; d++) begin
      ring_write(ADDR_CONTROL, 24'h000002);
      wait_state(STATE_IDLE, 4);
      arm_probe(d, -1, captured);
      if (captured) begin
        fail($sformatf("arm %0d edges after the main mark: capture started", boundary - d));
        halt();
        wait_windows(1'b1, 1'b1);
      end else begin
        wait_windows(1'b1, 1'b1);
        tau_previous = shadow[ADDR_INIT_DELAY][11:0];
        run_snapshot(0, cycle + 100 + $urandom_range(200), cycle + 400 + ADAPT_LIMIT);
        halt();
      end
    end

    // A restart loads P with 72 write cycles on each matrix bank before it
    // arms (specification, section 5.1), so CONTROL = 3 written from IDLE
    // arms at least 72 edges later than CONTROL = 1 alone. Probes as above
    // find the edge from which a main mark starts a capture.
    wait_state(STATE_IDLE, 4);
    low  = boundary;
    high = boundary + 200;
    restart_probe(low, captured);
    halt();
    wait_windows(1'b1, 1'b1);
    if (captured)
      fail("restart probe: capture started with the mark at an enable's arm");
    restart_probe(high, captured);
    halt();
    wait_windows(1'b1, 1'b1);
    if (!captured)
      fail("restart probe: no capture with the mark 200 edges after an enable's arm");
    while (high - low > 1) begin
      restart_boundary = (low + high) / 2;
      restart_probe(restart_boundary, captured);
      halt();
      wait_windows(1'b1, 1'b1);
      if (captured)
        high = restart_boundary;
      else
        low = restart_boundary;
    end
    restart_boundary = high;
    note($sformatf("a restart with enable arms %0d edges after the ring strobe falls, %0d after an enable alone",
                   restart_boundary, restart_boundary - boundary));
    if (restart_boundary - boundary < 72)
      fail($sformatf("restart armed %0d edges after an enable alone, before its 72 matrix write cycles",
                     restart_boundary - boundary));
  endtask

  // ==========================================================================
  // Core reset during every state
  // ==========================================================================

  localparam int POINT_CAPTURE = 0;
  localparam int POINT_ADAPT   = 1;
  localparam int POINT_OUTPUT  = 2;
  localparam int POINT_RESTART = 3;

  // One trial: a snapshot from restart, a core reset at the given point,
  // the first accesses after it, the defaults, then a checked snapshot.
  task automatic core_reset_trial(input int point, input longint offset, input real length_ns);
    longint mark;
    int     transfers;
    note($sformatf("core reset at point %0d offset %0d, %0.1f ns", point, offset, length_ns));
    score_values = 1'b1;
    configure_case();
    if (point == POINT_RESTART) begin
      ring_gap_write = 0;
      ring_write(ADDR_CONTROL, 24'h000003);
      ring_gap_write = 8;
      wait_edges(offset);
    end else begin
      start_chain();
      mark = cycle + 200;
      if (point != POINT_CAPTURE)
        push_expect(0, mark);
      transfers = coef_transfers;
      plan_window(0, mark, 2, 9);
      if (point == POINT_CAPTURE) begin
        wait_until_edge(mark + offset);
      end else begin
        wait_windows(1'b1, 1'b1);
        if (point == POINT_OUTPUT) begin
          while (coef_transfers < transfers + int'(offset) && cycle < mark + ADAPT_LIMIT)
            @(posedge core_clk);
          if (coef_transfers < transfers + int'(offset))
            fail("no coefficient writes before the output reset");
        end else begin
          wait_edges(offset);
        end
      end
    end

    // release just ahead of the stream drive, so marks can meet the first edge
    @(posedge core_clk);
    #(0.1 * core_period);
    core_reset_pulse(length_ns);
    clear_streams();
    first_access_after_core_reset();
    shadow_reset();
    ring_idle(4);
    wait_state(STATE_IDLE, 4);
    check_state(STATE_IDLE, "after core reset");
    ring_check(ADDR_CONTROL, 24'h000000);
    ring_check(ADDR_LAMBDA_EXP, register_default(ADDR_LAMBDA_EXP));
    ring_check(ADDR_DELAY, register_default(ADDR_DELAY));
    ring_check(ADDR_UPDATE_CYCLES, 24'h000000);
    check_first_snapshot();
  endtask

  task automatic test_core_reset();
    longint adapt_edges;
    longint capture_end;
    watchdog_ns = 1_500_000.0;
    valid_pct = 90;
    load_case("workload_m6");
    reset_all();

    // time from the capture end to the delay strobe, for the reset points
    configure_case();
    start_chain();
    run_snapshot(0, cycle + 200, cycle + 200 + ADAPT_LIMIT);
    capture_end = window_end[0];
    for (int c = 1; c < 3; c++)
      if (window_end[c] > capture_end)
        capture_end = window_end[c];
    adapt_edges = last_strobe_edge - capture_end;
    note($sformatf("capture end to delay strobe: %0d cycles", adapt_edges));
    halt();

    // capture
    core_reset_trial(POINT_CAPTURE, 400, 40.0);
    // adaptation: early, three phases of one update, late
    core_reset_trial(POINT_ADAPT, 150, 57.0);
    core_reset_trial(POINT_ADAPT, adapt_edges / 2, 40.0);
    core_reset_trial(POINT_ADAPT, adapt_edges / 2 + 61, 43.0);
    core_reset_trial(POINT_ADAPT, adapt_edges / 2 + 122, 40.0);
    core_reset_trial(POINT_ADAPT, adapt_edges - 400, 40.0);
    // output, after five coefficient writes
    core_reset_trial(POINT_OUTPUT, 5, 40.0);
    // restart
    core_reset_trial(POINT_RESTART, 30, 40.0);
  endtask

  // ==========================================================================
  // Ring reset during a frame
  // ==========================================================================

  // A read of ID whose last six bytes form a write of 0xABC to INIT_DELAY,
  // and a 12-byte write whose second half does the same.
  task automatic build_trap_frame(input int shape, output int length);
    logic [7:0] trap [0:5];
    trap = '{8'h00, 8'h01, ADDR_INIT_DELAY, 8'h00, 8'h0A, 8'hBC};
    if (shape == 0) begin
      tx_bytes[0] = 8'h00;
      tx_bytes[1] = 8'h02;
      tx_bytes[2] = ADDR_ID;
      tx_bytes[3] = 8'h00;
      tx_bytes[4] = 8'h01;
      for (int i = 0; i < 6; i++)
        tx_bytes[5 + i] = trap[i];
      length = 11;
    end else begin
      for (int i = 0; i < 6; i++) begin
        tx_bytes[i]     = trap[i];
        tx_bytes[6 + i] = trap[i];
      end
      length = 12;
    end
  endtask

  // Releases the ring reset in byte b of a frame (b < 0 is before it). The
  // monitor checks that nothing is forwarded from the release until a strobe
  // gap, and the read back checks that nothing is applied.
  task automatic ring_release_trial(input int shape, input int b, input real phase,
                                    input real length_ns, inout logic [11:0] value);
    int  length;
    int  frames_before;
    int  errors_before;
    real release_ns;
    errors_before = error_count;
    build_trap_frame(shape, length);
    frames_before = rx_frames;
    @(posedge ring_clk);
    release_ns = (14.0 + b + phase) * ring_period;
    fork
      begin
        #(release_ns - length_ns);
        ring_reset_pulse(length_ns);
      end
      begin
        ring_idle(12);
        ring_send(length);
      end
    join
    ring_idle(4);
    if (rx_frames > frames_before + 1)
      fail($sformatf("ring release in byte %0d: %0d frames came out", b, rx_frames - frames_before));

    // A write frame of the wrong length may or may not set the dropped flag,
    // so the first read accepts either.
    drop_flag_free = 1'b1;
    ring_check(ADDR_INIT_DELAY, 24'(value));
    drop_flag_free = 1'b0;
    if (error_count > errors_before)
      note($sformatf("failed ring release trial: frame %0d, byte %0d, phase %0.1f, %0.0f ns", shape, b,
                     phase, length_ns));
    value = 12'h100 + 12'($urandom_range(255));
    ring_write(ADDR_INIT_DELAY, 24'(value));
    ring_check(ADDR_INIT_DELAY, 24'(value));
  endtask

  task automatic test_ring_reset();
    logic [11:0] value;
    int frames_before;
    watchdog_ns = 400_000.0;
    reset_all();
    value = 12'h123;
    ring_write(ADDR_INIT_DELAY, 24'(value));
    ring_check(ADDR_INIT_DELAY, 24'(value));

    // release in each byte, at two phases, at the minimum length and longer
    for (int shape = 0; shape < 2; shape++)
      for (int b = -6; b <= 13; b++) begin
        ring_release_trial(shape, b, 0.3, 40.0, value);
        ring_release_trial(shape, b, 0.8, (b % 2 == 0) ? 40.0 : 73.0, value);
      end

    // A frame starting in the first ring cycle after the release is still
    // in progress when the synchronizer lets go, so it is dropped.
    @(posedge ring_clk);
    #(0.5 * ring_period);
    ring_reset_pulse(40.0);
    frames_before = rx_frames;
    ring_write_hop(8'h00, ADDR_INIT_DELAY, 24'h000ABC);
    if (rx_frames != frames_before)
      fail("frame in the first cycle after the ring reset was forwarded");
    ring_check(ADDR_INIT_DELAY, 24'(value));

    // The first frame that starts after the node has sampled the strobe
    // low is taken.
    @(posedge ring_clk);
    #(0.5 * ring_period);
    ring_reset_pulse(40.0);
    ring_idle(4);
    value = 12'h321;
    frames_before = rx_frames;
    ring_write(ADDR_INIT_DELAY, 24'(value));
    if (rx_frames != frames_before + 1)
      fail("first frame after the ring reset ended was not forwarded");
    ring_check(ADDR_INIT_DELAY, 24'(value));
    ring_check(ADDR_ID, ID_VALUE);
  endtask

  // ==========================================================================
  // Ring access across a core reset
  // ==========================================================================

  // Starts a core reset k ring cycles (plus a phase) after the frame starts
  // and returns the status and value read back afterwards.
  task automatic core_reset_in_write(input int k, input real phase, input real length_ns,
                                     input logic [7:0] address, input logic [23:0] data,
                                     output logic [7:0] status, output logic [23:0] value);
    bit got;
    @(posedge ring_clk);
    fork
      ring_write_hop(8'h00, address, data);
      begin
        #((1.0 + k + phase) * ring_period);
        core_reset_pulse(length_ns);
      end
    join
    ring_idle(12);
    wait_edges(200);
    ring_read_raw(8'h00, address, got, status, value);
    if (!got || status[1:0] != 2'b11)
      fail($sformatf("read after core reset in write cycle %0d: status %h", k, status));
  endtask

  task automatic test_core_ring();
    bit          got;
    logic [7:0]  status;
    logic [23:0] data;
    logic [23:0] value;
    logic [7:0]  expected;

    watchdog_ns = 600_000.0;
    load_case("workload_m6");
    reset_all();

    // writes and reads during a long core reset
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    ring_idle(10);
    ring_write_hop(8'h00, ADDR_LAMBDA_EXP, 24'h00000B);
    ring_read_raw(8'h00, ADDR_ID, got, status, data);
    if (!got || status != 8'hA4 || data != ERROR_DATA)
      fail($sformatf("read during core reset after a write: status %h data %h, A4 and EEEEEE expected",
                     status, data));
    ring_read_raw(8'h00, ADDR_LAMBDA_EXP, got, status, data);
    if (!got || status != 8'hA0 || data != ERROR_DATA)
      fail($sformatf("second read during core reset: status %h data %h, A0 and EEEEEE expected",
                     status, data));
    ring_write_hop(8'h00, ADDR_ENERGY_MIN, 24'h000055);
    core_rst_n = 1'b1;
    handovers = 0;
    shadow_reset();
    ring_idle(12);
    drop_flag_expected = 1'b1;
    ring_check(ADDR_LAMBDA_EXP, register_default(ADDR_LAMBDA_EXP));
    ring_check(ADDR_ENERGY_MIN, register_default(ADDR_ENERGY_MIN));

    // A core reset in each ring cycle of a write: applied once or dropped
    // and flagged, never applied after the reset or both.
    for (int k = 0; k < 16; k++)
      for (int p = 0; p < 2; p++) begin
        data = 24'h000100 + 24'(2 * k + p);
        core_reset_in_write(k, p ? 0.7 : 0.2, p ? 40.0 + $urandom_range(20) : 40.0,
                            ADDR_ENERGY_MIN, data, status, value);
        if (value != data && value != register_default(ADDR_ENERGY_MIN))
          fail($sformatf("core reset in write cycle %0d: ENERGY_MIN %h, %h or default expected",
                         k, value, data));
        if (value == data && status[2])
          fail($sformatf("core reset in write cycle %0d: write applied and flagged as dropped", k));
        shadow_reset();
        handovers = 0;
      end

    // The same for an enable: an enable applied after the reset arms the
    // estimator, which must show in the state.
    for (int k = 0; k < 16; k++) begin
      core_reset_in_write(k, 0.45, 40.0, ADDR_CONTROL, 24'h000001, status, value);
      read_status();
      if (value[0] && status_state() != STATE_ARMED)
        fail($sformatf("core reset in enable cycle %0d: CONTROL 1, state %0d", k, status_state()));
      if (!value[0] && status_state() != STATE_IDLE)
        fail($sformatf("core reset in enable cycle %0d: CONTROL 0, state %0d", k, status_state()));
      halt();
      shadow_reset();
      handovers = 0;
    end

    // A core reset in each ring cycle of a read: the ID or the error bytes.
    for (int k = 0; k < 12; k++) begin
      @(posedge ring_clk);
      fork
        ring_read_raw(8'h00, ADDR_ID, got, status, data);
        begin
          #((1.0 + k + 0.55) * ring_period);
          core_reset_pulse(40.0);
        end
      join
      if (!got)
        fail($sformatf("core reset in read cycle %0d: no frame came back", k));
      else if (status[0] && data != ID_VALUE)
        fail($sformatf("core reset in read cycle %0d: ID %h", k, data));
      ring_idle(12);
      drop_flag_free = 1'b1;
      ring_check(ADDR_ID, ID_VALUE);
      drop_flag_free = 1'b0;
    end
    shadow_reset();
    handovers = 0;

    check_first_snapshot();
  endtask

  // ==========================================================================
  // DFE ready held low across halt and restart
  // ==========================================================================

  task automatic test_ready_hold();
    longint mark;
    int     transfers;
    watchdog_ns = 600_000.0;
    valid_pct = 90;
    load_case("workload_m6");
    reset_all();
    configure_case();
    start_chain();

    // whole copy held: halt, then restart and enable
    ready_hold_low = 1'b1;
    mark = cycle + 200;
    push_expect(0, mark);
    handovers++;
    plan_window(0, mark, 4, 12);
    wait_windows(1'b1, 1'b1);
    wait_coef_valid(ADAPT_LIMIT);
    wait_edges(300);
    read_status();
    if (status_state() != STATE_ARMED || status_word[3] || status_word[23:8] != 16'd1)
      fail($sformatf("after hand-over with ready low: STATUS %h", status_word));
    halt();
    read_status();
    if (status_state() != STATE_IDLE || status_word[3])
      fail($sformatf("halt with ready low: STATUS %h, idle with output pending expected", status_word));
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_state(STATE_ARMED, 4);
    if (status_word[3])
      fail("restart with ready low: output_idle set");
    wait_edges(1000);
    ready_hold_low = 1'b0;
    wait_strobes(strobes + 1, 200);
    expect_done("held copy across halt and restart");

    // a fresh snapshot after the restart
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // copy held after five writes, across a halt and a restart
    mark = cycle + 300;
    push_expect(1, mark);
    handovers++;
    transfers = coef_transfers;
    plan_window(1, mark, 1, 7);
    wait_windows(1'b1, 1'b1);
    while (coef_transfers < transfers + 5 && cycle < mark + ADAPT_LIMIT)
      @(negedge core_clk);
    ready_hold_low = 1'b1;
    halt();
    ring_write(ADDR_CONTROL, 24'h000002);
    wait_state(STATE_IDLE, 4);
    if (status_word[3])
      fail("restart with ready low after five writes: output_idle set");
    ready_hold_low = 1'b0;
    wait_strobes(strobes + 1, 200);
    expect_done("copy held after five writes");
    wait_edges(20);
    read_status();
    if (status_state() != STATE_IDLE || !status_word[3])
      fail($sformatf("after the held copy was sent: STATUS %h, idle and output_idle expected",
                     status_word));

    // a second hand-over waits in OUTPUT while the first copy is held
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_state(STATE_ARMED, 4);
    ready_hold_low = 1'b1;
    mark = cycle + 200;
    push_expect(0, mark);
    push_expect(1, mark + case_period);
    handovers += 2;
    plan_window(0, mark, 0, 3);
    wait_windows(1'b1, 1'b1);
    wait_coef_valid(ADAPT_LIMIT);
    plan_window(1, cycle + 300, 5, 5);
    wait_windows(1'b1, 1'b1);
    wait_edges(ADAPT_LIMIT);
    read_status();
    if (status_state() != STATE_OUTPUT)
      fail($sformatf("second hand-over with ready low: STATUS.state %0d, OUTPUT expected",
                     status_state()));
    ready_hold_low = 1'b0;
    wait_strobes(strobes + 2, 400);
    expect_done("two hand-overs");
    tau_previous = expect_word(0, 25)[11:0];
    check_after(1);
  endtask

  // ==========================================================================
  // Both resets, each alone, and in each cycle of a crossing
  // ==========================================================================

  task automatic test_resets();
    bit          got;
    logic [7:0]  status;
    logic [23:0] data;
    logic [23:0] value;
    real         offset;
    longint      mark;

    watchdog_ns = 1_500_000.0;
    load_case("workload_m6");
    reset_all();

    // both at the minimum length from a random state
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(2000 + $urandom_range(30000));
      offset = real'($urandom_range(4000)) / 1000.0;
      @(posedge core_clk);
      #(real'($urandom_range(999)) / 1000.0 * core_period);
      fork
        core_reset_pulse(40.0);
        begin
          #(offset);
          ring_reset_pulse(40.0);
        end
      join
      quiet_traffic();
      shadow_reset();
      ring_idle(12);
      wait_state(STATE_IDLE, 4);
      check_defaults();
      check_first_snapshot();
      halt();
    end

    // core reset alone in mid traffic
    random_traffic(5000 + $urandom_range(20000));
    #(real'($urandom_range(999)) / 1000.0 * core_period);
    core_reset_pulse(40.0);
    quiet_traffic();
    shadow_reset();
    ring_idle(12);
    wait_state(STATE_IDLE, 4);
    check_defaults();
    check_first_snapshot();

    // Ring reset alone while a snapshot adapts and a read is in flight: the
    // estimator goes on and the register values stay.
    mark = cycle + 300;
    begin_snapshot(1, mark);
    wait_windows(1'b1, 1'b1);
    wait_edges(6000);
    @(posedge ring_clk);
    fork
      ring_read_raw(8'h00, ADDR_STATUS, got, status, data);
      begin
        #(4.4 * ring_period);
        ring_reset_pulse(40.0);
      end
    join
    ring_idle(12);
    ring_check(ADDR_LAMBDA_EXP, shadow[ADDR_LAMBDA_EXP]);
    end_snapshot(1, mark, mark + ADAPT_LIMIT);

    // ring reset in each ring cycle of a write and of a read
    halt();
    value = 24'h000400;
    for (int k = 0; k < 16; k++) begin
      data = 24'h000200 + 24'(k);
      @(posedge ring_clk);
      fork
        ring_write_hop(8'h00, ADDR_ENERGY_MIN, data);
        begin
          #((1.0 + k + 0.35) * ring_period);
          ring_reset_pulse(40.0);
        end
      join
      ring_idle(12);
      drop_flag_free = 1'b1;
      ring_read(ADDR_ENERGY_MIN, value);
      drop_flag_free = 1'b0;
      if (value != data && value != 24'h000400 && value != 24'h000200 + 24'(k - 1))
        fail($sformatf("ring reset in write cycle %0d: ENERGY_MIN %h", k, value));
      ring_write(ADDR_ENERGY_MIN, data);
      ring_check(ADDR_ENERGY_MIN, data);
    end
    for (int k = 0; k < 12; k++) begin
      @(posedge ring_clk);
      fork
        ring_read_raw(8'h00, ADDR_ID, got, status, data);
        begin
          #((1.0 + k + 0.65) * ring_period);
          ring_reset_pulse(40.0);
        end
      join
      if (got && status[0] && data != ID_VALUE)
        fail($sformatf("ring reset in read cycle %0d: ID %h", k, data));
      ring_idle(12);
      drop_flag_free = 1'b1;
      ring_check(ADDR_ID, ID_VALUE);
      drop_flag_free = 1'b0;
    end
  endtask

  // ==========================================================================
  // Registers, frames, clamps, saturation and hold
  // ==========================================================================

  // Sends a frame that must not be applied, then checks LAMBDA_EXP.
  task automatic ignored_frame(input int length, input string what);
    int errors_before;
    errors_before = error_count;
    ring_send(length);
    ring_idle(16);
    drop_flag_free = 1'b1;
    ring_check(ADDR_LAMBDA_EXP, shadow[ADDR_LAMBDA_EXP]);
    drop_flag_free = 1'b0;
    ring_check(ADDR_LAMBDA_EXP, shadow[ADDR_LAMBDA_EXP]);
    if (error_count > errors_before)
      note($sformatf("failed after the %s frame", what));
  endtask

  task automatic test_registers();
    logic [7:0]  unlisted [0:7];
    logic [7:0]  commands [0:3];
    bit          got;
    logic [7:0]  status;
    logic [23:0] data;

    watchdog_ns = 800_000.0;
    reset_all();
    check_defaults();
    unlisted = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h7F, 8'h80, 8'hAA, 8'hFE};
    foreach (unlisted[i])
      ring_check(unlisted[i], 24'h000000);

    // read and write masks
    for (int a = ADDR_LAMBDA_EXP; a <= ADDR_CURV_FLOOR; a++) begin
      ring_write(8'(a), 24'hFFFFFF);
      ring_check(8'(a), register_mask(8'(a)));
      ring_write(8'(a), 24'h5A5A5A);
      ring_check(8'(a), 24'h5A5A5A & register_mask(8'(a)));
      ring_write(8'(a), 24'h000000);
      ring_check(8'(a), 24'h000000);
      ring_write(8'(a), register_default(8'(a)));
      ring_check(8'(a), register_default(8'(a)));
    end
    ring_write(ADDR_CONTROL, 24'hFFFFFE);
    ring_check(ADDR_CONTROL, 24'h000000);
    wait_state(STATE_IDLE, 4);
    ring_write(ADDR_CONTROL, 24'hFFFFFF);
    ring_check(ADDR_CONTROL, 24'h000001);
    wait_state(STATE_ARMED, 4);
    halt();
    ring_check(ADDR_CONTROL, 24'h000000);
    wait_state(STATE_IDLE, 4);

    // read-only and unlisted addresses ignore writes
    for (int a = 0; a < REGISTERS; a++)
      if (!register_writable(8'(a)))
        ring_write(8'(a), 24'h123456);
    foreach (unlisted[i])
      ring_write(unlisted[i], 24'hFFFFFF);
    ring_write(8'hFF, 24'hFFFFFF);
    check_defaults();
    foreach (unlisted[i])
      ring_check(unlisted[i], 24'h000000);

    // other hop counts pass through without effect
    ring_write_hop(8'h01, ADDR_LAMBDA_EXP, 24'h00000C);
    ring_write_hop(8'h02, ADDR_LAMBDA_EXP, 24'h00000C);
    ring_write_hop(8'h80, ADDR_LAMBDA_EXP, 24'h00000C);
    ring_write_hop(8'hFF, ADDR_LAMBDA_EXP, 24'h00000C);
    ring_read_raw(8'h01, ADDR_ID, got, status, data);
    if (!got || status != tx_bytes[7] || data != {tx_bytes[8], tx_bytes[9], tx_bytes[10]})
      fail("read with hop 1 was changed by the node");
    ring_read_raw(8'h00, ADDR_ID, got, status, data);
    if (!got || rx_bytes[0] != 8'hFF)
      fail($sformatf("read with hop 0 forwarded with hop %h", rx_bytes[0]));
    ring_check(ADDR_LAMBDA_EXP, register_default(ADDR_LAMBDA_EXP));

    // frames of the wrong length or with unknown commands
    tx_bytes[0] = 8'h00;
    tx_bytes[1] = 8'h01;
    tx_bytes[2] = ADDR_LAMBDA_EXP;
    tx_bytes[3] = 8'h00;
    tx_bytes[4] = 8'h00;
    tx_bytes[5] = 8'h0D;
    tx_bytes[6] = 8'h0D;
    for (int i = 7; i < 12; i++)
      tx_bytes[i] = 8'h0D;
    ignored_frame(5, "5-byte write");
    ignored_frame(7, "7-byte write");
    ignored_frame(12, "12-byte write");
    ignored_frame(3, "3-byte write");
    ignored_frame(1, "hop byte alone");
    commands = '{8'h00, 8'h03, 8'h81, 8'hFF};
    foreach (commands[i]) begin
      tx_bytes[1] = commands[i];
      ignored_frame(6, "unknown command");
      ignored_frame(11, "unknown command");
    end
    tx_bytes[1] = 8'h02;
    ignored_frame(10, "10-byte read");
    ignored_frame(12, "12-byte read");
    ignored_frame(4, "4-byte read");

    // A write split by a gap: the first part is short, the second is taken
    // as a frame of its own with hop 0 and command 1, and is short as well.
    tx_bytes = '{default: 8'h00};
    tx_bytes[0] = 8'h00;
    tx_bytes[1] = 8'h01;
    tx_bytes[2] = ADDR_LAMBDA_EXP;
    ring_send(3);
    tx_bytes[0] = 8'h00;
    tx_bytes[1] = 8'h01;
    tx_bytes[2] = 8'h0D;
    ignored_frame(3, "split write");

    // clamp, saturation and hold cases
    valid_pct = 90;
    random_skew = 1'b1;
    run_case("clamp_pos", 0);
    run_case("clamp_neg", 0);
    run_case("saturate", 0);
    run_case("peak_full", 0);
    run_case("tone", 0);
  endtask

  // ==========================================================================
  // Colliding requests
  // ==========================================================================

  task automatic test_collisions();
    longint      mark;
    longint      capture_end;
    int          window;
    bit          got;
    logic [7:0]  status;
    logic [23:0] data;
    logic [23:0] first;

    watchdog_ns = 1_500_000.0;
    valid_pct = 85;
    load_case("workload_m6");
    reset_all();
    configure_case();
    start_chain();
    window = int'(shadow[ADDR_MARK_WINDOW]);

    // MARK_WINDOW shrunk after the main mark, and enable written again
    // during the capture: the capture goes on with the window it sampled.
    @(posedge ring_clk);
    mark = cycle + 78;
    skew_peak = 40;
    skew_obs  = window;
    begin_snapshot(0, mark);
    ring_write(ADDR_MARK_WINDOW, 24'h000001);
    ring_check(ADDR_MARK_WINDOW, 24'h000001);
    ring_write(ADDR_CONTROL, 24'h000001);
    wait_windows(1'b1, 1'b1);
    ring_write(ADDR_MARK_WINDOW, 24'(window));
    end_snapshot(0, mark, mark + ADAPT_LIMIT);

    // Sampled registers changed during the adaptation and restored before
    // their next sampling point: no effect on the results.
    skew_peak = 2;
    skew_obs  = 8;
    mark = cycle + 300;
    begin_snapshot(1, mark);
    wait_until_edge(mark + 200);
    ring_write(ADDR_CURV_FLOOR, 24'hFFFFFF);
    wait_windows(1'b1, 1'b1);
    wait_edges(2000);
    ring_write(ADDR_LAMBDA_EXP, 24'h00000C);
    ring_write(ADDR_RESTART_EXP, 24'h000002);
    ring_write(ADDR_INIT_DELAY, 24'h000234);
    ring_write(ADDR_ENERGY_MIN, 24'hFFFFFF);
    ring_check(ADDR_LAMBDA_EXP, 24'h00000C);
    ring_check(ADDR_INIT_DELAY, 24'h000234);
    ring_write(ADDR_CURV_FLOOR, 24'h000001);
    wait_edges(4000);
    configure_case();
    end_snapshot(1, mark, mark + ADAPT_LIMIT);

    // halt during a capture aborts it; enable again continues the chain
    mark = cycle + 300;
    plan_window(2, mark, 1, 5);
    wait_until_edge(mark + 300);
    halt();
    check_state(STATE_IDLE, "halt during capture");
    wait_windows(1'b1, 1'b1);
    ring_write(ADDR_CONTROL, 24'h000001);
    wait_state(STATE_ARMED, 4);
    run_snapshot(2, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // restart during an adaptation discards the snapshot
    mark = cycle + 300;
    plan_window(3, mark, 1, 5);
    wait_windows(1'b1, 1'b1);
    wait_edges(5000);
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_within(STATE_ARMED, RESTART_LIMIT, "restart during adaptation");
    check_state(STATE_ARMED, "restart during adaptation");
    tau_previous = shadow[ADDR_INIT_DELAY][11:0];
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);
    run_snapshot(1, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // restart during a capture aborts it
    mark = cycle + 300;
    plan_window(2, mark, 1, 5);
    wait_until_edge(mark + 300);
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_within(STATE_ARMED, RESTART_LIMIT, "restart during capture");
    wait_windows(1'b1, 1'b1);
    tau_previous = shadow[ADDR_INIT_DELAY][11:0];
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // halt during an adaptation discards the snapshot
    mark = cycle + 300;
    plan_window(1, mark, 1, 5);
    wait_windows(1'b1, 1'b1);
    wait_edges(8000);
    halt();
    wait_within(STATE_IDLE, RESTART_LIMIT, "halt during adaptation");
    check_state(STATE_IDLE, "halt during adaptation");
    read_status();
    if (!status_word[3])
      fail("halt during adaptation: output_idle not set");
    start_chain();
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // A frame right after a write may meet the pending transfer and be
    // rejected, but never half applied.
    halt();
    ring_gap_write = 0;
    ring_write_hop(8'h00, ADDR_LAMBDA_EXP, 24'h000009);
    ring_read_raw(8'h00, ADDR_LAMBDA_EXP, got, status, data);
    if (got && status[0] && data != 24'h000009)
      fail($sformatf("read right after a write: LAMBDA_EXP %h, 9 expected", data));
    ring_write_hop(8'h00, ADDR_LAMBDA_EXP, 24'h00000A);
    ring_write_hop(8'h00, ADDR_LAMBDA_EXP, 24'h00000B);
    ring_gap_write = 8;
    ring_idle(12);
    ring_read_raw(8'h00, ADDR_LAMBDA_EXP, got, status, first);
    if (!got || !status[0] || (first != 24'h00000B && first != 24'h00000A))
      fail($sformatf("two writes back to back: LAMBDA_EXP %h, status %h", first, status));
    else if ((first == 24'h00000B) == status[2])
      fail($sformatf("two writes back to back: LAMBDA_EXP %h with dropped flag %b", first, status[2]));
    ring_write(ADDR_LAMBDA_EXP, shadow[ADDR_LAMBDA_EXP]);
    drop_flag_free = 1'b1;
    ring_check(ADDR_LAMBDA_EXP, shadow[ADDR_LAMBDA_EXP]);
    drop_flag_free = 1'b0;

    // ENERGY_MIN raised during a capture is sampled at its end, so the
    // snapshot is skipped and changes nothing.
    first = shadow[ADDR_ENERGY_MIN];
    start_chain();
    mark = cycle + 300;
    plan_window(0, mark, 1, 5);
    wait_until_edge(mark + 100);
    ring_write(ADDR_ENERGY_MIN, 24'hFFFFFF);
    wait_windows(1'b1, 1'b1);
    wait_edges(400);
    check_state(STATE_ARMED, "energy threshold raised during capture");
    if (!status_word[4])
      fail("energy threshold raised during capture: STATUS.skipped not set");
    ring_write(ADDR_ENERGY_MIN, first);
    run_snapshot(0, cycle + 300, cycle + 300 + ADAPT_LIMIT);

    // a smaller MARK_WINDOW takes effect at the next main mark
    first = shadow[ADDR_MARK_WINDOW];
    ring_write(ADDR_MARK_WINDOW, 24'h000008);
    aborted_window(2, 20, "observation mark 20 cycles after the main mark, window 8");
    ring_write(ADDR_MARK_WINDOW, first);

    // CURV_FLOOR above the curvature keeps the delay and sets STATUS.flat.
    // The coefficients of the first snapshot do not depend on the step.
    first = shadow[ADDR_CURV_FLOOR];
    ring_write(ADDR_CURV_FLOOR, 24'hFFFFFF);
    start_chain();
    mark = cycle + 300;
    tau_free = 1'b1;
    push_expect(0, mark);
    handovers++;
    plan_window(0, mark, 2, 6);
    wait_windows(1'b1, 1'b1);
    wait_strobes(strobes + 1, ADAPT_LIMIT);
    expect_done("snapshot with the curvature floor at its maximum");
    tau_free = 1'b0;
    read_status();
    ring_read(ADDR_DELAY, data);
    if (status_word[5]) begin
      if (tau_seen != shadow[ADDR_INIT_DELAY][11:0] || data != shadow[ADDR_INIT_DELAY])
        fail($sformatf("flat snapshot: delay %h sent, DELAY %h, %h kept expected", tau_seen, data,
                       shadow[ADDR_INIT_DELAY]));
    end else begin
      note("curvature above the largest floor: step taken");
      if (tau_seen != expect_word(0, 25)[11:0] || data != expect_word(0, 25))
        fail($sformatf("snapshot with a step: delay %h sent, DELAY %h, %h expected", tau_seen,
                       data, expect_word(0, 25)));
    end
    ring_write(ADDR_CURV_FLOOR, first);
    halt();

    // restart exponent at both ends
    run_case("restart_exp_high", 0);
    run_case("restart_exp_low", 0);
  endtask

  // ==========================================================================
  // Tracking an amplifier change
  // ==========================================================================

  // case from a reset, with the DFE cleared
  task automatic start_case(input string name);
    load_case(name);
    reset_all();
    configure_case();
    start_chain();
    dfe_clear(shadow[ADDR_INIT_DELAY][11:0]);
  endtask

  // The amplifier changes four snapshots before the end of the case. The
  // residual is taken before each capture, with what the DFE then holds.
  task automatic track_change(input string name, input int after, input real share);
    real    residual [MAX_SNAPSHOTS];
    real    first;
    real    later;
    longint mark;
    start_case(name);
    mark = cycle + 300;
    for (int s = 0; s < case_snapshots; s++) begin
      residual[s] = dfe_residual(s);
      note($sformatf("case %s snapshot %0d: residual %0.1f LSB", case_name, s, residual[s]));
      run_snapshot(s, mark, mark + ADAPT_LIMIT);
      mark = cycle + 200 + $urandom_range(300);
    end

    first = residual[case_snapshots - 4];
    later = residual[case_snapshots - 5 + after];
    note($sformatf("case %s: residual %0.1f LSB at snapshot %0d after the change, %0.1f LSB at the first",
                   case_name, later, after, first));
    if (!(later <= share * first))
      fail($sformatf("case %s: residual %0.1f LSB at snapshot %0d after the change, at most %0.1f LSB expected",
                     case_name, later, after, share * first));
  endtask

  // The residual after the last snapshot is held to the limit in the case
  // header, which is twice that of a floating-point RLS at the same lambda
  // on the same samples, plus 1 LSB.
  task automatic track_limit(input string name);
    real    residual;
    real    limit;
    longint mark;
    start_case(name);
    if (case_residual_limit == 0) begin
      fail($sformatf("case %s: no residual limit in header.hex", case_name));
      return;
    end

    mark = cycle + 300;
    for (int s = 0; s < case_snapshots; s++) begin
      residual = dfe_residual(s);
      note($sformatf("case %s snapshot %0d: residual %0.1f LSB", case_name, s, residual));
      run_snapshot(s, mark, mark + ADAPT_LIMIT);
      mark = cycle + 200 + $urandom_range(300);
    end

    residual = dfe_residual(case_snapshots - 1);
    limit    = real'(case_residual_limit) / 1000.0;
    note($sformatf("case %s: residual %0.3f LSB after the last snapshot, limit %0.3f LSB",
                   case_name, residual, limit));
    if (!(residual <= limit))
      fail($sformatf("case %s: residual %0.3f LSB after the last snapshot, at most %0.3f LSB expected",
                     case_name, residual, limit));
  endtask

  // At m = 6 the data from before the change weighs lambda^127 = e^-2 less
  // after every snapshot. The Doherty drive excites the peaking terms only
  // above its knee, so it gets one snapshot more and a wider share. A single
  // tone drives one of the 12 directions, so its limit comes from a
  // floating-point RLS rather than from the first residual.
  task automatic test_tracking();
    watchdog_ns = 1_300_000.0;
    valid_pct = 90;
    track_change("track_backed_off", 3, 0.05);
    track_change("track_doherty", 4, 0.15);
    track_limit("track_tone");
  endtask

  // ==========================================================================
  // Recovery after saturating drives
  // ==========================================================================

  // The normal drive at the end of the case goes through
  // y = 0.5 xm + (0.3 + 0.1j) z. Since y = w^H phi, w6 is 0.3 - 0.1j.
  task automatic test_recovery();
    real    truth_re [COEFFICIENTS];
    real    truth_im [COEFFICIENTS];
    real    error;
    longint mark;
    watchdog_ns = 700_000.0;
    valid_pct = 90;
    for (int k = 0; k < COEFFICIENTS; k++) begin
      truth_re[k] = 0.0;
      truth_im[k] = 0.0;
    end
    truth_re[0] = 0.5;
    truth_re[6] = 0.3;
    truth_im[6] = -0.1;

    start_case("rail_recovery");
    mark = cycle + 300;
    for (int s = 0; s < case_snapshots; s++) begin
      run_snapshot(s, mark, mark + ADAPT_LIMIT);
      note($sformatf("case %s snapshot %0d: coefficient error %0.4f, delay %h", case_name, s,
                     dfe_error(truth_re, truth_im), dfe_tau));
      mark = cycle + 200 + $urandom_range(300);
    end

    error = dfe_error(truth_re, truth_im);
    if (!(error <= 0.05))
      fail($sformatf("case %s: coefficient error %0.4f at the end, at most 0.05 expected (w0 %0.4f %0.4f)",
                     case_name, error, dfe_coefficient(0, 1'b0), dfe_coefficient(0, 1'b1)));
  endtask

// ============================================================================
// lamballe_dme_tb.sv -- self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module lamballe_dme_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_LAMBDA_EXP    = 8'h03;
  localparam logic [7:0] ADDR_RESTART_EXP   = 8'h04;
  localparam logic [7:0] ADDR_INIT_DELAY    = 8'h05;
  localparam logic [7:0] ADDR_MARK_WINDOW   = 8'h06;
  localparam logic [7:0] ADDR_ENERGY_MIN    = 8'h07;
  localparam logic [7:0] ADDR_CURV_FLOOR    = 8'h08;
  localparam logic [7:0] ADDR_DELAY         = 8'h09;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h0A;
  localparam int         REGISTERS          = 11;

  localparam logic [23:0] ID_VALUE    = 24'h444D45;
  localparam logic [23:0] ERROR_DATA  = 24'hEEEEEE;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_ARMED   = 2;
  localparam int STATE_CAPTURE = 3;
  localparam int STATE_OUTPUT  = 6;

  localparam int SAMPLES        = 1024;
  localparam int COEFFICIENTS   = 12;
  localparam int MAX_SNAPSHOTS  = 16;
  localparam int MAX_CONFIG     = 32;
  localparam int EXPECT_WORDS   = 32;
  localparam int QUEUE_DEPTH    = 8;
  localparam logic [31:0] EMPTY = 32'hDEAD_BEEF;

  // 127 updates of at most 200 cycles, with room for a slow capture
  localparam longint ADAPT_LIMIT = 40000;

  // A restart or halt waits for at most one update of 200 cycles, loads the
  // 72 words of each bank, and is seen through one status read of 170.
  localparam longint RESTART_LIMIT = 600;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string       test_list;
  string       test_names [$];
  string       test_name;
  real         test_start = 0.0;
  string       case_root;
  int unsigned seed;
  real         core_period = 1.0;
  real         ring_period = 10.0;
  real         core_drive  = 0.2;
  real         ring_drive  = 1.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // +test takes one test or several separated by commas, run in order
  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_tests(test_list);
    test_name = test_names[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_drive = 0.2 * core_period;
    end
    ring_period = 10.0 * core_period;
    ring_drive  = 0.1 * ring_period;

    // Runs that reset one domain against the other let the ring clock
    // drift by 0.13%, so that the phase between the clocks moves. The drift
    // then applies to every test of the run.
    foreach (test_names[i])
      if (test_names[i] == "core_reset" || test_names[i] == "core_ring" || test_names[i] == "resets")
        ring_period = 10.013 * core_period;
  end

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  // The ring clock starts at a phase that is not a multiple of the core
  // period, so that edges of the two clocks never coincide.
  initial begin
    #(0.37 * core_period);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic [31:0] s_main_tdata  = '0;
  logic        s_main_tvalid = 1'b0;
  logic        s_main_tuser  = 1'b0;
  logic        s_main_tready;
  logic [31:0] s_peak_tdata  = '0;
  logic        s_peak_tvalid = 1'b0;
  logic        s_peak_tuser  = 1'b0;
  logic        s_peak_tready;
  logic [31:0] s_obs_tdata   = '0;
  logic        s_obs_tvalid  = 1'b0;
  logic        s_obs_tuser   = 1'b0;
  logic        s_obs_tready;

  logic [3:0]  m_coef_index;
  logic [23:0] m_coef_re;
  logic [23:0] m_coef_im;
  logic        m_coef_valid;
  logic        m_coef_ready = 1'b1;
  logic [11:0] m_delay_value;
  logic        m_delay_valid;

  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_strobe = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_strobe;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  lamballe_dme dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .s_main_tdata    (s_main_tdata),
    .s_main_tvalid   (s_main_tvalid),
    .s_main_tuser    (s_main_tuser),
    .s_main_tready   (s_main_tready),
    .s_peak_tdata    (s_peak_tdata),
    .s_peak_tvalid   (s_peak_tvalid),
    .s_peak_tuser    (s_peak_tuser),
    .s_peak_tready   (s_peak_tready),
    .s_obs_tdata     (s_obs_tdata),
    .s_obs_tvalid    (s_obs_tvalid),
    .s_obs_tuser     (s_obs_tuser),
    .s_obs_tready    (s_obs_tready),
    .m_coef_index    (m_coef_index),
    .m_coef_re       (m_coef_re),
    .m_coef_im       (m_coef_im),
    .m_coef_valid    (m_coef_valid),
    .m_coef_ready    (m_coef_ready),
    .m_delay_value   (m_delay_value),
    .m_delay_valid   (m_delay_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int    error_count = 0;
  string fail_queue [$];
  int    fail_posted = 0;
  int    fail_printed = 0;
  bit    run_done = 1'b0;

  // Messages are printed by one process, so that each call stays small.
  function automatic void fail(input string message);
    error_count++;
    fail_queue.push_back($sformatf("test=%s cycle %0d: %s", test_name, cycle, message));
    fail_posted++;
  endfunction

  function automatic void note(input string message);
    $display("[%s %0d] %s", test_name, cycle, message);
  endfunction

  initial begin
    forever begin
      wait (fail_posted != fail_printed || run_done);
      while (fail_queue.size() > 0)
        $display("BENCH FAIL %s", fail_queue.pop_front());
      fail_printed = fail_posted;
      if (error_count >= 20 && !run_done) begin
        $display("BENCH FAIL test=%s stopped after %0d errors", test_name, error_count);
        $finish;
      end
      if (run_done) begin
        $display("[%s] %0d coefficient writes, %0d delay strobes, %0d ring frames back, %0d cycles",
                 test_list, coef_transfers, strobes, rx_frames, cycle);
        if (error_count == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL test=%s %0d errors", test_list, error_count);
        $finish;
      end
    end
  end

  task automatic finish_run();
    run_done = 1'b1;
    forever
      #(1000.0);
  endtask

  // watchdog, counted from the start of each test
  real watchdog_ns = 2_000_000.0;

  initial begin
    #1;
    while ($realtime - test_start < watchdog_ns)
      #(10000.0);
    fail($sformatf("watchdog: test not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_header  [0:4];
  logic [31:0] case_config  [0:MAX_CONFIG-1];
  logic [31:0] case_samples [0:MAX_SNAPSHOTS*3*SAMPLES-1];
  logic [31:0] case_expect  [0:MAX_SNAPSHOTS*EXPECT_WORDS-1];

  string case_name = "";
  int    case_snapshots = 0;
  int    case_config_count = 0;
  int    case_period = 36000;
  int    case_skew = 0;
  int    case_residual_limit = 0;

  task automatic load_case_body(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    foreach (case_header[i]) case_header[i] = EMPTY;
    foreach (case_config[i]) case_config[i] = EMPTY;
    foreach (case_samples[i]) case_samples[i] = EMPTY;
    foreach (case_expect[i]) case_expect[i] = EMPTY;
    $readmemh({folder, "header.hex"}, case_header);
    if (case_header[3] === EMPTY) begin
      fail($sformatf("case %s: header.hex missing or short", name));
      finish_run();
    end
    if (case_header[4] === EMPTY) begin
      fail($sformatf("case %s: header.hex has no residual limit (fifth word)", name));
      finish_run();
    end
    case_snapshots      = int'(case_header[0]);
    case_config_count   = int'(case_header[1]);
    case_period         = int'(case_header[2]);
    case_skew           = int'(case_header[3]);
    case_residual_limit = int'(case_header[4]);
    if (case_snapshots < 1 || case_snapshots > MAX_SNAPSHOTS || case_config_count > MAX_CONFIG
        || case_period < 4 * SAMPLES) begin
      fail($sformatf("case %s: header out of range (%0d snapshots, %0d writes, period %0d)",
                     name, case_snapshots, case_config_count, case_period));
      finish_run();
    end
    if (case_config_count > 0) begin
      $readmemh({folder, "config.hex"}, case_config);
      if (case_config[case_config_count-1] === EMPTY) begin
        fail($sformatf("case %s: config.hex missing or short", name));
        finish_run();
      end
    end
    $readmemh({folder, "samples.hex"}, case_samples);
    if (case_samples[case_snapshots*3*SAMPLES-1] === EMPTY) begin
      fail($sformatf("case %s: samples.hex missing or short", name));
      finish_run();
    end
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_expect[case_snapshots*EXPECT_WORDS-1] === EMPTY) begin
      fail($sformatf("case %s: expect.hex missing or short", name));
      finish_run();
    end
    note($sformatf("case %s: %0d snapshots, %0d writes", name, case_snapshots, case_config_count));
  endtask

  function automatic logic [31:0] expect_word(input int snapshot, input int word);
    return case_expect[snapshot*EXPECT_WORDS + word];
  endfunction

  function automatic bit expect_adapted(input int snapshot);
    return expect_word(snapshot, 0)[0];
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [23:0] shadow [0:REGISTERS-1];

  function automatic logic [23:0] register_mask(input logic [7:0] address);
    case (address)
      ADDR_ID:            return 24'hFFFFFF;
      ADDR_CONTROL:       return 24'h000001;
      ADDR_STATUS:        return 24'hFFFFFF;
      ADDR_LAMBDA_EXP:    return 24'h00000F;
      ADDR_RESTART_EXP:   return 24'h00000F;
      ADDR_INIT_DELAY:    return 24'h000FFF;
      ADDR_MARK_WINDOW:   return 24'h00FFFF;
      ADDR_ENERGY_MIN:    return 24'hFFFFFF;
      ADDR_CURV_FLOOR:    return 24'hFFFFFF;
      ADDR_DELAY:         return 24'h000FFF;
      ADDR_UPDATE_CYCLES: return 24'h00FFFF;
      default:            return 24'h000000;
    endcase
  endfunction

  function automatic logic [23:0] register_default(input logic [7:0] address);
    case (address)
      ADDR_ID:          return ID_VALUE;
      ADDR_STATUS:      return 24'h000008;
      ADDR_LAMBDA_EXP:  return 24'h000008;
      ADDR_RESTART_EXP: return 24'h000004;
      ADDR_INIT_DELAY:  return 24'h000400;
      ADDR_MARK_WINDOW: return 24'h000040;
      ADDR_ENERGY_MIN:  return 24'h000400;
      ADDR_CURV_FLOOR:  return 24'h000001;
      ADDR_DELAY:       return 24'h000400;
      default:          return 24'h000000;
    endcase
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    return address == ADDR_CONTROL || (address >= ADDR_LAMBDA_EXP && address <= ADDR_CURV_FLOOR);
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < REGISTERS; a++)
      shadow[a] = register_default(8'(a));
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int core_low_edges  = 0;
  int core_high_edges = 0;
  int ring_low_edges  = 0;
  int ring_high_edges = 0;

  // A netlist starts from an unknown state, so the DFE handshake is judged
  // only once the first core reset has reached the registers.
  bit core_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 3)
        core_acted = 1'b1;
    end else if (core_high_edges < 1_000_000) begin
      core_high_edges = core_high_edges + 1;
    end
  end

  // Outputs are judged only once a reset has acted.
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;

  always @(negedge core_rst_n) begin
    core_low_edges = 0;
    core_checks = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges  = ring_low_edges + 1;
      ring_high_edges = 0;
    end else if (ring_high_edges < 1_000_000) begin
      ring_high_edges = ring_high_edges + 1;
    end
  end

  always @(negedge ring_rst_n) begin
    ring_low_edges = 0;
    ring_checks = 1'b1;
  end

  // The assertion reaches the outputs within three edges, and the release
  // takes four synchronizer edges. Outputs are judged only outside the
  // edges in between, where either value is legal.
  function automatic bit core_held();
    return core_checks && ((!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 3));
  endfunction

  function automatic bit core_settling();
    return !core_checks || !core_rst_n || core_high_edges < 6;
  endfunction

  function automatic bit ring_held();
    return ring_checks && ((!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_high_edges <= 3));
  endfunction

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  // A window is planned per stream as the edge of its mark and the snapshot
  // whose samples it carries (-1 for other data).
  longint plan_mark     [3] = '{-1, -1, -1};
  int     plan_snapshot [3] = '{-1, -1, -1};
  int     plan_second   [3] = '{-1, -1, -1};
  longint plan_stray    [3] = '{-1, -1, -1};

  bit     window_active   [3] = '{0, 0, 0};
  int     window_index    [3] = '{0, 0, 0};
  int     window_snapshot [3] = '{-1, -1, -1};
  longint window_end      [3] = '{-1, -1, -1};

  bit     taken [3] = '{0, 0, 0};
  int     valid_pct = 100;
  int     ready_pct = 100;
  bit     ready_hold_low = 1'b0;

  logic [31:0] drive_data  [3];
  logic        drive_valid [3];
  logic        drive_user  [3];

  function automatic void drive_stream(input int c);
    int k;
    if (taken[c] && window_active[c]) begin
      window_index[c]++;
      if (window_index[c] == SAMPLES) begin
        window_active[c] = 1'b0;
        window_end[c] = cycle;
      end
    end

    if (plan_mark[c] >= 0 && plan_mark[c] <= cycle + 1) begin
      if (window_active[c])
        fail($sformatf("bench: window of stream %0d planned over an active one", c));
      window_active[c]   = 1'b1;
      window_index[c]    = 0;
      window_snapshot[c] = plan_snapshot[c];
      plan_mark[c]       = -1;
    end

    if (window_active[c]) begin
      k = window_index[c];
      drive_valid[c] = (k == 0) || ($urandom_range(99) < valid_pct);
      drive_user[c]  = (k == 0) || (k == plan_second[c]);
      if (window_snapshot[c] >= 0)
        drive_data[c] = case_samples[(window_snapshot[c] * 3 + c) * SAMPLES + k];
      else
        drive_data[c] = $urandom;
      if (!drive_valid[c])
        drive_data[c] = $urandom;
    end else begin
      drive_valid[c] = $urandom_range(99) < valid_pct;
      drive_user[c]  = 1'b0;
      drive_data[c]  = $urandom;
      if (plan_stray[c] == cycle + 1) begin
        drive_valid[c] = 1'b1;
        drive_user[c]  = 1'b1;
      end
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_drive);
      for (int c = 0; c < 3; c++)
        drive_stream(c);
      s_main_tdata  = drive_data[0];
      s_main_tvalid = drive_valid[0];
      s_main_tuser  = drive_user[0];
      s_peak_tdata  = drive_data[1];
      s_peak_tvalid = drive_valid[1];
      s_peak_tuser  = drive_user[1];
      s_obs_tdata   = drive_data[2];
      s_obs_tvalid  = drive_valid[2];
      s_obs_tuser   = drive_user[2];
      m_coef_ready  = !ready_hold_low && ($urandom_range(99) < ready_pct);
    end
  end

  // Plans one window on all three streams, with every mark edge ahead.
  task automatic plan_window_body(input int snapshot, input longint mark, input int skew_peak,
                                  input int skew_obs);
    if (mark <= cycle + 2)
      fail($sformatf("bench: window planned for edge %0d, already at %0d", mark, cycle));
    plan_snapshot = '{snapshot, snapshot, snapshot};
    plan_mark[0] = mark;
    plan_mark[1] = (skew_peak >= 0) ? mark + skew_peak : -1;
    plan_mark[2] = (skew_obs >= 0) ? mark + skew_obs : -1;
  endtask

  task automatic wait_edges(input longint edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_until_edge(input longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  // Waits until every stream with a planned mark has sent its window.
  task automatic wait_windows_body(input bit with_peak, input bit with_obs);
    longint limit;
    limit = cycle + 40 * SAMPLES + 100000;
    while ((plan_mark[0] >= 0 || window_active[0]
            || (with_peak && (plan_mark[1] >= 0 || window_active[1]))
            || (with_obs && (plan_mark[2] >= 0 || window_active[2]))) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail("bench: window never completed");
    plan_mark = '{-1, -1, -1};
  endtask

  // ==========================================================================
  // Coefficients held by the DFE
  // ==========================================================================

  // Each coefficient write replaces one register of the DFE, and each delay
  // strobe its delay. A test clears them when it starts a chain.
  logic [23:0] dfe_re [0:COEFFICIENTS-1];
  logic [23:0] dfe_im [0:COEFFICIENTS-1];
  logic [11:0] dfe_tau = 12'h400;

  function automatic void dfe_clear(input logic [11:0] tau);
    for (int i = 0; i < COEFFICIENTS; i++) begin
      dfe_re[i] = '0;
      dfe_im[i] = '0;
    end
    dfe_tau = tau;
  endfunction

  function automatic real dfe_coefficient(input int k, input bit imaginary);
    logic [23:0] part;
    part = imaginary ? dfe_im[k] : dfe_re[k];
    return real'(longint'($signed(part))) / 1048576.0;
  endfunction

  // Largest magnitude of the difference from the given coefficients
  function automatic real dfe_error(input real truth_re [COEFFICIENTS],
                                    input real truth_im [COEFFICIENTS]);
    real error_re;
    real error_im;
    real magnitude;
    real worst;
    worst = 0.0;
    for (int k = 0; k < COEFFICIENTS; k++) begin
      error_re  = dfe_coefficient(k, 1'b0) - truth_re[k];
      error_im  = dfe_coefficient(k, 1'b1) - truth_im[k];
      magnitude = $sqrt(error_re * error_re + error_im * error_im);
      if (magnitude > worst)
        worst = magnitude;
    end
    return worst;
  endfunction

  // ==========================================================================
  // DFE output monitor
  // ==========================================================================

  logic [23:0] queue_re     [0:QUEUE_DEPTH-1][0:COEFFICIENTS-1];
  logic [23:0] queue_im     [0:QUEUE_DEPTH-1][0:COEFFICIENTS-1];
  logic [11:0] queue_tau    [0:QUEUE_DEPTH-1];
  int          queue_label  [0:QUEUE_DEPTH-1];
  longint      queue_mark   [0:QUEUE_DEPTH-1];
  int          queue_head = 0;
  int          queue_count = 0;

  bit          score_values = 1'b1;
  bit          tau_free = 1'b0;
  logic [11:0] tau_seen = '0;
  int          coef_next = 0;
  bit          delay_due = 1'b0;
  int          strobes = 0;
  int          coef_transfers = 0;
  longint      last_strobe_edge = -1;
  longint      snapshot_cycles_worst = 0;
  bit          flushed = 1'b0;

  bit          coef_prev_valid = 1'b0;
  bit          coef_prev_ready = 1'b0;
  logic [3:0]  coef_prev_index = '0;
  logic [23:0] coef_prev_re = '0;
  logic [23:0] coef_prev_im = '0;
  logic [11:0] delay_held = '0;

  function automatic void push_expect_body(input int snapshot, input longint mark);
    int slot;
    if (queue_count == QUEUE_DEPTH) begin
      fail("bench: expectation queue full");
      return;
    end
    slot = (queue_head + queue_count) % QUEUE_DEPTH;
    for (int i = 0; i < COEFFICIENTS; i++) begin
      queue_re[slot][i] = expect_word(snapshot, 1 + 2 * i)[23:0];
      queue_im[slot][i] = expect_word(snapshot, 2 + 2 * i)[23:0];
    end
    queue_tau[slot]   = expect_word(snapshot, 25)[11:0];
    queue_label[slot] = snapshot;
    queue_mark[slot]  = mark;
    queue_count++;
  endfunction

  function automatic void flush_expect();
    queue_count = 0;
    coef_next   = 0;
    delay_due   = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    bit transfer;
    bit due_next;
    int slot;

    taken[0] = s_main_tvalid && s_main_tready;
    taken[1] = s_peak_tvalid && s_peak_tready;
    taken[2] = s_obs_tvalid && s_obs_tready;

    // reset values at the ports
    if (core_held()) begin
      if (s_main_tready !== 1'b0 || s_peak_tready !== 1'b0 || s_obs_tready !== 1'b0)
        fail($sformatf("tready %b%b%b during core reset", s_main_tready, s_peak_tready, s_obs_tready));
      if (m_coef_valid !== 1'b0)
        fail("m_coef_valid during core reset");
      if (m_delay_valid !== 1'b0)
        fail("m_delay_valid during core reset");
    end else if (!core_settling()) begin
      if (s_main_tready !== 1'b1 || s_peak_tready !== 1'b1 || s_obs_tready !== 1'b1)
        fail($sformatf("tready %b%b%b out of reset", s_main_tready, s_peak_tready, s_obs_tready));
    end

    if (!core_rst_n && core_low_edges >= 3) begin
      if (!flushed)
        flush_expect();
      flushed = 1'b1;
    end else if (core_rst_n) begin
      flushed = 1'b0;
    end

    // coefficient handshake
    transfer = m_coef_valid === 1'b1 && m_coef_ready === 1'b1;
    due_next = 1'b0;
    if (!core_settling()) begin
      if (coef_prev_valid && !coef_prev_ready) begin
        if (m_coef_valid !== 1'b1)
          fail($sformatf("m_coef_valid withdrawn before the transfer of index %0d", coef_prev_index));
        else if (m_coef_index !== coef_prev_index || m_coef_re !== coef_prev_re
                 || m_coef_im !== coef_prev_im)
          fail($sformatf("coefficient changed while waiting: index %0d %h %h, now %0d %h %h",
                         coef_prev_index, coef_prev_re, coef_prev_im,
                         m_coef_index, m_coef_re, m_coef_im));
      end
      if (coef_prev_valid && coef_prev_ready && coef_prev_index != 4'd11 && m_coef_valid !== 1'b1)
        fail($sformatf("m_coef_valid fell after index %0d", coef_prev_index));
    end

    if (transfer && core_acted && !core_held()) begin
      coef_transfers++;
      if (m_coef_index < COEFFICIENTS) begin
        dfe_re[m_coef_index] = m_coef_re;
        dfe_im[m_coef_index] = m_coef_im;
      end
      if (m_coef_index !== 4'(coef_next))
        fail($sformatf("coefficient index %0d sent, %0d expected", m_coef_index, coef_next));
      if (score_values) begin
        if (queue_count == 0) begin
          fail($sformatf("unexpected coefficient write: index %0d re %h im %h",
                         m_coef_index, m_coef_re, m_coef_im));
        end else begin
          slot = queue_head;
          if (m_coef_re !== queue_re[slot][coef_next] || m_coef_im !== queue_im[slot][coef_next])
            fail($sformatf("%s snapshot %0d coefficient %0d: expected re %h im %h, seen re %h im %h",
                           case_name, queue_label[slot], coef_next,
                           queue_re[slot][coef_next], queue_im[slot][coef_next],
                           m_coef_re, m_coef_im));
        end
      end
      if (m_coef_index === 4'd11) begin
        due_next  = 1'b1;
        coef_next = 0;
      end else begin
        coef_next = int'(m_coef_index) + 1;
      end
    end

    // delay strobe in the cycle after coefficient 11
    if (m_delay_valid === 1'b1 && core_acted && !core_held()) begin
      if (!delay_due) begin
        fail($sformatf("m_delay_valid without coefficient 11 in the cycle before (value %h)",
                       m_delay_value));
      end else begin
        strobes++;
        last_strobe_edge = cycle + 1;
        tau_seen = m_delay_value;
        dfe_tau  = m_delay_value;
        if (score_values && queue_count > 0) begin
          slot = queue_head;
          if (!tau_free && m_delay_value !== queue_tau[slot])
            fail($sformatf("%s snapshot %0d delay: expected %h, seen %h",
                           case_name, queue_label[slot], queue_tau[slot], m_delay_value));
          if (cycle + 1 - queue_mark[slot] > snapshot_cycles_worst)
            snapshot_cycles_worst = cycle + 1 - queue_mark[slot];
          queue_head = (queue_head + 1) % QUEUE_DEPTH;
          queue_count--;
        end
      end
      delay_held = m_delay_value;
    end else begin
      if (delay_due && !core_settling())
        fail("m_delay_valid missing in the cycle after coefficient 11");
      if (core_settling())
        delay_held = m_delay_value;
      else if (m_delay_value !== delay_held)
        fail($sformatf("m_delay_value changed from %h to %h without a strobe", delay_held, m_delay_value));
    end
    delay_due = due_next;

    coef_prev_valid = m_coef_valid === 1'b1 && !core_settling();
    coef_prev_ready = m_coef_ready;
    coef_prev_index = m_coef_index;
    coef_prev_re    = m_coef_re;
    coef_prev_im    = m_coef_im;
  end

  // ==========================================================================
  // Basis terms and residual
  // ==========================================================================

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint limit16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // floor(numerator / denominator + 1/2) for a positive denominator
  function automatic longint round_ratio(input longint numerator, input longint denominator);
    longint top;
    top = 2 * numerator + denominator;
    if (top >= 0)
      return top / (2 * denominator);
    return -((-top + 2 * denominator - 1) / (2 * denominator));
  endfunction

  function automatic longint sample_part(input int snapshot, input int stream, input int k,
                                         input bit imaginary);
    logic [31:0] word;
    word = case_samples[(snapshot * 3 + stream) * SAMPLES + k];
    return imaginary ? longint'($signed(word[31:16])) : longint'($signed(word[15:0]));
  endfunction

  // Farrow interpolation weights for the fraction u
  function automatic void farrow_weights(input longint u, output longint weight [4]);
    weight[0] = round_ratio(-u * (u - 1024) * (u - 2048), 393216);
    weight[1] = round_ratio((u + 1024) * (u - 1024) * (u - 2048), 131072);
    weight[2] = round_ratio(-(u + 1024) * u * (u - 2048), 131072);
    weight[3] = round_ratio((u + 1024) * u * (u - 1024), 393216);
  endfunction

  function automatic void cube(input longint v_re, input longint v_im, output longint c_re,
                               output longint c_im);
    longint magnitude;
    magnitude = round_shift(v_re * v_re + v_im * v_im, 15);
    if (magnitude > 65535)
      magnitude = 65535;
    c_re = limit16(round_shift(v_re * magnitude, 15));
    c_im = limit16(round_shift(v_im * magnitude, 15));
  endfunction

  // The twelve terms phi at sample n of a snapshot, at the delay tau
  function automatic void basis_terms(input int snapshot, input int n, input logic [11:0] tau,
                                      output longint phi_re [COEFFICIENTS],
                                      output longint phi_im [COEFFICIENTS]);
    longint weight [4];
    longint sum_re;
    longint sum_im;
    int     d;
    d = int'(tau[11:10]);
    farrow_weights(longint'(tau[9:0]), weight);
    for (int tap = 0; tap < 3; tap++) begin
      phi_re[tap] = sample_part(snapshot, 0, n - tap, 1'b0);
      phi_im[tap] = sample_part(snapshot, 0, n - tap, 1'b1);
      cube(phi_re[tap], phi_im[tap], phi_re[3 + tap], phi_im[3 + tap]);
      sum_re = 0;
      sum_im = 0;
      for (int i = 0; i < 4; i++) begin
        sum_re += weight[i] * sample_part(snapshot, 1, n - tap - d + 1 - i, 1'b0);
        sum_im += weight[i] * sample_part(snapshot, 1, n - tap - d + 1 - i, 1'b1);
      end
      phi_re[6 + tap] = limit16(round_shift(sum_re, 14));
      phi_im[6 + tap] = limit16(round_shift(sum_im, 14));
      cube(phi_re[6 + tap], phi_im[6 + tap], phi_re[9 + tap], phi_im[9 + tap]);
    end
  endfunction

  // rms of y - w^H phi over the 127 update points of a snapshot, in LSB of
  // the observation, with the coefficients and delay that the DFE holds
  function automatic real dfe_residual(input int snapshot);
    longint phi_re [COEFFICIENTS];
    longint phi_im [COEFFICIENTS];
    longint w_re;
    longint w_im;
    longint sum_re;
    longint sum_im;
    real    error_re;
    real    error_im;
    real    total;
    total = 0.0;
    for (int n = 8; n <= 1016; n += 8) begin
      basis_terms(snapshot, n, dfe_tau, phi_re, phi_im);
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < COEFFICIENTS; k++) begin
        w_re = longint'($signed(dfe_re[k]));
        w_im = longint'($signed(dfe_im[k]));
        sum_re += w_re * phi_re[k] + w_im * phi_im[k];
        sum_im += w_re * phi_im[k] - w_im * phi_re[k];
      end
      error_re = real'(sample_part(snapshot, 2, n, 1'b0)) - real'(sum_re) / 1048576.0;
      error_im = real'(sample_part(snapshot, 2, n, 1'b1)) - real'(sum_im) / 1048576.0;
      total += error_re * error_re + error_im * error_im;
    end
    return $sqrt(total / 127.0);
  endfunction

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  logic [7:0] tx_bytes [0:31];
  logic [7:0] rx_bytes [0:31];
  int         rx_length = 0;
  int         rx_frames = 0;
  logic [7:0] rx_collect [0:31];
  int         rx_index = 0;
  bit         rx_prev_strobe = 1'b0;

  bit         ring_idle_random = 1'b0;
  bit         forward_check = 1'b1;
  bit         node_clear = 1'b0;
  int         ring_gap_write = 8;
  int         ring_gap_read = 4;
  bit         drop_flag_expected = 1'b0;
  bit         drop_flag_free = 1'b0;

  logic [7:0] in_frame [0:31];
  int         in_index = 0;
  bit         in_prev_strobe = 1'b0;
  logic [7:0] in_prev_data = '0;
  int         in_prev_index = 0;
  bit         in_frame_checked = 1'b0;
  bit         in_prev_checked = 1'b0;

  // The node is taken as out of reset once it has sampled the strobe low
  // on its fifth edge after the pin rose or later.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      node_clear <= 1'b0;
    else if (ring_checks && ring_high_edges >= 5 && !ring_in_strobe)
      node_clear <= 1'b1;
  end

  always @(negedge ring_clk) begin
    logic [7:0] expected;
    bit         replaced;

    if (ring_held() && ring_out_strobe !== 1'b0)
      fail("ring_out_strobe during ring reset");
    if (ring_checks && ring_rst_n && !node_clear && ring_out_strobe === 1'b1)
      fail($sformatf("ring byte %h forwarded %0d edges after the ring reset, before a strobe gap",
                     ring_out_data, ring_high_edges));
    if (ring_checks) begin
      if (ring_out_strobe === 1'b0 && ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data %h without strobe", ring_out_data));
    end

    // forwarding, one ring cycle after the input
    if (forward_check && node_clear) begin
      if (in_prev_strobe && in_prev_checked) begin
        expected = (in_prev_index == 0) ? in_prev_data - 8'd1 : in_prev_data;
        replaced = in_frame[0] == 8'h00 && in_frame[1] == 8'h02 && in_prev_index >= 7
                   && in_prev_index <= 10;
        if (ring_out_strobe !== 1'b1)
          fail($sformatf("ring byte %0d not forwarded", in_prev_index));
        else if (!replaced && ring_out_data !== expected)
          fail($sformatf("ring byte %0d forwarded as %h, %h expected", in_prev_index,
                         ring_out_data, expected));
      end else if (!in_prev_strobe && ring_out_strobe === 1'b1) begin
        fail($sformatf("ring_out_strobe without an input byte (data %h)", ring_out_data));
      end
    end

    // input frame tracking
    if (ring_in_strobe) begin
      in_index = in_prev_strobe ? in_index + 1 : 0;
      if (in_index == 0)
        in_frame_checked = node_clear;
      if (in_index < 32)
        in_frame[in_index] = ring_in_data;
    end
    in_prev_strobe  = ring_in_strobe;
    in_prev_data    = ring_in_data;
    in_prev_index   = in_index;
    in_prev_checked = in_frame_checked;

    // output frames
    if (ring_out_strobe === 1'b1) begin
      rx_index = rx_prev_strobe ? rx_index + 1 : 0;
      if (rx_index < 32)
        rx_collect[rx_index] = ring_out_data;
    end else if (rx_prev_strobe) begin
      rx_length = rx_index + 1;
      for (int i = 0; i < 32; i++)
        rx_bytes[i] = rx_collect[i];
      rx_frames++;
    end
    rx_prev_strobe = ring_out_strobe === 1'b1;
  end

  function automatic logic [7:0] idle_byte();
    return ring_idle_random ? 8'($urandom) : 8'h00;
  endfunction

  // Every ring operation runs in the one process below, and the tasks that
  // tests call only post a request and wait. Verilator copies a task body
  // into each call site, so this keeps the frame code built once.
  localparam int RING_SEND  = 0;
  localparam int RING_IDLE  = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_READ  = 3;
  localparam int RING_CHECK = 4;

  int          ring_kind = 0;
  int          ring_length = 0;
  logic [7:0]  ring_hop = '0;
  logic [7:0]  ring_address = '0;
  logic [23:0] ring_data = '0;
  bit          ring_compare = 1'b0;
  int          ring_requests = 0;
  int          ring_served = 0;
  bit          ring_got = 1'b0;
  logic [7:0]  ring_status = '0;
  logic [23:0] ring_result = '0;

  task automatic ring_request(input int kind, input int length, input logic [7:0] hop,
                              input logic [7:0] address, input logic [23:0] data,
                              input bit compare);
    ring_kind    = kind;
    ring_length  = length;
    ring_hop     = hop;
    ring_address = address;
    ring_data    = data;
    ring_compare = compare;
    ring_requests++;
    wait (ring_served == ring_requests);
  endtask

  initial begin
    int frames_before;
    int cycles;
    forever begin
      wait (ring_requests != ring_served);

      // frame body
      cycles = 0;
      case (ring_kind)
        RING_SEND: begin
          cycles = ring_length;
        end
        RING_WRITE: begin
          tx_bytes[0] = ring_hop;
          tx_bytes[1] = 8'h01;
          tx_bytes[2] = ring_address;
          tx_bytes[3] = ring_data[23:16];
          tx_bytes[4] = ring_data[15:8];
          tx_bytes[5] = ring_data[7:0];
          cycles = 6;
        end
        RING_READ, RING_CHECK: begin
          tx_bytes[0] = ring_hop;
          tx_bytes[1] = 8'h02;
          tx_bytes[2] = ring_address;
          for (int i = 3; i < 11; i++)
            tx_bytes[i] = 8'($urandom);
          cycles = 11;
        end
        default: ;
      endcase
      frames_before = rx_frames;
      for (int i = 0; i < cycles; i++) begin
        @(posedge ring_clk);
        #(ring_drive);
        ring_in_strobe = 1'b1;
        ring_in_data   = tx_bytes[i];
      end

      // gap after the frame
      if (ring_kind == RING_IDLE)
        cycles = ring_length;
      else if (ring_kind == RING_WRITE)
        cycles = 1 + ring_gap_write;
      else if (ring_kind == RING_SEND)
        cycles = 1;
      else
        cycles = 3;
      for (int i = 0; i < cycles; i++) begin
        @(posedge ring_clk);
        #(ring_drive);
        ring_in_strobe = 1'b0;
        ring_in_data   = idle_byte();
      end

      // A reset can cut a frame short, so a raw read counts only whole frames.
      if (ring_kind == RING_READ || ring_kind == RING_CHECK) begin
        ring_got    = rx_frames > frames_before && rx_length == 11;
        ring_status = rx_bytes[7];
        ring_result = {rx_bytes[8], rx_bytes[9], rx_bytes[10]};
        if (ring_kind == RING_CHECK && rx_frames > frames_before && rx_length != 11)
          fail($sformatf("read frame came back with %0d bytes", rx_length));
        if (ring_got && ring_hop == 8'h00 && (ring_status[7:4] != 4'hA || ring_status[3] != 1'b0))
          fail($sformatf("status byte %h", ring_status));
        if (ring_got && ring_hop == 8'h00 && !ring_status[0] && ring_result != ERROR_DATA)
          fail($sformatf("read rejected with data %h, %h expected", ring_result, ERROR_DATA));
      end
      if (ring_kind == RING_CHECK) begin
        if (!ring_got) begin
          fail($sformatf("read of %h: no frame came back", ring_address));
        end else begin
          if (ring_status[1:0] != 2'b11)
            fail($sformatf("read of %h: status %h, core ready and data expected", ring_address,
                           ring_status));
          if (!drop_flag_free && ring_status[2] != drop_flag_expected)
            fail($sformatf("read of %h: dropped flag %b, %b expected", ring_address,
                           ring_status[2], drop_flag_expected));
          if (ring_compare && ring_result !== ring_data)
            fail($sformatf("register %h reads %h, %h expected", ring_address, ring_result,
                           ring_data));
        end
        drop_flag_expected = 1'b0;
      end
      if (ring_kind == RING_READ || ring_kind == RING_CHECK) begin
        for (int i = 0; i < ring_gap_read; i++) begin
          @(posedge ring_clk);
          #(ring_drive);
          ring_in_strobe = 1'b0;
          ring_in_data   = idle_byte();
        end
      end

      ring_served++;
    end
  end

  // Sends tx_bytes[0 .. length-1] as one frame, then one cycle with the
  // strobe low.
  task automatic ring_send(input int length);
    ring_request(RING_SEND, length, 8'h00, 8'h00, 24'h0, 1'b0);
  endtask

  task automatic ring_idle(input int cycles);
    ring_request(RING_IDLE, cycles, 8'h00, 8'h00, 24'h0, 1'b0);
  endtask

  task automatic ring_write_hop(input logic [7:0] hop, input logic [7:0] address,
                                input logic [23:0] data);
    ring_request(RING_WRITE, 0, hop, address, data, 1'b0);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [23:0] data);
    ring_request(RING_WRITE, 0, 8'h00, address, data, 1'b0);
    if (address < REGISTERS && register_writable(address))
      shadow[address] = data & register_mask(address);
  endtask

  // Reads one register. got is 0 when no frame came back.
  task automatic ring_read_raw(input logic [7:0] hop, input logic [7:0] address,
                               output bit got, output logic [7:0] status,
                               output logic [23:0] data);
    ring_request(RING_READ, 0, hop, address, 24'h0, 1'b0);
    got    = ring_got;
    status = ring_status;
    data   = ring_result;
  endtask

  // Reads one register that must be reachable, and checks the dropped flag.
  task automatic ring_read(input logic [7:0] address, output logic [23:0] data);
    ring_request(RING_CHECK, 0, 8'h00, address, 24'h0, 1'b0);
    data = ring_result;
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [23:0] expected);
    ring_request(RING_CHECK, 0, 8'h00, address, expected, 1'b1);
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  int          handovers = 0;
  logic [23:0] status_word = '0;

  task automatic read_status();
    ring_read(ADDR_STATUS, status_word);
  endtask

  function automatic int status_state();
    return int'(status_word[2:0]);
  endfunction

  // Waits until the sequencer reads the given state.
  task automatic wait_state_body(input int state, input int tries);
    for (int i = 0; i < tries; i++) begin
      read_status();
      if (status_state() == state)
        return;
    end
    fail($sformatf("STATUS.state %0d, %0d expected", status_state(), state));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    handovers = 0;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Both resets, then the restart that follows the core reset.
  task automatic reset_all();
    @(posedge core_clk);
    #(0.43 * core_period);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    handovers = 0;
    shadow_reset();
    ring_idle(12);
    wait_state(STATE_IDLE, 4);
  endtask

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  logic [11:0] tau_previous = 12'h400;

  // Every update has the same length at two lanes, so UPDATE_CYCLES must read
  // one value after every adapted snapshot of a run. snapshot_adapt holds the
  // adaptation time of the snapshot just checked, or -1 where it was not
  // measured.
  logic [23:0] update_cycles_run = 24'd0;
  longint      snapshot_adapt = -1;
  int          skew_peak = 0;
  int          skew_obs = 0;
  bit          random_skew = 1'b0;

  // Writes the configuration of the loaded case and reads it back.
  task automatic configure_case();
    logic [7:0]  address;
    logic [23:0] data;
    for (int i = 0; i < case_config_count; i++) begin
      address = case_config[i][31:24];
      data    = case_config[i][23:0];
      ring_write(address, data);
    end
    for (int i = 0; i < case_config_count; i++) begin
      address = case_config[i][31:24];
      if (address != ADDR_CONTROL && address < REGISTERS && register_writable(address))
        ring_check(address, shadow[address]);
    end
  endtask

  // Restart and enable, as for a chain switch.
  task automatic start_chain();
    ring_write(ADDR_CONTROL, 24'h000003);
    wait_state(STATE_ARMED, 4);
    tau_previous = shadow[ADDR_INIT_DELAY][11:0];
  endtask

  task automatic choose_skew();
    int window;
    window = int'(shadow[ADDR_MARK_WINDOW]);
    if (random_skew) begin
      skew_peak = $urandom_range(window);
      skew_obs  = $urandom_range(window);
    end
  endtask

  // Checks the status after snapshot s of the loaded case.
  task automatic check_after_body(input int snapshot);
    logic [31:0] flags;
    logic [11:0] tau;
    logic [23:0] delay;
    logic [23:0] update_cycles;
    flags = expect_word(snapshot, 0);
    tau   = expect_word(snapshot, 25)[11:0];

    if (flags[0] && (int'(tau) - int'(tau_previous) > 64 || int'(tau_previous) - int'(tau) > 64))
      fail($sformatf("case %s snapshot %0d: tau %h moves more than 64 from %h", case_name,
                     snapshot, tau, tau_previous));
    if ((!flags[0] || !flags[1]) && tau != tau_previous)
      fail($sformatf("case %s snapshot %0d: tau %h changes without a step", case_name, snapshot, tau));
    tau_previous = tau;

    read_status();
    if (status_state() != STATE_ARMED)
      fail($sformatf("snapshot %0d: STATUS.state %0d, ARMED expected", snapshot, status_state()));
    if (status_word[3])
      fail($sformatf("snapshot %0d: STATUS.output_idle while armed", snapshot));
    if (status_word[4] != flags[3])
      fail($sformatf("snapshot %0d: STATUS.skipped %b, %b expected", snapshot, status_word[4], flags[3]));
    if (flags[0] && status_word[5] != !flags[1])
      fail($sformatf("snapshot %0d: STATUS.flat %b, %b expected", snapshot, status_word[5], !flags[1]));
    if (status_word[6] != flags[2])
      fail($sformatf("snapshot %0d: STATUS.hold %b, %b expected", snapshot, status_word[6], flags[2]));
    if (status_word[7])
      fail($sformatf("snapshot %0d: STATUS.restart pending", snapshot));
    if (status_word[23:8] != 16'(handovers))
      fail($sformatf("snapshot %0d: STATUS snapshot count %0d, %0d expected", snapshot,
                     status_word[23:8], handovers));

    ring_read(ADDR_DELAY, delay);
    if (delay[11:0] != tau || delay[23:12] != 0)
      fail($sformatf("snapshot %0d: DELAY %h, %h expected", snapshot, delay, tau));

    // update length
    ring_read(ADDR_UPDATE_CYCLES, update_cycles);
    if (flags[0] && update_cycles == 0)
      fail($sformatf("snapshot %0d: UPDATE_CYCLES 0 after an adapted snapshot", snapshot));
    if (update_cycles > 200)
      fail($sformatf("snapshot %0d: UPDATE_CYCLES %0d, at most 200 expected", snapshot, update_cycles));
    if (update_cycles != 0 && update_cycles_run != 0 && update_cycles != update_cycles_run)
      fail($sformatf("snapshot %0d: UPDATE_CYCLES %0d, %0d after the snapshots before", snapshot,
                     update_cycles, update_cycles_run));
    if (update_cycles != 0)
      update_cycles_run = update_cycles;

    // The 127 updates of a snapshot overlap by a few cycles each, and set-up,
    // step and output add less than 1000 cycles.
    if (snapshot_adapt >= 0 && (127 * longint'(update_cycles) < snapshot_adapt - 1000
                                || 127 * longint'(update_cycles) > snapshot_adapt + 127 * 8))
      fail($sformatf("snapshot %0d: UPDATE_CYCLES %0d against an adaptation of %0d cycles", snapshot,
                     update_cycles, snapshot_adapt));
    snapshot_adapt = -1;
    if (flags[0] && m_delay_value !== tau)
      fail($sformatf("snapshot %0d: m_delay_value %h, %h expected", snapshot, m_delay_value, tau));
  endtask

  // Checks the status after an aborted or halted capture.
  task automatic check_state_body(input int state, input string what);
    read_status();
    if (status_state() != state)
      fail($sformatf("%s: STATUS.state %0d, %0d expected", what, status_state(), state));
    if (status_word[23:8] != 16'(handovers))
      fail($sformatf("%s: snapshot count %0d, %0d expected", what, status_word[23:8], handovers));
  endtask

  // Polls the state until it is reached, and fails if that took longer than
  // limit cycles.
  task automatic wait_within_body(input int state, input longint limit, input string what);
    longint start;
    start = cycle;
    read_status();
    while (status_state() != state && cycle - start < 2 * ADAPT_LIMIT)
      read_status();
    if (status_state() != state)
      fail($sformatf("%s: STATUS.state %0d after %0d cycles, %0d expected", what, status_state(),
                     cycle - start, state));
    else if (cycle - start > limit)
      fail($sformatf("%s: STATUS.state %0d reached after %0d cycles, within %0d expected", what,
                     state, cycle - start, limit));
  endtask

  // The longer procedures run in one process as well, for the same reason
  // as the ring operations. They call ring operations but no other
  // procedure of this server.
  localparam int DO_LOAD         = 0;
  localparam int DO_PLAN         = 1;
  localparam int DO_WAIT_WINDOWS = 2;
  localparam int DO_PUSH         = 3;
  localparam int DO_WAIT_STATE   = 4;
  localparam int DO_CHECK_AFTER  = 5;
  localparam int DO_CHECK_STATE  = 6;
  localparam int DO_WAIT_WITHIN  = 7;

  int     do_kind = 0;
  longint do_argument [4];
  string  do_text = "";
  int     do_requests = 0;
  int     do_served = 0;

  task automatic do_request(input int kind, input longint a0, input longint a1, input longint a2,
                            input longint a3, input string text);
    do_kind = kind;
    do_argument = '{a0, a1, a2, a3};
    do_text = text;
    do_requests++;
    wait (do_served == do_requests);
  endtask

  initial begin
    forever begin
      wait (do_requests != do_served);
      case (do_kind)
        DO_LOAD:         load_case_body(do_text);
        DO_PLAN:         plan_window_body(int'(do_argument[0]), do_argument[1], int'(do_argument[2]),
                                          int'(do_argument[3]));
        DO_WAIT_WINDOWS: wait_windows_body(do_argument[0] != 0, do_argument[1] != 0);
        DO_PUSH:         push_expect_body(int'(do_argument[0]), do_argument[1]);
        DO_WAIT_STATE:   wait_state_body(int'(do_argument[0]), int'(do_argument[1]));
        DO_CHECK_AFTER:  check_after_body(int'(do_argument[0]));
        DO_CHECK_STATE:  check_state_body(int'(do_argument[0]), do_text);
        DO_WAIT_WITHIN:  wait_within_body(int'(do_argument[0]), do_argument[1], do_text);
        default: ;
      endcase
      do_served++;
    end
  end

  task automatic load_case(input string name);
    do_request(DO_LOAD, 0, 0, 0, 0, name);
  endtask

  task automatic plan_window(input int snapshot, input longint mark, input int skew_peak,
                             input int skew_obs);
    do_request(DO_PLAN, snapshot, mark, skew_peak, skew_obs, "");
  endtask

  task automatic wait_windows(input bit with_peak, input bit with_obs);
    do_request(DO_WAIT_WINDOWS, with_peak, with_obs, 0, 0, "");
  endtask

  task automatic push_expect(input int snapshot, input longint mark);
    do_request(DO_PUSH, snapshot, mark, 0, 0, "");
  endtask

  task automatic wait_state(input int state, input int tries);
    do_request(DO_WAIT_STATE, state, tries, 0, 0, "");
  endtask

  task automatic check_after(input int snapshot);
    do_request(DO_CHECK_AFTER, snapshot, 0, 0, 0, "");
  endtask

  task automatic check_state(input int state, input string what);
    do_request(DO_CHECK_STATE, state, 0, 0, 0, what);
  endtask

  task automatic wait_within(input int state, input longint limit, input string what);
    do_request(DO_WAIT_WITHIN, state, limit, 0, 0, what);
  endtask

  // Feeds one window carrying snapshot s of the loaded case at the given mark
  // edge, and waits for its results.
  int     strobes_target = 0;
  longint adapt_worst = 0;

  task automatic begin_snapshot(input int snapshot, input longint mark);
    choose_skew();
    if (expect_adapted(snapshot)) begin
      push_expect(snapshot, mark);
      handovers++;
    end
    strobes_target = strobes + (expect_adapted(snapshot) ? 1 : 0);
    plan_window(snapshot, mark, skew_peak, skew_obs);
  endtask

  task automatic end_snapshot(input int snapshot, input longint mark, input longint deadline);
    wait_windows(1'b1, 1'b1);
    if (expect_adapted(snapshot)) begin
      while (strobes < strobes_target && cycle < deadline)
        @(posedge core_clk);
      if (strobes < strobes_target)
        fail($sformatf("%s snapshot %0d: no delay strobe by edge %0d (mark %0d)", case_name,
                       snapshot, deadline, mark));
      snapshot_adapt = last_strobe_edge - window_end[0];
      for (int c = 0; c < 3; c++) begin
        if (last_strobe_edge - window_end[c] < snapshot_adapt)
          snapshot_adapt = last_strobe_edge - window_end[c];
        if (last_strobe_edge - window_end[c] > adapt_worst)
          adapt_worst = last_strobe_edge - window_end[c];
      end
    end else begin
      wait_edges(400);
    end
    if (queue_count != 0)
      fail($sformatf("%s snapshot %0d: %0d results not sent", case_name, snapshot, queue_count));
    flush_expect();
    check_after(snapshot);
  endtask

  task automatic run_snapshot(input int snapshot, input longint mark, input longint deadline);
    begin_snapshot(snapshot, mark);
    end_snapshot(snapshot, mark, deadline);
  endtask

  // Runs snapshots first .. last; period 0 places each mark soon after the
  // results of the one before.
  task automatic run_snapshots(input int first, input int last, input int period);
    longint mark;
    longint deadline;
    mark = cycle + 300;
    for (int s = first; s <= last; s++) begin
      deadline = (period > 0) ? mark + period - 100 : mark + ADAPT_LIMIT;
      run_snapshot(s, mark, deadline);
      mark = (period > 0) ? mark + period : cycle + 200 + $urandom_range(300);
    end
  endtask

  // Full case from a reset: configure, restart, feed every snapshot.
  task automatic run_case(input string name, input int period);
    load_case(name);
    reset_all();
    configure_case();
    start_chain();
    run_snapshots(0, case_snapshots - 1, period);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "lamballe_dme_tests.svh"

  task automatic run_test(input string name);
    case (name)
      "workload":    test_workload();
      "m_range":     test_m_range();
      "skew":        test_skew();
      "delay":       test_delay();
      "idle":        test_idle();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "core_ring":   test_core_ring();
      "ready_hold":  test_ready_hold();
      "resets":      test_resets();
      "registers":   test_registers();
      "collisions":  test_collisions();
      "tracking":    test_tracking();
      "recovery":    test_recovery();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    shadow_reset();
    #(1.0);
    void'($urandom(seed * 7919 + 17));
    foreach (test_names[i]) begin
      test_name  = test_names[i];
      test_start = $realtime;
      if (i > 0)
        bench_defaults();
      run_test(test_name);
    end
    finish_run();
  end

endmodule

// ============================================================================
// dme_sequencer.sv -- snapshot states, update schedule and adaptive core
// ============================================================================

module dme_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      gclk_lane,
  input  logic                  gclk_gain,
  input  logic                  gclk_delay,

  // configuration
  input  logic                  enable,
  input  logic                  restart_req,
  input  logic [3:0]            lambda_exp,
  input  logic [3:0]            restart_exp,
  input  logic [11:0]           init_delay,
  input  logic [23:0]           energy_min,
  input  logic [23:0]           curv_floor,

  // capture
  input  logic                  cap_armed,
  input  logic                  cap_capturing,
  input  logic                  cap_done,
  input  logic [40:0]           energy_main,
  input  logic [40:0]           energy_peak,
  output logic                  cap_arm,
  output logic                  cap_abort,

  // basis generator
  input  logic                  terms_valid,
  input  logic [11:0][15:0]     phi_re,
  input  logic [11:0][15:0]     phi_im,
  input  logic [5:0][15:0]      g_re,
  input  logic [5:0][15:0]      g_im,
  input  logic [15:0]           y_re,
  input  logic [15:0]           y_im,
  output logic                  basis_start,
  output logic [11:0]           basis_tau,
  output logic                  terms_take,

  // DFE output
  input  logic                  out_idle,
  output logic                  handoff,
  output logic [11:0][23:0]     w_re,
  output logic [11:0][23:0]     w_im,
  output logic [11:0]           tau,

  // status
  output logic [2:0]            state,
  output logic                  seq_idle,
  output logic                  skipped,
  output logic                  flat,
  output logic                  hold,
  output logic                  restart_pending,
  output logic [15:0]           snapshot_count,
  output logic [15:0]           update_cycles,

  // clock gate enables
  output logic                  act_capture,
  output logic                  act_basis,
  output logic                  act_lanes,
  output logic                  act_gain,
  output logic                  act_delay
);

  generate
    if (LANES != 1 && LANES != 2) begin : g_lanes_check
      lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] RESTART = 3'd1;
  localparam logic [2:0] ARMED   = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] ADAPT   = 3'd4;
  localparam logic [2:0] STEP    = 3'd5;
  localparam logic [2:0] OUTPUT  = 3'd6;

  localparam logic [6:0] UPDATES = 7'd127;

  // ==========================================================================
  // Core units
  // ==========================================================================

  logic                   load_start;
  logic                   load_done;
  logic                   corr_request;
  logic                   corr_begin;
  logic [LANES-1:0]       corr_valid;
  logic                   corr_first;
  logic                   corr_last;
  logic [3:0]             corr_col;
  logic [LANES-1:0][63:0] lane_data;
  logic                   gain_ready;
  logic [LANES-1:0]       entry_valid;
  logic [3:0]             entry_row;
  logic [3:0]             entry_col;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result_re;
  logic [LANES-1:0][31:0] result_im;
  logic                   pass_last_write;
  logic [11:0]            hold_next;
  logic [11:0]            hold_terms;
  logic [3:0]             leak_row;
  logic [15:0]            u_i_re;
  logic [15:0]            u_i_im;
  logic [15:0]            u_j_re;
  logic [15:0]            u_j_im;
  logic [23:0]            leak_diagonal;
  logic [4:0]             sigma;

  logic [3:0]             lambda_used;
  logic [LANES-1:0]       pi_valid;
  logic [LANES-1:0][44:0] pi_re;
  logic [LANES-1:0][44:0] pi_im;
  logic [23:0]            entry_k_re;
  logic [23:0]            entry_k_im;
  logic [15:0]            entry_pi16_re;
  logic [15:0]            entry_pi16_im;
  logic [4:0]             exponent;
  logic                   terms_done;
  logic                   clear_w;
  logic                   grad_valid;
  logic                   curv_valid;
  logic [41:0]            grad_curv;

  logic                   tau_load;
  logic                   delay_clear;
  logic                   step_start;
  logic                   step_done;
  logic                   step_taken;

  dme_matrix #(
    .LANES (LANES)
  ) u_matrix (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .restart_exp     (restart_exp),
    .load_done       (load_done),
    .corr_request    (corr_request),
    .corr_begin      (corr_begin),
    .corr_valid      (corr_valid),
    .corr_first      (corr_first),
    .corr_last       (corr_last),
    .corr_col        (corr_col),
    .lane_data       (lane_data),
    .pass_start      (gain_ready),
    .entry_valid     (entry_valid),
    .entry_row       (entry_row),
    .entry_col       (entry_col),
    .leak_row        (leak_row),
    .u_i_re          (u_i_re),
    .u_i_im          (u_i_im),
    .u_j_re          (u_j_re),
    .u_j_im          (u_j_im),
    .leak_diagonal   (leak_diagonal),
    .result_valid    (result_valid[0]),
    .result_re       (result_re[0]),
    .result_im       (result_im[0]),
    .pass_last_write (pass_last_write),
    .hold_next       (hold_next)
  );

  // lanes
  logic [15:0] corr_phi_re;
  logic [15:0] corr_phi_im;
  logic [11:0] lane_hold;
  logic        hold_row;
  logic        hold_col;

  // The lanes take their own registered copy of the hold flags, so that it
  // can be placed next to the lane datapath. They use it only in the update
  // pass, long after the flags change.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_hold <= 12'd0;
    else
      lane_hold <= hold_terms;
  end

  assign hold_row = lane_hold[entry_row];
  assign hold_col = lane_hold[entry_col];

  assign corr_phi_re = phi_re[corr_col];
  assign corr_phi_im = phi_im[corr_col];

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      dme_lane #(.UPDATE (lane == 0 ? 1 : 0)) u_lane (
        .clk         (gclk_lane[lane]),
        .rst_n       (rst_n),
        .corr_valid  (corr_valid[lane]),
        .corr_first  (corr_first),
        .corr_last   (corr_last),
        .mat_data    (lane_data[lane]),
        .phi_re      (corr_phi_re),
        .phi_im      (corr_phi_im),
        .upd_valid   (entry_valid[lane]),
        .k_re        (entry_k_re),
        .k_im        (entry_k_im),
        .pi16_re     (entry_pi16_re),
        .pi16_im     (entry_pi16_im),
        .exponent    (exponent),
        .lambda_exp  (lambda_used),
        .hold_row    (hold_row),
        .hold_col    (hold_col),
        .u_i_re      (u_i_re),
        .u_i_im      (u_i_im),
        .u_j_re      (u_j_re),
        .u_j_im      (u_j_im),
        .sigma       (sigma),
        .pi_valid    (pi_valid[lane]),
        .pi_re       (pi_re[lane]),
        .pi_im       (pi_im[lane]),
        .entry_valid (result_valid[lane]),
        .entry_re    (result_re[lane]),
        .entry_im    (result_im[lane])
      );
    end
  endgenerate

  dme_gain #(
    .LANES (LANES)
  ) u_gain (
    .clk           (gclk_gain),
    .rst_n         (rst_n),
    .clear_w       (clear_w),
    .update_start  (corr_begin),
    .lambda_exp    (lambda_used),
    .phi_re        (phi_re),
    .phi_im        (phi_im),
    .g_re          (g_re),
    .g_im          (g_im),
    .y_re          (y_re),
    .y_im          (y_im),
    .terms_done    (terms_done),
    .pi_valid      (pi_valid[0]),
    .pi_re         (pi_re),
    .pi_im         (pi_im),
    .gain_ready    (gain_ready),
    .entry_row     (entry_row),
    .entry_col     (entry_col),
    .entry_k_re    (entry_k_re),
    .entry_k_im    (entry_k_im),
    .entry_pi16_re (entry_pi16_re),
    .entry_pi16_im (entry_pi16_im),
    .exponent      (exponent),
    .leak_row      (leak_row),
    .leak_diagonal (leak_diagonal),
    .sigma         (sigma),
    .grad_valid    (grad_valid),
    .curv_valid    (curv_valid),
    .grad_curv     (grad_curv),
    .w_re          (w_re),
    .w_im          (w_im)
  );

  dme_delay u_delay (
    .clk        (gclk_delay),
    .rst_n      (rst_n),
    .load       (tau_load),
    .init_delay (init_delay),
    .clear      (delay_clear),
    .grad_valid (grad_valid),
    .curv_valid (curv_valid),
    .product    (grad_curv),
    .step_start (step_start),
    .curv_floor (curv_floor),
    .step_done  (step_done),
    .step_taken (step_taken),
    .tau        (tau)
  );

  assign basis_tau = tau;

  // ==========================================================================
  // Snapshot states
  // ==========================================================================

  logic        cold;
  logic        entering;
  logic        arm_on_entry;
  logic        stopping;
  logic        energy_ok;
  logic [6:0]  started;
  logic [6:0]  completed;
  logic [6:0]  taken;
  logic        set_fresh;
  logic        take_seen;
  logic        pass_pending;
  logic        restart_now;
  logic        in_flight;
  logic        basis_quiet;

  assign energy_ok = energy_main >= {energy_min, 17'd0} && energy_peak >= {energy_min, 17'd0};
  assign in_flight = started != completed;
  assign set_fresh = terms_valid && !take_seen && !terms_take && !basis_start;

  // The basis generator reads the capture banks only while it builds a set.
  // It is quiet once it has given all 127 sets, or while it holds a set that
  // no update uses, and only then may its clock stop in a halted snapshot.
  assign basis_quiet = (taken == UPDATES && !terms_take) || (set_fresh && taken >= started);
  assign restart_now = restart_req || restart_pending;

  // The next correlation pass is requested once the next set of terms is in
  // and the update before has begun its pass. The matrix starts it when the
  // read ports are free of that pass, so two updates overlap by the write
  // drain.
  assign corr_request = state == ADAPT && !entering && !stopping && set_fresh && !pass_pending
                      && started == taken && started != UPDATES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      cold            <= 1'b1;
      entering        <= 1'b0;
      arm_on_entry    <= 1'b0;
      stopping        <= 1'b0;
      restart_pending <= 1'b0;
      skipped         <= 1'b0;
      flat            <= 1'b0;
      hold            <= 1'b0;
      hold_terms      <= 12'd0;
      snapshot_count  <= 16'd0;
      lambda_used     <= 4'd8;
      leak_row        <= 4'd11;
      started         <= 7'd0;
      completed       <= 7'd0;
      taken           <= 7'd0;
      take_seen       <= 1'b0;
      pass_pending    <= 1'b0;
      cap_arm         <= 1'b0;
      cap_abort       <= 1'b0;
      basis_start     <= 1'b0;
      terms_take      <= 1'b0;
      handoff         <= 1'b0;
      load_start      <= 1'b0;
      clear_w         <= 1'b0;
      tau_load        <= 1'b0;
      delay_clear     <= 1'b0;
      step_start      <= 1'b0;
      act_capture     <= 1'b0;
      act_basis       <= 1'b0;
      act_lanes       <= 1'b0;
      act_gain        <= 1'b0;
      act_delay       <= 1'b0;
    end else begin
      cap_arm     <= 1'b0;
      cap_abort   <= 1'b0;
      basis_start <= 1'b0;
      terms_take  <= 1'b0;
      handoff     <= 1'b0;
      load_start  <= 1'b0;
      clear_w     <= 1'b0;
      tau_load    <= 1'b0;
      delay_clear <= 1'b0;
      step_start  <= 1'b0;
      entering    <= 1'b0;

      // terms bookkeeping
      if (terms_take || basis_start)
        take_seen <= 1'b1;
      else if (!terms_valid)
        take_seen <= 1'b0;
      if (corr_begin)
        started <= started + 7'd1;
      if (corr_begin)
        pass_pending <= 1'b1;
      else if (gain_ready)
        pass_pending <= 1'b0;
      if (restart_req && state != RESTART)
        restart_pending <= 1'b1;
      if (cap_abort)
        act_capture <= 1'b0;
      if (pass_last_write) begin
        completed  <= completed + 7'd1;
        hold       <= |hold_next;
        hold_terms <= hold_next;
      end

      // The leak row steps as each correlation pass begins, so it starts a
      // snapshot at 11 and the first update takes row 0.
      if (corr_begin)
        leak_row <= leak_row == 4'd11 ? 4'd0 : leak_row + 4'd1;

      case (state)

        // --------------------------------------------------------------------
        IDLE: begin
          if (cold || restart_now) begin
            state     <= RESTART;
            entering  <= 1'b1;
            cold      <= 1'b0;
            act_gain  <= 1'b1;
            act_delay <= 1'b1;
          end else if (enable) begin
            state        <= ARMED;
            entering     <= 1'b1;
            arm_on_entry <= 1'b1;
            act_capture  <= 1'b1;
          end
        end

        // --------------------------------------------------------------------
        RESTART: begin
          if (entering) begin
            load_start      <= 1'b1;
            clear_w         <= 1'b1;
            tau_load        <= 1'b1;
            hold            <= 1'b0;
            hold_terms      <= 12'd0;
            restart_pending <= 1'b0;
          end else if (load_done) begin
            act_gain  <= 1'b0;
            act_delay <= 1'b0;
            entering  <= 1'b1;
            if (enable) begin
              state        <= ARMED;
              arm_on_entry <= 1'b1;
              act_capture  <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        // --------------------------------------------------------------------
        ARMED, CAPTURE: begin
          if (entering && arm_on_entry) begin
            cap_arm      <= 1'b1;
            arm_on_entry <= 1'b0;
          end else if (restart_now || !enable) begin
            cap_abort <= 1'b1;
            entering  <= 1'b1;
            if (restart_now) begin
              state     <= RESTART;
              act_gain  <= 1'b1;
              act_delay <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else if (state == ARMED) begin
            if (cap_capturing)
              state <= CAPTURE;
          end else if (cap_done) begin
            entering <= 1'b1;
            if (energy_ok) begin
              state       <= ADAPT;
              skipped     <= 1'b0;
              lambda_used <= lambda_exp < 4'd6 ? 4'd6 : (lambda_exp > 4'd12 ? 4'd12 : lambda_exp);
              act_basis   <= 1'b1;
              act_lanes   <= 1'b1;
              act_gain    <= 1'b1;
              act_delay   <= 1'b1;
            end else begin
              state        <= ARMED;
              skipped      <= 1'b1;
              arm_on_entry <= 1'b1;
            end
          end else if (!cap_capturing && cap_armed) begin
            state <= ARMED;
          end

          if (state == CAPTURE && !entering && cap_done && energy_ok && !restart_now && enable)
            act_capture <= 1'b0;
        end

        // --------------------------------------------------------------------
        ADAPT: begin
          if (entering) begin
            basis_start <= 1'b1;
            delay_clear <= 1'b1;
            started     <= 7'd0;
            completed   <= 7'd0;
            leak_row    <= 4'd11;
            taken       <= 7'd0;
            stopping    <= 1'b0;
          end else begin
            if (restart_now || !enable)
              stopping <= 1'b1;

            // A set is taken once its update is past the normalizer.
            if (terms_done && taken != started) begin
              terms_take <= 1'b1;
              taken      <= taken + 7'd1;
            end

            if (taken == UPDATES && !terms_take)
              act_basis <= 1'b0;

            // A halted snapshot leaves the basis generator holding its set,
            // and the next basis_start begins a new run from there.
            if (!in_flight && (stopping ? basis_quiet : completed == UPDATES)) begin
              act_lanes <= 1'b0;
              act_basis <= 1'b0;
              entering  <= 1'b1;
              if (!stopping) begin
                state <= STEP;
                act_gain <= 1'b0;
              end else if (restart_pending) begin
                state <= RESTART;
              end else begin
                state     <= IDLE;
                act_gain  <= 1'b0;
                act_delay <= 1'b0;
              end
            end
          end
        end

        // --------------------------------------------------------------------
        STEP: begin
          if (entering)
            step_start <= 1'b1;
          if (step_done) begin
            flat      <= !step_taken;
            state     <= OUTPUT;
            entering  <= 1'b1;
            act_delay <= 1'b0;
          end
        end

        // --------------------------------------------------------------------
        default: begin
          if (restart_now) begin
            state     <= RESTART;
            entering  <= 1'b1;
            act_gain  <= 1'b1;
            act_delay <= 1'b1;
          end else if (!enable) begin
            state    <= IDLE;
            entering <= 1'b1;
          end else if (out_idle) begin
            handoff        <= 1'b1;
            snapshot_count <= snapshot_count + 16'd1;
            state          <= ARMED;
            entering       <= 1'b1;
            arm_on_entry   <= 1'b1;
            act_capture    <= 1'b1;
          end
        end

      endcase
    end
  end

  assign seq_idle = state == IDLE && !cold;

  // ==========================================================================
  // Update cycles
  // ==========================================================================

  // Two updates can be in flight, so each has its own counter, counting from
  // the first correlation read to the last matrix write, both included.
  logic [1:0][15:0] elapsed;
  logic [1:0]       counting;
  logic             newest;
  logic             oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed       <= '0;
      counting      <= 2'b00;
      newest        <= 1'b0;
      oldest        <= 1'b0;
      update_cycles <= 16'd0;
    end else begin
      for (int slot = 0; slot < 2; slot++)
        if (counting[slot] && elapsed[slot] != 16'hFFFF)
          elapsed[slot] <= elapsed[slot] + 16'd1;
      if (corr_begin) begin
        elapsed[newest]  <= 16'd2;
        counting[newest] <= 1'b1;
        newest           <= ~newest;
      end
      if (pass_last_write) begin
        counting[oldest] <= 1'b0;
        oldest           <= ~oldest;
        if (elapsed[oldest] > update_cycles)
          update_cycles <= elapsed[oldest];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(handoff && !out_idle)) else $error("dme_sequencer: handoff while the output is busy");
      assert (!(corr_begin && state != ADAPT)) else $error("dme_sequencer: update outside ADAPT");
      assert (!(pass_last_write && !in_flight)) else $error("dme_sequencer: matrix writes without an update");
    end
  end

endmodule

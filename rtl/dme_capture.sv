// ============================================================================
// dme_capture.sv -- snapshot capture of the three streams
// ============================================================================

module dme_capture (
  input  logic         clk,
  input  logic         rst_n,

  // streams
  input  logic [31:0]  s_main_tdata,
  input  logic         s_main_tvalid,
  input  logic         s_main_tuser,
  input  logic [31:0]  s_peak_tdata,
  input  logic         s_peak_tvalid,
  input  logic         s_peak_tuser,
  input  logic [31:0]  s_obs_tdata,
  input  logic         s_obs_tvalid,
  input  logic         s_obs_tuser,

  // sequencer
  input  logic         arm,
  input  logic         abort,
  input  logic [15:0]  mark_window,
  output logic         armed,
  output logic         capturing,
  output logic         done,
  output logic [40:0]  energy_main,
  output logic [40:0]  energy_peak,

  // bank writes
  output logic         wr_en_main,
  output logic [7:0]   wr_addr_main,
  output logic [127:0] wr_data_main,
  output logic         wr_en_peak,
  output logic [7:0]   wr_addr_peak,
  output logic [127:0] wr_data_peak,
  output logic         wr_en_obs,
  output logic [7:0]   wr_addr_obs,
  output logic [127:0] wr_data_obs
);

  localparam int MAIN = 0;
  localparam int PEAK = 1;
  localparam int OBS  = 2;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARMED   = 2'd1,
    CAPTURE = 2'd2
  } state_t;

  state_t            state;

  logic [2:0]        in_valid;
  logic [2:0]        in_mark;
  logic [2:0][31:0]  in_data;

  logic              start;
  logic              window_active;
  logic [15:0]       window_count;
  logic [15:0]       window_length;
  logic              window_open;
  logic              window_last;
  logic              peak_marked;
  logic              obs_marked;
  logic              missed;
  logic              kill;
  logic              finished;

  logic [2:0]        started;
  logic [2:0]        begin_now;
  logic [2:0]        full;
  logic [2:0]        take;
  logic [2:0][10:0]  count;
  logic [2:0][95:0]  pack;
  logic [2:0]        wr_en;
  logic [2:0][7:0]   wr_addr;
  logic [2:0][127:0] wr_data;

  logic [1:0]         square_valid;
  logic [1:0][30:0]   corner_re;
  logic [1:0][30:0]   corner_im;
  logic signed [16:0] cross_re [2];
  logic signed [16:0] cross_im [2];
  logic [1:0][41:0]   energy_sum;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_mark <= '0;
    end else begin
      in_valid <= {s_obs_tvalid, s_peak_tvalid, s_main_tvalid};
      in_mark <= {s_obs_tvalid & s_obs_tuser, s_peak_tvalid & s_peak_tuser, s_main_tvalid & s_main_tuser};
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {s_obs_tdata, s_peak_tdata, s_main_tdata};
  end

  // --------------------------------------------------------------------------
  // Mark window
  // --------------------------------------------------------------------------

  assign start = (state == ARMED) & in_mark[MAIN];
  assign window_open = start | window_active;
  assign window_last = start ? (mark_window == 16'd0) : (window_active & (window_count == window_length));

  assign begin_now[MAIN] = start;
  assign begin_now[PEAK] = window_open & in_mark[PEAK] & ~started[PEAK];
  assign begin_now[OBS] = window_open & in_mark[OBS] & ~started[OBS];

  assign peak_marked = started[PEAK] | begin_now[PEAK];
  assign obs_marked = started[OBS] | begin_now[OBS];
  assign missed = window_last & ~(peak_marked & obs_marked);
  assign kill = abort | missed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_count <= '0;
      window_length <= '0;
    end else if (kill) begin
      window_active <= 1'b0;
    end else if (start) begin
      window_active <= ~window_last & ~(peak_marked & obs_marked);
      window_count <= 16'd1;
      window_length <= mark_window;
    end else if (window_active) begin
      window_active <= ~window_last & ~(peak_marked & obs_marked);
      window_count <= window_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Channels and packing
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 3; c++) begin : g_channel

    assign full[c] = count[c][10];
    assign take[c] = in_valid[c] & (begin_now[c] | (started[c] & ~full[c]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started[c] <= 1'b0;
        count[c] <= '0;
      end else if (kill || finished) begin
        started[c] <= 1'b0;
        count[c] <= '0;
      end else if (take[c]) begin
        started[c] <= 1'b1;
        count[c] <= count[c] + 11'd1;
      end
    end

    // Samples k - 3 to k - 1 wait in the pack register, and sample k of a
    // word goes to the bank straight from the input register. Sample 0 never
    // ends a word, so the write needs no term for the mark.
    always_ff @(posedge clk) begin
      if (take[c]) begin
        pack[c] <= {in_data[c], pack[c][95:32]};
      end
    end

    assign wr_en[c] = in_valid[c] & started[c] & ~full[c] & (count[c][1:0] == 2'd3);
    assign wr_addr[c] = count[c][9:2];
    assign wr_data[c] = {in_data[c], pack[c]};

  end

  assign wr_en_main = wr_en[MAIN];
  assign wr_addr_main = wr_addr[MAIN];
  assign wr_data_main = wr_data[MAIN];
  assign wr_en_peak = wr_en[PEAK];
  assign wr_addr_peak = wr_addr[PEAK];
  assign wr_data_peak = wr_data[PEAK];
  assign wr_en_obs = wr_en[OBS];
  assign wr_addr_obs = wr_addr[OBS];
  assign wr_data_obs = wr_data[OBS];

  // --------------------------------------------------------------------------
  // Energy sums
  // --------------------------------------------------------------------------

  // Each square is split on the sample byte, x = 256 h + l, so that
  // x^2 = {h^2, l^2} + 512 h l and no 16-bit multiplier is needed.
  for (genvar c = 0; c < 2; c++) begin : g_energy

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        square_valid[c] <= 1'b0;
      end else begin
        square_valid[c] <= take[c];
      end
    end

    always_ff @(posedge clk) begin
      corner_re[c] <= {15'($signed(in_data[c][15:8]) * $signed(in_data[c][15:8])), 16'(in_data[c][7:0] * in_data[c][7:0])};
      cross_re[c] <= $signed(in_data[c][15:8]) * $signed({1'b0, in_data[c][7:0]});
      corner_im[c] <= {15'($signed(in_data[c][31:24]) * $signed(in_data[c][31:24])), 16'(in_data[c][23:16] * in_data[c][23:16])};
      cross_im[c] <= $signed(in_data[c][31:24]) * $signed({1'b0, in_data[c][23:16]});
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        energy_sum[c] <= '0;
      end else if (begin_now[c]) begin
        // A square left from an aborted capture arrives no later than this
        // cycle, so the clear drops it as well.
        energy_sum[c] <= '0;
      end else if (square_valid[c]) begin
        energy_sum[c] <= energy_sum[c] + 42'(corner_re[c]) + (42'(cross_re[c]) <<< 9) + 42'(corner_im[c]) + (42'(cross_im[c]) <<< 9);
      end
    end

  end

  // The ports keep 41 bits. Only a snapshot of -1 - j on every sample
  // reaches 2^41, which is held at 2^41 - 1 and still passes any threshold
  // ENERGY_MIN * 2^17.
  assign energy_main = energy_sum[MAIN][41] ? '1 : energy_sum[MAIN][40:0];
  assign energy_peak = energy_sum[PEAK][41] ? '1 : energy_sum[PEAK][40:0];

  // --------------------------------------------------------------------------
  // Capture state
  // --------------------------------------------------------------------------

  assign finished = (state == CAPTURE) & (&full) & ~(|square_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (start && !missed) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (missed) begin
            state <= ARMED;
          end else if (finished) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished & ~abort;
    end
  end

  assign armed = (state == ARMED);
  assign capturing = (state == CAPTURE);

endmodule

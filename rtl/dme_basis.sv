// ============================================================================
// dme_basis.sv -- snapshot reads and the basis terms of each update
// ============================================================================

module dme_basis (
  input  logic                clk,
  input  logic                rst_n,

  // sequencer
  input  logic                start,
  input  logic [11:0]         tau,
  input  logic                terms_take,
  output logic                terms_valid,
  output logic [11:0][15:0]   phi_re,
  output logic [11:0][15:0]   phi_im,
  output logic [5:0][15:0]    g_re,
  output logic [5:0][15:0]    g_im,
  output logic [15:0]         y_re,
  output logic [15:0]         y_im,

  // capture banks
  output logic                rd_en_main,
  output logic [7:0]          rd_addr_main,
  input  logic [127:0]        rd_data_main,
  output logic                rd_en_peak,
  output logic [7:0]          rd_addr_peak,
  input  logic [127:0]        rd_data_peak,
  output logic                rd_en_obs,
  output logic [7:0]          rd_addr_obs,
  input  logic [127:0]        rd_data_obs
);

  typedef enum logic [1:0] {
    B_IDLE    = 2'd0,
    B_WEIGHTS = 2'd1,
    B_BUILD   = 2'd2,
    B_PRESENT = 2'd3
  } basis_state_t;

  typedef enum logic [2:0] {
    OP_NONE      = 3'd0,
    OP_SQUARE_RE = 3'd1,
    OP_SQUARE_IM = 3'd2,
    OP_CROSS     = 3'd3,
    OP_CUBE      = 3'd4,
    OP_PAIR_1    = 3'd5,
    OP_PAIR_2    = 3'd6
  } cube_op_t;

  localparam int LAST_SET = 126;

  basis_state_t        state;
  logic [6:0]          set_index;
  logic [6:0]          phase;
  logic [1:0]          delay_integer;
  logic [7:0]          word_n;
  logic                build;

  logic                farrow_ready;
  logic                farrow_result_valid;
  logic signed [15:0]  farrow_z;
  logic signed [15:0]  farrow_dz;
  logic [2:0]          result_count;

  // --------------------------------------------------------------------------
  // Set sequence
  // --------------------------------------------------------------------------

  logic                write_last;

  assign build = (state == B_BUILD);
  assign word_n = {set_index + 7'd1, 1'b0};
  assign terms_valid = (state == B_PRESENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= B_IDLE;
      set_index <= '0;
      phase <= '0;
      delay_integer <= '0;
    end else if (start) begin
      state <= B_WEIGHTS;
      set_index <= '0;
      delay_integer <= tau[11:10];
    end else begin
      case (state)
        B_WEIGHTS: begin
          if (farrow_ready) begin
            state <= B_BUILD;
            phase <= '0;
          end
        end
        B_BUILD: begin
          phase <= phase + 7'd1;
          if (write_last) begin
            state <= B_PRESENT;
          end
        end
        B_PRESENT: begin
          if (terms_take) begin
            if (set_index == 7'(LAST_SET)) begin
              state <= B_IDLE;
            end else begin
              state <= B_BUILD;
              set_index <= set_index + 7'd1;
              phase <= '0;
            end
          end
        end
        default: begin
          state <= B_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  // Main words n/4 and n/4 - 1 in phases 1 and 2 and the observation word
  // n/4 in phase 1. The peaking bank is read once per Farrow tap, in every
  // odd phase from 1 to 47, since the interpolator takes a tap every other
  // cycle.
  logic [4:0]          tap;
  logic [1:0]          tap_t;
  logic                tap_part;
  logic [1:0]          tap_k;
  logic [9:0]          tap_sample;
  logic                tap_request;

  logic                read_valid;
  logic [1:0]          read_slot;
  logic                read_part;
  logic [1:0]          read_k;
  logic                feed_valid;
  logic [1:0]          feed_slot;
  logic                feed_part;
  logic [1:0]          feed_k;
  logic [31:0]         feed_word;

  assign tap = phase[5:1];
  assign tap_t = tap[4:3];
  assign tap_part = tap[2];
  assign tap_k = tap[1:0];
  assign tap_request = build & (phase < 7'd48) & ~phase[0];
  assign tap_sample = {word_n, 2'b00} + 10'd1 - 10'(delay_integer) - 10'(tap_t) - 10'(tap_k);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_main <= 1'b0;
      rd_addr_main <= '0;
      rd_en_obs <= 1'b0;
      rd_addr_obs <= '0;
      rd_en_peak <= 1'b0;
      rd_addr_peak <= '0;
      read_valid <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      rd_en_main <= build & (phase < 7'd2);
      rd_addr_main <= (phase == 7'd0) ? word_n : word_n - 8'd1;
      rd_en_obs <= build & (phase == 7'd0);
      rd_addr_obs <= word_n;
      rd_en_peak <= tap_request;
      rd_addr_peak <= tap_sample[9:2];
      read_valid <= tap_request;
      feed_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= tap_sample[1:0];
    read_part <= tap_part;
    read_k <= tap_k;
    feed_slot <= read_slot;
    feed_part <= read_part;
    feed_k <= read_k;
  end

  assign feed_word = rd_data_peak[32 * feed_slot +: 32];

  // read window check
  always @(posedge clk) begin
    assert (rd_en_main !== 1'b1 || rd_addr_main < 8'd255) else $error("main read beyond word 254");
    assert (rd_en_peak !== 1'b1 || rd_addr_peak < 8'd255) else $error("peaking read beyond word 254");
    assert (rd_en_obs !== 1'b1 || rd_addr_obs < 8'd255) else $error("observation read beyond word 254");
  end

  // --------------------------------------------------------------------------
  // Farrow interpolator
  // --------------------------------------------------------------------------

  dme_farrow u_farrow (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .fraction     (tau[9:0]),
    .ready        (farrow_ready),
    .tap_valid    (feed_valid),
    .tap_index    (feed_k),
    .tap_data     (feed_part ? feed_word[31:16] : feed_word[15:0]),
    .result_valid (farrow_result_valid),
    .result_z     (farrow_z),
    .result_dz    (farrow_dz)
  );

  // Results arrive in the order z[n], z[n-1], z[n-2], real part first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (!build) begin
      result_count <= '0;
    end else if (farrow_result_valid) begin
      result_count <= result_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Cube schedule
  // --------------------------------------------------------------------------

  // Job 0 squares xm[n], xm[n-1] and xm[n-2] in steps 0 to 5 and cubes them
  // in steps 6 to 11, two steps per value as its mag() leaves the pipeline.
  // Jobs 1 to 3 take z[n - t] and dz[n - t], which are written in phase
  // 22 + 16 t, and issue their first square in the phase after.
  localparam int XM_LAUNCH     = 3;
  localparam int Z_LAUNCH      = 22;
  localparam int Z_LAUNCH_STEP = 16;

  logic                cube_run;
  logic                cube_launch;
  logic [1:0]          cube_job;
  logic [3:0]          cube_step;

  assign cube_launch = build & ((phase == 7'(XM_LAUNCH))
                              | (phase == 7'(Z_LAUNCH))
                              | (phase == 7'(Z_LAUNCH + Z_LAUNCH_STEP))
                              | (phase == 7'(Z_LAUNCH + 2 * Z_LAUNCH_STEP)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_run <= 1'b0;
      cube_job <= '0;
      cube_step <= '0;
    end else if (!build) begin
      cube_run <= 1'b0;
    end else if (cube_launch) begin
      cube_run <= 1'b1;
      cube_job <= (phase == 7'(XM_LAUNCH)) ? 2'd0 : cube_job + 2'd1;
      cube_step <= '0;
    end else if (cube_run) begin
      cube_step <= cube_step + 4'd1;
      if (cube_step == 4'd11) begin
        cube_run <= 1'b0;
      end
    end
  end

  // z job inputs in place
  always @(posedge clk) begin
    assert (!(cube_run === 1'b1 && cube_job != 2'd0 && cube_step == 4'd0) || result_count >= {cube_job, 1'b0})
      else $error("cube job started before its interpolated sample");
  end

  typedef enum logic [2:0] {
    A_RE  = 3'd0,
    A_IM  = 3'd1,
    A_MAGNITUDE = 3'd2,
    A_P   = 3'd3,
    A_Q   = 3'd4,
    A_R   = 3'd5
  } select_a_t;

  typedef enum logic [1:0] {
    B_RE  = 2'd0,
    B_IM  = 2'd1,
    B_SLOPE_RE = 2'd2,
    B_SLOPE_IM = 2'd3
  } select_b_t;

  cube_op_t            issue_op;
  select_a_t           select_a;
  select_b_t           select_b;
  logic [1:0]          value_index;
  logic                issue_to_g;
  logic [3:0]          issue_index;
  logic                issue_part;
  logic                issue_last;

  always_comb begin
    issue_op = OP_NONE;
    select_a = A_RE;
    select_b = B_RE;
    value_index = 2'd0;
    issue_to_g = 1'b0;
    issue_index = 4'd0;
    issue_part = cube_step[0];
    issue_last = 1'b0;
    if (cube_job == 2'd0) begin
      if (cube_step < 4'd6) begin
        value_index = 2'(cube_step >> 1);
        issue_op = OP_SQUARE_RE;
        if (cube_step[0]) begin
          issue_op = OP_SQUARE_IM;
          select_a = A_IM;
          select_b = B_IM;
        end
      end else begin
        value_index = 2'((cube_step - 4'd6) >> 1);
        issue_op = OP_CUBE;
        select_a = A_MAGNITUDE;
        if (cube_step[0]) begin
          select_b = B_IM;
        end
        issue_index = 4'd3 + 4'(value_index);
      end
    end else begin
      case (cube_step)
        4'd0: begin
          issue_op = OP_SQUARE_RE;
        end
        4'd1: begin
          issue_op = OP_SQUARE_IM;
          select_a = A_IM;
          select_b = B_IM;
        end
        4'd2: begin
          issue_op = OP_CROSS;
          select_b = B_IM;
        end
        4'd6: begin
          issue_op = OP_CUBE;
          select_a = A_MAGNITUDE;
          issue_index = 4'd8 + 4'(cube_job);
        end
        4'd7: begin
          issue_op = OP_CUBE;
          select_a = A_MAGNITUDE;
          select_b = B_IM;
          issue_index = 4'd8 + 4'(cube_job);
        end
        4'd8: begin
          issue_op = OP_PAIR_1;
          select_a = A_P;
          select_b = B_SLOPE_RE;
        end
        4'd9: begin
          issue_op = OP_PAIR_2;
          select_a = A_Q;
          select_b = B_SLOPE_IM;
          issue_to_g = 1'b1;
          issue_index = 4'd2 + 4'(cube_job);
          issue_part = 1'b0;
        end
        4'd10: begin
          issue_op = OP_PAIR_1;
          select_a = A_Q;
          select_b = B_SLOPE_RE;
        end
        4'd11: begin
          issue_op = OP_PAIR_2;
          select_a = A_R;
          select_b = B_SLOPE_IM;
          issue_to_g = 1'b1;
          issue_index = 4'd2 + 4'(cube_job);
          issue_part = 1'b1;
          issue_last = (cube_job == 2'd3);
        end
        default: begin
          issue_op = OP_NONE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Cube operands
  // --------------------------------------------------------------------------

  logic signed [15:0]  value_re;
  logic signed [15:0]  value_im;
  logic signed [15:0]  slope_re;
  logic signed [15:0]  slope_im;
  logic [15:0]         magnitude;
  logic [17:0]         cube_p;
  logic signed [17:0]  cube_q;
  logic [17:0]         cube_r;
  logic signed [18:0]  operand_a;
  logic signed [15:0]  operand_b;

  always_comb begin
    case ({cube_job, value_index})
      4'b00_00: {value_re, value_im} = {phi_re[0], phi_im[0]};
      4'b00_01: {value_re, value_im} = {phi_re[1], phi_im[1]};
      4'b00_10: {value_re, value_im} = {phi_re[2], phi_im[2]};
      4'b01_00: {value_re, value_im} = {phi_re[6], phi_im[6]};
      4'b10_00: {value_re, value_im} = {phi_re[7], phi_im[7]};
      default:  {value_re, value_im} = {phi_re[8], phi_im[8]};
    endcase
  end

  always_comb begin
    case (cube_job)
      2'd1:    {slope_re, slope_im} = {g_re[0], g_im[0]};
      2'd2:    {slope_re, slope_im} = {g_re[1], g_im[1]};
      default: {slope_re, slope_im} = {g_re[2], g_im[2]};
    endcase
  end

  always_comb begin
    case (select_a)
      A_RE:    operand_a = 19'(value_re);
      A_IM:    operand_a = 19'(value_im);
      A_MAGNITUDE:   operand_a = $signed({3'b000, magnitude});
      A_P:     operand_a = $signed({1'b0, cube_p});
      A_Q:     operand_a = 19'(cube_q);
      default: operand_a = $signed({1'b0, cube_r});
    endcase
  end

  always_comb begin
    case (select_b)
      B_RE:    operand_b = value_re;
      B_IM:    operand_b = value_im;
      B_SLOPE_RE:   operand_b = slope_re;
      default: operand_b = slope_im;
    endcase
  end

  // --------------------------------------------------------------------------
  // Cube multiplier
  // --------------------------------------------------------------------------

  // Radix-4 Booth rows of the 19x16 product, kept in carry-save form so
  // the carry-propagate add is left to the product stage.
  function automatic logic [69:0] csa(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    logic [33:0] carry;
    carry = (x[33:0] & y[33:0]) | (x[33:0] & z[33:0]) | (y[33:0] & z[33:0]);
    return {x ^ y ^ z, carry, 1'b0};
  endfunction

  function automatic logic [69:0] booth_product(input logic signed [18:0] a, input logic signed [15:0] b);
    logic [8:0][34:0]   rows;
    logic [5:0][34:0]   level1;
    logic [3:0][34:0]   level2;
    logic [2:0][34:0]   level3;
    logic [2:0]         digit;
    logic               zero;
    logic               negative;
    logic signed [34:0] multiple;
    rows[8] = 35'd0;
    for (int k = 0; k < 8; k++) begin
      digit     = k == 0 ? {b[1:0], 1'b0} : b[2 * k + 1 -: 3];
      zero      = digit == 3'b000 || digit == 3'b111;
      negative  = digit[2] & ~zero;
      multiple  = zero ? 35'sd0 : ((digit == 3'b011 || digit == 3'b100) ? 35'(a) <<< 1 : 35'(a));
      rows[k]   = (negative ? ~multiple : multiple) << (2 * k);
      rows[8][2 * k] = negative;
    end
    for (int g = 0; g < 3; g++)
      {level1[2 * g], level1[2 * g + 1]} = csa(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {level2[2 * g], level2[2 * g + 1]} = csa(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    {level3[0], level3[1]} = csa(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return csa(level3[0], level3[1], level3[2]);
  endfunction

  cube_op_t            op_issue;
  cube_op_t            op_partial;
  cube_op_t            op_product;
  cube_op_t            op_sum;
  logic [5:0]          dest_issue;
  logic [5:0]          dest_partial;
  logic [5:0]          dest_product;
  logic [5:0]          dest_sum;
  logic                last_issue;
  logic                last_partial;
  logic                last_product;
  logic                last_sum;

  logic signed [18:0]  issue_a;
  logic signed [15:0]  issue_b;
  logic [34:0]         partial_sum;
  logic [34:0]         partial_carry;
  logic signed [34:0]  product;
  logic [30:0]         square_re;
  logic [30:0]         square_im;
  logic signed [34:0]  pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_issue <= OP_NONE;
      op_partial <= OP_NONE;
      op_product <= OP_NONE;
      op_sum <= OP_NONE;
      last_issue <= 1'b0;
      last_partial <= 1'b0;
      last_product <= 1'b0;
      last_sum <= 1'b0;
    end else if (start) begin
      op_issue <= OP_NONE;
      op_partial <= OP_NONE;
      op_product <= OP_NONE;
      op_sum <= OP_NONE;
      last_issue <= 1'b0;
      last_partial <= 1'b0;
      last_product <= 1'b0;
      last_sum <= 1'b0;
    end else begin
      op_issue <= OP_NONE;
      if (cube_run) begin
        op_issue <= issue_op;
      end
      op_partial <= op_issue;
      op_product <= op_partial;
      op_sum <= op_product;
      last_issue <= cube_run & issue_last;
      last_partial <= last_issue;
      last_product <= last_partial;
      last_sum <= last_product;
    end
  end

  always_ff @(posedge clk) begin
    dest_issue <= {issue_to_g, issue_index, issue_part};
    dest_partial <= dest_issue;
    dest_product <= dest_partial;
    dest_sum <= dest_product;
    issue_a <= operand_a;
    issue_b <= operand_b;
    {partial_sum, partial_carry} <= booth_product(issue_a, issue_b);
    product <= $signed(partial_sum + partial_carry);
  end

  // square, cross and pair stage, with the rounding half of rnd(., 15)
  // added to the first product of each result
  logic [31:0]         power;

  always_ff @(posedge clk) begin
    case (op_product)
      OP_SQUARE_RE: begin
        square_re <= product[30:0];
      end
      OP_SQUARE_IM: begin
        square_im <= product[30:0];
        power <= 32'(square_re) + 32'(product[30:0]) + 32'd16384;
      end
      OP_CROSS: begin
        cube_q <= 18'((product + 35'sd8192) >>> 14);
      end
      OP_CUBE: begin
        pair_sum <= product + 35'sd16384;
      end
      OP_PAIR_1: begin
        pair_sum <= product + 35'sd16384;
      end
      OP_PAIR_2: begin
        pair_sum <= pair_sum + product;
      end
      default: begin
      end
    endcase
  end

  // mag(v), and p and r of the cube derivative
  logic [32:0]         power_p;
  logic [32:0]         power_r;
  logic [16:0]         magnitude_full;

  assign power_p = 33'(power) + {1'b0, square_re, 1'b0};
  assign power_r = 33'(power) + {1'b0, square_im, 1'b0};
  assign magnitude_full = power[31:15];

  // Loaded only in the cycle after the imaginary square, so that each value
  // keeps its own mag() while the next value's squares enter.
  always_ff @(posedge clk) begin
    if (op_sum == OP_SQUARE_IM) begin
      magnitude <= magnitude_full[16] ? 16'hffff : magnitude_full[15:0];
      cube_p <= 18'(power_p >> 15);
      cube_r <= 18'(power_r >> 15);
    end
  end

  // --------------------------------------------------------------------------
  // Terms
  // --------------------------------------------------------------------------

  logic signed [19:0]  cube_rounded;
  logic signed [15:0]  cube_value;
  logic                cube_write;
  logic                dest_to_g;
  logic [3:0]          dest_index;
  logic                dest_part;
  logic [1:0]          result_t;

  assign cube_rounded = 20'(pair_sum >>> 15);
  assign cube_value = (cube_rounded > 20'sd32767) ? 16'sh7fff : (cube_rounded < -20'sd32768) ? -16'sh8000 : cube_rounded[15:0];
  assign cube_write = (op_sum == OP_CUBE) | (op_sum == OP_PAIR_2);
  assign {dest_to_g, dest_index, dest_part} = dest_sum;
  assign write_last = last_sum;
  assign result_t = 2'(result_count >> 1);

  always_ff @(posedge clk) begin
    if (build && phase == 7'd2) begin
      phi_re[0] <= rd_data_main[15:0];
      phi_im[0] <= rd_data_main[31:16];
      y_re <= rd_data_obs[15:0];
      y_im <= rd_data_obs[31:16];
    end
    if (build && phase == 7'd3) begin
      phi_re[1] <= rd_data_main[111:96];
      phi_im[1] <= rd_data_main[127:112];
      phi_re[2] <= rd_data_main[79:64];
      phi_im[2] <= rd_data_main[95:80];
    end
    if (build && farrow_result_valid) begin
      if (result_count[0]) begin
        phi_im[4'd6 + 4'(result_t)] <= farrow_z;
        g_im[result_t] <= farrow_dz;
      end else begin
        phi_re[4'd6 + 4'(result_t)] <= farrow_z;
        g_re[result_t] <= farrow_dz;
      end
    end
    if (cube_write) begin
      case ({dest_to_g, dest_part})
        2'b00: phi_re[dest_index] <= cube_value;
        2'b01: phi_im[dest_index] <= cube_value;
        2'b10: g_re[3'(dest_index)] <= cube_value;
        default: g_im[3'(dest_index)] <= cube_value;
      endcase
    end
  end

endmodule

// ============================================================================
// dme_gain.sv -- error, normalizer, gain vector and coefficient update
// ============================================================================

module dme_gain #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // control
  input  logic                        clear_w,
  input  logic                        update_start,
  input  logic [3:0]                  lambda_exp,

  // terms of the update
  input  logic [11:0][15:0]           phi_re,
  input  logic [11:0][15:0]           phi_im,
  input  logic [5:0][15:0]            g_re,
  input  logic [5:0][15:0]            g_im,
  input  logic [15:0]                 y_re,
  input  logic [15:0]                 y_im,
  output logic                        terms_done,

  // row sums from the lanes
  input  logic                        pi_valid,
  input  logic [LANES-1:0][44:0]      pi_re,
  input  logic [LANES-1:0][44:0]      pi_im,

  // update pass operands
  output logic                        gain_ready,
  input  logic [3:0]                  entry_row,
  input  logic [3:0]                  entry_col,
  output logic [23:0]                 entry_k_re,
  output logic [23:0]                 entry_k_im,
  output logic [15:0]                 entry_pi16_re,
  output logic [15:0]                 entry_pi16_im,
  output logic [4:0]                  exponent,

  // leak shift
  input  logic [3:0]                  leak_row,
  input  logic [23:0]                 leak_diagonal,
  output logic [4:0]                  sigma,

  // delay unit products
  output logic                        grad_valid,
  output logic                        curv_valid,
  output logic [41:0]                 grad_curv,

  // coefficients
  output logic [11:0][23:0]           w_re,
  output logic [11:0][23:0]           w_im
);

  generate
    if (LANES != 1 && LANES != 2) begin : g_lanes_check
      lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_ERR  = 3'd1;
  localparam logic [2:0] OP_DER  = 3'd2;
  localparam logic [2:0] OP_NORM = 3'd3;
  localparam logic [2:0] OP_GRAD = 3'd4;
  localparam logic [2:0] OP_CURV = 3'd5;
  localparam logic [2:0] OP_GAIN = 3'd6;
  localparam logic [2:0] OP_COEF = 3'd7;

  localparam int TAIL = 12 - LANES;

  // issue state
  logic [1:0]  norm_waiting;
  logic [3:0]  norm_issued;
  logic        script_active;
  logic [4:0]  script_index;
  logic [3:0]  script_term;
  logic        grad_waiting;
  logic        curv_waiting;
  logic        derivative_ready;
  logic        gain_active;
  logic [3:0]  gain_index;
  logic [3:0]  gain_slot;
  logic        coef_active;
  logic [3:0]  coef_index;
  logic        recip_done;

  // ==========================================================================
  // Row sums and block exponent
  // ==========================================================================

  logic [11:0][44:0] chain_re;
  logic [11:0][44:0] chain_im;
  logic [3:0]        rows_loaded;
  logic              rows_complete;
  logic              converting;
  logic [3:0]        convert_count;
  logic              converted;

  assign rows_complete = rows_loaded == 4'd12;

  // narrowing to pi16
  // E keeps every part below 2^(15+E), so the part shifted by E-1 fits 17
  // bits and rounding can overflow only to +2^15.
  function automatic logic [15:0] narrow16(input logic [44:0] value, input logic bypass, input logic [4:0] shift);
    logic [16:0] shifted;
    logic [16:0] rounded;
    if (bypass)
      return value[15:0];
    shifted = 17'($signed(value) >>> shift);
    rounded = {shifted[16], shifted[16:1]} + {16'd0, shifted[0]};
    if (rounded == 17'h08000)
      return 16'h7FFF;
    return rounded[15:0];
  endfunction

  // The conversion starts a few cycles after the last exponent change, so
  // its shift comes from a register instead of the exponent logic.
  logic [4:0] narrow_shift;
  logic       narrow_bypass;

  always_ff @(posedge clk) begin
    narrow_shift  <= exponent - 5'd1;
    narrow_bypass <= exponent == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (pi_valid) begin
      for (int k = 0; k < TAIL; k++) begin
        chain_re[k] <= chain_re[k + LANES];
        chain_im[k] <= chain_im[k + LANES];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        chain_re[TAIL + lane] <= pi_re[lane];
        chain_im[TAIL + lane] <= pi_im[lane];
      end
    end else if (converting) begin
      for (int k = 0; k < 11; k++) begin
        chain_re[k] <= chain_re[k + 1];
        chain_im[k] <= chain_im[k + 1];
      end
      chain_re[11] <= 45'($signed(narrow16(chain_re[0], narrow_bypass, narrow_shift)));
      chain_im[11] <= 45'($signed(narrow16(chain_im[0], narrow_bypass, narrow_shift)));
    end
  end

  // pi16 in the low bits of each row once converted
  logic [11:0][15:0] pi16_re;
  logic [11:0][15:0] pi16_im;

  generate
    for (genvar row = 0; row < 12; row++) begin : g_pi16
      assign pi16_re[row] = chain_re[row][15:0];
      assign pi16_im[row] = chain_im[row][15:0];
    end
  endgenerate

  // magnitude bits of the new tail rows
  function automatic logic [43:0] magnitude_bits(input logic [44:0] value);
    return value[44] ? ~value[43:0] : value[43:0];
  endfunction

  logic [43:0] tail_bits;
  logic [43:0] magnitude_or;
  logic [43:0] magnitude_next;

  generate
    if (LANES == 2) begin : g_tail_two
      assign tail_bits = magnitude_bits(chain_re[10]) | magnitude_bits(chain_im[10])
                       | magnitude_bits(chain_re[11]) | magnitude_bits(chain_im[11]);
    end else begin : g_tail_one
      assign tail_bits = magnitude_bits(chain_re[11]) | magnitude_bits(chain_im[11]);
    end
  endgenerate

  assign magnitude_next = magnitude_or | tail_bits;

  function automatic logic [4:0] block_exponent(input logic [43:0] bits);
    logic [4:0] value;
    value = 5'd0;
    for (int b = 15; b < 44; b++)
      if (bits[b])
        value = 5'(b - 14);
    return value;
  endfunction

  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_loaded   <= 4'd0;
      loaded        <= 1'b0;
      converting    <= 1'b0;
      convert_count <= 4'd0;
      converted     <= 1'b0;
    end else begin
      loaded <= pi_valid;
      if (update_start) begin
        rows_loaded <= 4'd0;
        converted   <= 1'b0;
      end else if (pi_valid) begin
        rows_loaded <= rows_loaded + 4'(LANES);
      end
      if (converting) begin
        convert_count <= convert_count + 4'd1;
        if (convert_count == 4'd11) begin
          converting <= 1'b0;
          converted  <= 1'b1;
        end
      end else if (rows_complete && norm_issued == 4'd12 && !converted && !update_start) begin
        converting    <= 1'b1;
        convert_count <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_start)
      magnitude_or <= 44'd0;
    else if (loaded) begin
      magnitude_or <= magnitude_next;
      exponent     <= block_exponent(magnitude_next);
    end
  end

  // ==========================================================================
  // Leak shift
  // ==========================================================================

  // magnitude bits of pi_r
  // With two lanes, pi_r comes from lane r mod 2, so it sits in chain slot
  // 10 + r mod 2 in the cycle after it is loaded.
  logic        leak_here;
  logic        leak_loaded;
  logic [44:0] leak_pi_re;
  logic [44:0] leak_pi_im;
  logic [43:0] leak_bits;

  assign leak_here  = LANES == 2 ? rows_loaded[3:1] == leak_row[3:1] : rows_loaded == leak_row;
  assign leak_pi_re = LANES == 2 && !leak_row[0] ? chain_re[10] : chain_re[11];
  assign leak_pi_im = LANES == 2 && !leak_row[0] ? chain_im[10] : chain_im[11];

  always_ff @(posedge clk) begin
    if (!rst_n)
      leak_loaded <= 1'b0;
    else
      leak_loaded <= pi_valid && leak_here;
  end

  always_ff @(posedge clk) begin
    if (leak_loaded)
      leak_bits <= magnitude_bits(leak_pi_re) | magnitude_bits(leak_pi_im);
  end

  // 2 Bc - 58 from the bit length Bc of pi_r. Lengths below 34 give at most
  // 8, which the floor covers.
  function automatic logic [4:0] width_shift(input logic [43:0] bits);
    logic [4:0] value;
    value = 5'd0;
    for (int b = 33; b < 44; b++)
      if (bits[b])
        value = 5'(2 * b - 56);
    return value;
  endfunction

  // The floor F with Bp - 14 folded in. P24 has at most 23 magnitude bits,
  // so Bp - 14 passes 8 only as 9, for a diagonal of 2^22 or more, which is
  // past the ceiling of 7 * 2^19 as well.
  function automatic logic [4:0] floor_shift(input logic [23:0] diagonal, input logic [3:0] m);
    if ($signed(diagonal) >= 24'sh400000)
      return 5'd9;
    if ($signed(diagonal) >= 24'sh380000)
      return 5'd8;
    return {1'b0, m} + 5'd4;
  endfunction

  logic [4:0] leak_floor;
  logic [4:0] leak_width;

  assign leak_floor = floor_shift(leak_diagonal, lambda_exp);
  assign leak_width = width_shift(leak_bits);

  // Sigma is set as the conversion to pi16 ends, long after row r and pi_r
  // are in, and holds until the next update's conversion.
  always_ff @(posedge clk) begin
    if (converting && convert_count == 4'd11)
      sigma <= leak_width > leak_floor ? leak_width : leak_floor;
  end

  // ==========================================================================
  // Operation issue
  // ==========================================================================

  // NORM takes every slot it needs, as each pair of row sums arrives. The
  // error and derivative script, GRAD, CURV, GAIN and COEF fill the others in
  // that order of priority.

  logic       issue_norm;
  logic       issue_script;
  logic       issue_grad;
  logic       issue_curv;
  logic       issue_gain;
  logic       issue_coef;
  logic [2:0] issue_op;
  logic [3:0] issue_index;

  // The first gain issues in the cycle the reciprocal is done.
  assign gain_slot = gain_active ? gain_index : 4'd0;

  always_comb begin
    issue_norm   = norm_waiting != 2'd0;
    issue_script = !issue_norm && script_active;
    issue_grad   = !issue_norm && !issue_script && grad_waiting && derivative_ready;
    issue_curv   = !issue_norm && !issue_script && !issue_grad && curv_waiting && derivative_ready;
    issue_gain   = !issue_norm && !issue_script && !issue_grad && !issue_curv && (gain_active || recip_done);
    issue_coef   = !issue_norm && !issue_script && !issue_grad && !issue_curv && !issue_gain
                 && coef_active;
    issue_op     = OP_NONE;
    issue_index  = 4'd0;
    if (issue_norm) begin
      issue_op    = OP_NORM;
      issue_index = norm_issued;
    end else if (issue_script) begin
      issue_op    = script_index < 5'd12 ? OP_ERR : OP_DER;
      issue_index = script_term;
    end else if (issue_grad) begin
      issue_op = OP_GRAD;
    end else if (issue_curv) begin
      issue_op = OP_CURV;
    end else if (issue_gain) begin
      issue_op    = OP_GAIN;
      issue_index = gain_slot;
    end else if (issue_coef) begin
      issue_op    = OP_COEF;
      issue_index = coef_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_waiting  <= 2'd0;
      norm_issued   <= 4'd0;
      script_active <= 1'b0;
      script_index  <= 5'd0;
      script_term   <= 4'd0;
      grad_waiting  <= 1'b0;
      curv_waiting  <= 1'b0;
      gain_active   <= 1'b0;
      gain_index    <= 4'd0;
      coef_active   <= 1'b0;
      coef_index    <= 4'd0;
      terms_done    <= 1'b0;
    end else begin
      terms_done <= 1'b0;

      if (pi_valid)
        norm_waiting <= 2'(LANES);
      else if (issue_norm)
        norm_waiting <= norm_waiting - 2'd1;

      if (update_start) begin
        norm_issued   <= 4'd0;
        script_active <= 1'b1;
        script_index  <= 5'd0;
        script_term   <= 4'd0;
        grad_waiting  <= 1'b1;
        curv_waiting  <= 1'b1;
      end else begin
        if (issue_norm) begin
          norm_issued <= norm_issued + 4'd1;
          if (norm_issued == 4'd11)
            terms_done <= 1'b1;
        end
        // w index of the script entry, ERR 0 to 11 and then DER 6 to 11
        if (issue_script) begin
          script_index <= script_index + 5'd1;
          script_term  <= script_term == 4'd11 ? 4'd6 : script_term + 4'd1;
          if (script_index == 5'd17)
            script_active <= 1'b0;
        end
        if (issue_grad)
          grad_waiting <= 1'b0;
        if (issue_curv)
          curv_waiting <= 1'b0;
      end

      if (issue_gain) begin
        gain_active <= 1'b1;
        gain_index  <= gain_slot + 4'd1;
        if (gain_slot == 4'd11) begin
          gain_active <= 1'b0;
          coef_active <= 1'b1;
          coef_index  <= 4'd0;
        end
      end else if (recip_done) begin
        gain_active <= 1'b1;
        gain_index  <= 4'd0;
      end

      if (issue_coef) begin
        coef_index <= coef_index + 4'd1;
        if (coef_index == 4'd11)
          coef_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [11:0][23:0] k_re;
  logic [11:0][23:0] k_im;
  logic [15:0]       e_re;
  logic [15:0]       e_im;
  logic [23:0]       d24_re;
  logic [23:0]       d24_im;
  logic [15:0]       d16_re;
  logic [15:0]       d16_im;
  logic [23:0]       recip;
  logic [5:0]        length;

  // normalizer operand of each new row sum
  // rnd(pi, 15) is taken without a limit. Every part of pi lies within
  // 12 * 2 * 2^23 * 2^15, so the rounded part fits 29 bits.
  function automatic logic [28:0] round29(input logic [44:14] value);
    logic signed [30:0] rounded;
    rounded = 31'($signed(value[44:15])) + 31'({1'b0, value[14]});
    return rounded[28:0];
  endfunction

  logic [LANES-1:0][28:0] pi29_re;
  logic [LANES-1:0][28:0] pi29_im;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pi29
      always_ff @(posedge clk) begin
        if (pi_valid) begin
          pi29_re[lane] <= round29(pi_re[lane][44:14]);
          pi29_im[lane] <= round29(pi_im[lane][44:14]);
        end
      end
    end
  endgenerate

  logic [3:0]  w_index;
  logic [3:0]  phi_index;
  logic [1:0]  norm_slot;
  logic [28:0] norm_re;
  logic [28:0] norm_im;

  // The operand selects come straight from the counters rather than from
  // the arbiter, to keep the issue decode out of the mux paths.
  assign w_index   = script_term;
  assign phi_index = norm_waiting != 2'd0 ? norm_issued : script_term;
  assign norm_slot = 2'(LANES) - norm_waiting;
  assign norm_re   = pi29_re[norm_slot];
  assign norm_im   = pi29_im[norm_slot];

  logic [15:0] gain_pi16_re;
  logic [15:0] gain_pi16_im;

  assign gain_pi16_re = pi16_re[gain_slot];
  assign gain_pi16_im = pi16_im[gain_slot];

  // Conjugates are taken as sign flips of the Booth digits, so no operand
  // is negated here. Each product group gets its own decoded flip flop.
  logic signed [28:0] op_a_re;
  logic signed [28:0] op_a_im;
  logic signed [15:0] op_b_re;
  logic signed [15:0] op_b_im;
  logic [2:0]         op_kind;
  logic [3:0]         op_index;
  logic               op_flip_ii;
  logic               op_flip_ri;
  logic               op_flip_ir;

  always_ff @(posedge clk) begin
    case (issue_op)
      OP_ERR, OP_DER: begin
        op_a_re <= 29'($signed(w_re[w_index]));
        op_a_im <= 29'($signed(w_im[w_index]));
      end
      OP_NORM: begin
        op_a_re <= $signed(norm_re);
        op_a_im <= $signed(norm_im);
      end
      OP_GRAD, OP_CURV: begin
        op_a_re <= 29'($signed(d24_re));
        op_a_im <= 29'($signed(d24_im));
      end
      OP_GAIN: begin
        op_a_re <= 29'($signed({1'b0, recip}));
        op_a_im <= 29'sd0;
      end
      default: begin
        op_a_re <= 29'($signed(k_re[coef_index]));
        op_a_im <= 29'($signed(k_im[coef_index]));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    case (issue_op)
      OP_ERR, OP_NORM: begin
        op_b_re <= $signed(phi_re[phi_index]);
        op_b_im <= $signed(phi_im[phi_index]);
      end
      OP_DER: begin
        op_b_re <= $signed(g_re[3'(script_term - 4'd6)]);
        op_b_im <= $signed(g_im[3'(script_term - 4'd6)]);
      end
      OP_CURV: begin
        op_b_re <= $signed(d16_re);
        op_b_im <= $signed(d16_im);
      end
      OP_GAIN: begin
        op_b_re <= $signed(gain_pi16_re);
        op_b_im <= $signed(gain_pi16_im);
      end
      default: begin
        op_b_re <= $signed(e_re);
        op_b_im <= $signed(e_im);
      end
    endcase
  end

  // re = rr - ii, or rr + ii for either conjugate. im = ri + ir, with ir
  // negated for conj(a) and ri negated for conj(b).
  logic issue_conj_a;
  logic issue_conj_b;

  assign issue_conj_a = issue_op == OP_ERR || issue_op == OP_DER;
  assign issue_conj_b = issue_op == OP_NORM || issue_op == OP_GRAD || issue_op == OP_CURV || issue_op == OP_COEF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind    <= OP_NONE;
      op_index   <= 4'd0;
      op_flip_ii <= 1'b0;
      op_flip_ri <= 1'b0;
      op_flip_ir <= 1'b0;
    end else begin
      op_kind    <= issue_op;
      op_index   <= issue_index;
      op_flip_ii <= !issue_conj_a && !issue_conj_b;
      op_flip_ri <= issue_conj_b;
      op_flip_ir <= issue_conj_a;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Radix-4 Booth rows of a 29x16 product, extended to 47 bits. A negative
  // row is inverted here and its +1 goes into the correction word.
  function automatic logic [46:0] booth_row(input logic signed [28:0] a, input logic [2:0] digit, input logic flip, input int position);
    logic               zero;
    logic               negative;
    logic               double;
    logic signed [46:0] magnitude;
    zero      = digit == 3'b000 || digit == 3'b111;
    negative  = (digit[2] ^ flip) & ~zero;
    double    = digit == 3'b011 || digit == 3'b100;
    magnitude = zero ? 47'sd0 : (double ? 47'(a) <<< 1 : 47'(a));
    return (negative ? ~magnitude : magnitude) << (2 * position);
  endfunction

  function automatic logic [2:0] booth_digit(input logic [15:0] b, input int position);
    return position == 0 ? {b[1:0], 1'b0} : b[2 * position + 1 -: 3];
  endfunction

  // The +1 of two inverted rows at one weight is written as its two-bit sum.
  function automatic logic [46:0] booth_correction(input logic [15:0] b, input logic flip_b, input logic [15:0] c, input logic flip_c);
    logic [46:0] correction;
    logic [2:0]  digit_b;
    logic [2:0]  digit_c;
    logic        one_b;
    logic        one_c;
    correction = 47'd0;
    for (int k = 0; k < 8; k++) begin
      digit_b = booth_digit(b, k);
      digit_c = booth_digit(c, k);
      one_b   = (digit_b[2] ^ flip_b) & ~(digit_b == 3'b000 || digit_b == 3'b111);
      one_c   = (digit_c[2] ^ flip_c) & ~(digit_c == 3'b000 || digit_c == 3'b111);
      correction[2 * k]     = one_b ^ one_c;
      correction[2 * k + 1] = one_b & one_c;
    end
    return correction;
  endfunction

  // Carry-save adder: sum and shifted carry of three words.
  function automatic logic [93:0] csa(input logic [46:0] x, input logic [46:0] y, input logic [46:0] z);
    logic [45:0] carry;
    carry = (x[45:0] & y[45:0]) | (x[45:0] & z[45:0]) | (y[45:0] & z[45:0]);
    return {x ^ y ^ z, carry, 1'b0};
  endfunction

  // Seventeen rows in four carry-save levels down to four words.
  function automatic logic [187:0] reduce17(input logic [16:0][46:0] rows);
    logic [11:0][46:0] level1;
    logic [7:0][46:0]  level2;
    logic [5:0][46:0]  level3;
    logic [3:0][46:0]  level4;
    for (int g = 0; g < 5; g++)
      {level1[2 * g], level1[2 * g + 1]} = csa(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int g = 0; g < 4; g++)
      {level2[2 * g], level2[2 * g + 1]} = csa(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {level3[2 * g], level3[2 * g + 1]} = csa(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++)
      {level4[2 * g], level4[2 * g + 1]} = csa(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    return level4;
  endfunction

  // Booth rows
  logic [16:0][46:0] rows_re;
  logic [16:0][46:0] rows_im;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows_re[k]     = booth_row(op_a_re, booth_digit(op_b_re, k), 1'b0, k);
      rows_re[8 + k] = booth_row(op_a_im, booth_digit(op_b_im, k), op_flip_ii, k);
      rows_im[k]     = booth_row(op_a_re, booth_digit(op_b_im, k), op_flip_ri, k);
      rows_im[8 + k] = booth_row(op_a_im, booth_digit(op_b_re, k), op_flip_ir, k);
    end
    rows_re[16] = booth_correction(op_b_re, 1'b0, op_b_im, op_flip_ii);
    rows_im[16] = booth_correction(op_b_im, op_flip_ri, op_b_re, op_flip_ir);
  end

  // first reduction
  logic [3:0][46:0] words_re;
  logic [3:0][46:0] words_im;
  logic [2:0]       m1_kind;
  logic [3:0]       m1_index;

  always_ff @(posedge clk) begin
    words_re <= reduce17(rows_re);
    words_im <= reduce17(rows_im);
  end

  // second reduction
  logic [46:0] sum_word_re;
  logic [46:0] carry_word_re;
  logic [46:0] sum_word_im;
  logic [46:0] carry_word_im;
  logic [46:0] partial_sum_re;
  logic [46:0] partial_carry_re;
  logic [46:0] partial_sum_im;
  logic [46:0] partial_carry_im;
  logic [2:0]  m2_kind;
  logic [3:0]  m2_index;

  assign {partial_sum_re, partial_carry_re} = csa(words_re[0], words_re[1], words_re[2]);
  assign {partial_sum_im, partial_carry_im} = csa(words_im[0], words_im[1], words_im[2]);

  always_ff @(posedge clk) begin
    {sum_word_re, carry_word_re} <= csa(partial_sum_re, partial_carry_re, words_re[3]);
    {sum_word_im, carry_word_im} <= csa(partial_sum_im, partial_carry_im, words_im[3]);
  end

  // complex product
  // Each consumer gets its own copy of the product register, loaded only
  // for its own operations, to keep the fanout of the final adder low.
  logic signed [46:0] prod_re;
  logic signed [46:0] prod_im;
  logic signed [46:0] acc_prod_re;
  logic signed [46:0] acc_prod_im;
  logic signed [46:0] result_prod_re;
  logic signed [46:0] result_prod_im;
  logic [41:0]        delay_prod;
  logic               load_acc;
  logic               load_result;
  logic               load_delay;
  logic [2:0]         m3_kind;
  logic [3:0]         m3_index;

  assign prod_re     = 47'(sum_word_re + carry_word_re);
  assign prod_im     = 47'(sum_word_im + carry_word_im);
  assign load_acc    = m2_kind == OP_ERR || m2_kind == OP_DER || m2_kind == OP_NORM;
  assign load_result = m2_kind == OP_GAIN || m2_kind == OP_COEF;
  assign load_delay  = m2_kind == OP_GRAD || m2_kind == OP_CURV;

  always_ff @(posedge clk) begin
    if (load_acc) begin
      acc_prod_re <= prod_re;
      acc_prod_im <= prod_im;
    end
    if (load_result) begin
      result_prod_re <= prod_re;
      result_prod_im <= prod_im;
    end
    if (load_delay)
      delay_prod <= prod_re[41:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_kind  <= OP_NONE;
      m1_index <= 4'd0;
      m2_kind  <= OP_NONE;
      m2_index <= 4'd0;
      m3_kind  <= OP_NONE;
      m3_index <= 4'd0;
    end else begin
      m1_kind  <= op_kind;
      m1_index <= op_index;
      m2_kind  <= m1_kind;
      m2_index <= m1_index;
      m3_kind  <= m2_kind;
      m3_index <= m2_index;
    end
  end

  // ==========================================================================
  // Error and derivative sums
  // ==========================================================================

  logic signed [44:0] sum_re;
  logic signed [44:0] sum_im;
  logic               sum_enable;
  logic               sum_first;
  logic               error_final;
  logic               derivative_final;
  logic               error_load;
  logic               derivative_load;

  // The accumulate controls are decoded one stage ahead, from m2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_enable <= 1'b0;
      sum_first  <= 1'b0;
    end else begin
      sum_enable <= m2_kind == OP_ERR || m2_kind == OP_DER;
      sum_first  <= (m2_kind == OP_ERR && m2_index == 4'd0) || (m2_kind == OP_DER && m2_index == 4'd6);
    end
  end

  // The first product bypasses the adder, so the flag selects after the sum.
  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_re <= sum_first ? 45'(acc_prod_re) : sum_re + 45'(acc_prod_re);
      sum_im <= sum_first ? 45'(acc_prod_im) : sum_im + 45'(acc_prod_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_final      <= 1'b0;
      derivative_final <= 1'b0;
      error_load       <= 1'b0;
      derivative_load  <= 1'b0;
      derivative_ready <= 1'b0;
    end else begin
      error_final      <= m3_kind == OP_ERR && m3_index == 4'd11;
      derivative_final <= m3_kind == OP_DER && m3_index == 4'd11;
      error_load       <= error_final;
      derivative_load  <= derivative_final;
      if (update_start)
        derivative_ready <= 1'b0;
      else if (derivative_load)
        derivative_ready <= 1'b1;
    end
  end

  // a priori error
  // The error is rnd(y 2^20 - sum, 20). Only the upper 25 bits of the sum
  // are subtracted here, and the low 20 bits give a borrow that the
  // saturation stage takes, so neither stage holds a 46-bit subtract.
  logic signed [25:0] error_re;
  logic signed [25:0] error_im;
  logic               borrow_re;
  logic               borrow_im;

  always_ff @(posedge clk) begin
    if (error_final) begin
      error_re  <= 26'($signed(y_re)) - 26'($signed(sum_re[44:20]));
      error_im  <= 26'($signed(y_im)) - 26'($signed(sum_im[44:20]));
      borrow_re <= sum_re[19:0] > 20'h80000;
      borrow_im <= sum_im[19:0] > 20'h80000;
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767)
      return 16'h7FFF;
    if (value < -26'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // saturate the difference less its borrow
  function automatic logic [15:0] saturate_borrow16(input logic signed [25:0] value, input logic borrow);
    if (value > 26'sd32768 || (value == 26'sd32768 && !borrow))
      return 16'h7FFF;
    if (value < -26'sd32768 || (value == -26'sd32768 && borrow))
      return 16'h8000;
    return value[15:0] - 16'(borrow);
  endfunction

  always_ff @(posedge clk) begin
    if (error_load) begin
      e_re <= saturate_borrow16(error_re, borrow_re);
      e_im <= saturate_borrow16(error_im, borrow_im);
    end
  end

  // delay derivative
  logic signed [29:0] d24_round_re;
  logic signed [29:0] d24_round_im;
  logic signed [25:0] d16_round_re;
  logic signed [25:0] d16_round_im;

  always_ff @(posedge clk) begin
    if (derivative_final) begin
      d24_round_re <= 30'((sum_re + 45'sd16384) >>> 15);
      d24_round_im <= 30'((sum_im + 45'sd16384) >>> 15);
      d16_round_re <= 26'((sum_re + 45'sd524288) >>> 20);
      d16_round_im <= 26'((sum_im + 45'sd524288) >>> 20);
    end
  end

  function automatic logic [23:0] saturate24(input logic signed [29:0] value);
    if (value > 30'sd8388607)
      return 24'h7FFFFF;
    if (value < -30'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (derivative_load) begin
      d24_re <= saturate24(d24_round_re);
      d24_im <= saturate24(d24_round_im);
      d16_re <= saturate16(d16_round_re);
      d16_im <= saturate16(d16_round_im);
    end
  end

  assign grad_valid = m3_kind == OP_GRAD;
  assign curv_valid = m3_kind == OP_CURV;
  assign grad_curv  = delay_prod;

  // ==========================================================================
  // Normalizer and reciprocal
  // ==========================================================================

  logic signed [48:0] normalizer;
  logic [3:0]         norm_done;
  logic               norm_started;
  logic               recip_start;

  // L0 is added with the first product.
  logic signed [48:0] lambda_fixed;

  always_ff @(posedge clk) begin
    lambda_fixed <= 49'sh000080000000 - (49'sd1 <<< (5'd31 - {1'b0, lambda_exp}));
  end

  always_ff @(posedge clk) begin
    if (m3_kind == OP_NORM)
      normalizer <= (norm_started ? normalizer : lambda_fixed) + 49'(acc_prod_re);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_done    <= 4'd0;
      norm_started <= 1'b0;
      recip_start  <= 1'b0;
    end else begin
      recip_start <= m3_kind == OP_NORM && norm_done == 4'd11;
      if (update_start) begin
        norm_done    <= 4'd0;
        norm_started <= 1'b0;
      end else if (m3_kind == OP_NORM) begin
        norm_done    <= norm_done + 4'd1;
        norm_started <= 1'b1;
      end
    end
  end

  dme_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (recip_start),
    .normalizer (normalizer),
    .done       (recip_done),
    .recip      (recip),
    .length     (length)
  );

  // ==========================================================================
  // Gain and coefficient results
  // ==========================================================================

  // The gain is rnd(R pi16, L+6-E) and the coefficient step rnd(k conj(e), 11).
  // Both are shifted by one bit less here and rounded in the next stage. The
  // shift is picked one stage ahead, from m2.
  logic [5:0]         gain_shift;
  logic [5:0]         result_shift;

  assign gain_shift = length + 6'd5 - {1'b0, exponent};

  always_ff @(posedge clk) begin
    result_shift <= m2_kind == OP_GAIN ? gain_shift : 6'd10;
  end

  logic signed [32:0] half_re;
  logic signed [32:0] half_im;
  logic [23:0]        post_old_re;
  logic [23:0]        post_old_im;
  logic [2:0]         post_kind;
  logic [3:0]         post_index;

  always_ff @(posedge clk) begin
    half_re     <= 33'(result_prod_re >>> result_shift);
    half_im     <= 33'(result_prod_im >>> result_shift);
    post_old_re <= w_re[m3_index];
    post_old_im <= w_im[m3_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_kind  <= OP_NONE;
      post_index <= 4'd0;
    end else begin
      post_kind  <= m3_kind;
      post_index <= m3_index;
    end
  end

  // rounding of the halved results
  // rnd(h, 1) is (h + 1) >>> 1. The gain limit is decided on h itself, so
  // only the low 25 bits pass through the increment. The coefficient sum
  // takes old w as 2 w + 1, which folds the rounding into one adder.
  function automatic logic [23:0] gain_limit(input logic signed [32:0] half);
    logic [24:0] incremented;
    incremented = half[24:0] + 25'd1;
    if (half > 33'sd16777214)
      return 24'h7FFFFF;
    if (half < -33'sd16777217)
      return 24'h800000;
    return incremented[24:1];
  endfunction

  always_ff @(posedge clk) begin
    if (post_kind == OP_GAIN) begin
      k_re[post_index] <= gain_limit(half_re);
      k_im[post_index] <= gain_limit(half_im);
    end
  end

  function automatic logic [23:0] limit24(input logic signed [33:0] value);
    if (value > 34'sd8388607)
      return 24'h7FFFFF;
    if (value < -34'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  // The coefficient sum is registered before its limit, which delays the
  // write by a cycle. No later read of w is that close.
  logic signed [34:0] coef_sum_re;
  logic signed [34:0] coef_sum_im;
  logic               coef_write;
  logic [3:0]         coef_write_index;

  always_ff @(posedge clk) begin
    coef_sum_re <= 35'($signed({post_old_re, 1'b1})) + 35'(half_re);
    coef_sum_im <= 35'($signed({post_old_im, 1'b1})) + 35'(half_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write       <= 1'b0;
      coef_write_index <= 4'd0;
    end else begin
      coef_write       <= post_kind == OP_COEF;
      coef_write_index <= post_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_w) begin
      w_re <= '0;
      w_im <= '0;
    end else if (coef_write) begin
      w_re[coef_write_index] <= limit24(34'(coef_sum_re >>> 1));
      w_im[coef_write_index] <= limit24(34'(coef_sum_im >>> 1));
    end
  end

  assign gain_ready = post_kind == OP_GAIN && post_index == 4'd0;

  // ==========================================================================
  // Update pass operands
  // ==========================================================================

  assign entry_k_re    = k_re[entry_row];
  assign entry_k_im    = k_im[entry_row];
  assign entry_pi16_re = pi16_re[entry_col];
  assign entry_pi16_im = pi16_im[entry_col];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_gain && !converted)) else $error("dme_gain: gain issued before pi16 is ready");
      assert (!(update_start && (gain_active || coef_active || script_active)))
        else $error("dme_gain: update started while the previous one is busy");
      assert (!(pi_valid && norm_waiting != 2'd0)) else $error("dme_gain: row sums arrive too fast");
    end
  end

endmodule

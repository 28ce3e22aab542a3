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
  input  logic                        hold,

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
  function automatic logic [15:0] narrow16(input logic [44:0] value, input logic [4:0] shift);
    logic [16:0] shifted;
    logic [16:0] rounded;
    if (shift == 5'd0)
      return value[15:0];
    shifted = 17'($signed(value) >>> (shift - 5'd1));
    rounded = {shifted[16], shifted[16:1]} + {16'd0, shifted[0]};
    if (rounded == 17'h08000)
      return 16'h7FFF;
    return rounded[15:0];
  endfunction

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
      chain_re[11] <= 45'($signed(narrow16(chain_re[0], exponent)));
      chain_im[11] <= 45'($signed(narrow16(chain_im[0], exponent)));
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

  // pi24 of each new row sum
  function automatic logic [23:0] narrow24(input logic [44:14] value);
    logic signed [30:0] rounded;
    rounded = 31'($signed(value[44:15])) + 31'({1'b0, value[14]});
    if (rounded > 31'sd8388607)
      return 24'h7FFFFF;
    if (rounded < -31'sd8388608)
      return 24'h800000;
    return rounded[23:0];
  endfunction

  logic [LANES-1:0][23:0] pi24_re;
  logic [LANES-1:0][23:0] pi24_im;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pi24
      always_ff @(posedge clk) begin
        if (pi_valid) begin
          pi24_re[lane] <= narrow24(pi_re[lane][44:14]);
          pi24_im[lane] <= narrow24(pi_im[lane][44:14]);
        end
      end
    end
  endgenerate

  logic [3:0]  w_index;
  logic [3:0]  phi_index;
  logic [1:0]  norm_slot;
  logic [23:0] norm_re;
  logic [23:0] norm_im;

  // The operand selects come straight from the counters rather than from
  // the arbiter, to keep the issue decode out of the mux paths.
  assign w_index   = script_term;
  assign phi_index = norm_waiting != 2'd0 ? norm_issued : script_term;
  assign norm_slot = 2'(LANES) - norm_waiting;
  assign norm_re   = pi24_re[norm_slot];
  assign norm_im   = pi24_im[norm_slot];

  logic [15:0] gain_pi16_re;
  logic [15:0] gain_pi16_im;

  assign gain_pi16_re = pi16_re[gain_slot];
  assign gain_pi16_im = pi16_im[gain_slot];

  // Conjugates are taken in the sum stage of the multiplier, which then
  // adds or subtracts the cross products, so no operand is negated here.
  logic signed [24:0] op_a_re;
  logic signed [24:0] op_a_im;
  logic signed [15:0] op_b_re;
  logic signed [15:0] op_b_im;
  logic [2:0]         op_kind;
  logic [3:0]         op_index;
  logic               op_conj_a;
  logic               op_conj_b;

  always_ff @(posedge clk) begin
    case (issue_op)
      OP_ERR, OP_DER: begin
        op_a_re <= 25'($signed(w_re[w_index]));
        op_a_im <= 25'($signed(w_im[w_index]));
      end
      OP_NORM: begin
        op_a_re <= 25'($signed(norm_re));
        op_a_im <= 25'($signed(norm_im));
      end
      OP_GRAD, OP_CURV: begin
        op_a_re <= 25'($signed(d24_re));
        op_a_im <= 25'($signed(d24_im));
      end
      OP_GAIN: begin
        op_a_re <= $signed({1'b0, recip});
        op_a_im <= 25'sd0;
      end
      default: begin
        op_a_re <= 25'($signed(k_re[coef_index]));
        op_a_im <= 25'($signed(k_im[coef_index]));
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind   <= OP_NONE;
      op_index  <= 4'd0;
      op_conj_a <= 1'b0;
      op_conj_b <= 1'b0;
    end else begin
      op_kind   <= issue_op;
      op_index  <= issue_index;
      op_conj_a <= issue_op == OP_ERR || issue_op == OP_DER;
      op_conj_b <= issue_op == OP_NORM || issue_op == OP_GRAD || issue_op == OP_CURV || issue_op == OP_COEF;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Each 16-bit operand part is cut into three unsigned nibbles and a signed
  // top nibble, so the first stage holds only 25x5 products.
  logic signed [4:0] b_re_part [4];
  logic signed [4:0] b_im_part [4];

  generate
    for (genvar part = 0; part < 3; part++) begin : g_nibble
      assign b_re_part[part] = $signed({1'b0, op_b_re[4 * part +: 4]});
      assign b_im_part[part] = $signed({1'b0, op_b_im[4 * part +: 4]});
    end
  endgenerate

  assign b_re_part[3] = 5'($signed(op_b_re[15:12]));
  assign b_im_part[3] = 5'($signed(op_b_im[15:12]));

  // partial products
  logic signed [29:0] rr [4];
  logic signed [29:0] ii [4];
  logic signed [29:0] ri [4];
  logic signed [29:0] ir [4];
  logic [2:0]         m1_kind;
  logic [3:0]         m1_index;
  logic               m1_conj_a;
  logic               m1_conj_b;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      rr[part] <= op_a_re * b_re_part[part];
      ii[part] <= op_a_im * b_im_part[part];
      ri[part] <= op_a_re * b_im_part[part];
      ir[part] <= op_a_im * b_re_part[part];
    end
  end

  // nibble sums
  // re = rr - ii, or rr + ii for either conjugate. im = ri + ir, with ir
  // negated for conj(a) and ri negated for conj(b).
  logic        negate_ii;
  logic [30:0] invert_ii;
  logic [30:0] invert_ri;
  logic [30:0] invert_ir;
  logic [30:0] carry_re;
  logic [30:0] carry_im;

  assign negate_ii = !m1_conj_a && !m1_conj_b;
  assign invert_ii = {31{negate_ii}};
  assign invert_ri = {31{m1_conj_b}};
  assign invert_ir = {31{m1_conj_a}};
  assign carry_re  = 31'(negate_ii);
  assign carry_im  = 31'(m1_conj_a | m1_conj_b);

  logic signed [30:0] re_part [4];
  logic signed [30:0] im_part [4];
  logic [2:0]         m2_kind;
  logic [3:0]         m2_index;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      re_part[part] <= 31'(rr[part]) + (31'(ii[part]) ^ invert_ii) + carry_re;
      im_part[part] <= (31'(ri[part]) ^ invert_ri) + (31'(ir[part]) ^ invert_ir) + carry_im;
    end
  end

  // complex product
  logic signed [42:0] prod_re;
  logic signed [42:0] prod_im;
  logic [2:0]         m3_kind;
  logic [3:0]         m3_index;

  always_ff @(posedge clk) begin
    prod_re <= (43'(re_part[3]) <<< 12) + (43'(re_part[2]) <<< 8) + (43'(re_part[1]) <<< 4) + 43'(re_part[0]);
    prod_im <= (43'(im_part[3]) <<< 12) + (43'(im_part[2]) <<< 8) + (43'(im_part[1]) <<< 4) + 43'(im_part[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_kind   <= OP_NONE;
      m1_index  <= 4'd0;
      m1_conj_a <= 1'b0;
      m1_conj_b <= 1'b0;
      m2_kind   <= OP_NONE;
      m2_index  <= 4'd0;
      m3_kind   <= OP_NONE;
      m3_index  <= 4'd0;
    end else begin
      m1_kind   <= op_kind;
      m1_index  <= op_index;
      m1_conj_a <= op_conj_a;
      m1_conj_b <= op_conj_b;
      m2_kind   <= m1_kind;
      m2_index  <= m1_index;
      m3_kind   <= m2_kind;
      m3_index  <= m2_index;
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

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_re <= (sum_first ? 45'sd0 : sum_re) + 45'(prod_re);
      sum_im <= (sum_first ? 45'sd0 : sum_im) + 45'(prod_im);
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
  // The 1 in bit 19 of the minuend rounds half up. The difference is
  // registered before the saturation, which takes its own cycle.
  logic signed [25:0] error_re;
  logic signed [25:0] error_im;

  always_ff @(posedge clk) begin
    if (error_final) begin
      error_re <= 26'((46'($signed({y_re, 1'b1, 19'd0})) - 46'(sum_re)) >>> 20);
      error_im <= 26'((46'($signed({y_im, 1'b1, 19'd0})) - 46'(sum_im)) >>> 20);
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767)
      return 16'h7FFF;
    if (value < -26'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (error_load) begin
      e_re <= saturate16(error_re);
      e_im <= saturate16(error_im);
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
  assign grad_curv  = prod_re[41:0];

  // ==========================================================================
  // Normalizer and reciprocal
  // ==========================================================================

  logic signed [44:0] normalizer;
  logic [3:0]         norm_done;
  logic               norm_started;
  logic               recip_start;

  // L0 is added with the first product rather than at the update start,
  // because the hold flag of the update before is settled only after its
  // last matrix write, a few cycles into this update. It is registered from
  // the flag, which leaves it one cycle behind.
  logic signed [44:0] lambda_fixed;

  always_ff @(posedge clk) begin
    if (hold)
      lambda_fixed <= 45'sh000080000000;
    else
      lambda_fixed <= 45'sh000080000000 - (45'sd1 <<< (5'd31 - {1'b0, lambda_exp}));
  end

  always_ff @(posedge clk) begin
    if (m3_kind == OP_NORM)
      normalizer <= (norm_started ? normalizer : lambda_fixed) + 45'(prod_re);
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
    half_re     <= 33'(prod_re >>> result_shift);
    half_im     <= 33'(prod_im >>> result_shift);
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

  logic signed [33:0] gain_re;
  logic signed [33:0] gain_im;
  logic signed [33:0] coef_re;
  logic signed [33:0] coef_im;

  assign gain_re = 34'(half_re >>> 1) + 34'({half_re[0]});
  assign gain_im = 34'(half_im >>> 1) + 34'({half_im[0]});
  assign coef_re = 34'($signed(post_old_re)) + 34'(half_re >>> 1) + 34'({half_re[0]});
  assign coef_im = 34'($signed(post_old_im)) + 34'(half_im >>> 1) + 34'({half_im[0]});

  function automatic logic [23:0] limit24(input logic signed [33:0] value);
    if (value > 34'sd8388607)
      return 24'h7FFFFF;
    if (value < -34'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (post_kind == OP_GAIN) begin
      k_re[post_index] <= limit24(gain_re);
      k_im[post_index] <= limit24(gain_im);
    end
  end

  // The coefficient sum is registered before its limit, which delays the
  // write by a cycle. No later read of w is that close.
  logic signed [33:0] coef_sum_re;
  logic signed [33:0] coef_sum_im;
  logic               coef_write;
  logic [3:0]         coef_write_index;

  always_ff @(posedge clk) begin
    coef_sum_re <= coef_re;
    coef_sum_im <= coef_im;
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
      w_re[coef_write_index] <= limit24(coef_sum_re);
      w_im[coef_write_index] <= limit24(coef_sum_im);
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

// ============================================================================
// dme_lane.sv -- complex multiply-accumulate for both matrix passes
// ============================================================================

module dme_lane (
  input  logic        clk,
  input  logic        rst_n,

  // correlation operands, in the cycle after the bank read
  input  logic        corr_valid,
  input  logic        corr_first,
  input  logic        corr_last,
  input  logic [63:0] mat_data,
  input  logic [15:0] phi_re,
  input  logic [15:0] phi_im,

  // update operands, P32 follows in mat_data four cycles later
  input  logic        upd_valid,
  input  logic [23:0] k_re,
  input  logic [23:0] k_im,
  input  logic [15:0] pi16_re,
  input  logic [15:0] pi16_im,
  input  logic [4:0]  exponent,
  input  logic [3:0]  lambda_exp,
  input  logic        hold,

  // row sums
  output logic        pi_valid,
  output logic [44:0] pi_re,
  output logic [44:0] pi_im,

  // updated entries
  output logic        entry_valid,
  output logic [31:0] entry_re,
  output logic [31:0] entry_im
);

  localparam logic signed [37:0] LIMIT      = 38'sd2147483519;
  localparam logic signed [48:0] SCALED_MAX = 49'sd68719476735;
  localparam logic signed [48:0] SCALED_MIN = -49'sd68719476736;

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic signed [23:0] p24_re;
  logic signed [23:0] p24_im;

  assign p24_re = $signed(mat_data[63:40]) + $signed({23'd0, mat_data[39]});
  assign p24_im = $signed(mat_data[31:8]) + $signed({23'd0, mat_data[7]});

  logic signed [23:0] op_a_re;
  logic signed [23:0] op_a_im;
  logic signed [16:0] op_b_re;
  logic signed [16:0] op_b_im;
  logic               op_valid;
  logic               op_update;
  logic               op_first;
  logic               op_last;

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      op_a_re <= $signed(k_re);
      op_a_im <= $signed(k_im);
      op_b_re <= 17'($signed(pi16_re));
      op_b_im <= -17'($signed(pi16_im));
    end else begin
      op_a_re <= p24_re;
      op_a_im <= p24_im;
      op_b_re <= 17'($signed(phi_re));
      op_b_im <= 17'($signed(phi_im));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      op_update <= 1'b0;
      op_first  <= 1'b0;
      op_last   <= 1'b0;
    end else begin
      op_valid  <= corr_valid | upd_valid;
      op_update <= upd_valid;
      op_first  <= corr_valid & corr_first;
      op_last   <= corr_valid & corr_last;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Each 17-bit operand part is split into a signed high byte and an
  // unsigned low byte, so every stage holds at most a 24x9 product.
  logic signed [8:0] b_re_high;
  logic signed [8:0] b_im_high;
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_low;

  assign b_re_high = op_b_re[16:8];
  assign b_im_high = op_b_im[16:8];
  assign b_re_low  = {1'b0, op_b_re[7:0]};
  assign b_im_low  = {1'b0, op_b_im[7:0]};

  // partial products
  logic signed [32:0] rr_high;
  logic signed [32:0] rr_low;
  logic signed [32:0] ii_high;
  logic signed [32:0] ii_low;
  logic signed [32:0] ri_high;
  logic signed [32:0] ri_low;
  logic signed [32:0] ir_high;
  logic signed [32:0] ir_low;
  logic               m1_valid;
  logic               m1_update;
  logic               m1_first;
  logic               m1_last;

  always_ff @(posedge clk) begin
    rr_high <= op_a_re * b_re_high;
    rr_low  <= op_a_re * b_re_low;
    ii_high <= op_a_im * b_im_high;
    ii_low  <= op_a_im * b_im_low;
    ri_high <= op_a_re * b_im_high;
    ri_low  <= op_a_re * b_im_low;
    ir_high <= op_a_im * b_re_high;
    ir_low  <= op_a_im * b_re_low;
  end

  // byte sums
  logic signed [33:0] re_high;
  logic signed [33:0] re_low;
  logic signed [33:0] im_high;
  logic signed [33:0] im_low;
  logic               m2_valid;
  logic               m2_update;
  logic               m2_first;
  logic               m2_last;

  always_ff @(posedge clk) begin
    re_high <= 34'(rr_high) - 34'(ii_high);
    re_low  <= 34'(rr_low) - 34'(ii_low);
    im_high <= 34'(ri_high) + 34'(ir_high);
    im_low  <= 34'(ri_low) + 34'(ir_low);
  end

  // complex product
  logic signed [41:0] prod_re;
  logic signed [41:0] prod_im;
  logic               m3_valid;
  logic               m3_update;
  logic               m3_first;
  logic               m3_last;

  always_ff @(posedge clk) begin
    prod_re <= (42'(re_high) <<< 8) + 42'(re_low);
    prod_im <= (42'(im_high) <<< 8) + 42'(im_low);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid  <= 1'b0;
      m1_update <= 1'b0;
      m1_first  <= 1'b0;
      m1_last   <= 1'b0;
      m2_valid  <= 1'b0;
      m2_update <= 1'b0;
      m2_first  <= 1'b0;
      m2_last   <= 1'b0;
      m3_valid  <= 1'b0;
      m3_update <= 1'b0;
      m3_first  <= 1'b0;
      m3_last   <= 1'b0;
    end else begin
      m1_valid  <= op_valid;
      m1_update <= op_update;
      m1_first  <= op_first;
      m1_last   <= op_last;
      m2_valid  <= m1_valid;
      m2_update <= m1_update;
      m2_first  <= m1_first;
      m2_last   <= m1_last;
      m3_valid  <= m2_valid;
      m3_update <= m2_update;
      m3_first  <= m2_first;
      m3_last   <= m2_last;
    end
  end

  // ==========================================================================
  // Correlation accumulate
  // ==========================================================================

  logic signed [44:0] acc_re;
  logic signed [44:0] acc_im;
  logic signed [44:0] acc_base_re;
  logic signed [44:0] acc_base_im;

  assign acc_base_re = m3_first ? 45'sd0 : acc_re;
  assign acc_base_im = m3_first ? 45'sd0 : acc_im;

  always_ff @(posedge clk) begin
    if (m3_valid && !m3_update) begin
      acc_re <= acc_base_re + 45'(prod_re);
      acc_im <= acc_base_im + 45'(prod_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pi_valid <= 1'b0;
    else
      pi_valid <= m3_valid & ~m3_update & m3_last;
  end

  assign pi_re = acc_re;
  assign pi_im = acc_im;

  // ==========================================================================
  // Update pass
  // ==========================================================================

  // scale to the P32 grid
  // The product is taken at twice the P32 LSB, so rounding it to the P32
  // grid folds into the subtract below. Shifted values beyond 2^36 are clamped,
  // because they drive the entry to the limit either way.
  logic [4:0]         scale_shift;
  logic signed [48:0] scaled_re;
  logic signed [48:0] scaled_im;

  assign scale_shift = 5'd29 - exponent;
  assign scaled_re   = (49'(prod_re) <<< 7) >>> scale_shift;
  assign scaled_im   = (49'(prod_im) <<< 7) >>> scale_shift;

  function automatic logic signed [36:0] clamp37(input logic signed [48:0] value);
    if (value > SCALED_MAX)
      return 37'(SCALED_MAX);
    else if (value < SCALED_MIN)
      return 37'(SCALED_MIN);
    else
      return value[36:0];
  endfunction

  logic signed [36:0] twice_q_re;
  logic signed [36:0] twice_q_im;
  logic signed [31:0] p32_re;
  logic signed [31:0] p32_im;
  logic               u1_valid;

  always_ff @(posedge clk) begin
    twice_q_re <= clamp37(scaled_re);
    twice_q_im <= clamp37(scaled_im);
    p32_re     <= mat_data[63:32];
    p32_im     <= mat_data[31:0];
  end

  // subtract
  logic signed [36:0] x_re;
  logic signed [36:0] x_im;
  logic               u2_valid;

  always_ff @(posedge clk) begin
    x_re <= 37'(((38'(p32_re) <<< 1) - 38'(twice_q_re)) >>> 1);
    x_im <= 37'(((38'(p32_im) <<< 1) - 38'(twice_q_im)) >>> 1);
  end

  // forgetting factor
  // rnd(X, n) is taken as (X >>> n) plus bit n-1 of X.
  logic [5:0]         fine_bit;
  logic [5:0]         coarse_bit;
  logic [4:0]         double_exp;
  logic signed [36:0] fine_re;
  logic signed [36:0] fine_im;
  logic signed [36:0] coarse_re;
  logic signed [36:0] coarse_im;
  logic               fine_round_re;
  logic               fine_round_im;
  logic               coarse_round_re;
  logic               coarse_round_im;

  assign double_exp      = {lambda_exp, 1'b0};
  assign fine_bit        = {2'd0, lambda_exp} - 6'd1;
  assign coarse_bit      = {1'b0, double_exp} - 6'd1;
  assign fine_re         = hold ? 37'sd0 : (x_re >>> lambda_exp);
  assign fine_im         = hold ? 37'sd0 : (x_im >>> lambda_exp);
  assign coarse_re       = hold ? 37'sd0 : (x_re >>> double_exp);
  assign coarse_im       = hold ? 37'sd0 : (x_im >>> double_exp);
  assign fine_round_re   = ~hold & x_re[fine_bit];
  assign fine_round_im   = ~hold & x_im[fine_bit];
  assign coarse_round_re = ~hold & x_re[coarse_bit];
  assign coarse_round_im = ~hold & x_im[coarse_bit];

  logic signed [37:0] y_re;
  logic signed [37:0] y_im;
  logic               u3_valid;

  always_ff @(posedge clk) begin
    y_re <= 38'(x_re) + 38'(fine_re) + 38'(coarse_re) + 38'({fine_round_re}) + 38'({coarse_round_re});
    y_im <= 38'(x_im) + 38'(fine_im) + 38'(coarse_im) + 38'({fine_round_im}) + 38'({coarse_round_im});
  end

  // symmetric limit
  function automatic logic [31:0] limit32(input logic signed [37:0] value);
    if (value > LIMIT)
      return 32'(LIMIT);
    else if (value < -LIMIT)
      return 32'(-LIMIT);
    else
      return value[31:0];
  endfunction

  always_ff @(posedge clk) begin
    entry_re <= limit32(y_re);
    entry_im <= limit32(y_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid    <= 1'b0;
      u2_valid    <= 1'b0;
      u3_valid    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      u1_valid    <= m3_valid & m3_update;
      u2_valid    <= u1_valid;
      u3_valid    <= u2_valid;
      entry_valid <= u3_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n)
      assert (!(corr_valid && upd_valid)) else $error("dme_lane: both operand kinds in one cycle");
  end

endmodule

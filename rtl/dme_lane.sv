// ============================================================================
// dme_lane.sv -- complex multiply-accumulate for both matrix passes
// ============================================================================

module dme_lane #(
  parameter int UPDATE = 1
) (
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
  input  logic        hold_row,
  input  logic        hold_col,

  // leak operands, one cycle after the update operands
  input  logic [15:0] u_i_re,
  input  logic [15:0] u_i_im,
  input  logic [15:0] u_j_re,
  input  logic [15:0] u_j_im,
  input  logic [4:0]  sigma,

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

  function automatic logic signed [36:0] clamp37(input logic signed [48:0] value);
    if (value > SCALED_MAX)
      return 37'(SCALED_MAX);
    else if (value < SCALED_MIN)
      return 37'(SCALED_MIN);
    else
      return value[36:0];
  endfunction

  function automatic logic [31:0] limit32(input logic signed [37:0] value);
    if (value > LIMIT)
      return 32'(LIMIT);
    else if (value < -LIMIT)
      return 32'(-LIMIT);
    else
      return value[31:0];
  endfunction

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

  // Lane 1 never takes update operands, so it builds no update datapath.
  logic update_operand;

  assign update_operand = UPDATE != 0 && upd_valid;

  // entry in a held row or column
  logic op_held;

  always_ff @(posedge clk) begin
    if (update_operand)
      op_held <= hold_row | hold_col;
  end

  always_ff @(posedge clk) begin
    if (update_operand) begin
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
      op_valid  <= corr_valid | update_operand;
      op_update <= update_operand;
      op_first  <= corr_valid & corr_first;
      op_last   <= corr_valid & corr_last;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Radix-4 Booth rows of a 24x17 product, extended to 42 bits. A negative
  // row is inverted here and its +1 goes into a separate correction word.
  function automatic logic [41:0] booth_row(input logic signed [23:0] a, input logic [2:0] digit, input logic flip, input int position);
    logic               zero;
    logic               negative;
    logic               double;
    logic signed [41:0] magnitude;
    zero      = digit == 3'b000 || digit == 3'b111;
    negative  = (digit[2] ^ flip) & ~zero;
    double    = digit == 3'b011 || digit == 3'b100;
    magnitude = zero ? 42'sd0 : (double ? 42'(a) <<< 1 : 42'(a));
    return (negative ? ~magnitude : magnitude) << (2 * position);
  endfunction

  function automatic logic [41:0] booth_correction(input logic [17:0] b, input logic flip);
    logic [41:0] correction;
    logic [2:0]  digit;
    correction = 42'd0;
    for (int k = 0; k < 9; k++) begin
      digit = k == 0 ? {b[1:0], 1'b0} : b[2 * k + 1 -: 3];
      correction[2 * k] = (digit[2] ^ flip) & ~(digit == 3'b000 || digit == 3'b111);
    end
    return correction;
  endfunction

  // Carry-save adder: sum and shifted carry of three words.
  function automatic logic [83:0] csa(input logic [41:0] x, input logic [41:0] y, input logic [41:0] z);
    logic [40:0] carry;
    carry = (x[40:0] & y[40:0]) | (x[40:0] & z[40:0]) | (y[40:0] & z[40:0]);
    return {x ^ y ^ z, carry, 1'b0};
  endfunction

  // Twenty rows in five carry-save levels down to four words.
  function automatic logic [167:0] reduce20(input logic [19:0][41:0] rows);
    logic [13:0][41:0] level1;
    logic [9:0][41:0]  level2;
    logic [6:0][41:0]  level3;
    logic [4:0][41:0]  level4;
    logic [3:0][41:0]  level5;
    for (int g = 0; g < 6; g++)
      {level1[2 * g], level1[2 * g + 1]} = csa(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level1[12] = rows[18];
    level1[13] = rows[19];
    for (int g = 0; g < 4; g++)
      {level2[2 * g], level2[2 * g + 1]} = csa(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    level2[8] = level1[12];
    level2[9] = level1[13];
    for (int g = 0; g < 3; g++)
      {level3[2 * g], level3[2 * g + 1]} = csa(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[6] = level2[9];
    for (int g = 0; g < 2; g++)
      {level4[2 * g], level4[2 * g + 1]} = csa(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    level4[4] = level3[6];
    {level5[0], level5[1]} = csa(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level5[3] = level4[4];
    return level5;
  endfunction

  // Booth rows
  // The real part takes the digits of b_im with their signs flipped, which
  // subtracts a_im * b_im without a negation adder.
  logic [17:0]        b_re;
  logic [17:0]        b_im;
  logic [19:0][41:0]  rows_re;
  logic [19:0][41:0]  rows_im;

  assign b_re = 18'(op_b_re);
  assign b_im = 18'(op_b_im);

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      rows_re[k]     = booth_row(op_a_re, k == 0 ? {b_re[1:0], 1'b0} : b_re[2 * k + 1 -: 3], 1'b0, k);
      rows_re[9 + k] = booth_row(op_a_im, k == 0 ? {b_im[1:0], 1'b0} : b_im[2 * k + 1 -: 3], 1'b1, k);
      rows_im[k]     = booth_row(op_a_re, k == 0 ? {b_im[1:0], 1'b0} : b_im[2 * k + 1 -: 3], 1'b0, k);
      rows_im[9 + k] = booth_row(op_a_im, k == 0 ? {b_re[1:0], 1'b0} : b_re[2 * k + 1 -: 3], 1'b0, k);
    end
    rows_re[18] = booth_correction(b_re, 1'b0);
    rows_re[19] = booth_correction(b_im, 1'b1);
    rows_im[18] = booth_correction(b_im, 1'b0);
    rows_im[19] = booth_correction(b_re, 1'b0);
  end

  // first reduction
  logic [3:0][41:0] words_re;
  logic [3:0][41:0] words_im;
  logic             m1_valid;
  logic             m1_update;
  logic             m1_first;
  logic             m1_last;

  always_ff @(posedge clk) begin
    words_re <= reduce20(rows_re);
    words_im <= reduce20(rows_im);
  end

  // second reduction
  logic [41:0] sum_re;
  logic [41:0] carry_re;
  logic [41:0] sum_im;
  logic [41:0] carry_im;
  logic [41:0] partial_sum_re;
  logic [41:0] partial_carry_re;
  logic [41:0] partial_sum_im;
  logic [41:0] partial_carry_im;
  logic        m2_valid;
  logic        m2_update;
  logic        m2_first;
  logic        m2_last;

  assign {partial_sum_re, partial_carry_re} = csa(words_re[0], words_re[1], words_re[2]);
  assign {partial_sum_im, partial_carry_im} = csa(words_im[0], words_im[1], words_im[2]);

  always_ff @(posedge clk) begin
    {sum_re, carry_re} <= csa(partial_sum_re, partial_carry_re, words_re[3]);
    {sum_im, carry_im} <= csa(partial_sum_im, partial_carry_im, words_im[3]);
  end

  // complex product
  logic signed [41:0] prod_re;
  logic signed [41:0] prod_im;
  logic               m3_valid;
  logic               m3_update;
  logic               m3_first;
  logic               m3_last;

  always_ff @(posedge clk) begin
    prod_re <= sum_re + carry_re;
    prod_im <= sum_im + carry_im;
  end

  logic m1_held;
  logic m2_held;
  logic m3_held;

  always_ff @(posedge clk) begin
    m1_held <= op_held;
    m2_held <= m1_held;
    m3_held <= m2_held;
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

  // The first product bypasses the adder, so the row flag selects after the
  // sum instead of gating its operand.
  logic signed [44:0] acc_re;
  logic signed [44:0] acc_im;
  logic signed [44:0] acc_sum_re;
  logic signed [44:0] acc_sum_im;

  assign acc_sum_re = acc_re + 45'(prod_re);
  assign acc_sum_im = acc_im + 45'(prod_im);

  always_ff @(posedge clk) begin
    if (m3_valid && !m3_update) begin
      acc_re <= m3_first ? 45'(prod_re) : acc_sum_re;
      acc_im <= m3_first ? 45'(prod_im) : acc_sum_im;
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
  // Leak multiplier
  // ==========================================================================

  // Radix-4 Booth rows of a 16x16 product, extended to 33 bits, which hold
  // every part of conj(u_i) u_j. A negative row is inverted here and its +1
  // goes into the correction word.
  function automatic logic [32:0] leak_booth_row(input logic signed [15:0] a, input logic [2:0] digit, input logic flip, input int position);
    logic               zero;
    logic               negative;
    logic               double;
    logic signed [32:0] magnitude;
    zero      = digit == 3'b000 || digit == 3'b111;
    negative  = (digit[2] ^ flip) & ~zero;
    double    = digit == 3'b011 || digit == 3'b100;
    magnitude = zero ? 33'sd0 : (double ? 33'(a) <<< 1 : 33'(a));
    return (negative ? ~magnitude : magnitude) << (2 * position);
  endfunction

  function automatic logic [2:0] leak_digit(input logic [15:0] b, input int position);
    return position == 0 ? {b[1:0], 1'b0} : b[2 * position + 1 -: 3];
  endfunction

  // The +1 of two inverted rows at one weight is written as its two-bit sum.
  function automatic logic [32:0] leak_correction(input logic [15:0] b, input logic flip_b, input logic [15:0] c, input logic flip_c);
    logic [32:0] correction;
    logic [2:0]  digit_b;
    logic [2:0]  digit_c;
    logic        one_b;
    logic        one_c;
    correction = 33'd0;
    for (int k = 0; k < 8; k++) begin
      digit_b = leak_digit(b, k);
      digit_c = leak_digit(c, k);
      one_b   = (digit_b[2] ^ flip_b) & ~(digit_b == 3'b000 || digit_b == 3'b111);
      one_c   = (digit_c[2] ^ flip_c) & ~(digit_c == 3'b000 || digit_c == 3'b111);
      correction[2 * k]     = one_b ^ one_c;
      correction[2 * k + 1] = one_b & one_c;
    end
    return correction;
  endfunction

  function automatic logic [65:0] leak_csa(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [31:0] carry;
    carry = (x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]);
    return {x ^ y ^ z, carry, 1'b0};
  endfunction

  // Seventeen rows in four carry-save levels down to four words.
  function automatic logic [131:0] leak_reduce(input logic [16:0][32:0] rows);
    logic [11:0][32:0] level1;
    logic [7:0][32:0]  level2;
    logic [5:0][32:0]  level3;
    logic [3:0][32:0]  level4;
    for (int g = 0; g < 5; g++)
      {level1[2 * g], level1[2 * g + 1]} = leak_csa(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int g = 0; g < 4; g++)
      {level2[2 * g], level2[2 * g + 1]} = leak_csa(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {level3[2 * g], level3[2 * g + 1]} = leak_csa(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++)
      {level4[2 * g], level4[2 * g + 1]} = leak_csa(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    return level4;
  endfunction

  // ==========================================================================
  // Update pass
  // ==========================================================================

  generate
    if (UPDATE != 0) begin : g_update

      // leak operands
      logic signed [15:0] leak_a_re;
      logic signed [15:0] leak_a_im;
      logic [15:0]        leak_b_re;
      logic [15:0]        leak_b_im;

      always_ff @(posedge clk) begin
        leak_a_re <= $signed(u_i_re);
        leak_a_im <= $signed(u_i_im);
        leak_b_re <= u_j_re;
        leak_b_im <= u_j_im;
      end

      // leak rows
      // conj(u_i) u_j has re = rr + ii and im = ri - ir, so only the rows
      // of the last product take flipped digit signs.
      logic [16:0][32:0] leak_rows_re;
      logic [16:0][32:0] leak_rows_im;

      always_comb begin
        for (int k = 0; k < 8; k++) begin
          leak_rows_re[k]     = leak_booth_row(leak_a_re, leak_digit(leak_b_re, k), 1'b0, k);
          leak_rows_re[8 + k] = leak_booth_row(leak_a_im, leak_digit(leak_b_im, k), 1'b0, k);
          leak_rows_im[k]     = leak_booth_row(leak_a_re, leak_digit(leak_b_im, k), 1'b0, k);
          leak_rows_im[8 + k] = leak_booth_row(leak_a_im, leak_digit(leak_b_re, k), 1'b1, k);
        end
        leak_rows_re[16] = leak_correction(leak_b_re, 1'b0, leak_b_im, 1'b0);
        leak_rows_im[16] = leak_correction(leak_b_im, 1'b0, leak_b_re, 1'b1);
      end

      // first leak reduction
      logic [3:0][32:0] leak_words_re;
      logic [3:0][32:0] leak_words_im;

      always_ff @(posedge clk) begin
        leak_words_re <= leak_reduce(leak_rows_re);
        leak_words_im <= leak_reduce(leak_rows_im);
      end

      // leak product
      logic [32:0]        leak_partial_sum_re;
      logic [32:0]        leak_partial_carry_re;
      logic [32:0]        leak_partial_sum_im;
      logic [32:0]        leak_partial_carry_im;
      logic [32:0]        leak_sum_re;
      logic [32:0]        leak_carry_re;
      logic [32:0]        leak_sum_im;
      logic [32:0]        leak_carry_im;
      logic signed [32:0] l_re;
      logic signed [32:0] l_im;

      assign {leak_partial_sum_re, leak_partial_carry_re} = leak_csa(leak_words_re[0], leak_words_re[1], leak_words_re[2]);
      assign {leak_partial_sum_im, leak_partial_carry_im} = leak_csa(leak_words_im[0], leak_words_im[1], leak_words_im[2]);
      assign {leak_sum_re, leak_carry_re} = leak_csa(leak_partial_sum_re, leak_partial_carry_re, leak_words_re[3]);
      assign {leak_sum_im, leak_carry_im} = leak_csa(leak_partial_sum_im, leak_partial_carry_im, leak_words_im[3]);

      always_ff @(posedge clk) begin
        l_re <= leak_sum_re + leak_carry_re;
        l_im <= leak_sum_im + leak_carry_im;
      end

      // leak shift
      // twice_v is floor(2 l / 2^(sigma - 8)), so rnd(twice_v, 1) is V and
      // the subtract rounds it the same way as twice_q.
      logic [4:0]         leak_shift;
      logic signed [33:0] twice_v_re;
      logic signed [33:0] twice_v_im;

      always_ff @(posedge clk) begin
        leak_shift <= sigma - 5'd8;
        twice_v_re <= (34'(l_re) <<< 1) >>> leak_shift;
        twice_v_im <= (34'(l_im) <<< 1) >>> leak_shift;
      end

      // scale to the P32 grid
      // The product is taken at twice the P32 LSB, so rounding it to the P32
      // grid folds into the subtract below. Shifted values beyond 2^36 are
      // clamped, because they drive the entry to the limit either way.
      logic [4:0]         scale_shift;
      logic signed [48:0] scaled_re;
      logic signed [48:0] scaled_im;

      assign scale_shift = 5'd29 - exponent;
      assign scaled_re   = (49'(prod_re) <<< 7) >>> scale_shift;
      assign scaled_im   = (49'(prod_im) <<< 7) >>> scale_shift;

      logic signed [36:0] twice_q_re;
      logic signed [36:0] twice_q_im;
      logic signed [31:0] p32_re;
      logic signed [31:0] p32_im;

      logic               u1_held;

      always_ff @(posedge clk) begin
        twice_q_re <= clamp37(scaled_re);
        twice_q_im <= clamp37(scaled_im);
        p32_re     <= mat_data[63:32];
        p32_im     <= mat_data[31:0];
        u1_held    <= m3_held;
      end

      // subtract
      // X = P32 - rnd(twice_q, 1) - rnd(twice_v, 1) is taken as
      // (2 P32 - twice_q - twice_v - twice_v[0]) >>> 1. Both subtrahends enter
      // one carry-save level inverted. The two +1 of the inversions and
      // -twice_v[0] go into bit 0 of the P32 word and of the carry word.
      logic [41:0]        subtract_sum_re;
      logic [41:0]        subtract_carry_re;
      logic [41:0]        subtract_sum_im;
      logic [41:0]        subtract_carry_im;
      logic signed [36:0] difference_re;
      logic signed [36:0] difference_im;

      assign {subtract_sum_re, subtract_carry_re} = csa(42'($signed({p32_re, 1'b1})), ~42'(twice_q_re), ~42'(twice_v_re));
      assign {subtract_sum_im, subtract_carry_im} = csa(42'($signed({p32_im, 1'b1})), ~42'(twice_q_im), ~42'(twice_v_im));
      assign difference_re = 37'((subtract_sum_re + {subtract_carry_re[41:1], ~twice_v_re[0]}) >> 1);
      assign difference_im = 37'((subtract_sum_im + {subtract_carry_im[41:1], ~twice_v_im[0]}) >> 1);

      logic signed [36:0] x_re;
      logic signed [36:0] x_im;
      logic               u2_held;

      always_ff @(posedge clk) begin
        x_re    <= difference_re;
        x_im    <= difference_im;
        u2_held <= u1_held;
      end

      // pass settings
      // The forgetting exponent changes only between passes, so local
      // copies take their wide selects off the input paths.
      logic [3:0] fine_shift;
      logic [4:0] coarse_shift;
      logic [5:0] fine_bit;
      logic [5:0] coarse_bit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fine_shift   <= 4'd8;
          coarse_shift <= 5'd16;
          fine_bit     <= 6'd7;
          coarse_bit   <= 6'd15;
        end else begin
          fine_shift   <= lambda_exp;
          coarse_shift <= {lambda_exp, 1'b0};
          fine_bit     <= {2'd0, lambda_exp} - 6'd1;
          coarse_bit   <= {1'b0, lambda_exp, 1'b0} - 6'd1;
        end
      end

      // forgetting shifts
      // rnd(X, n) is taken as (X >>> n) plus bit n-1 of X, so the next stage
      // is a plain sum.
      logic signed [36:0] x_delayed_re;
      logic signed [36:0] x_delayed_im;
      logic signed [36:0] fine_re;
      logic signed [36:0] fine_im;
      logic signed [36:0] coarse_re;
      logic signed [36:0] coarse_im;
      logic [1:0]         round_re;
      logic [1:0]         round_im;

      always_ff @(posedge clk) begin
        x_delayed_re <= x_re;
        x_delayed_im <= x_im;
        fine_re      <= u2_held ? 37'sd0 : (x_re >>> fine_shift);
        fine_im      <= u2_held ? 37'sd0 : (x_im >>> fine_shift);
        coarse_re    <= u2_held ? 37'sd0 : (x_re >>> coarse_shift);
        coarse_im    <= u2_held ? 37'sd0 : (x_im >>> coarse_shift);
        round_re     <= u2_held ? 2'd0 : 2'(x_re[fine_bit]) + 2'(x_re[coarse_bit]);
        round_im     <= u2_held ? 2'd0 : 2'(x_im[fine_bit]) + 2'(x_im[coarse_bit]);
      end

      // forgetting factor
      logic [41:0] y_sum_re;
      logic [41:0] y_carry_re;
      logic [41:0] y_sum_im;
      logic [41:0] y_carry_im;
      logic [41:0] y_partial_sum_re;
      logic [41:0] y_partial_carry_re;
      logic [41:0] y_partial_sum_im;
      logic [41:0] y_partial_carry_im;

      assign {y_partial_sum_re, y_partial_carry_re} = csa(42'(x_delayed_re), 42'(fine_re), 42'(coarse_re));
      assign {y_partial_sum_im, y_partial_carry_im} = csa(42'(x_delayed_im), 42'(fine_im), 42'(coarse_im));
      assign {y_sum_re, y_carry_re} = csa(y_partial_sum_re, y_partial_carry_re, 42'(round_re));
      assign {y_sum_im, y_carry_im} = csa(y_partial_sum_im, y_partial_carry_im, 42'(round_im));

      logic signed [37:0] y_re;
      logic signed [37:0] y_im;

      always_ff @(posedge clk) begin
        y_re <= 38'(y_sum_re + y_carry_re);
        y_im <= 38'(y_sum_im + y_carry_im);
      end

      // symmetric limit
      always_ff @(posedge clk) begin
        entry_re <= limit32(y_re);
        entry_im <= limit32(y_im);
      end

      logic u1_valid;
      logic u2_valid;
      logic u3_valid;
      logic u4_valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          u1_valid    <= 1'b0;
          u2_valid    <= 1'b0;
          u3_valid    <= 1'b0;
          u4_valid    <= 1'b0;
          entry_valid <= 1'b0;
        end else begin
          u1_valid    <= m3_valid & m3_update;
          u2_valid    <= u1_valid;
          u3_valid    <= u2_valid;
          u4_valid    <= u3_valid;
          entry_valid <= u4_valid;
        end
      end

    end else begin : g_no_update

      assign entry_valid = 1'b0;
      assign entry_re    = 32'd0;
      assign entry_im    = 32'd0;

    end
  endgenerate

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(corr_valid && upd_valid)) else $error("dme_lane: both operand kinds in one cycle");
      assert (UPDATE != 0 || !upd_valid) else $error("dme_lane: update operands on a lane without update datapath");
    end
  end

endmodule

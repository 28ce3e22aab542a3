// ============================================================================
// dme_recip.sv -- normalizer reciprocal by seed and Newton steps
// ============================================================================

module dme_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [48:0] normalizer,
  output logic        done,
  output logic [23:0] recip,
  output logic [5:0]  length
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  function automatic logic [2303:0] seed_table();
    logic [2303:0] entries;
    for (int i = 0; i < 256; i++)
      entries[9 * i +: 9] = 9'((2 * 262144 + 513 + 2 * i) / (2 * (513 + 2 * i)));
    return entries;
  endfunction

  localparam logic [2303:0] SEEDS = seed_table();

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // One reciprocal is in flight at a time. Bit n of the stage register marks
  // the cycle that loads stage n+1.
  logic [14:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 15'd0;
      done  <= 1'b0;
    end else begin
      stage <= {stage[13:0], start};
      done  <= stage[14];
    end
  end

  // ==========================================================================
  // Normalize
  // ==========================================================================

  // A below 2^30 (negative included) counts as 2^30. A positive A holds at
  // most 48 bits, and the shifter brings its leading one to bit 47.
  logic        too_small;
  logic [47:0] clamped;
  logic [47:0] shift16;
  logic [47:0] shift8;
  logic [47:0] shift4;
  logic [47:0] shift2;
  logic [24:0] shift1;
  logic [4:0]  lead;

  assign too_small = normalizer[48] | ~|normalizer[47:30];
  assign clamped   = too_small ? 48'h000040000000 : normalizer[47:0];
  assign lead[4]   = ~|clamped[47:32];
  assign shift16   = lead[4] ? {clamped[31:0], 16'd0} : clamped;
  assign lead[3]   = ~|shift16[47:40];
  assign shift8    = lead[3] ? {shift16[39:0], 8'd0} : shift16;
  assign lead[2]   = ~|shift8[47:44];
  assign shift4    = lead[2] ? {shift8[43:0], 4'd0} : shift8;
  assign lead[1]   = ~|shift4[47:46];
  assign shift2    = lead[1] ? {shift4[45:0], 2'd0} : shift4;
  assign lead[0]   = ~shift2[47];
  assign shift1    = lead[0] ? shift2[46:22] : shift2[47:23];

  logic [24:0] top_bits;
  logic [5:0]  norm_length;

  always_ff @(posedge clk) begin
    if (start) begin
      top_bits    <= shift1;
      norm_length <= 6'd48 - {1'b0, lead};
    end
  end

  // ==========================================================================
  // Mantissa and seed
  // ==========================================================================

  logic [24:0] rounded;
  logic [23:0] mantissa;

  assign rounded = {1'b0, top_bits[24:1]} + {24'd0, top_bits[0]};

  // A carry out of the rounding leaves the low bits zero, so it is folded
  // into bit 23 rather than selected.
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      mantissa <= {rounded[24] | rounded[23], rounded[22:0]};
      length   <= norm_length + {5'd0, rounded[24]};
    end
  end

  // ==========================================================================
  // Newton steps
  // ==========================================================================

  // Each step runs t = rnd(Mn X, 23) and X = rnd(X (2^24 - t), 23) on one
  // multiplier, three cycles per product: Booth rows to four words, two
  // carry-save levels, final sum.
  // The first half forms d = 2^24 - t in the final sum, which is
  // floor((2^47 + 2^22 - 1 - Mn X) / 2^23).
  logic        first_half_sum;
  logic [23:0] estimate;
  logic [23:0] mult_a;
  logic [23:0] mult_b;
  logic [23:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_half_sum <= 1'b0;
    else
      first_half_sum <= stage[3] | stage[9];
  end

  // The operands are loaded straight from the seed and the final sum, so
  // the partial products start from registers.
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      mult_a <= mantissa;
      mult_b <= 24'(SEEDS[9 * mantissa[22:15] +: 9]) << 14;
    end else if (stage[4] || stage[10]) begin
      mult_a <= estimate;
      mult_b <= sum;
    end else if (stage[7]) begin
      mult_a <= mantissa;
      mult_b <= sum;
    end
  end

  // Radix-4 Booth rows of the unsigned 24x24 product, 48 bits wide. The
  // multiplier takes two zero bits on top, so its last digit is never
  // negative. A negative row is inverted and its +1 goes into a
  // correction word.
  function automatic logic [47:0] booth_row(input logic [23:0] a, input logic [2:0] digit, input int position);
    logic        zero;
    logic        negative;
    logic        double;
    logic [47:0] magnitude;
    zero      = digit == 3'b000 || digit == 3'b111;
    negative  = digit[2] & ~zero;
    double    = digit == 3'b011 || digit == 3'b100;
    magnitude = zero ? 48'd0 : (double ? {23'd0, a, 1'b0} : {24'd0, a});
    return (negative ? ~magnitude : magnitude) << (2 * position);
  endfunction

  function automatic logic [2:0] booth_digit(input logic [23:0] b, input int position);
    logic [26:0] padded;
    padded = {2'b00, b, 1'b0};
    return padded[2 * position +: 3];
  endfunction

  // Carry-save adder: sum and shifted carry of three words.
  function automatic logic [95:0] csa(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [46:0] carry;
    carry = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
    return {x ^ y ^ z, carry, 1'b0};
  endfunction

  // Booth rows
  logic [13:0][47:0] rows;

  always_comb begin
    rows[13] = 48'd0;
    for (int k = 0; k < 13; k++) begin
      rows[k]          = booth_row(mult_a, booth_digit(mult_b, k), k);
      rows[13][2 * k]  = booth_digit(mult_b, k) == 3'b100 || booth_digit(mult_b, k) == 3'b101
                      || booth_digit(mult_b, k) == 3'b110;
    end
  end

  // first reduction, fourteen rows in four levels down to four words
  logic [9:0][47:0] level1;
  logic [6:0][47:0] level2;
  logic [4:0][47:0] level3;
  logic [3:0][47:0] words;

  always_comb begin
    for (int g = 0; g < 4; g++)
      {level1[2 * g], level1[2 * g + 1]} = csa(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    level1[8] = rows[12];
    level1[9] = rows[13];
    for (int g = 0; g < 3; g++)
      {level2[2 * g], level2[2 * g + 1]} = csa(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++)
      {level3[2 * g], level3[2 * g + 1]} = csa(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[4] = level2[6];
    {words[0], words[1]} = csa(level3[0], level3[1], level3[2]);
    words[2] = level3[3];
    words[3] = level3[4];
  end

  logic [3:0][47:0] part;

  always_ff @(posedge clk) begin
    part <= words;
  end

  // second reduction
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;
  logic [47:0] sum_word;
  logic [47:0] carry_word;

  assign {partial_sum, partial_carry} = csa(part[0], part[1], part[2]);

  always_ff @(posedge clk) begin
    {sum_word, carry_word} <= csa(partial_sum, partial_carry, part[3]);
  end

  // final sum
  logic [47:0] invert;
  logic [47:0] sum_base;
  logic [47:0] final_sum;
  logic [47:0] final_carry;

  assign invert   = {48{first_half_sum}};
  assign sum_base = first_half_sum ? 48'h800000400001 : 48'h000000400000;

  assign {final_sum, final_carry} = csa(sum_base, sum_word ^ invert, carry_word ^ invert);
  assign sum = 24'((final_sum + final_carry) >> 23);

  always_ff @(posedge clk) begin
    if (stage[1])
      estimate <= 24'(SEEDS[9 * mantissa[22:15] +: 9]) << 14;
    else if (stage[7] || stage[13])
      estimate <= sum;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stage[14]) begin
      if (estimate > 24'h800000)
        recip <= 24'h800000;
      else if (estimate < 24'h400000)
        recip <= 24'h400000;
      else
        recip <= estimate;
    end
  end

endmodule

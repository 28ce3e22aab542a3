// ============================================================================
// dme_recip.sv -- normalizer reciprocal by seed and Newton steps
// ============================================================================

module dme_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [44:0] normalizer,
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
  // most 44 bits, and the shifter brings its leading one to bit 43.
  logic        too_small;
  logic [43:0] clamped;
  logic [43:0] shift8;
  logic [43:0] shift4;
  logic [43:0] shift2;
  logic [24:0] shift1;
  logic [3:0]  lead;

  assign too_small = normalizer[44] | ~|normalizer[43:30];
  assign clamped   = too_small ? 44'h00040000000 : normalizer[43:0];
  assign lead[3]   = ~|clamped[43:36];
  assign shift8    = lead[3] ? {clamped[35:0], 8'd0} : clamped;
  assign lead[2]   = ~|shift8[43:40];
  assign shift4    = lead[2] ? {shift8[39:0], 4'd0} : shift8;
  assign lead[1]   = ~|shift4[43:42];
  assign shift2    = lead[1] ? {shift4[41:0], 2'd0} : shift4;
  assign lead[0]   = ~shift2[43];
  assign shift1    = lead[0] ? shift2[42:18] : shift2[43:19];

  logic [24:0] top_bits;
  logic [5:0]  norm_length;

  always_ff @(posedge clk) begin
    if (start) begin
      top_bits    <= shift1;
      norm_length <= 6'd44 - {2'd0, lead};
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
  // multiplier, three cycles per product: 24x6 parts, pair sums, final sum.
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

  // partial products
  logic [29:0] part [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      part[k] <= mult_a * mult_b[6 * k +: 6];
  end

  // pair sums
  logic [35:0] pair_low;
  logic [35:0] pair_high;

  always_ff @(posedge clk) begin
    pair_low  <= {6'd0, part[0]} + {part[1], 6'd0};
    pair_high <= {6'd0, part[2]} + {part[3], 6'd0};
  end

  // final sum
  logic [47:0] invert;
  logic [47:0] sum_base;

  assign invert   = {48{first_half_sum}};
  assign sum_base = first_half_sum ? 48'h800000400001 : 48'h000000400000;
  assign sum      = 24'((sum_base
                       + ({12'd0, pair_low} ^ invert)
                       + ({pair_high, 12'd0} ^ invert)) >> 23);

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

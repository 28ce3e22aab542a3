// ============================================================================
// dme_farrow.sv -- cubic Farrow weights and four-tap interpolation
// ============================================================================

module dme_farrow (
  input  logic               clk,
  input  logic               rst_n,

  // weights
  input  logic               start,
  input  logic [9:0]         fraction,
  output logic               ready,

  // taps
  input  logic               tap_valid,
  input  logic [1:0]         tap_index,
  input  logic signed [15:0] tap_data,

  // results
  output logic               result_valid,
  output logic signed [15:0] result_z,
  output logic signed [15:0] result_dz
);

  typedef enum logic [2:0] {
    W_IDLE   = 3'd0,
    W_SQUARE = 3'd1,
    W_CUBE   = 3'd2,
    W_TERMS  = 3'd3,
    W_SCALE  = 3'd4,
    W_DIVIDE = 3'd5
  } weight_state_t;

  weight_state_t             weight_state;
  logic [9:0]                u;
  logic [19:0]               u_squared;
  logic [29:0]               u_cubed;
  logic signed [33:0]        accumulator;
  logic [4:0]                step;
  logic [2:0]                weight;
  logic [1:0]                term;
  logic [1:0]                remainder;
  logic [7:0][15:0]          weights;

  logic signed [33:0]        base;
  logic [34:0]               term_value;
  logic [33:0]               addend;
  logic                      negate;
  logic                      carry;
  logic signed [33:0]        sum;
  logic signed [33:0]        constant;
  logic signed [33:0]        scaled;
  logic [33:0]               operand;
  logic                      divide;
  logic [2:0]                dividend_top;
  logic                      quotient_bit;

  // --------------------------------------------------------------------------
  // Weight numerators
  // --------------------------------------------------------------------------

  // The numerators are expanded in u, u^2 and u^3. Each constant also holds
  // the rounding half of the shift that follows (2^16 for W, 2^6 for V, and
  // three times that for a and d). Weights a and d are then divided by 3
  // after the shift, which floors exactly as one division by Dn would.
  always_comb begin
    case (weight)
      3'd0:    constant = 34'sd196608;
      3'd1:    constant = 34'sd2147549184;
      3'd2:    constant = 34'sd65536;
      3'd3:    constant = 34'sd196608;
      3'd4:    constant = -34'sd2096960;
      3'd5:    constant = -34'sd1048512;
      3'd6:    constant = 34'sd2097216;
      default: constant = -34'sd1048384;
    endcase
  end

  always_comb begin
    case ({weight, term})
      // Wa = -u^3 + 3072 u^2 - 2^21 u
      5'b000_00: term_value = {1'b1, 34'(u_cubed)};
      5'b000_01: term_value = {1'b0, 34'(u_squared) << 11};
      5'b000_10: term_value = {1'b0, 34'(u_squared) << 10};
      5'b000_11: term_value = {1'b1, 34'(u) << 21};
      // Wb = u^3 - 2048 u^2 - 2^20 u + 2^31
      5'b001_00: term_value = {1'b0, 34'(u_cubed)};
      5'b001_01: term_value = {1'b1, 34'(u_squared) << 11};
      5'b001_10: term_value = {1'b1, 34'(u) << 20};
      // Wc = -u^3 + 1024 u^2 + 2^21 u
      5'b010_00: term_value = {1'b1, 34'(u_cubed)};
      5'b010_01: term_value = {1'b0, 34'(u_squared) << 10};
      5'b010_10: term_value = {1'b0, 34'(u) << 21};
      // Wd = u^3 - 2^20 u
      5'b011_00: term_value = {1'b0, 34'(u_cubed)};
      5'b011_01: term_value = {1'b1, 34'(u) << 20};
      // Va = -3 u^2 + 6144 u - 2^21
      5'b100_00: term_value = {1'b1, 34'(u_squared) << 1};
      5'b100_01: term_value = {1'b1, 34'(u_squared)};
      5'b100_10: term_value = {1'b0, 34'(u) << 12};
      5'b100_11: term_value = {1'b0, 34'(u) << 11};
      // Vb = 3 u^2 - 4096 u - 2^20
      5'b101_00: term_value = {1'b0, 34'(u_squared) << 1};
      5'b101_01: term_value = {1'b0, 34'(u_squared)};
      5'b101_10: term_value = {1'b1, 34'(u) << 12};
      // Vc = -3 u^2 + 2048 u + 2^21
      5'b110_00: term_value = {1'b1, 34'(u_squared) << 1};
      5'b110_01: term_value = {1'b1, 34'(u_squared)};
      5'b110_10: term_value = {1'b0, 34'(u) << 11};
      // Vd = 3 u^2 - 2^20
      5'b111_00: term_value = {1'b0, 34'(u_squared) << 1};
      5'b111_01: term_value = {1'b0, 34'(u_squared)};
      default:   term_value = '0;
    endcase
  end

  assign negate = term_value[34];
  assign addend = term_value[33:0];

  // --------------------------------------------------------------------------
  // Shared adder
  // --------------------------------------------------------------------------

  assign scaled = (weight < 3'd4) ? (accumulator >>> 17) : (accumulator >>> 7);
  assign divide = (weight == 3'd0) | (weight == 3'd3) | (weight == 3'd4) | (weight == 3'd7);

  always_comb begin
    base = accumulator;
    case (weight_state)
      W_SQUARE: begin
        base = accumulator <<< 1;
      end
      W_CUBE: begin
        base = accumulator <<< 1;
      end
      W_TERMS: begin
        base = (term == 2'd0) ? constant : accumulator;
      end
      W_SCALE: begin
        base = scaled;
      end
      default: begin
        base = accumulator;
      end
    endcase
  end

  always_comb begin
    operand = '0;
    case (weight_state)
      W_SQUARE: begin
        operand = u[step[3:0]] ? 34'(u) : '0;
      end
      W_CUBE: begin
        operand = u[step[3:0]] ? 34'(u_squared) : '0;
      end
      W_TERMS: begin
        operand = negate ? ~addend : addend;
      end
      // The offset 3 * 2^16 keeps the dividend positive and is a multiple
      // of 3, so the quotient differs from the weight only above bit 15.
      W_SCALE: begin
        operand = 34'd196608;
      end
      default: begin
        operand = '0;
      end
    endcase
  end

  assign carry = (weight_state == W_TERMS) & negate;
  assign sum = base + $signed(operand) + 34'(carry);

  assign dividend_top = {remainder, accumulator[17]};
  assign quotient_bit = (dividend_top >= 3'd3);

  // --------------------------------------------------------------------------
  // Weight sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_state <= W_IDLE;
      ready <= 1'b0;
      step <= '0;
      weight <= '0;
      term <= '0;
      remainder <= '0;
    end else if (start) begin
      weight_state <= W_SQUARE;
      ready <= 1'b0;
      step <= 5'd9;
    end else begin
      case (weight_state)
        W_SQUARE: begin
          step <= (step == 5'd0) ? 5'd9 : step - 5'd1;
          if (step == 5'd0) begin
            weight_state <= W_CUBE;
          end
        end
        W_CUBE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            weight_state <= W_TERMS;
            weight <= 3'd0;
            term <= 2'd0;
          end
        end
        W_TERMS: begin
          term <= term + 2'd1;
          if (term == 2'd3) begin
            weight_state <= W_SCALE;
          end
        end
        W_SCALE: begin
          step <= 5'd17;
          remainder <= 2'd0;
          if (divide) begin
            weight_state <= W_DIVIDE;
          end else if (weight == 3'd7) begin
            weight_state <= W_IDLE;
            ready <= 1'b1;
          end else begin
            weight_state <= W_TERMS;
            weight <= weight + 3'd1;
          end
        end
        W_DIVIDE: begin
          step <= step - 5'd1;
          remainder <= quotient_bit ? 2'(dividend_top - 3'd3) : dividend_top[1:0];
          if (step == 5'd0) begin
            if (weight == 3'd7) begin
              weight_state <= W_IDLE;
              ready <= 1'b1;
            end else begin
              weight_state <= W_TERMS;
              weight <= weight + 3'd1;
            end
          end
        end
        default: begin
          weight_state <= W_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      u <= fraction;
      accumulator <= '0;
    end else begin
      case (weight_state)
        W_SQUARE: begin
          accumulator <= (step == 5'd0) ? '0 : sum;
          if (step == 5'd0) begin
            u_squared <= sum[19:0];
          end
        end
        W_CUBE: begin
          accumulator <= sum;
          if (step == 5'd0) begin
            u_cubed <= sum[29:0];
          end
        end
        W_TERMS: begin
          accumulator <= sum;
        end
        W_SCALE: begin
          accumulator <= sum;
          if (!divide) begin
            weights[weight] <= sum[15:0];
          end
        end
        W_DIVIDE: begin
          accumulator[17:0] <= {accumulator[16:0], quotient_bit};
          if (step == 5'd0) begin
            weights[weight] <= {accumulator[14:0], quotient_bit};
          end
        end
        default: begin
          accumulator <= accumulator;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation pipeline
  // --------------------------------------------------------------------------

  // Each tap takes two cycles on the one multiplier, W in the first and V in
  // the second, so taps must arrive at least two cycles apart.
  logic               derivative_next;
  logic [1:0]         derivative_index;

  logic               operand_valid;
  logic               operand_derivative;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] operand_weight;
  logic signed [15:0] operand_x;

  logic               partial_valid;
  logic               partial_derivative;
  logic               partial_first;
  logic               partial_last;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  logic               product_valid;
  logic               product_derivative;
  logic               product_first;
  logic               product_last;
  logic signed [31:0] product;

  logic               sum_valid;
  logic signed [33:0] sum_z;
  logic signed [33:0] sum_dz;

  logic signed [19:0] rounded_z;
  logic signed [19:0] rounded_dz;

  // operand stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derivative_next <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      derivative_next <= tap_valid;
      operand_valid <= tap_valid | derivative_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      derivative_index <= tap_index;
      operand_derivative <= 1'b0;
      operand_first <= (tap_index == 2'd0);
      operand_last <= (tap_index == 2'd3);
      operand_weight <= weights[{1'b0, tap_index}];
      operand_x <= tap_data;
    end else if (derivative_next) begin
      operand_derivative <= 1'b1;
      operand_weight <= weights[{1'b1, derivative_index}];
    end
  end

  // tap pacing
  always @(posedge clk) begin
    assert (!(tap_valid === 1'b1 && derivative_next === 1'b1)) else $error("Farrow taps closer than two cycles");
  end

  // partial products, split on the sample byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_derivative <= operand_derivative;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_low <= operand_weight * $signed({1'b0, operand_x[7:0]});
    partial_high <= operand_weight * $signed(operand_x[15:8]);
  end

  // product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_derivative <= partial_derivative;
    product_first <= partial_first;
    product_last <= partial_last;
    product <= 32'(partial_low) + (32'(partial_high) <<< 8);
  end

  // four-tap sums, starting from the rounding half of rnd(., 14)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & product_derivative & product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_derivative) begin
      sum_z <= (product_first ? 34'sd8192 : sum_z) + 34'(product);
    end
    if (product_valid && product_derivative) begin
      sum_dz <= (product_first ? 34'sd8192 : sum_dz) + 34'(product);
    end
  end

  // round and saturate
  assign rounded_z = 20'(sum_z >>> 14);
  assign rounded_dz = 20'(sum_dz >>> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      result_z <= saturate16(rounded_z);
      result_dz <= saturate16(rounded_dz);
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule

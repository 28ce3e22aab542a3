// ============================================================================
// dme_delay.sv -- gradient, curvature and clamped Newton step of the delay
// ============================================================================

module dme_delay (
  input  logic        clk,
  input  logic        rst_n,

  // restart and snapshot start
  input  logic        load,
  input  logic [11:0] init_delay,
  input  logic        clear,

  // products from the gain unit
  input  logic        grad_valid,
  input  logic        curv_valid,
  input  logic [41:0] product,

  // Newton step
  input  logic        step_start,
  input  logic [23:0] curv_floor,
  output logic        step_done,
  output logic        step_taken,
  output logic [11:0] tau
);

  // ==========================================================================
  // Gradient and curvature
  // ==========================================================================

  logic signed [47:0] grad;
  logic signed [47:0] curv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad <= 48'sd0;
      curv <= 48'sd0;
    end else if (clear) begin
      grad <= 48'sd0;
      curv <= 48'sd0;
    end else begin
      if (grad_valid)
        grad <= grad + 48'($signed(product));
      if (curv_valid)
        curv <= curv + 48'($signed(product));
    end
  end

  // ==========================================================================
  // Step control
  // ==========================================================================

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_PREPARE,
    STEP_DIVIDE,
    STEP_APPLY
  } step_state_t;

  step_state_t step_state;
  logic [2:0]  quotient_bit;

  logic curv_positive;
  logic curv_enough;

  assign curv_positive = ~curv[47] & |curv[46:0];
  assign curv_enough   = curv >= $signed({8'd0, curv_floor, 16'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_state   <= STEP_IDLE;
      quotient_bit <= 3'd0;
      step_done    <= 1'b0;
      step_taken   <= 1'b0;
    end else begin
      step_done <= 1'b0;
      case (step_state)
        STEP_IDLE: begin
          if (step_start) begin
            if (curv_positive && curv_enough) begin
              step_state <= STEP_PREPARE;
            end else begin
              step_done  <= 1'b1;
              step_taken <= 1'b0;
            end
          end
        end
        STEP_PREPARE: begin
          step_state   <= STEP_DIVIDE;
          quotient_bit <= 3'd6;
        end
        STEP_DIVIDE: begin
          if (quotient_bit == 3'd0)
            step_state <= STEP_APPLY;
          quotient_bit <= quotient_bit - 3'd1;
        end
        default: begin
          step_state <= STEP_IDLE;
          step_done  <= 1'b1;
          step_taken <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  // step = floor((2048 G + C) / 2C). A negative numerator N is divided as
  // floor((2C - 1 - N) / 2C), whose bits come from ~N + 2C, and the quotient
  // is negated afterwards. The divisor register starts at 2C * 64 and halves
  // with each quotient bit.
  logic signed [60:0] numerator;
  logic [54:0]        divisor;
  logic               negative;
  logic [60:0]        remainder;
  logic [6:0]         quotient;
  logic [60:0]        trial;

  assign trial = remainder - {6'd0, divisor};

  always_ff @(posedge clk) begin
    case (step_state)
      STEP_IDLE: begin
        numerator <= (61'(grad) <<< 11) + 61'(curv);
        divisor   <= {6'd0, curv[47:0], 1'b0};
      end
      STEP_PREPARE: begin
        negative  <= numerator[60];
        remainder <= numerator[60] ? ~numerator + {6'd0, divisor} : numerator;
        quotient  <= 7'd0;
        divisor   <= divisor << 6;
      end
      STEP_DIVIDE: begin
        if (!trial[60]) begin
          remainder              <= trial;
          quotient[quotient_bit] <= 1'b1;
        end
        divisor <= divisor >> 1;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Branch delay
  // ==========================================================================

  logic [6:0]         magnitude;
  logic signed [13:0] moved;

  assign magnitude = quotient[6] ? 7'd64 : quotient;
  assign moved     = $signed({2'd0, tau}) + (negative ? -$signed({7'd0, magnitude}) : $signed({7'd0, magnitude}));

  always_ff @(posedge clk) begin
    if (!rst_n)
      tau <= 12'h400;
    else if (load)
      tau <= init_delay;
    else if (step_state == STEP_APPLY) begin
      if (moved < 14'sd0)
        tau <= 12'd0;
      else if (moved > 14'sd4095)
        tau <= 12'd4095;
      else
        tau <= moved[11:0];
    end
  end

endmodule

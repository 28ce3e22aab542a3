// ============================================================================
// dme_dfe_out.sv -- coefficient writes and delay strobe to the DFE
// ============================================================================

module dme_dfe_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               handoff,
  input  logic [11:0][23:0]  w_re,
  input  logic [11:0][23:0]  w_im,
  input  logic [11:0]        tau,
  input  logic               m_coef_ready,
  output logic               out_idle,
  output logic [3:0]         m_coef_index,
  output logic [23:0]        m_coef_re,
  output logic [23:0]        m_coef_im,
  output logic               m_coef_valid,
  output logic [11:0]        m_delay_value,
  output logic               m_delay_valid
);

  // --------------------------------------------------------------------------
  // Copy of the hand-over
  // --------------------------------------------------------------------------

  // Coefficients 1 to 11 wait in a shift register behind the output
  // register, so every m_coef output comes straight from a flop.
  logic [10:0][23:0] queue_re;
  logic [10:0][23:0] queue_im;
  logic [11:0]       tau_copy;

  logic accept;
  logic transfer;
  logic last;

  assign accept   = handoff && out_idle;
  assign transfer = m_coef_valid && m_coef_ready;
  assign last     = m_coef_index == 4'd11;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_re <= w_re[11:1];
      queue_im <= w_im[11:1];
      tau_copy <= tau;
    end else if (transfer) begin
      queue_re[9:0] <= queue_re[10:1];
      queue_im[9:0] <= queue_im[10:1];
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient handshake and delay strobe
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_idle      <= 1'b1;
      m_coef_valid  <= 1'b0;
      m_coef_index  <= 4'd0;
      m_coef_re     <= 24'd0;
      m_coef_im     <= 24'd0;
      m_delay_valid <= 1'b0;
      m_delay_value <= 12'd0;
    end else begin
      m_delay_valid <= 1'b0;

      if (accept) begin
        out_idle     <= 1'b0;
        m_coef_valid <= 1'b1;
        m_coef_index <= 4'd0;
        m_coef_re    <= w_re[0];
        m_coef_im    <= w_im[0];
      end else if (transfer && last) begin
        m_coef_valid  <= 1'b0;
        m_delay_valid <= 1'b1;
        m_delay_value <= tau_copy;
      end else if (transfer) begin
        m_coef_index <= m_coef_index + 4'd1;
        m_coef_re    <= queue_re[0];
        m_coef_im    <= queue_im[0];
      end else if (m_delay_valid) begin
        out_idle <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(handoff && !out_idle))
        else $error("dme_dfe_out: handoff while busy");
    end
  end

endmodule

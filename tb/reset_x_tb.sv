// ============================================================================
// reset_x_tb.sv -- four-state check of the outputs after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // Both resets are asserted from time zero. Started high, the
  // synchronizers shift the idle level in and release the core domain for
  // one edge at 4.5 ns with its state unknown, which fires the RTL
  // assertions before any reset has acted.
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire        s_main_tready;
  wire        s_peak_tready;
  wire        s_obs_tready;
  wire [3:0]  m_coef_index;
  wire [23:0] m_coef_re;
  wire [23:0] m_coef_im;
  wire        m_coef_valid;
  wire [11:0] m_delay_value;
  wire        m_delay_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_strobe;
  wire [7:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  lamballe_dme dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .s_main_tdata    (32'h0),
    .s_main_tvalid   (1'b0),
    .s_main_tuser    (1'b0),
    .s_main_tready   (s_main_tready),
    .s_peak_tdata    (32'h0),
    .s_peak_tvalid   (1'b0),
    .s_peak_tuser    (1'b0),
    .s_peak_tready   (s_peak_tready),
    .s_obs_tdata     (32'h0),
    .s_obs_tvalid    (1'b0),
    .s_obs_tuser     (1'b0),
    .s_obs_tready    (s_obs_tready),
    .m_coef_index    (m_coef_index),
    .m_coef_re       (m_coef_re),
    .m_coef_im       (m_coef_im),
    .m_coef_valid    (m_coef_valid),
    .m_coef_ready    (1'b0),
    .m_delay_value   (m_delay_value),
    .m_delay_valid   (m_delay_valid),
    .ring_in_data    (8'h00),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [16:0] control = {s_main_tready, s_peak_tready, s_obs_tready, m_coef_valid, m_delay_valid,
                         ring_out_strobe, scan_out, m_coef_index};

  // Only the cycles after both resets end are judged.
  bit  checking = 1'b0;
  int  bad = 0;
  int  judged = 0;
  real release_ns = 0.0;

  // Forcing an output unknown shows that the check can fail.
  initial begin
    if ($test$plusargs("force_x")) begin
      #300;
      force m_coef_valid = 1'bx;
    end
  end

  always @(negedge core_clk) begin
    if (checking)
      judged = judged + 1;
    if (checking && ^control === 1'bx) begin
      bad = bad + 1;
      if (bad <= 10)
        $display("RESET_X unknown at %0.1f ns: tready %b%b%b coef_valid %b delay_valid %b ring_out_strobe %b scan_out %b coef_index %b",
                 $realtime, s_main_tready, s_peak_tready, s_obs_tready, m_coef_valid,
                 m_delay_valid, ring_out_strobe, scan_out, m_coef_index);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #103.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_ns = $realtime;
    checking = 1'b1;
    #600.0;
    $display("RESET_X judged %0d core cycles from the end of both resets at %0.1f ns, %0d with an unknown control output",
             judged, release_ns, bad);
    if (bad == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output", bad);
    end
    $finish;
  end

endmodule

// ============================================================================
// scan_flush_tb.sv -- shift flush through the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int LIMIT  = 4096;

  // Ports
  logic        shift_clock = 1'b0;
  logic        scan_en     = 1'b1;
  logic        test_mode   = 1'b1;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  wire         m_coef_valid;
  wire         m_delay_valid;
  wire  [23:0] m_coef_im;
  wire  [23:0] m_coef_re;
  wire  [3:0]  m_coef_index;
  wire  [11:0] m_delay_value;
  wire         ring_out_strobe;
  wire  [7:0]  ring_out_data;
  wire         s_main_tready;
  wire         s_peak_tready;
  wire         s_obs_tready;

  // Both clock pins come from one source, as the tester drives them in shift.
  lamballe_dme dut (
    .core_clk        (shift_clock),
    .ring_clk        (shift_clock),
    .core_rst_n      (1'b1),
    .ring_rst_n      (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_main_tdata    (32'd0),
    .s_main_tvalid   (1'b0),
    .s_main_tuser    (1'b0),
    .s_main_tready   (s_main_tready),
    .s_peak_tdata    (32'd0),
    .s_peak_tvalid   (1'b0),
    .s_peak_tuser    (1'b0),
    .s_peak_tready   (s_peak_tready),
    .s_obs_tdata     (32'd0),
    .s_obs_tvalid    (1'b0),
    .s_obs_tuser     (1'b0),
    .s_obs_tready    (s_obs_tready),
    .m_coef_valid    (m_coef_valid),
    .m_coef_ready    (1'b1),
    .m_coef_index    (m_coef_index),
    .m_coef_re       (m_coef_re),
    .m_coef_im       (m_coef_im),
    .m_delay_valid   (m_delay_valid),
    .m_delay_value   (m_delay_value),
    .ring_in_data    (8'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe)
  );

  always #5 shift_clock = ~shift_clock;

  // Chain lengths and polarities
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int bits;

  initial begin
    int given_length;
    int given_invert;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN_FLUSH FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1 || length[chain] > LIMIT - MARGIN) begin
        $display("SCAN_FLUSH FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    bits = longest + MARGIN;
  end

  // Pattern
  // One 32-bit Galois LFSR per chain, each from its own seed.
  bit pattern [CHAINS][LIMIT];

  initial begin
    logic [31:0] state;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int index = 0; index < bits; index++) begin
        pattern[chain][index] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  end

  // Shift and compare
  // Inputs change and outputs are sampled on the falling edge, half a cycle
  // away from the capturing edge.
  int errors  [CHAINS];
  int checked [CHAINS];
  int failed;

  initial begin
    logic expected;
    #2;
    for (int cycle = 0; cycle < bits + longest; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < bits + length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("SCAN_FLUSH FAIL: chain %0d bit %0d expected %b got %b", chain,
                       cycle - length[chain], expected, scan_out[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %4d  %s  %4d bits checked  %4d wrong", chain, length[chain],
               invert[chain] ? "inverted    " : "not inverted", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != bits)
        failed++;
    end
    if (failed == 0)
      $display("SCAN_FLUSH PASS");
    else
      $display("SCAN_FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

// ============================================================================
// lamballe_dme.sv -- branch delay and mismatch estimator, top level
// ============================================================================

module lamballe_dme #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  // main drive stream
  input  logic [31:0] s_main_tdata,
  input  logic        s_main_tvalid,
  input  logic        s_main_tuser,
  output logic        s_main_tready,

  // peaking drive stream
  input  logic [31:0] s_peak_tdata,
  input  logic        s_peak_tvalid,
  input  logic        s_peak_tuser,
  output logic        s_peak_tready,

  // observation stream
  input  logic [31:0] s_obs_tdata,
  input  logic        s_obs_tvalid,
  input  logic        s_obs_tuser,
  output logic        s_obs_tready,

  // coefficient writes to the DFE
  output logic [3:0]  m_coef_index,
  output logic [23:0] m_coef_re,
  output logic [23:0] m_coef_im,
  output logic        m_coef_valid,
  input  logic        m_coef_ready,

  // branch delay update to the DFE
  output logic [11:0] m_delay_value,
  output logic        m_delay_valid,

  // configuration ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Size check
  // --------------------------------------------------------------------------

  // An unsupported lane count instantiates a module that does not exist, so
  // elaboration stops without a system task in the RTL.
  generate
    if (LANES != 1 && LANES != 2) begin : g_lanes_check
      lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  dme_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  dme_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  logic             act_capture;
  logic             act_basis;
  logic             act_lanes;
  logic             act_gain;
  logic             act_delay;
  logic             test_enable;
  logic             gclk_capture;
  logic             gclk_basis;
  logic [LANES-1:0] gclk_lane;
  logic             gclk_gain;
  logic             gclk_delay;

  assign test_enable = scan_en | test_mode;

  // Every gate is held open while the core is in reset, so each gated unit
  // sees the edges that its synchronous reset needs.
  dme_clock_gate u_cg_capture (
    .clk         (core_clk),
    .enable      (act_capture | ~core_rst_n_sync),
    .test_enable (test_enable),
    .gclk        (gclk_capture)
  );

  dme_clock_gate u_cg_basis (
    .clk         (core_clk),
    .enable      (act_basis | ~core_rst_n_sync),
    .test_enable (test_enable),
    .gclk        (gclk_basis)
  );

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      dme_clock_gate u_cg_lane (
        .clk         (core_clk),
        .enable      (act_lanes | ~core_rst_n_sync),
        .test_enable (test_enable),
        .gclk        (gclk_lane[lane])
      );
    end
  endgenerate

  dme_clock_gate u_cg_gain (
    .clk         (core_clk),
    .enable      (act_gain | ~core_rst_n_sync),
    .test_enable (test_enable),
    .gclk        (gclk_gain)
  );

  dme_clock_gate u_cg_delay (
    .clk         (core_clk),
    .enable      (act_delay | ~core_rst_n_sync),
    .test_enable (test_enable),
    .gclk        (gclk_delay)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic         cap_arm;
  logic         cap_abort;
  logic         cap_armed;
  logic         cap_capturing;
  logic         cap_done;
  logic [40:0]  energy_main;
  logic [40:0]  energy_peak;
  logic [15:0]  mark_window;

  logic         wr_en_main;
  logic [7:0]   wr_addr_main;
  logic [127:0] wr_data_main;
  logic         wr_en_peak;
  logic [7:0]   wr_addr_peak;
  logic [127:0] wr_data_peak;
  logic         wr_en_obs;
  logic [7:0]   wr_addr_obs;
  logic [127:0] wr_data_obs;

  assign s_main_tready = core_rst_n_sync;
  assign s_peak_tready = core_rst_n_sync;
  assign s_obs_tready  = core_rst_n_sync;

  dme_capture u_capture (
    .clk           (gclk_capture),
    .rst_n         (core_rst_n_sync),
    .s_main_tdata  (s_main_tdata),
    .s_main_tvalid (s_main_tvalid),
    .s_main_tuser  (s_main_tuser),
    .s_peak_tdata  (s_peak_tdata),
    .s_peak_tvalid (s_peak_tvalid),
    .s_peak_tuser  (s_peak_tuser),
    .s_obs_tdata   (s_obs_tdata),
    .s_obs_tvalid  (s_obs_tvalid),
    .s_obs_tuser   (s_obs_tuser),
    .arm           (cap_arm),
    .abort         (cap_abort),
    .mark_window   (mark_window),
    .armed         (cap_armed),
    .capturing     (cap_capturing),
    .done          (cap_done),
    .energy_main   (energy_main),
    .energy_peak   (energy_peak),
    .wr_en_main    (wr_en_main),
    .wr_addr_main  (wr_addr_main),
    .wr_data_main  (wr_data_main),
    .wr_en_peak    (wr_en_peak),
    .wr_addr_peak  (wr_addr_peak),
    .wr_data_peak  (wr_data_peak),
    .wr_en_obs     (wr_en_obs),
    .wr_addr_obs   (wr_addr_obs),
    .wr_data_obs   (wr_data_obs)
  );

  // --------------------------------------------------------------------------
  // Capture banks
  // --------------------------------------------------------------------------

  logic         rd_en_main;
  logic [7:0]   rd_addr_main;
  logic [127:0] rd_data_main;
  logic         rd_en_peak;
  logic [7:0]   rd_addr_peak;
  logic [127:0] rd_data_peak;
  logic         rd_en_obs;
  logic [7:0]   rd_addr_obs;
  logic [127:0] rd_data_obs;

  dme_sram_capture u_sram_main (
    .clk     (core_clk),
    .wr_en   (wr_en_main),
    .wr_addr (wr_addr_main),
    .wr_data (wr_data_main),
    .rd_en   (rd_en_main),
    .rd_addr (rd_addr_main),
    .rd_data (rd_data_main)
  );

  dme_sram_capture u_sram_peak (
    .clk     (core_clk),
    .wr_en   (wr_en_peak),
    .wr_addr (wr_addr_peak),
    .wr_data (wr_data_peak),
    .rd_en   (rd_en_peak),
    .rd_addr (rd_addr_peak),
    .rd_data (rd_data_peak)
  );

  dme_sram_capture u_sram_obs (
    .clk     (core_clk),
    .wr_en   (wr_en_obs),
    .wr_addr (wr_addr_obs),
    .wr_data (wr_data_obs),
    .rd_en   (rd_en_obs),
    .rd_addr (rd_addr_obs),
    .rd_data (rd_data_obs)
  );

  // --------------------------------------------------------------------------
  // Basis generator
  // --------------------------------------------------------------------------

  logic               basis_start;
  logic [11:0]        basis_tau;
  logic               terms_take;
  logic               terms_valid;
  logic [11:0][15:0]  phi_re;
  logic [11:0][15:0]  phi_im;
  logic [5:0][15:0]   g_re;
  logic [5:0][15:0]   g_im;
  logic [15:0]        y_re;
  logic [15:0]        y_im;

  dme_basis u_basis (
    .clk          (gclk_basis),
    .rst_n        (core_rst_n_sync),
    .start        (basis_start),
    .tau          (basis_tau),
    .rd_en_main   (rd_en_main),
    .rd_addr_main (rd_addr_main),
    .rd_data_main (rd_data_main),
    .rd_en_peak   (rd_en_peak),
    .rd_addr_peak (rd_addr_peak),
    .rd_data_peak (rd_data_peak),
    .rd_en_obs    (rd_en_obs),
    .rd_addr_obs  (rd_addr_obs),
    .rd_data_obs  (rd_data_obs),
    .terms_take   (terms_take),
    .terms_valid  (terms_valid),
    .phi_re       (phi_re),
    .phi_im       (phi_im),
    .g_re         (g_re),
    .g_im         (g_im),
    .y_re         (y_re),
    .y_im         (y_im)
  );

  // --------------------------------------------------------------------------
  // Adaptive core
  // --------------------------------------------------------------------------

  logic               enable;
  logic               restart_req;
  logic [3:0]         lambda_exp;
  logic [3:0]         restart_exp;
  logic [11:0]        init_delay;
  logic [23:0]        energy_min;
  logic [23:0]        curv_floor;

  logic               handoff;
  logic [11:0][23:0]  w_re;
  logic [11:0][23:0]  w_im;
  logic [11:0]        tau;
  logic               out_idle;

  logic [2:0]         state;
  logic               seq_idle;
  logic               skipped;
  logic               flat;
  logic               hold;
  logic               restart_pending;
  logic [15:0]        snapshot_count;
  logic [15:0]        update_cycles;

  dme_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .gclk_lane       (gclk_lane),
    .gclk_gain       (gclk_gain),
    .gclk_delay      (gclk_delay),
    .enable          (enable),
    .restart_req     (restart_req),
    .lambda_exp      (lambda_exp),
    .restart_exp     (restart_exp),
    .init_delay      (init_delay),
    .energy_min      (energy_min),
    .curv_floor      (curv_floor),
    .cap_armed       (cap_armed),
    .cap_capturing   (cap_capturing),
    .cap_done        (cap_done),
    .energy_main     (energy_main),
    .energy_peak     (energy_peak),
    .terms_valid     (terms_valid),
    .phi_re          (phi_re),
    .phi_im          (phi_im),
    .g_re            (g_re),
    .g_im            (g_im),
    .y_re            (y_re),
    .y_im            (y_im),
    .out_idle        (out_idle),
    .cap_arm         (cap_arm),
    .cap_abort       (cap_abort),
    .basis_start     (basis_start),
    .basis_tau       (basis_tau),
    .terms_take      (terms_take),
    .handoff         (handoff),
    .w_re            (w_re),
    .w_im            (w_im),
    .tau             (tau),
    .state           (state),
    .seq_idle        (seq_idle),
    .skipped         (skipped),
    .flat            (flat),
    .hold            (hold),
    .restart_pending (restart_pending),
    .snapshot_count  (snapshot_count),
    .update_cycles   (update_cycles),
    .act_capture     (act_capture),
    .act_basis       (act_basis),
    .act_lanes       (act_lanes),
    .act_gain        (act_gain),
    .act_delay       (act_delay)
  );

  // --------------------------------------------------------------------------
  // DFE outputs
  // --------------------------------------------------------------------------

  dme_dfe_out u_dfe_out (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .handoff       (handoff),
    .w_re          (w_re),
    .w_im          (w_im),
    .tau           (tau),
    .m_coef_ready  (m_coef_ready),
    .out_idle      (out_idle),
    .m_coef_index  (m_coef_index),
    .m_coef_re     (m_coef_re),
    .m_coef_im     (m_coef_im),
    .m_coef_valid  (m_coef_valid),
    .m_delay_value (m_delay_value),
    .m_delay_valid (m_delay_valid)
  );

  // --------------------------------------------------------------------------
  // Registers and configuration ring
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [23:0] reg_wdata;
  logic        reg_ack;
  logic [23:0] reg_rdata;

  dme_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .reg_req_async   (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .state           (state),
    .seq_idle        (seq_idle),
    .skipped         (skipped),
    .flat            (flat),
    .hold            (hold),
    .restart_pending (restart_pending),
    .snapshot_count  (snapshot_count),
    .update_cycles   (update_cycles),
    .tau             (tau),
    .out_idle        (out_idle),
    .enable          (enable),
    .restart_req     (restart_req),
    .lambda_exp      (lambda_exp),
    .restart_exp     (restart_exp),
    .init_delay      (init_delay),
    .mark_window     (mark_window),
    .energy_min      (energy_min),
    .curv_floor      (curv_floor)
  );

  dme_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n_sync),
    .ring_in_data     (ring_in_data),
    .ring_in_strobe   (ring_in_strobe),
    .ring_out_data    (ring_out_data),
    .ring_out_strobe  (ring_out_strobe),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack_async    (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_ready_async (core_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after the floorplan, so scan_in is left open here.
  assign scan_out = 8'b0;

endmodule

// ============================================================================
// dme_regs.sv -- configuration and status registers
// ============================================================================

module dme_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req_async,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [23:0] reg_wdata,
  output logic        reg_ack,
  output logic [23:0] reg_rdata,

  input  logic [2:0]  state,
  input  logic        seq_idle,
  input  logic        skipped,
  input  logic        flat,
  input  logic        hold,
  input  logic        restart_pending,
  input  logic [15:0] snapshot_count,
  input  logic [15:0] update_cycles,
  input  logic [11:0] tau,
  input  logic        out_idle,

  output logic        enable,
  output logic        restart_req,
  output logic [3:0]  lambda_exp,
  output logic [3:0]  restart_exp,
  output logic [11:0] init_delay,
  output logic [15:0] mark_window,
  output logic [23:0] energy_min,
  output logic [23:0] curv_floor
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_LAMBDA_EXP    = 8'h03;
  localparam logic [7:0] ADDR_RESTART_EXP   = 8'h04;
  localparam logic [7:0] ADDR_INIT_DELAY    = 8'h05;
  localparam logic [7:0] ADDR_MARK_WINDOW   = 8'h06;
  localparam logic [7:0] ADDR_ENERGY_MIN    = 8'h07;
  localparam logic [7:0] ADDR_CURV_FLOOR    = 8'h08;
  localparam logic [7:0] ADDR_DELAY         = 8'h09;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h0A;

  localparam logic [23:0] BLOCK_ID = 24'h444D45;

  // --------------------------------------------------------------------------
  // Request from the ring domain
  // --------------------------------------------------------------------------

  logic request;
  logic access;

  dme_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req_async),
    .q     (request)
  );

  // The ring side holds reg_we, reg_addr and reg_wdata from before it raises
  // the request until it sees the acknowledge, so they are stable here.
  assign access = request && !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else if (access)
      reg_ack <= 1'b1;
    else if (!request)
      reg_ack <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [23:0] read_value;
  logic        output_idle;

  assign output_idle = seq_idle && out_idle;

  always_comb begin
    case (reg_addr)
      ADDR_ID            : read_value = BLOCK_ID;
      ADDR_CONTROL       : read_value = {23'd0, enable};
      ADDR_STATUS        : read_value = {snapshot_count, restart_pending, hold, flat, skipped, output_idle, state};
      ADDR_LAMBDA_EXP    : read_value = {20'd0, lambda_exp};
      ADDR_RESTART_EXP   : read_value = {20'd0, restart_exp};
      ADDR_INIT_DELAY    : read_value = {12'd0, init_delay};
      ADDR_MARK_WINDOW   : read_value = {8'd0, mark_window};
      ADDR_ENERGY_MIN    : read_value = energy_min;
      ADDR_CURV_FLOOR    : read_value = curv_floor;
      ADDR_DELAY         : read_value = {12'd0, tau};
      ADDR_UPDATE_CYCLES : read_value = {8'd0, update_cycles};
      default            : read_value = 24'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !reg_we)
      reg_rdata <= read_value;
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic write;

  assign write = access && reg_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      restart_req <= 1'b0;
      lambda_exp  <= 4'h8;
      restart_exp <= 4'h4;
      init_delay  <= 12'h400;
      mark_window <= 16'h0040;
      energy_min  <= 24'h000400;
      curv_floor  <= 24'h000001;
    end else begin
      restart_req <= 1'b0;

      if (write) begin
        case (reg_addr)
          ADDR_CONTROL : begin
            enable      <= reg_wdata[0];
            restart_req <= reg_wdata[1];
          end
          ADDR_LAMBDA_EXP  : lambda_exp  <= reg_wdata[3:0];
          ADDR_RESTART_EXP : restart_exp <= reg_wdata[3:0];
          ADDR_INIT_DELAY  : init_delay  <= reg_wdata[11:0];
          ADDR_MARK_WINDOW : mark_window <= reg_wdata[15:0];
          ADDR_ENERGY_MIN  : energy_min  <= reg_wdata;
          ADDR_CURV_FLOOR  : curv_floor  <= reg_wdata;
          default          : ;
        endcase
      end
    end
  end

endmodule

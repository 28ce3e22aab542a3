// ============================================================================
// dme_ring_node.sv -- configuration ring node and register handshake
// ============================================================================

module dme_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [23:0] reg_wdata,
  input  logic        reg_ack_async,
  input  logic [23:0] reg_rdata,
  input  logic        core_ready_async
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  localparam logic [3:0] ADDRESS_BYTE  = 4'd2;
  localparam logic [3:0] WRITE_LENGTH  = 4'd6;
  localparam logic [3:0] STATUS_BYTE   = 4'd7;

  localparam logic [7:0] NO_DATA       = 8'hEE;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [7:0] in_data;
  logic       in_strobe;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // The strobe register resets to 1, so its reset value is never taken for
  // a sampled gap and a frame in progress at the end of a reset is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_strobe <= 1'b1;
    else
      in_strobe <= ring_in_strobe;
  end

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  logic ready;
  logic ack;

  dme_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready_async),
    .q     (ready)
  );

  dme_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_ack_async),
    .q     (ack)
  );

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------

  logic       drop;
  logic [3:0] position;
  logic       in_byte;
  logic       frame_end;

  assign in_byte   = in_strobe && !drop;
  assign frame_end = !in_strobe && !drop && position != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop     <= 1'b1;
      position <= 4'd0;
    end else begin
      if (!in_strobe)
        drop <= 1'b0;

      if (!in_strobe)
        position <= 4'd0;
      else if (in_byte && position != 4'hF)
        position <= position + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic addressed;
  logic write_frame;
  logic read_frame;
  logic write_accept;
  logic pending;
  logic launch_read;
  logic launch_write;
  logic reject_write;
  logic status_out;

  assign pending      = reg_req || ack;
  assign launch_read  = in_byte && position == ADDRESS_BYTE && read_frame && ready && !pending;
  assign launch_write = frame_end && write_frame && position == WRITE_LENGTH && write_accept && ready;
  assign reject_write = frame_end && write_frame && position == WRITE_LENGTH && !launch_write;
  assign status_out   = in_byte && position == STATUS_BYTE && read_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addressed    <= 1'b0;
      write_frame  <= 1'b0;
      read_frame   <= 1'b0;
      write_accept <= 1'b0;
    end else if (frame_end) begin
      addressed    <= 1'b0;
      write_frame  <= 1'b0;
      read_frame   <= 1'b0;
      write_accept <= 1'b0;
    end else if (in_byte) begin
      case (position)
        4'd0         : addressed <= in_data == 8'd0;
        4'd1         : begin
          write_frame <= addressed && in_data == COMMAND_WRITE;
          read_frame  <= addressed && in_data == COMMAND_READ;
        end
        ADDRESS_BYTE : write_accept <= ready && !pending;
        default      : ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register request
  // --------------------------------------------------------------------------

  logic read_wait;
  logic read_ok;
  logic dropped;
  logic withdraw;

  assign withdraw = reg_req && !ack && !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req   <= 1'b0;
      read_wait <= 1'b0;
      read_ok   <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      if (launch_read || launch_write)
        reg_req <= 1'b1;
      else if (ack || !ready)
        reg_req <= 1'b0;

      if (launch_read)
        read_wait <= 1'b1;
      else if (status_out || frame_end)
        read_wait <= 1'b0;

      if (in_byte && position == ADDRESS_BYTE)
        read_ok <= 1'b0;
      else if (reg_req && ack && read_wait && !status_out)
        read_ok <= 1'b1;

      if (reject_write || (withdraw && reg_we))
        dropped <= 1'b1;
      else if (status_out)
        dropped <= 1'b0;
    end
  end

  // Address, data and write flag change only while no transfer is pending,
  // so they are stable for the core from before the request until the
  // acknowledge has fallen again.
  always_ff @(posedge clk) begin
    if (in_byte && !pending) begin
      case (position)
        ADDRESS_BYTE : begin
          reg_we   <= write_frame;
          reg_addr <= in_data;
        end
        4'd3         : reg_wdata[23:16] <= in_data;
        4'd4         : reg_wdata[15:8]  <= in_data;
        4'd5         : reg_wdata[7:0]   <= in_data;
        default      : ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read reply
  // --------------------------------------------------------------------------

  logic [23:0] read_data;

  // The core holds reg_rdata while its acknowledge is up, and the synchronized
  // acknowledge qualifies the capture.
  always_ff @(posedge clk) begin
    if (reg_req && ack && !reg_we)
      read_data <= reg_rdata;
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  logic [7:0] status;
  logic [7:0] data_high;
  logic [7:0] data_middle;
  logic [7:0] data_low;
  logic [7:0] out_byte;

  assign status      = {4'hA, 1'b0, dropped, ready, read_ok};
  assign data_high   = read_ok ? read_data[23:16] : NO_DATA;
  assign data_middle = read_ok ? read_data[15:8]  : NO_DATA;
  assign data_low    = read_ok ? read_data[7:0]   : NO_DATA;

  always_comb begin
    out_byte = in_data;
    if (position == 4'd0)
      out_byte = in_data - 8'd1;
    else if (read_frame) begin
      case (position)
        4'd7    : out_byte = status;
        4'd8    : out_byte = data_high;
        4'd9    : out_byte = data_middle;
        4'd10   : out_byte = data_low;
        default : ;
      endcase
    end
  end

  assign ring_out_strobe = in_byte;
  assign ring_out_data   = in_byte ? out_byte : 8'd0;

endmodule

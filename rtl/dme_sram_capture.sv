// ============================================================================
// dme_sram_capture.sv -- one capture bank behind a write and a read port
// ============================================================================

module dme_sram_capture (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic       select;
  logic [7:0] address;

  assign select = wr_en | rd_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // single port check
  always @(posedge clk) begin
    assert ((wr_en & rd_en) !== 1'b1) else $error("capture bank written and read in one cycle");
  end

endmodule

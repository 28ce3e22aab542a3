// ============================================================================
// fakeram_256x128.v -- simulation model of the capture SRAM macro
// ============================================================================

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A write replaces the word and leaves rd_out as it was. Only a read
  // (ce_in high, we_in low) loads rd_out, one cycle later.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule

// ============================================================================
// fakeregfile_128x64.v -- simulation model of the matrix register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Read port
  // A read of the word being written in the same cycle returns X, because
  // the macro gives no order between its two ports.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // Port collision
  // The design must never read and write one word in the same cycle, since
  // the read would return X. The check arms after eight cycles with both
  // ports idle, which every core reset gives, so that a random start before
  // reset is not judged. The error fails the testbench run.
  // The scan flush shifts random words through the port registers, so it
  // turns the check off with +no_collision_check.
  integer idle_cycles = 0;
  reg     collision_check = 1'b1;

  initial if ($test$plusargs("no_collision_check")) collision_check = 1'b0;

  always @(posedge rclk) begin
    if (collision_check && idle_cycles >= 8 && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in)
      $error("fakeregfile_128x64: word %0d read and written in one cycle", raddr_in);
    if (idle_cycles < 8)
      idle_cycles <= (ren_in === 1'b0 && wen_in === 1'b0) ? idle_cycles + 1 : 0;
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule

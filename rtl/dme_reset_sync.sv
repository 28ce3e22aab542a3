// ============================================================================
// dme_reset_sync.sv -- four-stage reset synchronizer
// ============================================================================

module dme_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Stages 3 and 4 have no clear, so the output moves only on a clock edge
  // in both directions and every register of the domain sees the same edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage4;

endmodule

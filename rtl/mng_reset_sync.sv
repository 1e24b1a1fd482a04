// Reset synchronizer with scan bypass
module mng_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Plain flops, so that the reset asserts and releases on an edge of this clock
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule

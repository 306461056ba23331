// Core reset synchronizer

module dfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic rst_sync_stage1;
  logic rst_sync_stage2;
  logic rst_sync_stage3;

  // Both edges of rst_n are synchronized, so these flops have no clear of their own.
  always_ff @(posedge clk) begin
    rst_sync_stage1 <= !rst_n;
    rst_sync_stage2 <= rst_sync_stage1;
    rst_sync_stage3 <= rst_sync_stage2;
  end

  // bypass in test mode
  assign rst_early = test_mode ? !rst_n : rst_sync_stage2;
  assign rst = test_mode ? !rst_n : rst_sync_stage3;

endmodule

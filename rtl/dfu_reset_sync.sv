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
  logic rst_pin;
  logic functional_mode;

  // Both edges of rst_n are synchronized, so these flops have no clear of their own.
  always_ff @(posedge clk) begin
    rst_sync_stage1 <= !rst_n;
    rst_sync_stage2 <= rst_sync_stage1;
    rst_sync_stage3 <= rst_sync_stage2;
  end

  // bypass in test mode
  // Kit cells keep the bypass as AND-OR terms. A synthesized mux gained a consensus
  // term that let rst_n reach the core with test_mode low.
  INVx1_ASAP7_75t_R u_rst_pin_inv (
    .A (rst_n),
    .Y (rst_pin)
  );

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_rst_early_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional_mode),
    .B2 (rst_sync_stage2),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_R u_rst_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional_mode),
    .B2 (rst_sync_stage3),
    .Y  (rst)
  );

endmodule

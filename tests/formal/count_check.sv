// Status count checker

module count_check #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] lane_out_valid,
  input logic [LANES-1:0] lane_out_rejected,
  input logic [LANES-1:0] lane_out_saturated,
  input logic [31:0]      rejected_count,
  input logic [31:0]      saturated_count
);

  // count the flagged valid lanes of one cycle
  function automatic logic [31:0] events(input logic [LANES-1:0] valid, input logic [LANES-1:0] flag);
    logic [31:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 32'(valid[lane] && flag[lane]);
    end
    return total;
  endfunction

  // keep the previous cycle's counts and steps
  logic        checking = 1'b0;
  logic        was_reset;
  logic [31:0] rejected_before;
  logic [31:0] saturated_before;
  logic [31:0] rejected_step;
  logic [31:0] saturated_step;
  logic [31:0] rejected_expected;
  logic [31:0] saturated_expected;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
    was_reset <= rst;
    rejected_before <= rejected_count;
    saturated_before <= saturated_count;
    rejected_step <= events(lane_out_valid, lane_out_rejected);
    saturated_step <= events(lane_out_valid, lane_out_saturated);
  end

  // one clock adds the step modulo 2^32, and reset clears
  assign rejected_expected = was_reset ? 32'd0 : rejected_before + rejected_step;
  assign saturated_expected = was_reset ? 32'd0 : saturated_before + saturated_step;

  always_comb begin
    if (checking) begin
      assert (rejected_step <= 32'(LANES));
      assert (saturated_step <= 32'(LANES));
      assert (rejected_count == rejected_expected);
      assert (saturated_count == saturated_expected);
    end
  end

endmodule

bind dfu_egress count_check #(
  .LANES (LANES)
) u_count_check (
  .clk                (clk),
  .rst                (rst),
  .lane_out_valid     (lane_out_valid),
  .lane_out_rejected  (lane_out_rejected),
  .lane_out_saturated (lane_out_saturated),
  .rejected_count     (rejected_count),
  .saturated_count    (saturated_count)
);

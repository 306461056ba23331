// Variance unit against its mutant

module pair_variance (
  input  logic               clk,
  input  logic               front_enable,
  input  logic               back_enable,
  input  logic [13:0]        tap_sum,
  input  logic [15:0]        gain,
  input  logic [15:0]        offset,
  input  logic [15:0]        weight,
  input  logic signed [12:0] i_value,
  input  logic signed [12:0] q_value,
  output logic               output_mismatch
);

  // Both designs load the same arbitrary state at the first edge.
  logic powerup = 1'b1;

  always_ff @(posedge clk) begin
    powerup <= 1'b0;
  end

  // gate each clock with a free enable
  logic front_clk;
  logic back_clk;

  ICGx1_ASAP7_75t_R u_front_gate (
    .CLK  (clk),
    .ENA  (front_enable),
    .SE   (1'b0),
    .GCLK (front_clk)
  );

  ICGx1_ASAP7_75t_R u_back_gate (
    .CLK  (clk),
    .ENA  (back_enable),
    .SE   (1'b0),
    .GCLK (back_clk)
  );

  logic signed [15:0] gold_weighted_i;
  logic signed [15:0] gold_weighted_q;
  logic [12:0]        gold_weight;
  logic signed [15:0] mutant_weighted_i;
  logic signed [15:0] mutant_weighted_q;
  logic [12:0]        mutant_weight;

  dfu_variance u_gold (
    .front_clk  (front_clk),
    .back_clk   (back_clk),
    .tap_sum    (tap_sum),
    .gain       (gain),
    .offset     (offset),
    .weight     (weight),
    .i_value    (i_value),
    .q_value    (q_value),
    .weighted_i (gold_weighted_i),
    .weighted_q (gold_weighted_q),
    .weight_out (gold_weight)
  );

  mutant_dfu_variance u_mutant (
    .front_clk  (front_clk),
    .back_clk   (back_clk),
    .tap_sum    (tap_sum),
    .gain       (gain),
    .offset     (offset),
    .weight     (weight),
    .i_value    (i_value),
    .q_value    (q_value),
    .weighted_i (mutant_weighted_i),
    .weighted_q (mutant_weighted_q),
    .weight_out (mutant_weight)
  );

  // compare every output in every cycle
  assign output_mismatch = !powerup
                           && {gold_weighted_i, gold_weighted_q, gold_weight}
                              != {mutant_weighted_i, mutant_weighted_q, mutant_weight};

endmodule

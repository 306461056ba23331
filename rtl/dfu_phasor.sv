// Phasor front end

module dfu_phasor (
  input  logic               clk,
  input  logic [47:0]        taps,
  input  logic [11:0]        threshold,
  output logic signed [12:0] i_value,
  output logic signed [12:0] q_value,
  output logic [13:0]        tap_sum,
  output logic               saturated
);

  logic [11:0] tap [4];
  logic [3:0]  over;

  // split the taps
  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign tap[k] = taps[12*k +: 12];
    assign over[k] = tap[k] > threshold;
  end

  // register the phasor, sum and gate
  always_ff @(posedge clk) begin
    i_value <= $signed({1'b0, tap[0]}) - $signed({1'b0, tap[2]});
    q_value <= $signed({1'b0, tap[1]}) - $signed({1'b0, tap[3]});
    tap_sum <= 14'(tap[0]) + 14'(tap[1]) + 14'(tap[2]) + 14'(tap[3]);
    saturated <= |over;
  end

endmodule

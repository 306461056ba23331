// Integrated clock gate

module dfu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk,
  output logic gate_enable
);

  // gate_enable is the cell's own enable input, which the open-gate monitor reads
  assign gate_enable = enable || force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule

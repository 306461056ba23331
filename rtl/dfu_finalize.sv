// Entry finalize

module dfu_finalize (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        gates_open,
  output logic        gate_enable,

  // stage 11
  input  logic        entry_valid,
  input  logic        entry_last,
  input  logic        entry_rejected,
  input  logic        entry_saturated,
  input  logic [63:0] entry,

  // stage 13
  output logic        out_valid,
  output logic        out_last,
  output logic        out_rejected,
  output logic        out_saturated,
  output logic [47:0] out_pixel
);

  // stage 12 control
  logic stage_valid;
  logic stage_last;
  logic stage_rejected;
  logic stage_saturated;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_rejected <= 1'b0;
      stage_saturated <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_rejected <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      stage_valid <= entry_valid;
      stage_last <= entry_last;
      stage_rejected <= entry_rejected;
      stage_saturated <= entry_saturated;
      out_valid <= stage_valid;
      out_last <= stage_last;
      out_rejected <= stage_rejected;
      out_saturated <= stage_saturated;
    end
  end

  // clock the data only for entries that are sent out
  logic data_clk;

  dfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((entry_valid && entry_last) || (stage_valid && stage_last)),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (data_clk),
    .gate_enable (gate_enable)
  );

  // find the common bit width B
  logic signed [18:0] isum;
  logic signed [18:0] qsum;
  logic [17:0]        magnitude_bits;
  logic [4:0]         width;

  assign isum = entry[63:45];
  assign qsum = entry[44:26];
  assign magnitude_bits = (isum[17:0] ^ {18{isum[18]}}) | (qsum[17:0] ^ {18{qsum[18]}});

  always_comb begin
    width = 5'd1;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        width = 5'(bit_index + 2);
      end
    end
  end

  // stage 12 data
  logic signed [18:0] isum_12;
  logic signed [18:0] qsum_12;
  logic [4:0]         width_12;
  logic [4:0]         left_shift_12;
  logic [7:0]         confidence_12;
  logic [2:0]         flags_12;

  always_ff @(posedge data_clk) begin
    isum_12 <= isum;
    qsum_12 <= qsum;
    width_12 <= width;
    left_shift_12 <= 5'd19 - width;
    confidence_12 <= entry[3] ? entry[25:18] : 8'd0;
    flags_12 <= {entry[3], entry[2], entry[1]};
  end

  // stage 13: shift to 16-bit mantissas
  logic [18:0] isum_normal;
  logic [18:0] qsum_normal;

  assign isum_normal = isum_12 << left_shift_12;
  assign qsum_normal = qsum_12 << left_shift_12;

  always_ff @(posedge data_clk) begin
    out_pixel <= {flags_12, width_12, confidence_12, qsum_normal[18:3], isum_normal[18:3]};
  end

endmodule

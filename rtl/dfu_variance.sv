// Variance weighting

module dfu_variance (
  input  logic               front_clk,
  input  logic               back_clk,

  // stage 1
  input  logic [13:0]        tap_sum,
  input  logic [15:0]        gain,
  input  logic [15:0]        offset,
  input  logic [15:0]        weight,
  input  logic signed [12:0] i_value,
  input  logic signed [12:0] q_value,

  // stage 9
  output logic signed [15:0] weighted_i,
  output logic signed [15:0] weighted_q,
  output logic [12:0]        weight_out
);

  // stage 2: gain x sum as two 16 x 7 partial products
  logic [22:0]        gain_low_2;
  logic [22:0]        gain_high_2;
  logic [15:0]        offset_2;
  logic [15:0]        weight_2;
  logic signed [12:0] i_2;
  logic signed [12:0] q_2;

  always_ff @(posedge front_clk) begin
    gain_low_2 <= gain * tap_sum[6:0];
    gain_high_2 <= gain * tap_sum[13:7];
    offset_2 <= offset;
    weight_2 <= weight;
    i_2 <= i_value;
    q_2 <= q_value;
  end

  // stage 3: V0 = ((G x S) >> 8) + N
  logic [30:0]        variance_sum;
  logic [22:0]        variance_3;
  logic [15:0]        weight_3;
  logic signed [12:0] i_3;
  logic signed [12:0] q_3;

  // add N below the shift so that one adder does both
  assign variance_sum = {1'b0, gain_high_2, 7'd0} + 31'(gain_low_2) + 31'({offset_2, 8'd0});

  always_ff @(posedge front_clk) begin
    variance_3 <= variance_sum[30:8];
    weight_3 <= weight_2;
    i_3 <= i_2;
    q_3 <= q_2;
  end

  // stage 4: leading one and normalized fraction
  logic [22:0]        clamped;
  logic [22:0]        normal_16;
  logic [22:0]        normal_8;
  logic [22:0]        normal_4;
  logic [22:0]        normal_2;
  logic [22:0]        normal_1;
  logic [4:0]         left_shift;
  logic [4:0]         exponent_4;
  logic [7:0]         fraction_4;
  logic [15:0]        weight_4;
  logic signed [12:0] i_4;
  logic signed [12:0] q_4;

  // normalize in five steps, each one OR tree and one mux
  always_comb begin
    clamped = (variance_3 == '0) ? 23'd1 : variance_3;
    left_shift[4] = (clamped[22:7] == '0);
    normal_16 = left_shift[4] ? (clamped << 16) : clamped;
    left_shift[3] = (normal_16[22:15] == '0);
    normal_8 = left_shift[3] ? (normal_16 << 8) : normal_16;
    left_shift[2] = (normal_8[22:19] == '0);
    normal_4 = left_shift[2] ? (normal_8 << 4) : normal_8;
    left_shift[1] = (normal_4[22:21] == '0);
    normal_2 = left_shift[1] ? (normal_4 << 2) : normal_4;
    left_shift[0] = !normal_2[22];
    normal_1 = left_shift[0] ? (normal_2 << 1) : normal_2;
  end

  always_ff @(posedge front_clk) begin
    exponent_4 <= 5'd22 - left_shift;
    fraction_4 <= normal_1[21:14];
    weight_4 <= weight_3;
    i_4 <= i_3;
    q_4 <= q_3;
  end

  // stage 5: reciprocal lookup
  logic [9:0]         reciprocal;
  logic [9:0]         reciprocal_5;
  logic [4:0]         exponent_5;
  logic [15:0]        weight_5;
  logic signed [12:0] i_5;
  logic signed [12:0] q_5;

  dfu_reciprocal_rom u_reciprocal (
    .fraction   (fraction_4),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge front_clk) begin
    reciprocal_5 <= reciprocal;
    exponent_5 <= exponent_4;
    weight_5 <= weight_4;
    i_5 <= i_4;
    q_5 <= q_4;
  end

  // stage 6: T x R as two 16 x 5 partial products
  logic [20:0]        time_low_6;
  logic [20:0]        time_high_6;
  logic [4:0]         exponent_6;
  logic signed [12:0] i_6;
  logic signed [12:0] q_6;

  always_ff @(posedge back_clk) begin
    time_low_6 <= weight_5 * reciprocal_5[4:0];
    time_high_6 <= weight_5 * reciprocal_5[9:5];
    exponent_6 <= exponent_5;
    i_6 <= i_5;
    q_6 <= q_5;
  end

  // stage 7: w = min(8191, (T x R) >> e)
  logic [25:0]        time_product;
  logic [25:0]        time_shifted;
  logic [12:0]        weight_7;
  logic signed [12:0] i_7;
  logic signed [12:0] q_7;

  assign time_product = {time_high_6, 5'd0} + 26'(time_low_6);
  assign time_shifted = time_product >> exponent_6;

  always_ff @(posedge back_clk) begin
    weight_7 <= (time_shifted[25:13] != '0) ? 13'h1fff : time_shifted[12:0];
    i_7 <= i_6;
    q_7 <= q_6;
  end

  // stage 8: I x w and Q x w, each as two partial products
  logic signed [20:0] i_low_8;
  logic signed [19:0] i_high_8;
  logic signed [20:0] q_low_8;
  logic signed [19:0] q_high_8;
  logic [12:0]        weight_8;

  always_ff @(posedge back_clk) begin
    i_low_8 <= i_7 * $signed({1'b0, weight_7[6:0]});
    i_high_8 <= i_7 * $signed({1'b0, weight_7[12:7]});
    q_low_8 <= q_7 * $signed({1'b0, weight_7[6:0]});
    q_high_8 <= q_7 * $signed({1'b0, weight_7[12:7]});
    weight_8 <= weight_7;
  end

  // stage 9: sum the partial products and drop 10 fraction bits
  logic signed [26:0] i_product;
  logic signed [26:0] q_product;

  assign i_product = {{6{i_low_8[20]}}, i_low_8} + {i_high_8, 7'd0};
  assign q_product = {{6{q_low_8[20]}}, q_low_8} + {q_high_8, 7'd0};

  always_ff @(posedge back_clk) begin
    weighted_i <= i_product[25:10];
    weighted_q <= q_product[25:10];
    weight_out <= weight_8;
  end

endmodule

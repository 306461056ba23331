// Reset, ingress, sideband and lane 0 of the block

module ingress_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [191:0]          s_axis_tdata,
  input  logic [15:0]           s_axis_tuser,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,
  input  logic                  credit_return,
  input  logic                  stream_hold,
  input  logic                  banks_busy,
  output logic                  stream_quiet,
  output logic                  rst,
  output logic                  rst_early,

  // ingress outputs that every lane and the sideband take
  output logic                  lane_valid,
  output logic                  lane_slot,
  output logic [6:0]            lane_group,
  output logic [3:0][47:0]      lane_taps,
  output logic [15:0]           lane_gain,
  output logic [15:0]           lane_offset,
  output logic [15:0]           lane_weight,
  output logic                  lane_freq,
  output logic                  lane_first,
  output logic                  lane_last,
  output logic [2:0]            lane_tolerance,
  output logic [11:0]           lane_threshold,
  output logic                  gates_open,
  output logic [3:0]            ingress_gate_enables,

  // sideband at the egress, and the fused beat that egress takes from it
  output logic                  egress_pixel,
  output logic                  egress_config,
  output logic                  egress_status,
  output logic [23:0]           egress_payload,
  output logic                  beat_fused,

  // lane 0
  output logic                  out_valid,
  output logic                  out_last,
  output logic [47:0]           out_pixel,
  output logic                  out_rejected,
  output logic                  out_saturated,
  output logic [1:0]            bank_ren,
  output logic [6:0]            bank_raddr,
  input  logic [1:0][63:0]      bank_rdata,
  output logic [1:0]            bank_wen,
  output logic [6:0]            bank_waddr,
  output logic [63:0]           bank_wdata,
  output logic [3:0]            lane_gate_enables
);

  localparam int LANES = 4;

  dfu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_early (rst_early),
    .rst       (rst)
  );

  logic        ingress_pixel;
  logic        ingress_config;
  logic        ingress_status;
  logic [23:0] ingress_payload;

  dfu_ingress #(
    .LANES      (LANES),
    .FIFO_DEPTH (dfu_pkg::fifo_depth(LANES))
  ) u_ingress (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .credit_return  (credit_return),
    .stream_hold    (stream_hold),
    .banks_busy     (banks_busy),
    .stream_quiet   (stream_quiet),
    .lane_valid     (lane_valid),
    .lane_slot      (lane_slot),
    .lane_group     (lane_group),
    .lane_taps      (lane_taps),
    .lane_gain      (lane_gain),
    .lane_offset    (lane_offset),
    .lane_weight    (lane_weight),
    .lane_freq      (lane_freq),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_tolerance (lane_tolerance),
    .lane_threshold (lane_threshold),
    .beat_pixel     (ingress_pixel),
    .beat_config    (ingress_config),
    .beat_status    (ingress_status),
    .beat_payload   (ingress_payload),
    .gates_open     (gates_open),
    .gate_enables   (ingress_gate_enables)
  );

  dfu_sideband #(
    .DEPTH (1 + dfu_pkg::LANE_LATENCY),
    .WIDTH (24)
  ) u_sideband (
    .clk         (clk),
    .rst         (rst),
    .in_pixel    (ingress_pixel),
    .in_config   (ingress_config),
    .in_status   (ingress_status),
    .in_payload  (ingress_payload),
    .out_pixel   (egress_pixel),
    .out_config  (egress_config),
    .out_status  (egress_status),
    .out_payload (egress_payload)
  );

  // the condition under which egress loads the lane pixels
  assign beat_fused = egress_pixel && egress_payload[8];

  dfu_lane #(
    .LANES (LANES)
  ) u_lane (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .gates_open    (gates_open),
    .in_valid      (lane_valid),
    .in_slot       (lane_slot),
    .in_group      (lane_group),
    .in_taps       (lane_taps[0]),
    .in_gain       (lane_gain),
    .in_offset     (lane_offset),
    .in_weight     (lane_weight),
    .in_freq       (lane_freq),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .in_tolerance  (lane_tolerance),
    .in_threshold  (lane_threshold),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_pixel     (out_pixel),
    .out_rejected  (out_rejected),
    .out_saturated (out_saturated),
    .bank_ren      (bank_ren),
    .bank_raddr    (bank_raddr),
    .bank_rdata    (bank_rdata),
    .bank_wen      (bank_wen),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .gate_enables  (lane_gate_enables)
  );

endmodule

// Guillemot-DFU top level

module guillemot_dfu #(
  parameter int LANES = 4
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // input stream
  input  logic [191:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // output stream
  output logic [191:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int PPL = dfu_pkg::POSITIONS / LANES;
  localparam int SLOT_W = $clog2(PPL > 1 ? PPL : 2);
  localparam int NB = 2 * PPL;
  localparam int FIFO_DEPTH = dfu_pkg::fifo_depth(LANES);

  // core reset
  logic rst_early;
  logic rst;

  dfu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // ingress
  logic                   credit_return;
  logic                   stream_hold;
  logic                   stream_quiet;
  logic                   banks_busy;
  logic                   lane_valid;
  logic [SLOT_W-1:0]      lane_slot;
  logic [6:0]             lane_group;
  logic [LANES-1:0][47:0] lane_taps;
  logic [15:0]            lane_gain;
  logic [15:0]            lane_offset;
  logic [15:0]            lane_weight;
  logic                   lane_freq;
  logic                   lane_first;
  logic                   lane_last;
  logic [2:0]             lane_tolerance;
  logic [11:0]            lane_threshold;
  logic                   ingress_pixel;
  logic                   ingress_config;
  logic                   ingress_status;
  logic [23:0]            ingress_payload;
  logic                   gates_open;
  logic [3:0]             ingress_gate_enables;

  dfu_ingress #(
    .LANES      (LANES),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_ingress (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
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

  // pixel lanes
  logic [LANES-1:0]               lane_out_valid;
  logic [LANES-1:0]               lane_out_last;
  logic [LANES-1:0][47:0]         lane_out_pixel;
  logic [LANES-1:0]               lane_out_rejected;
  logic [LANES-1:0]               lane_out_saturated;
  logic [LANES-1:0][NB-1:0]       lane_bank_ren;
  logic [LANES-1:0][6:0]          lane_bank_raddr;
  logic [LANES-1:0][NB-1:0][63:0] lane_bank_rdata;
  logic [LANES-1:0][NB-1:0]       lane_bank_wen;
  logic [LANES-1:0][6:0]          lane_bank_waddr;
  logic [LANES-1:0][63:0]         lane_bank_wdata;
  logic [LANES-1:0][3:0]          lane_gate_enables;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfu_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .gates_open    (gates_open),
      .in_valid      (lane_valid),
      .in_slot       (lane_slot),
      .in_group      (lane_group),
      .in_taps       (lane_taps[lane]),
      .in_gain       (lane_gain),
      .in_offset     (lane_offset),
      .in_weight     (lane_weight),
      .in_freq       (lane_freq),
      .in_first      (lane_first),
      .in_last       (lane_last),
      .in_tolerance  (lane_tolerance),
      .in_threshold  (lane_threshold),
      .out_valid     (lane_out_valid[lane]),
      .out_last      (lane_out_last[lane]),
      .out_pixel     (lane_out_pixel[lane]),
      .out_rejected  (lane_out_rejected[lane]),
      .out_saturated (lane_out_saturated[lane]),
      .bank_ren      (lane_bank_ren[lane]),
      .bank_raddr    (lane_bank_raddr[lane]),
      .bank_rdata    (lane_bank_rdata[lane]),
      .bank_wen      (lane_bank_wen[lane]),
      .bank_waddr    (lane_bank_waddr[lane]),
      .bank_wdata    (lane_bank_wdata[lane]),
      .gate_enables  (lane_gate_enables[lane])
    );
  end

  // Bank (F, P) is bank 2 * (P % PPL) + F of lane P / PPL, and index 4F + P here.
  logic [7:0]       bank_f_ren;
  logic [7:0][6:0]  bank_f_raddr;
  logic [7:0]       bank_f_wen;
  logic [7:0][6:0]  bank_f_waddr;
  logic [7:0][63:0] bank_f_wdata;
  logic [7:0][63:0] bank_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_map
    for (genvar k = 0; k < NB; k++) begin : g_bank
      localparam int BANK = 4 * (k % 2) + lane * PPL + k / 2;

      assign bank_f_ren[BANK] = lane_bank_ren[lane][k];
      assign bank_f_raddr[BANK] = lane_bank_raddr[lane];
      assign bank_f_wen[BANK] = lane_bank_wen[lane][k];
      assign bank_f_waddr[BANK] = lane_bank_waddr[lane];
      assign bank_f_wdata[BANK] = lane_bank_wdata[lane];
      assign lane_bank_rdata[lane][k] = bank_rdata[BANK];
    end
  end

  // memory test
  logic        bist_request;
  logic        maint_sel;
  logic        maint_ren;
  logic [6:0]  maint_raddr;
  logic        maint_wen;
  logic [6:0]  maint_waddr;
  logic [63:0] maint_wdata;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_passed;
  logic        mbist_aborted;
  logic [7:0]  mbist_fail_mask;

  dfu_mbist u_mbist (
    .clk                (clk),
    .rst                (rst),
    .bist_request_async (bist_request),
    .stream_hold        (stream_hold),
    .stream_quiet       (stream_quiet),
    .banks_busy         (banks_busy),
    .maint_sel          (maint_sel),
    .m_ren              (maint_ren),
    .m_raddr            (maint_raddr),
    .m_wen              (maint_wen),
    .m_waddr            (maint_waddr),
    .m_wdata            (maint_wdata),
    .bank_rdata         (bank_rdata),
    .status_busy        (mbist_busy),
    .status_done        (mbist_done),
    .status_passed      (mbist_passed),
    .status_aborted     (mbist_aborted),
    .status_fail_mask   (mbist_fail_mask)
  );

  // SRAM banks
  dfu_sram_bank u_bank_f0_p0 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[0]),
    .f_raddr   (bank_f_raddr[0]),
    .f_wen     (bank_f_wen[0]),
    .f_waddr   (bank_f_waddr[0]),
    .f_wdata   (bank_f_wdata[0]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[0])
  );

  dfu_sram_bank u_bank_f0_p1 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[1]),
    .f_raddr   (bank_f_raddr[1]),
    .f_wen     (bank_f_wen[1]),
    .f_waddr   (bank_f_waddr[1]),
    .f_wdata   (bank_f_wdata[1]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[1])
  );

  dfu_sram_bank u_bank_f0_p2 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[2]),
    .f_raddr   (bank_f_raddr[2]),
    .f_wen     (bank_f_wen[2]),
    .f_waddr   (bank_f_waddr[2]),
    .f_wdata   (bank_f_wdata[2]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[2])
  );

  dfu_sram_bank u_bank_f0_p3 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[3]),
    .f_raddr   (bank_f_raddr[3]),
    .f_wen     (bank_f_wen[3]),
    .f_waddr   (bank_f_waddr[3]),
    .f_wdata   (bank_f_wdata[3]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[3])
  );

  dfu_sram_bank u_bank_f1_p0 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[4]),
    .f_raddr   (bank_f_raddr[4]),
    .f_wen     (bank_f_wen[4]),
    .f_waddr   (bank_f_waddr[4]),
    .f_wdata   (bank_f_wdata[4]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[4])
  );

  dfu_sram_bank u_bank_f1_p1 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[5]),
    .f_raddr   (bank_f_raddr[5]),
    .f_wen     (bank_f_wen[5]),
    .f_waddr   (bank_f_waddr[5]),
    .f_wdata   (bank_f_wdata[5]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[5])
  );

  dfu_sram_bank u_bank_f1_p2 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[6]),
    .f_raddr   (bank_f_raddr[6]),
    .f_wen     (bank_f_wen[6]),
    .f_waddr   (bank_f_waddr[6]),
    .f_wdata   (bank_f_wdata[6]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[6])
  );

  dfu_sram_bank u_bank_f1_p3 (
    .clk       (clk),
    .maint_sel (maint_sel),
    .f_ren     (bank_f_ren[7]),
    .f_raddr   (bank_f_raddr[7]),
    .f_wen     (bank_f_wen[7]),
    .f_waddr   (bank_f_waddr[7]),
    .f_wdata   (bank_f_wdata[7]),
    .m_ren     (maint_ren),
    .m_raddr   (maint_raddr),
    .m_wen     (maint_wen),
    .m_waddr   (maint_waddr),
    .m_wdata   (maint_wdata),
    .rdata     (bank_rdata[7])
  );

  // TAP
  dfu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_request   (bist_request),
    .core_busy      (mbist_busy),
    .core_done      (mbist_done),
    .core_aborted   (mbist_aborted),
    .core_passed    (mbist_passed),
    .core_fail_mask (mbist_fail_mask)
  );

  // beat sideband across the lanes
  logic        egress_pixel;
  logic        egress_config;
  logic        egress_status;
  logic [23:0] egress_payload;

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

  // egress
  dfu_egress #(
    .LANES      (LANES),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_egress (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .gates_open         (gates_open),
    .unit_gate_enables  ({lane_gate_enables, ingress_gate_enables}),
    .beat_pixel         (egress_pixel),
    .beat_config        (egress_config),
    .beat_status        (egress_status),
    .beat_payload       (egress_payload),
    .lane_out_valid     (lane_out_valid),
    .lane_out_pixel     (lane_out_pixel),
    .lane_out_rejected  (lane_out_rejected),
    .lane_out_saturated (lane_out_saturated),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_passed       (mbist_passed),
    .mbist_fail_mask    (mbist_fail_mask),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .credit_return      (credit_return)
  );

  // Scan chains are stitched by the flow, so the RTL leaves scan_in open and
  // ties scan_out low. scan_en reaches only the clock gates here.
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, lane_out_last};

endmodule

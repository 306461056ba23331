// Reset, ingress, sideband and lane 0 against their mutant

module pair_ingress_lane #(
  parameter int RESET_CYCLES = 4
) (
  input  logic             clk,
  input  logic             rst_n_request,
  input  logic [191:0]     s_axis_tdata,
  input  logic [15:0]      s_axis_tuser,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic             credit_return,
  input  logic             stream_hold,
  input  logic             banks_busy,
  input  logic [1:0][63:0] bank_rdata,
  output logic             output_mismatch
);

  // Both designs load the same arbitrary state at the first edge.
  logic powerup = 1'b1;

  always_ff @(posedge clk) begin
    powerup <= 1'b0;
  end

  // hold rst_n low for the first cycles and for as many after every fall
  logic [2:0] hold = 3'(RESET_CYCLES);
  logic       rst_n;

  assign rst_n = rst_n_request && hold == 3'd0 && !powerup;

  always_ff @(posedge clk) begin
    if (!powerup) begin
      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end else if (!rst_n) begin
        hold <= 3'(RESET_CYCLES - 1);
      end
    end
  end

  // outputs of each design that the block always reads
  typedef struct packed {
    logic             s_axis_tready;
    logic             stream_quiet;
    logic             rst;
    logic             rst_early;
    logic             lane_slot;
    logic [6:0]       lane_group;
    logic [3:0][47:0] lane_taps;
    logic [15:0]      lane_gain;
    logic [15:0]      lane_offset;
    logic [15:0]      lane_weight;
    logic             lane_freq;
    logic             lane_first;
    logic             lane_last;
    logic [2:0]       lane_tolerance;
    logic [11:0]      lane_threshold;
    logic             gates_open;
    logic [3:0]       gate_enables;
  } ingress_t;

  typedef struct packed {
    logic        pixel;
    logic        config_beat;
    logic        status;
    logic [23:0] payload;
  } sideband_t;

  typedef struct packed {
    logic       out_valid;
    logic       out_rejected;
    logic       out_saturated;
    logic [1:0] bank_ren;
    logic [1:0] bank_wen;
    logic [3:1] gate_enables;
  } lane_t;

  ingress_t    gold_ingress;
  ingress_t    mutant_ingress;
  sideband_t   gold_sideband;
  sideband_t   mutant_sideband;
  lane_t       gold_lane;
  lane_t       mutant_lane;
  logic        gold_lane_valid;
  logic        mutant_lane_valid;
  logic        gold_beat_fused;
  logic        mutant_beat_fused;
  logic        gold_out_last;
  logic        mutant_out_last;
  logic [47:0] gold_out_pixel;
  logic [47:0] mutant_out_pixel;
  logic [6:0]  gold_bank_raddr;
  logic [6:0]  mutant_bank_raddr;
  logic [6:0]  gold_bank_waddr;
  logic [6:0]  mutant_bank_waddr;
  logic [63:0] gold_bank_wdata;
  logic [63:0] mutant_bank_wdata;
  logic        gold_front_gate_enable;
  logic        mutant_front_gate_enable;

  ingress_lane u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (gold_ingress.s_axis_tready),
    .credit_return        (credit_return),
    .stream_hold          (stream_hold),
    .banks_busy           (banks_busy),
    .stream_quiet         (gold_ingress.stream_quiet),
    .rst                  (gold_ingress.rst),
    .rst_early            (gold_ingress.rst_early),
    .lane_valid           (gold_lane_valid),
    .lane_slot            (gold_ingress.lane_slot),
    .lane_group           (gold_ingress.lane_group),
    .lane_taps            (gold_ingress.lane_taps),
    .lane_gain            (gold_ingress.lane_gain),
    .lane_offset          (gold_ingress.lane_offset),
    .lane_weight          (gold_ingress.lane_weight),
    .lane_freq            (gold_ingress.lane_freq),
    .lane_first           (gold_ingress.lane_first),
    .lane_last            (gold_ingress.lane_last),
    .lane_tolerance       (gold_ingress.lane_tolerance),
    .lane_threshold       (gold_ingress.lane_threshold),
    .gates_open           (gold_ingress.gates_open),
    .ingress_gate_enables (gold_ingress.gate_enables),
    .egress_pixel         (gold_sideband.pixel),
    .egress_config        (gold_sideband.config_beat),
    .egress_status        (gold_sideband.status),
    .egress_payload       (gold_sideband.payload),
    .beat_fused           (gold_beat_fused),
    .out_valid            (gold_lane.out_valid),
    .out_last             (gold_out_last),
    .out_pixel            (gold_out_pixel),
    .out_rejected         (gold_lane.out_rejected),
    .out_saturated        (gold_lane.out_saturated),
    .bank_ren             (gold_lane.bank_ren),
    .bank_raddr           (gold_bank_raddr),
    .bank_rdata           (bank_rdata),
    .bank_wen             (gold_lane.bank_wen),
    .bank_waddr           (gold_bank_waddr),
    .bank_wdata           (gold_bank_wdata),
    .lane_gate_enables    ({gold_lane.gate_enables, gold_front_gate_enable})
  );

  mutant_ingress_lane u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (mutant_ingress.s_axis_tready),
    .credit_return        (credit_return),
    .stream_hold          (stream_hold),
    .banks_busy           (banks_busy),
    .stream_quiet         (mutant_ingress.stream_quiet),
    .rst                  (mutant_ingress.rst),
    .rst_early            (mutant_ingress.rst_early),
    .lane_valid           (mutant_lane_valid),
    .lane_slot            (mutant_ingress.lane_slot),
    .lane_group           (mutant_ingress.lane_group),
    .lane_taps            (mutant_ingress.lane_taps),
    .lane_gain            (mutant_ingress.lane_gain),
    .lane_offset          (mutant_ingress.lane_offset),
    .lane_weight          (mutant_ingress.lane_weight),
    .lane_freq            (mutant_ingress.lane_freq),
    .lane_first           (mutant_ingress.lane_first),
    .lane_last            (mutant_ingress.lane_last),
    .lane_tolerance       (mutant_ingress.lane_tolerance),
    .lane_threshold       (mutant_ingress.lane_threshold),
    .gates_open           (mutant_ingress.gates_open),
    .ingress_gate_enables (mutant_ingress.gate_enables),
    .egress_pixel         (mutant_sideband.pixel),
    .egress_config        (mutant_sideband.config_beat),
    .egress_status        (mutant_sideband.status),
    .egress_payload       (mutant_sideband.payload),
    .beat_fused           (mutant_beat_fused),
    .out_valid            (mutant_lane.out_valid),
    .out_last             (mutant_out_last),
    .out_pixel            (mutant_out_pixel),
    .out_rejected         (mutant_lane.out_rejected),
    .out_saturated        (mutant_lane.out_saturated),
    .bank_ren             (mutant_lane.bank_ren),
    .bank_raddr           (mutant_bank_raddr),
    .bank_rdata           (bank_rdata),
    .bank_wen             (mutant_lane.bank_wen),
    .bank_waddr           (mutant_bank_waddr),
    .bank_wdata           (mutant_bank_wdata),
    .lane_gate_enables    ({mutant_lane.gate_enables, mutant_front_gate_enable})
  );

  // Compare each output where the rest of the block reads it: the pixels when egress
  // takes a fused beat, the bank addresses and data under their enables, and the front
  // gate enable where the open-gate monitor can see it, which is outside reset with both
  // configuration table gates open. lane_valid is left out, since every lane takes it,
  // and so is out_last, which the block leaves unread.
  logic ingress_differ;
  logic sideband_differ;
  logic lane_differ;
  logic pixel_differ;
  logic read_differ;
  logic write_differ;
  logic monitor_differ;

  assign ingress_differ = gold_ingress != mutant_ingress;
  assign sideband_differ = gold_sideband != mutant_sideband;
  assign lane_differ = gold_lane != mutant_lane;
  assign pixel_differ = gold_beat_fused && gold_out_pixel != mutant_out_pixel;
  assign read_differ = gold_lane.bank_ren != '0 && gold_bank_raddr != mutant_bank_raddr;
  assign write_differ = gold_lane.bank_wen != '0
                        && {gold_bank_waddr, gold_bank_wdata} != {mutant_bank_waddr, mutant_bank_wdata};
  assign monitor_differ = !gold_ingress.rst && (&gold_ingress.gate_enables[3:2])
                          && gold_front_gate_enable != mutant_front_gate_enable;

  assign output_mismatch = !powerup && (ingress_differ || sideband_differ || lane_differ || pixel_differ
                                        || read_differ || write_differ || monitor_differ);

endmodule

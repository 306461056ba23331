// Reset, ingress, sideband and lane 0 against their mutant

module pair_ingress_lane #(
  parameter int RESET_CYCLES = 4,
  parameter int FIRST_RESET_CYCLES = RESET_CYCLES,
  parameter int CHECK_FROM = 1,
  parameter int HANDOVER_AGE = 0,
  parameter int SYNC_FROM = 4,
  parameter int SEEN_BY = 6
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
  logic       powerup = 1'b1;
  logic [3:0] age = 4'd0;

  always_ff @(posedge clk) begin
    powerup <= 1'b0;
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // hold rst_n low for the first cycles and for as many after every fall
  logic [2:0] hold = 3'(FIRST_RESET_CYCLES);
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

  // outputs of each design, in one order
  typedef struct packed {
    logic            s_axis_tready;
    logic            stream_quiet;
    logic            rst;
    logic            rst_early;
    logic            lane_slot;
    logic [6:0]      lane_group;
    logic [3:0][47:0] lane_taps;
    logic [15:0]     lane_gain;
    logic [15:0]     lane_offset;
    logic [15:0]     lane_weight;
    logic            lane_freq;
    logic            lane_first;
    logic            lane_last;
    logic [2:0]      lane_tolerance;
    logic [11:0]     lane_threshold;
    logic            gates_open;
    logic [3:0]      ingress_gate_enables;
    logic            egress_pixel;
    logic            egress_config;
    logic            egress_status;
    logic [23:0]     egress_payload;
    logic            out_valid;
    logic            out_rejected;
    logic            out_saturated;
    logic [1:0]      bank_ren;
    logic [1:0]      bank_wen;
    logic [3:1]      lane_gate_enables;
  } always_read_t;

  always_read_t gold_always;
  always_read_t gate_always;
  logic         gold_lane_valid;
  logic         gate_lane_valid;
  logic         gold_beat_fused;
  logic         gate_beat_fused;
  logic         gold_out_last;
  logic         gate_out_last;
  logic [47:0]  gold_out_pixel;
  logic [47:0]  gate_out_pixel;
  logic [6:0]   gold_bank_raddr;
  logic [6:0]   gate_bank_raddr;
  logic [6:0]   gold_bank_waddr;
  logic [6:0]   gate_bank_waddr;
  logic [63:0]  gold_bank_wdata;
  logic [63:0]  gate_bank_wdata;
  logic         gold_front_gate_enable;
  logic         gate_front_gate_enable;

  ingress_lane u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (gold_always.s_axis_tready),
    .credit_return        (credit_return),
    .stream_hold          (stream_hold),
    .banks_busy           (banks_busy),
    .stream_quiet         (gold_always.stream_quiet),
    .rst                  (gold_always.rst),
    .rst_early            (gold_always.rst_early),
    .lane_valid           (gold_lane_valid),
    .lane_slot            (gold_always.lane_slot),
    .lane_group           (gold_always.lane_group),
    .lane_taps            (gold_always.lane_taps),
    .lane_gain            (gold_always.lane_gain),
    .lane_offset          (gold_always.lane_offset),
    .lane_weight          (gold_always.lane_weight),
    .lane_freq            (gold_always.lane_freq),
    .lane_first           (gold_always.lane_first),
    .lane_last            (gold_always.lane_last),
    .lane_tolerance       (gold_always.lane_tolerance),
    .lane_threshold       (gold_always.lane_threshold),
    .gates_open           (gold_always.gates_open),
    .ingress_gate_enables (gold_always.ingress_gate_enables),
    .egress_pixel         (gold_always.egress_pixel),
    .egress_config        (gold_always.egress_config),
    .egress_status        (gold_always.egress_status),
    .egress_payload       (gold_always.egress_payload),
    .beat_fused           (gold_beat_fused),
    .out_valid            (gold_always.out_valid),
    .out_last             (gold_out_last),
    .out_pixel            (gold_out_pixel),
    .out_rejected         (gold_always.out_rejected),
    .out_saturated        (gold_always.out_saturated),
    .bank_ren             (gold_always.bank_ren),
    .bank_raddr           (gold_bank_raddr),
    .bank_rdata           (bank_rdata),
    .bank_wen             (gold_always.bank_wen),
    .bank_waddr           (gold_bank_waddr),
    .bank_wdata           (gold_bank_wdata),
    .lane_gate_enables    ({gold_always.lane_gate_enables, gold_front_gate_enable})
  );

  mutant_ingress_lane u_gate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (gate_always.s_axis_tready),
    .credit_return        (credit_return),
    .stream_hold          (stream_hold),
    .banks_busy           (banks_busy),
    .stream_quiet         (gate_always.stream_quiet),
    .rst                  (gate_always.rst),
    .rst_early            (gate_always.rst_early),
    .lane_valid           (gate_lane_valid),
    .lane_slot            (gate_always.lane_slot),
    .lane_group           (gate_always.lane_group),
    .lane_taps            (gate_always.lane_taps),
    .lane_gain            (gate_always.lane_gain),
    .lane_offset          (gate_always.lane_offset),
    .lane_weight          (gate_always.lane_weight),
    .lane_freq            (gate_always.lane_freq),
    .lane_first           (gate_always.lane_first),
    .lane_last            (gate_always.lane_last),
    .lane_tolerance       (gate_always.lane_tolerance),
    .lane_threshold       (gate_always.lane_threshold),
    .gates_open           (gate_always.gates_open),
    .ingress_gate_enables (gate_always.ingress_gate_enables),
    .egress_pixel         (gate_always.egress_pixel),
    .egress_config        (gate_always.egress_config),
    .egress_status        (gate_always.egress_status),
    .egress_payload       (gate_always.egress_payload),
    .beat_fused           (gate_beat_fused),
    .out_valid            (gate_always.out_valid),
    .out_last             (gate_out_last),
    .out_pixel            (gate_out_pixel),
    .out_rejected         (gate_always.out_rejected),
    .out_saturated        (gate_always.out_saturated),
    .bank_ren             (gate_always.bank_ren),
    .bank_raddr           (gate_bank_raddr),
    .bank_rdata           (bank_rdata),
    .bank_wen             (gate_always.bank_wen),
    .bank_waddr           (gate_bank_waddr),
    .bank_wdata           (gate_bank_wdata),
    .lane_gate_enables    ({gate_always.lane_gate_enables, gate_front_gate_enable})
  );

  // Compare each output where the rest of the block reads it: the pixels when egress
  // takes a fused beat, the bank addresses and data under their enables, and the front
  // gate enable where the open-gate monitor can see it, which is outside reset with both
  // configuration table gates open. lane_valid is left out, since every lane takes it,
  // and so is out_last, which the block leaves unread.
  logic always_differ;
  logic pixel_differ;
  logic read_differ;
  logic write_differ;
  logic monitor_differ;

  assign always_differ = gold_always != gate_always;
  assign pixel_differ = gold_beat_fused && gold_out_pixel != gate_out_pixel;
  assign read_differ = gold_always.bank_ren != '0 && gold_bank_raddr != gate_bank_raddr;
  assign write_differ = gold_always.bank_wen != '0
                        && {gold_bank_waddr, gold_bank_wdata} != {gate_bank_waddr, gate_bank_wdata};
  assign monitor_differ = !gold_always.rst && (&gold_always.ingress_gate_enables[3:2])
                          && gold_front_gate_enable != gate_front_gate_enable;

  // Once rst has been high on two edges in a row, both lanes are empty. From then on
  // their control registers agree, and a valid token carries the same data in both
  // lanes at every stage. These relations are proved with the outputs, because the
  // solver needs them to keep the two pipelines in step.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= gold_always.rst;
    if (gold_always.rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  `define DIFFER(path) (u_gold.u_lane.path != u_gate.u_lane.path)

  logic control_differ;
  logic [13:1] token_differ;
  logic copy_differ;
  logic token_valid [13:1];
  logic data_differ;

  assign control_differ = (gold_lane_valid != gate_lane_valid && !gold_always.rst)
                          || `DIFFER(stage_valid) || `DIFFER(bank_9) || `DIFFER(read_enable_9)
                          || `DIFFER(u_accumulate.stage_valid) || `DIFFER(u_accumulate.stage_bank)
                          || `DIFFER(u_accumulate.select_result) || `DIFFER(u_accumulate.select_copy)
                          || `DIFFER(u_accumulate.select_stored) || `DIFFER(u_accumulate.result_valid)
                          || `DIFFER(u_accumulate.result_rejected) || `DIFFER(u_accumulate.result_saturated)
                          || `DIFFER(u_accumulate.write_bank) || `DIFFER(u_finalize.stage_valid)
                          || `DIFFER(u_finalize.stage_rejected) || `DIFFER(u_finalize.stage_saturated)
                          || `DIFFER(u_finalize.out_valid) || `DIFFER(u_finalize.out_rejected)
                          || `DIFFER(u_finalize.out_saturated);

  // token data by stage
  assign token_differ[1] = `DIFFER(group_front[1]) || `DIFFER(bank_front[1]) || `DIFFER(first_front[1])
                           || `DIFFER(last_front[1]) || `DIFFER(tolerance_1) || `DIFFER(gain_1)
                           || `DIFFER(offset_1) || `DIFFER(weight_1) || `DIFFER(u_phasor.i_value)
                           || `DIFFER(u_phasor.q_value) || `DIFFER(u_phasor.tap_sum) || `DIFFER(u_phasor.saturated);
  assign token_differ[2] = `DIFFER(group_front[2]) || `DIFFER(bank_front[2]) || `DIFFER(first_front[2])
                           || `DIFFER(last_front[2]) || `DIFFER(saturated_front[2]) || `DIFFER(sector_front[2])
                           || `DIFFER(tolerance_2) || `DIFFER(u_variance.gain_low_2) || `DIFFER(u_variance.gain_high_2)
                           || `DIFFER(u_variance.offset_2) || `DIFFER(u_variance.weight_2) || `DIFFER(u_variance.i_2)
                           || `DIFFER(u_variance.q_2);
  assign token_differ[3] = `DIFFER(group_front[3]) || `DIFFER(bank_front[3]) || `DIFFER(first_front[3])
                           || `DIFFER(last_front[3]) || `DIFFER(saturated_front[3]) || `DIFFER(sector_front[3])
                           || `DIFFER(reject_mask_front[3]) || `DIFFER(u_variance.variance_3)
                           || `DIFFER(u_variance.weight_3) || `DIFFER(u_variance.i_3) || `DIFFER(u_variance.q_3);
  assign token_differ[4] = `DIFFER(group_front[4]) || `DIFFER(bank_front[4]) || `DIFFER(first_front[4])
                           || `DIFFER(last_front[4]) || `DIFFER(saturated_front[4]) || `DIFFER(sector_front[4])
                           || `DIFFER(reject_mask_front[4]) || `DIFFER(u_variance.exponent_4)
                           || `DIFFER(u_variance.fraction_4) || `DIFFER(u_variance.weight_4) || `DIFFER(u_variance.i_4)
                           || `DIFFER(u_variance.q_4);
  assign token_differ[5] = `DIFFER(group_front[5]) || `DIFFER(bank_front[5]) || `DIFFER(first_front[5])
                           || `DIFFER(last_front[5]) || `DIFFER(saturated_front[5]) || `DIFFER(sector_front[5])
                           || `DIFFER(reject_mask_front[5]) || `DIFFER(u_variance.reciprocal_5)
                           || `DIFFER(u_variance.exponent_5) || `DIFFER(u_variance.weight_5) || `DIFFER(u_variance.i_5)
                           || `DIFFER(u_variance.q_5);
  assign token_differ[6] = `DIFFER(group_back[6]) || `DIFFER(bank_back[6]) || `DIFFER(first_back[6])
                           || `DIFFER(last_back[6]) || `DIFFER(saturated_back[6]) || `DIFFER(sector_back[6])
                           || `DIFFER(reject_mask_back[6]) || `DIFFER(u_variance.time_low_6)
                           || `DIFFER(u_variance.time_high_6) || `DIFFER(u_variance.exponent_6)
                           || `DIFFER(u_variance.i_6) || `DIFFER(u_variance.q_6);
  assign token_differ[7] = `DIFFER(group_back[7]) || `DIFFER(bank_back[7]) || `DIFFER(first_back[7])
                           || `DIFFER(last_back[7]) || `DIFFER(saturated_back[7]) || `DIFFER(sector_back[7])
                           || `DIFFER(reject_mask_back[7]) || `DIFFER(u_variance.weight_7) || `DIFFER(u_variance.i_7)
                           || `DIFFER(u_variance.q_7);
  assign token_differ[8] = `DIFFER(group_back[8]) || `DIFFER(bank_back[8]) || `DIFFER(first_back[8])
                           || `DIFFER(last_back[8]) || `DIFFER(saturated_back[8]) || `DIFFER(sector_back[8])
                           || `DIFFER(reject_mask_back[8]) || `DIFFER(u_variance.i_low_8)
                           || `DIFFER(u_variance.i_high_8) || `DIFFER(u_variance.q_low_8)
                           || `DIFFER(u_variance.q_high_8) || `DIFFER(u_variance.weight_8);
  assign token_differ[9] = `DIFFER(group_back[9]) || `DIFFER(first_back[9]) || `DIFFER(last_back[9])
                           || `DIFFER(saturated_back[9]) || `DIFFER(sector_back[9]) || `DIFFER(reject_mask_back[9])
                           || `DIFFER(u_variance.weighted_i) || `DIFFER(u_variance.weighted_q)
                           || `DIFFER(u_variance.weight_out);
  assign token_differ[10] = `DIFFER(u_accumulate.stage_group) || `DIFFER(u_accumulate.stage_saturated)
                            || `DIFFER(u_accumulate.stage_sector) || `DIFFER(u_accumulate.stage_reject_mask)
                            || `DIFFER(u_accumulate.stage_weighted_i) || `DIFFER(u_accumulate.stage_weighted_q)
                            || `DIFFER(u_accumulate.stage_weight) || `DIFFER(u_accumulate.stage_last);
  assign token_differ[11] = `DIFFER(u_accumulate.result_entry) || `DIFFER(u_accumulate.result_group)
                            || `DIFFER(u_accumulate.result_last);
  assign token_differ[12] = `DIFFER(u_finalize.stage_last)
                            || (u_gold.u_lane.u_finalize.stage_last
                                && (`DIFFER(u_finalize.isum_12) || `DIFFER(u_finalize.qsum_12)
                                    || `DIFFER(u_finalize.width_12) || `DIFFER(u_finalize.left_shift_12)
                                    || `DIFFER(u_finalize.confidence_12) || `DIFFER(u_finalize.flags_12)));
  assign token_differ[13] = `DIFFER(u_finalize.out_last)
                            || (u_gold.u_lane.u_finalize.out_last && `DIFFER(u_finalize.out_pixel));
  assign copy_differ = u_gold.u_lane.u_accumulate.select_copy && `DIFFER(u_accumulate.copy_word);

  `undef DIFFER

  always_comb begin
    for (int stage = 1; stage <= 9; stage++) begin
      token_valid[stage] = u_gold.u_lane.stage_valid[stage];
    end
    token_valid[10] = u_gold.u_lane.u_accumulate.stage_valid;
    token_valid[11] = u_gold.u_lane.u_accumulate.result_valid;
    token_valid[12] = u_gold.u_lane.u_finalize.stage_valid;
    token_valid[13] = u_gold.u_lane.u_finalize.out_valid;
    data_differ = copy_differ;
    for (int stage = 1; stage <= 13; stage++) begin
      data_differ = data_differ || (token_valid[stage] && token_differ[stage]);
    end
  end

  // The reset synchronizer and the harness's hold count follow the last four values of
  // rst_n, and the first reset has been seen by SEEN_BY. A pipeline register that names
  // a bank or a select is only set under its valid bit. Proving these with the rest keeps
  // the solver away from states that no reset sequence reaches.
  logic [4:1] rst_n_before = '0;
  logic       structure_differ;
  logic       empty_differ;

  always_ff @(posedge clk) begin
    rst_n_before <= {rst_n_before[3:1], rst_n};
  end

  assign structure_differ = powerup != (age == 4'd0)
                            || (age >= 4'(SEEN_BY) && !reset_seen)
                            || (age >= 4'(SYNC_FROM)
                                && {u_gold.u_reset_sync.rst_sync_stage3, u_gold.u_reset_sync.rst_sync_stage2,
                                    u_gold.u_reset_sync.rst_sync_stage1} != ~rst_n_before[3:1])
                            || (!powerup && !rst_n_before[1] && rst_n_before[2] && hold != 3'd3)
                            || (!rst_n_before[1] && !rst_n_before[2] && rst_n_before[3] && hold != 3'd2)
                            || (rst_n_before[4:1] == 4'b1000 && hold != 3'd1);

  assign empty_differ = (u_gold.u_lane.bank_9 != '0 && !u_gold.u_lane.stage_valid[9])
                        || (u_gold.u_lane.read_enable_9 != '0 && !u_gold.u_lane.stage_valid[9])
                        || (u_gold.u_lane.u_accumulate.stage_bank != '0 && !u_gold.u_lane.u_accumulate.stage_valid)
                        || ((u_gold.u_lane.u_accumulate.select_stored != '0 || u_gold.u_lane.u_accumulate.select_result
                             || u_gold.u_lane.u_accumulate.select_copy) && !u_gold.u_lane.u_accumulate.stage_valid)
                        || (u_gold.u_lane.u_accumulate.write_bank != '0 && !u_gold.u_lane.u_accumulate.result_valid);

  // A proof in two steps hands over at this age, where all three reset synchronizer
  // flops must hold reset and rst_n must be free.
  logic handover_differ;

  assign handover_differ = HANDOVER_AGE != 0 && age == 4'(HANDOVER_AGE)
                           && !(u_gold.u_reset_sync.rst_sync_stage1 && u_gold.u_reset_sync.rst_sync_stage2
                                && u_gold.u_reset_sync.rst_sync_stage3 && hold == 3'd0);

  assign output_mismatch = handover_differ
                           || (age >= 4'(CHECK_FROM)
                               && (always_differ || pixel_differ || read_differ || write_differ || monitor_differ
                                   || (reset_seen && (control_differ || data_differ || empty_differ))))
                           || structure_differ;

endmodule

// Guillemot-DFU pixel lane

module dfu_lane #(
  parameter int LANES = 2,
  localparam int PPL = 4 / LANES,
  localparam int SLOT_W = $clog2(PPL > 1 ? PPL : 2),
  localparam int NB = 2 * PPL
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                gates_open,

  // lane input register
  input  logic                in_valid,
  input  logic [SLOT_W-1:0]   in_slot,
  input  logic [6:0]          in_group,
  input  logic [47:0]         in_taps,
  input  logic [15:0]         in_gain,
  input  logic [15:0]         in_offset,
  input  logic [15:0]         in_weight,
  input  logic                in_freq,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [2:0]          in_tolerance,
  input  logic [11:0]         in_threshold,

  // lane output
  output logic                out_valid,
  output logic                out_last,
  output logic [47:0]         out_pixel,
  output logic                out_rejected,
  output logic                out_saturated,

  // bank ports
  output logic [NB-1:0]       bank_ren,
  output logic [6:0]          bank_raddr,
  input  logic [NB-1:0][63:0] bank_rdata,
  output logic [NB-1:0]       bank_wen,
  output logic [6:0]          bank_waddr,
  output logic [63:0]         bank_wdata,

  // enables of the front, back, accumulate and finalize gates
  output logic [3:0]          gate_enables
);

  localparam int BANK_INDEX_W = $clog2(NB);

  // valid bits of stages 1 to 9
  logic [9:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], in_valid};
    end
  end

  // gate the front stages 1 to 5 and the back stages 6 to 9
  // These stages load on every edge of their gated clock. With the gates forced open,
  // only stages whose valid bit is low take new values, so no output changes.
  logic front_clk;
  logic back_clk;

  dfu_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (in_valid || (stage_valid[4:1] != '0)),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (front_clk),
    .gate_enable (gate_enables[0])
  );

  dfu_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (stage_valid[8:5] != '0),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (back_clk),
    .gate_enable (gate_enables[1])
  );

  // lane bank k = 2 x slot + frequency
  logic [BANK_INDEX_W-1:0] in_bank;

  always_comb begin
    in_bank = BANK_INDEX_W'(in_freq);
    if (PPL > 1) begin
      in_bank = BANK_INDEX_W'(2 * int'(in_slot) + int'(in_freq));
    end
  end

  // phasor, stage 1
  logic signed [12:0] i_1;
  logic signed [12:0] q_1;
  logic [13:0]        tap_sum_1;
  logic               saturated_1;

  dfu_phasor u_phasor (
    .clk       (front_clk),
    .taps      (in_taps),
    .threshold (in_threshold),
    .i_value   (i_1),
    .q_value   (q_1),
    .tap_sum   (tap_sum_1),
    .saturated (saturated_1)
  );

  // token fields that ride along with the data, split where the clock changes
  logic [6:0]              group_front [1:5];
  logic [6:0]              group_back [6:9];
  logic [BANK_INDEX_W-1:0] bank_front [1:5];
  logic [BANK_INDEX_W-1:0] bank_back [6:8];
  logic                    first_front [1:5];
  logic                    first_back [6:9];
  logic                    last_front [1:5];
  logic                    last_back [6:9];
  logic                    saturated_front [2:5];
  logic                    saturated_back [6:9];
  logic [2:0]              sector_front [2:5];
  logic [2:0]              sector_back [6:9];
  logic [7:0]              reject_mask_front [3:5];
  logic [7:0]              reject_mask_back [6:9];
  logic [2:0]              tolerance_1;
  logic [2:0]              tolerance_2;
  logic [15:0]             gain_1;
  logic [15:0]             offset_1;
  logic [15:0]             weight_1;

  // octant of (I, Q)
  logic [12:0] i_magnitude;
  logic [12:0] q_magnitude;
  logic        q_major;
  logic [2:0]  sector;

  assign i_magnitude = i_1[12] ? 13'(-i_1) : i_1;
  assign q_magnitude = q_1[12] ? 13'(-q_1) : q_1;
  assign q_major = q_magnitude > i_magnitude;

  always_comb begin
    case ({q_1[12], i_1[12], q_major})
      3'b000: sector = 3'd0;
      3'b001: sector = 3'd1;
      3'b011: sector = 3'd2;
      3'b010: sector = 3'd3;
      3'b110: sector = 3'd4;
      3'b111: sector = 3'd5;
      3'b101: sector = 3'd6;
      default: sector = 3'd7;
    endcase
  end

  // vote outcome for every possible reference, so that the combine stage only indexes it
  logic [2:0] difference [8];
  logic [2:0] distance [8];
  logic [7:0] reject_mask;

  for (genvar reference = 0; reference < 8; reference++) begin : g_vote
    assign difference[reference] = sector_front[2] - 3'(reference);
    assign distance[reference] = difference[reference][2] ? 3'd0 - difference[reference] : difference[reference];
    assign reject_mask[reference] = distance[reference] > tolerance_2;
  end

  always_ff @(posedge front_clk) begin
    group_front[1] <= in_group;
    bank_front[1] <= in_bank;
    first_front[1] <= in_first;
    last_front[1] <= in_last;
    tolerance_1 <= in_tolerance;
    gain_1 <= in_gain;
    offset_1 <= in_offset;
    weight_1 <= in_weight;

    saturated_front[2] <= saturated_1;
    sector_front[2] <= sector;
    tolerance_2 <= tolerance_1;

    reject_mask_front[3] <= reject_mask;

    for (int stage = 2; stage <= 5; stage++) begin
      group_front[stage] <= group_front[stage - 1];
      bank_front[stage] <= bank_front[stage - 1];
      first_front[stage] <= first_front[stage - 1];
      last_front[stage] <= last_front[stage - 1];
    end
    for (int stage = 3; stage <= 5; stage++) begin
      saturated_front[stage] <= saturated_front[stage - 1];
      sector_front[stage] <= sector_front[stage - 1];
    end
    for (int stage = 4; stage <= 5; stage++) begin
      reject_mask_front[stage] <= reject_mask_front[stage - 1];
    end
  end

  always_ff @(posedge back_clk) begin
    group_back[6] <= group_front[5];
    bank_back[6] <= bank_front[5];
    first_back[6] <= first_front[5];
    last_back[6] <= last_front[5];
    saturated_back[6] <= saturated_front[5];
    sector_back[6] <= sector_front[5];
    reject_mask_back[6] <= reject_mask_front[5];
    for (int stage = 7; stage <= 9; stage++) begin
      group_back[stage] <= group_back[stage - 1];
      first_back[stage] <= first_back[stage - 1];
      last_back[stage] <= last_back[stage - 1];
      saturated_back[stage] <= saturated_back[stage - 1];
      sector_back[stage] <= sector_back[stage - 1];
      reject_mask_back[stage] <= reject_mask_back[stage - 1];
    end
    for (int stage = 7; stage <= 8; stage++) begin
      bank_back[stage] <= bank_back[stage - 1];
    end
  end

  // variance weighting, stages 2 to 9
  logic signed [15:0] weighted_i_9;
  logic signed [15:0] weighted_q_9;
  logic [12:0]        weight_9;

  dfu_variance u_variance (
    .front_clk  (front_clk),
    .back_clk   (back_clk),
    .tap_sum    (tap_sum_1),
    .gain       (gain_1),
    .offset     (offset_1),
    .weight     (weight_1),
    .i_value    (i_1),
    .q_value    (q_1),
    .weighted_i (weighted_i_9),
    .weighted_q (weighted_q_9),
    .weight_out (weight_9)
  );

  // launch the read at stage 9, straight from registers
  logic [NB-1:0] bank_9;
  logic [NB-1:0] read_enable_9;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_9 <= '0;
      read_enable_9 <= '0;
    end else begin
      bank_9 <= stage_valid[8] ? NB'(1) << bank_back[8] : '0;
      read_enable_9 <= (stage_valid[8] && !first_back[8]) ? NB'(1) << bank_back[8] : '0;
    end
  end

  assign bank_ren = read_enable_9;
  assign bank_raddr = group_back[9];

  // accumulate and vote, stages 10 and 11
  logic        result_valid;
  logic        result_last;
  logic        result_rejected;
  logic        result_saturated;
  logic [63:0] result_entry;

  dfu_accumulate #(
    .NB (NB)
  ) u_accumulate (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .gates_open        (gates_open),
    .gate_enable       (gate_enables[2]),
    .token_valid       (stage_valid[9]),
    .token_bank        (bank_9),
    .token_group       (group_back[9]),
    .token_first       (first_back[9]),
    .token_last        (last_back[9]),
    .token_saturated   (saturated_back[9]),
    .token_sector      (sector_back[9]),
    .token_reject_mask (reject_mask_back[9]),
    .token_weighted_i  (weighted_i_9),
    .token_weighted_q  (weighted_q_9),
    .token_weight      (weight_9),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_rejected   (result_rejected),
    .result_saturated  (result_saturated),
    .result_entry      (result_entry),
    .bank_rdata        (bank_rdata),
    .bank_wen          (bank_wen),
    .bank_waddr        (bank_waddr),
    .bank_wdata        (bank_wdata)
  );

  // finalize, stages 12 and 13
  dfu_finalize u_finalize (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .gates_open      (gates_open),
    .gate_enable     (gate_enables[3]),
    .entry_valid     (result_valid),
    .entry_last      (result_last),
    .entry_rejected  (result_rejected),
    .entry_saturated (result_saturated),
    .entry           (result_entry),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_rejected    (out_rejected),
    .out_saturated   (out_saturated),
    .out_pixel       (out_pixel)
  );

endmodule

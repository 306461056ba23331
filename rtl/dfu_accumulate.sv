// Accumulate and vote

module dfu_accumulate #(
  parameter int NB = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               gates_open,
  output logic               gate_enable,

  // stage 9 token, whose read is being launched
  input  logic               token_valid,
  input  logic [NB-1:0]      token_bank,
  input  logic [6:0]         token_group,
  input  logic               token_first,
  input  logic               token_last,
  input  logic               token_saturated,
  input  logic [2:0]         token_sector,
  input  logic [7:0]         token_reject_mask,
  input  logic signed [15:0] token_weighted_i,
  input  logic signed [15:0] token_weighted_q,
  input  logic [12:0]        token_weight,

  // stage 11 result
  output logic               result_valid,
  output logic               result_last,
  output logic               result_rejected,
  output logic               result_saturated,
  output logic [63:0]        result_entry,

  // bank ports
  input  logic [NB-1:0][63:0] bank_rdata,
  output logic [NB-1:0]      bank_wen,
  output logic [6:0]         bank_waddr,
  output logic [63:0]        bank_wdata
);

  // stage 10 control
  logic          stage_valid;
  logic          stage_last;
  logic [NB-1:0] stage_bank;
  logic          select_result;
  logic          select_copy;
  logic [NB-1:0] select_stored;

  // stage 10 data
  logic [6:0]         stage_group;
  logic               stage_saturated;
  logic [2:0]         stage_sector;
  logic [7:0]         stage_reject_mask;
  logic signed [15:0] stage_weighted_i;
  logic signed [15:0] stage_weighted_q;
  logic [12:0]        stage_weight;

  // stage 11 and the written-word copy
  logic [NB-1:0] write_bank;
  logic [6:0]    result_group;
  logic [63:0]   copy_word;

  // open the data clock while any stage holds a token
  logic data_clk;

  dfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (token_valid || stage_valid || result_valid),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (data_clk),
    .gate_enable (gate_enable)
  );

  // match the new token against the two writes still in flight
  logic hit_result;
  logic hit_copy;
  logic need_base;

  assign hit_result = ((stage_bank & token_bank) != '0) && (stage_group == token_group);
  assign hit_copy = ((write_bank & token_bank) != '0) && (result_group == token_group);
  assign need_base = token_valid && !token_first;

  // register the base selects so that the combine stage sees only flops
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_bank <= '0;
      select_result <= 1'b0;
      select_copy <= 1'b0;
      select_stored <= '0;
    end else begin
      stage_valid <= token_valid;
      stage_last <= token_last;
      stage_bank <= token_valid ? token_bank : '0;
      select_result <= need_base && hit_result;
      select_copy <= need_base && !hit_result && hit_copy;
      select_stored <= (need_base && !hit_result && !hit_copy) ? token_bank : '0;
    end
  end

  always_ff @(posedge data_clk) begin
    stage_group <= token_group;
    stage_saturated <= token_saturated;
    stage_sector <= token_sector;
    stage_reject_mask <= token_reject_mask;
    stage_weighted_i <= token_weighted_i;
    stage_weighted_q <= token_weighted_q;
    stage_weight <= token_weight;
  end

  // pick the base word
  logic [63:0] written_word;
  logic [63:0] base;

  // a last subframe stores zero, and that is also the word to forward
  assign written_word = result_last ? 64'd0 : result_entry;

  always_comb begin
    base = ({64{select_result}} & written_word) | ({64{select_copy}} & copy_word);
    for (int bank = 0; bank < NB; bank++) begin
      base = base | ({64{select_stored[bank]}} & bank_rdata[bank]);
    end
  end

  // split the base entry
  logic signed [18:0] base_isum;
  logic signed [18:0] base_qsum;
  logic [15:0]        base_wsum;
  logic [2:0]         base_reference;
  logic [2:0]         base_rejects;
  logic               base_valid;
  logic               base_saturated;

  assign base_isum = base[63:45];
  assign base_qsum = base[44:26];
  assign base_wsum = base[25:10];
  assign base_reference = base[9:7];
  assign base_rejects = base[6:4];
  assign base_valid = base[3];
  assign base_saturated = base[2];

  // add and vote in parallel
  logic signed [18:0] term_i;
  logic signed [18:0] term_q;
  logic [15:0]        term_weight;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [15:0]        sum_weight;
  logic               out_of_tolerance;
  logic [2:0]         rejects_next;

  assign term_i = {{3{stage_weighted_i[15]}}, stage_weighted_i};
  assign term_q = {{3{stage_weighted_q[15]}}, stage_weighted_q};
  assign term_weight = {3'd0, stage_weight};
  assign sum_i = base_isum + term_i;
  assign sum_q = base_qsum + term_q;
  assign sum_weight = base_wsum + term_weight;
  assign out_of_tolerance = stage_reject_mask[base_reference];
  assign rejects_next = (base_rejects == 3'd7) ? 3'd7 : base_rejects + 3'd1;

  // select the new entry
  logic        opens_entry;
  logic        fails_vote;
  logic        adds_terms;
  logic [63:0] entry_next;

  assign opens_entry = !stage_saturated && !base_valid;
  assign fails_vote = !stage_saturated && base_valid && out_of_tolerance;
  assign adds_terms = !stage_saturated && base_valid && !out_of_tolerance;

  always_comb begin
    entry_next = base;
    entry_next[2] = base_saturated || stage_saturated;
    entry_next[0] = 1'b0;
    if (opens_entry) begin
      entry_next[63:45] = term_i;
      entry_next[44:26] = term_q;
      entry_next[25:10] = term_weight;
      entry_next[9:7] = stage_sector;
      entry_next[3] = 1'b1;
    end
    if (fails_vote) begin
      entry_next[6:4] = rejects_next;
      entry_next[1] = 1'b1;
    end
    if (adds_terms) begin
      entry_next[63:45] = sum_i;
      entry_next[44:26] = sum_q;
      entry_next[25:10] = sum_weight;
    end
  end

  // stage 11 result register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_rejected <= 1'b0;
      result_saturated <= 1'b0;
      write_bank <= '0;
    end else begin
      result_valid <= stage_valid;
      result_last <= stage_last;
      result_rejected <= stage_valid && fails_vote;
      result_saturated <= stage_valid && stage_saturated;
      write_bank <= stage_bank;
    end
  end

  always_ff @(posedge data_clk) begin
    result_entry <= entry_next;
    result_group <= stage_group;
  end

  // keep the word that the banks sample on this edge, because a read on the same edge sees the old word
  always_ff @(posedge data_clk) begin
    copy_word <= written_word;
  end

  // write straight from the result register
  assign bank_wen = write_bank;
  assign bank_waddr = result_group;
  assign bank_wdata = written_word;

endmodule

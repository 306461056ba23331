// Whole block against its mutant

module pair_top (
  input  logic         clk,
  input  logic         rst_n_request,
  input  logic [191:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic [15:0]  scan_in,
  output logic         output_mismatch
);

  // Both designs load the same arbitrary state at the first edge.
  logic powerup = 1'b1;

  always_ff @(posedge clk) begin
    powerup <= 1'b0;
  end

  // hold rst_n low for the first four cycles and for four after every fall
  logic [2:0] hold = 3'd4;
  logic       rst_n;

  assign rst_n = rst_n_request && hold == 3'd0 && !powerup;

  always_ff @(posedge clk) begin
    if (!powerup) begin
      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end else if (!rst_n) begin
        hold <= 3'd3;
      end
    end
  end

  logic         gold_s_axis_tready;
  logic [191:0] gold_m_axis_tdata;
  logic [15:0]  gold_m_axis_tuser;
  logic         gold_m_axis_tvalid;
  logic         gold_m_axis_tlast;
  logic         gold_tdo;
  logic [15:0]  gold_scan_out;
  logic         mutant_s_axis_tready;
  logic [191:0] mutant_m_axis_tdata;
  logic [15:0]  mutant_m_axis_tuser;
  logic         mutant_m_axis_tvalid;
  logic         mutant_m_axis_tlast;
  logic         mutant_tdo;
  logic [15:0]  mutant_scan_out;

  // scan_en and test_mode are held low, as in functional use
  guillemot_dfu u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (gold_s_axis_tready),
    .m_axis_tdata  (gold_m_axis_tdata),
    .m_axis_tuser  (gold_m_axis_tuser),
    .m_axis_tvalid (gold_m_axis_tvalid),
    .m_axis_tlast  (gold_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (gold_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (gold_scan_out)
  );

  mutant_guillemot_dfu u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (mutant_s_axis_tready),
    .m_axis_tdata  (mutant_m_axis_tdata),
    .m_axis_tuser  (mutant_m_axis_tuser),
    .m_axis_tvalid (mutant_m_axis_tvalid),
    .m_axis_tlast  (mutant_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (mutant_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // compare every output in every cycle, valid or not
  logic [227:0] gold_outputs;
  logic [227:0] mutant_outputs;

  assign gold_outputs = {gold_s_axis_tready, gold_m_axis_tvalid, gold_m_axis_tdata, gold_m_axis_tuser,
                         gold_m_axis_tlast, gold_tdo, gold_scan_out};
  assign mutant_outputs = {mutant_s_axis_tready, mutant_m_axis_tvalid, mutant_m_axis_tdata, mutant_m_axis_tuser,
                           mutant_m_axis_tlast, mutant_tdo, mutant_scan_out};
  assign output_mismatch = !powerup && gold_outputs != mutant_outputs;

endmodule

// dfu_lane unit testbench

`timescale 1ns / 1ps

module tb_dfu_lane #(
  parameter int LANES = 2
);

  localparam int PPL = 4 / LANES;
  localparam int NB = 2 * PPL;
  localparam int LATENCY = dfu_pkg::LANE_LATENCY;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic gates_open = 1'b0;

  always #0.5 clk = !clk;

  // lane input register
  logic        in_valid = 1'b0;
  logic        in_slot = 1'b0;
  logic [6:0]  in_group = '0;
  logic [47:0] in_taps = '0;
  logic [15:0] in_gain = '0;
  logic [15:0] in_offset = '0;
  logic [15:0] in_weight = '0;
  logic        in_freq = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [2:0]  in_tolerance = '0;
  logic [11:0] in_threshold = '0;

  logic        out_valid;
  logic        out_last;
  logic [47:0] out_pixel;
  logic        out_rejected;
  logic        out_saturated;

  logic [NB-1:0]       bank_ren;
  logic [6:0]          bank_raddr;
  logic [NB-1:0][63:0] bank_rdata;
  logic [NB-1:0]       bank_wen;
  logic [6:0]          bank_waddr;
  logic [63:0]         bank_wdata;
  logic [3:0]          gate_enables;

  dfu_lane #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .gates_open    (gates_open),
    .in_valid      (in_valid),
    .in_slot       (in_slot),
    .in_group      (in_group),
    .in_taps       (in_taps),
    .in_gain       (in_gain),
    .in_offset     (in_offset),
    .in_weight     (in_weight),
    .in_freq       (in_freq),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_tolerance  (in_tolerance),
    .in_threshold  (in_threshold),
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
    .gate_enables  (gate_enables)
  );

  // the lane's banks, cleared through the maintenance port as the init sweep does
  logic       maint_sel = 1'b1;
  logic       maint_wen = 1'b0;
  logic [6:0] maint_address = '0;

  for (genvar bank = 0; bank < NB; bank++) begin : g_bank
    dfu_sram_bank u_bank (
      .clk       (clk),
      .maint_sel (maint_sel),
      .f_ren     (bank_ren[bank]),
      .f_raddr   (bank_raddr),
      .f_wen     (bank_wen[bank]),
      .f_waddr   (bank_waddr),
      .f_wdata   (bank_wdata),
      .m_ren     (1'b0),
      .m_raddr   (7'd0),
      .m_wen     (maint_wen),
      .m_waddr   (maint_address),
      .m_wdata   (64'd0),
      .rdata     (bank_rdata[bank])
    );
  end

  logic [127:0] stimulus [MAX_CYCLES];
  logic [63:0]  expected [MAX_CYCLES];

  int cycle;
  int checked;
  int fused;
  int failures;
  string case_dir;

  // compare one output cycle with the model
  task automatic check_output(input int token_cycle);
    logic [63:0] want;
    logic        mismatch;
    want = expected[token_cycle];
    mismatch = (out_valid !== want[0]);
    if (want[0]) begin
      mismatch = mismatch || (out_last !== want[1]) || (out_rejected !== want[2]) || (out_saturated !== want[3]);
      if (want[1]) begin
        mismatch = mismatch || (out_pixel !== want[51:4]);
        fused++;
      end
      checked++;
    end
    if (mismatch) begin
      failures++;
      if (failures <= 10) begin
        $display("MISMATCH token of cycle %0d: valid %b last %b rej %b sat %b pixel %012h, expected %b %b %b %b %012h",
                 token_cycle, out_valid, out_last, out_rejected, out_saturated, out_pixel,
                 want[0], want[1], want[2], want[3], want[51:4]);
      end
    end
  endtask

  // bank enables are one-hot or zero
  always @(negedge clk) begin
    if (!rst && ($countones(bank_ren) > 1 || $countones(bank_wen) > 1)) begin
      $display("MISMATCH bank enables not one-hot: ren %b wen %b", bank_ren, bank_wen);
      failures++;
    end
    if (!rst && gates_open && gate_enables !== 4'b1111) begin
      $display("MISMATCH gate enables %b with the gates forced open", gate_enables);
      failures++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "case";
    end
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
    end
    if ($test$plusargs("gates_open")) begin
      gates_open = 1'b1;
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus[index] = '0;
      expected[index] = '0;
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, expected);
    if (stimulus[0] === 'x || stimulus[0][127]) begin
      $fatal(1, "no stimulus read from %s", case_dir);
    end
    $display("tb_dfu_lane: LANES=%0d, case %s, scan_en %0b, gates_open %0b", LANES, case_dir, scan_en, gates_open);

    // reset, then clear every entry
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      maint_wen = 1'b1;
      maint_address = 7'(address);
    end
    @(negedge clk);
    maint_wen = 1'b0;
    @(negedge clk);
    maint_sel = 1'b0;
    @(negedge clk);

    // drive between edges so that no simulator can race the lane, and check the word LATENCY cycles back
    cycle = 0;
    while (!stimulus[cycle][127]) begin
      in_valid = stimulus[cycle][0];
      in_slot = stimulus[cycle][1];
      in_group = stimulus[cycle][8:2];
      in_taps = stimulus[cycle][56:9];
      in_gain = stimulus[cycle][72:57];
      in_offset = stimulus[cycle][88:73];
      in_weight = stimulus[cycle][104:89];
      in_freq = stimulus[cycle][105];
      in_first = stimulus[cycle][106];
      in_last = stimulus[cycle][107];
      in_tolerance = stimulus[cycle][110:108];
      in_threshold = stimulus[cycle][122:111];
      if (cycle >= LATENCY) begin
        check_output(cycle - LATENCY);
      end else if (out_valid !== 1'b0) begin
        $display("MISMATCH out_valid %b before any token", out_valid);
        failures++;
      end
      if (cycle % 2000 == 0) begin
        $display("tb_dfu_lane: cycle %0d, %0d tokens checked, %0d failures", cycle, checked, failures);
      end
      cycle++;
      @(negedge clk);
    end

    $display("tb_dfu_lane: %0d tokens checked, %0d fused pixels compared, %0d mismatching cycles", checked, fused, failures);
    if (checked == 0) begin
      $fatal(1, "no token was checked");
    end
    if (failures != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "dfu_lane LANES=%0d failed", LANES);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule

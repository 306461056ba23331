// Control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real TCK_HALF_NS = 10.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 150;
  localparam int PIXEL_BEATS = 4;

  logic clk;
  logic rst_n;
  logic [191:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [191:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  guillemot_dfu dut (.*);

  bit checking;
  int unknown_samples;
  int samples;
  int output_beats;
  int accepted_beats;
  bit input_taken;

  // Report an unknown control output once a cycle
  task automatic sample(input string where);
    samples++;
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, tdo})) begin
      if (unknown_samples < 10) begin
        $display("unknown at %0.3f ns (%s): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b tdo %b",
                 $realtime, where, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, tdo);
      end
      unknown_samples++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) sample("clk");
  end

  always @(posedge tck) begin
    if (checking) sample("tck");
  end

  // Count transfers at the rising edge, before the flops move
  always @(posedge clk) begin
    input_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (input_taken) accepted_beats++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_beats++;
  end

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // Offer one beat from the falling edge until it is taken
  task automatic send(input logic [1:0] kind, input logic [191:0] data, input logic [12:0] fields,
                      input logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = {3'd0, fields, kind};
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
      #0.1;
    end while (!input_taken);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS) tck = 1'b1;
    #(TCK_HALF_NS) tck = 1'b0;
    #0.1;
  endtask

  logic [31:0] idcode;

  initial begin
    // start from unknown state with every input at rest
    rst_n = 1'b1;
    trst_n = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (5) @(posedge clk);
    $display("before reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %h tdo %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, tdo);

    // pulse both resets for their minimum lengths
    $display("reset: rst_n low for 4 clk cycles, trst_n low for 5 ns with tck stopped");
    @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #5.0;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // judge from the fourth edge after release
    repeat (4) @(posedge clk);
    #0.1;
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);

    fork
      // read IDCODE over the TAP while the core idles
      begin
        repeat (5) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 32; i++) begin
          idcode[i] = tdo;
          tap_step(i == 31, 1'b0);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        $display("tap: IDCODE read as %h", idcode);
      end
      repeat (IDLE_CYCLES) @(posedge clk);
    join
    $display("idle: %0d cycles done, s_axis_tready %b", IDLE_CYCLES, s_axis_tready);

    // configure entry 0 as a last subframe, then stream a few beats and a status request
    send(2'd1, {125'd0, 3'b111, 16'h0100, 16'h0010, 16'h0100, 16'd0}, 13'd0, 1'b0);
    send(2'd1, {148'd0, 12'hfff, 13'd0, 3'd7, 16'd16}, 13'd0, 1'b0);
    for (int beat = 0; beat < PIXEL_BEATS; beat++) begin
      logic [191:0] taps;
      for (int tap = 0; tap < 16; tap++) taps[12 * tap +: 12] = 12'(37 * (beat + 1) * (tap + 3));
      send(2'd0, taps, {beat[6:0], 4'd0}, beat == PIXEL_BEATS - 1);
      m_axis_tready = beat[0];
    end
    m_axis_tready = 1'b1;
    send(2'd2, '0, 13'd0, 1'b0);
    $display("stream: %0d beats accepted", accepted_beats);

    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("RESULT samples %0d unknown %0d output_beats %0d accepted %0d", samples, unknown_samples,
             output_beats, accepted_beats);
    $finish;
  end

  // Stop a hung stream
  initial begin
    #20000;
    $display("RESULT timeout");
    $finish;
  end

endmodule

// Status counts across a short reset with test_mode raised

`timescale 1ns/1ps

module count_reset_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam int GROUPS = 128;
  localparam int FULL_BEATS = 8191;
  localparam int TIMEOUT_CYCLES = 60000;

  // Both counts end at 0x7fff, so that every bit of their low halves below
  // bit 15 is set when the pulse comes, the seven bits of runs/015 included.
  localparam int PIXEL_BEATS = GROUPS + 2 * (FULL_BEATS + 1);
  localparam logic [31:0] REJECTED_COUNT = 4 * FULL_BEATS + 3;
  localparam logic [31:0] GATED_COUNT = 4 * FULL_BEATS + 3;
  localparam logic [7:0] CONFIG_BEATS = 8'd3;
  localparam logic [3:0] STATUS_REVISION = 4'd2;

  // sector 0, sector 4 and saturated pixels, taps a3 down to a0
  localparam logic [47:0] NEAR_PIXEL = {12'h300, 12'h200, 12'h300, 12'h600};
  localparam logic [47:0] FAR_PIXEL = {12'h300, 12'h600, 12'h2ff, 12'h200};
  localparam logic [47:0] SATURATED_PIXEL = {4{12'hfff}};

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

  typedef struct {
    logic [31:0] pixel_beats;
    logic [31:0] fused_beats;
    logic [31:0] rejected;
    logic [31:0] gated;
    logic [7:0] config_beats;
    logic [3:0] revision;
  } status_t;

  status_t status_seen[$];
  status_t packet;
  bit second_beat;
  int status_packets;
  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // Collect each status packet at the rising edge, before the flops move
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser[1:0] === 2'd1) begin
      if (!second_beat) begin
        packet.pixel_beats = m_axis_tdata[31:0];
        packet.fused_beats = m_axis_tdata[63:32];
        packet.rejected = {m_axis_tdata[167:152], m_axis_tdata[79:64]};
        packet.gated = {m_axis_tdata[183:168], m_axis_tdata[95:80]};
        packet.config_beats = m_axis_tdata[103:96];
      end else begin
        packet.revision = m_axis_tdata[23:20];
        status_seen.push_back(packet);
        status_packets++;
      end
      second_beat = !m_axis_tlast;
    end
  end

  // Offer one beat from a falling edge and hold it until taken
  // s_axis_tready comes from a register, so its level at the falling edge is
  // the one that the next rising edge sees.
  task automatic offer(input logic [1:0] kind, input logic [191:0] data, input logic [3:0] index,
                       input logic [6:0] group, input logic last);
    bit taken;
    s_axis_tdata = data;
    s_axis_tuser = {3'd0, group, index, kind};
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic go_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [191:0] beat_of(input logic [47:0] pixel, input logic [47:0] last_pixel);
    return {last_pixel, pixel, pixel, pixel};
  endfunction

  // Request status and wait for its packet
  task automatic read_status(input string label, output status_t status);
    int packets;
    packets = status_packets;
    offer(2'd2, '0, 4'd0, 7'd0, 1'b0);
    go_idle();
    wait (status_packets > packets);
    status = status_seen[$];
    $display("%s: pixel beats %0d, fused %0d, rejected 0x%08h, gated 0x%08h, configuration %0d, revision %0d",
             label, status.pixel_beats, status.fused_beats, status.rejected, status.gated, status.config_beats,
             status.revision);
  endtask

  // Compare one count with its expected value
  task automatic expect_count(input string label, input string field, input logic [31:0] seen,
                              input logic [31:0] expected);
    if (seen !== expected) begin
      $display("%s: %s reads 0x%08h, expected 0x%08h", label, field, seen, expected);
      errors++;
    end
  endtask

  task automatic expect_status(input string label, input status_t status);
    expect_count(label, "pixel beats", status.pixel_beats, PIXEL_BEATS);
    expect_count(label, "fused beats", status.fused_beats, 0);
    expect_count(label, "rejected count", status.rejected, REJECTED_COUNT);
    expect_count(label, "gated count", status.gated, GATED_COUNT);
    expect_count(label, "configuration beats", 32'(status.config_beats), 32'(CONFIG_BEATS));
    expect_count(label, "status revision", 32'(status.revision), 32'(STATUS_REVISION));
  endtask

  status_t before_pulse;
  status_t after_pulse;

  initial begin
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

    // reset both domains in functional use
    @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #5.0;
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait (s_axis_tready === 1'b1);
    $display("reset: s_axis_tready high at cycle %0d", cycle);

    // table entry 0 opens frequency 0, entry 1 continues it, tolerance 0, threshold 0x800
    @(negedge clk);
    offer(2'd1, {125'd0, 3'b010, 16'h0100, 16'h0010, 16'h0100, 16'd0}, 4'd0, 7'd0, 1'b0);
    offer(2'd1, {125'd0, 3'b000, 16'h0100, 16'h0010, 16'h0100, 16'd1}, 4'd0, 7'd0, 1'b0);
    offer(2'd1, {148'd0, 12'h800, 13'd0, 3'd0, 16'd16}, 4'd0, 7'd0, 1'b0);

    // set every group's reference to sector 0
    for (int group = 0; group < GROUPS; group++) begin
      offer(2'd0, beat_of(NEAR_PIXEL, NEAR_PIXEL), 4'd0, 7'(group), 1'b0);
    end

    // gate four subframes a beat, three on the last beat
    for (int beat = 0; beat <= FULL_BEATS; beat++) begin
      offer(2'd0, beat_of(SATURATED_PIXEL, beat == FULL_BEATS ? NEAR_PIXEL : SATURATED_PIXEL), 4'd1,
            7'(beat), 1'b0);
    end

    // reject four subframes a beat in sector 4, three on the last beat
    for (int beat = 0; beat <= FULL_BEATS; beat++) begin
      offer(2'd0, beat_of(FAR_PIXEL, beat == FULL_BEATS ? NEAR_PIXEL : FAR_PIXEL), 4'd1, 7'(beat),
            beat == FULL_BEATS);
    end
    $display("stream: %0d pixel beats sent by cycle %0d", PIXEL_BEATS, cycle);

    read_status("status before the pulse", before_pulse);
    expect_status("status before the pulse", before_pulse);
    if (errors != 0) begin
      $display("RESULT FAIL before the pulse: %0d counts differ from the stimulus", errors);
      $fatal(1, "count_reset_tb: status counts wrong before the pulse");
    end
    repeat (20) @(negedge clk);

    // pulse rst_n low for edges 1 and 2, raising test_mode with rst_n
    // The pulse is shorter than the specified minimum on purpose. The third
    // stage would reset the core from edge 4 and the second stage the port
    // flops from edge 3, but the bypass takes over before edge 3 and passes
    // rst_n high, so no flop is reset and every count must hold.
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    test_mode = 1'b1;
    $display("pulse: rst_n low for two edges, test_mode high from cycle %0d", cycle);
    repeat (10) @(negedge clk);
    $display("pulse: s_axis_tready %b ten cycles later", s_axis_tready);
    wait (s_axis_tready === 1'b1);
    @(negedge clk);

    read_status("status after the pulse", after_pulse);
    expect_status("status after the pulse", after_pulse);
    if (errors != 0) begin
      $display("RESULT FAIL after the pulse: %0d counts changed across the pulse", errors);
      $fatal(1, "count_reset_tb: status counts changed across the pulse");
    end
    $display("RESULT PASS every count kept across the pulse");
    $finish;
  end

  // Stop a hung run
  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    $display("RESULT FAIL timeout after %0d cycles, %0d status packets", cycle, status_packets);
    $fatal(1, "count_reset_tb: timeout");
  end

endmodule

// Control path smoke test of guillemot_dfu

`timescale 1ns/1ps

module control_tb #(
  parameter int LANES = 2,
  parameter bit TEST_MODE = 1'b0
);

  localparam int FIFO_DEPTH = (LANES == 2) ? 12 : 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [191:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [191:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  guillemot_dfu #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (TEST_MODE),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = !clk;

  // reference state, written from the interface specification
  typedef struct {
    int isum;
    int qsum;
    int wsum;
    int reference;
    int rejects;
    bit valid;
    bit saturated;
    bit rejected;
  } entry_t;

  typedef struct packed {
    logic [191:0] data;
    logic [15:0]  user;
    logic         last;
  } beat_t;

  entry_t      entries [2][128][4];
  logic [50:0] shadow_table [16];
  logic [50:0] active_table [16];
  logic [14:0] shadow_global;
  logic [14:0] active_global;
  bit          shadow_written;
  bit          tile_open;
  int          swaps;
  longint      pixel_beats;
  longint      fused_beats;
  longint      config_beats;
  int          rejected_count;
  int          saturated_count;
  beat_t       expected [$];
  longint      accept_cycles [$];
  int          errors;
  bit          bist_done;
  bit          bist_passed;
  bit          gates_open;
  bit          open_expected [$];
  longint      cycle;

  function automatic int wrap(input int value, input int width);
    int mask = (1 << width) - 1;
    int sign = 1 << (width - 1);
    int result = value & mask;
    return (result & sign) != 0 ? result - (1 << width) : result;
  endfunction

  function automatic int sector_of(input int i, input int q);
    int ai = i < 0 ? -i : i;
    int aq = q < 0 ? -q : q;
    bit m = aq > ai;
    if (q >= 0 && i >= 0) return m ? 1 : 0;
    if (q >= 0) return m ? 2 : 3;
    if (i < 0) return m ? 5 : 4;
    return m ? 6 : 7;
  endfunction

  function automatic logic [47:0] finalize(input entry_t entry);
    int b;
    int mi;
    int mq;
    int c;
    for (b = 1; b < 19; b++) begin
      if (entry.isum >= -(1 << (b - 1)) && entry.isum < (1 << (b - 1))
          && entry.qsum >= -(1 << (b - 1)) && entry.qsum < (1 << (b - 1))) break;
    end
    mi = b <= 16 ? entry.isum << (16 - b) : entry.isum >>> (b - 16);
    mq = b <= 16 ? entry.qsum << (16 - b) : entry.qsum >>> (b - 16);
    c = entry.valid ? (entry.wsum >> 8) & 255 : 0;
    return {entry.valid, entry.saturated, entry.rejected, 5'(b), 8'(c), 16'(mq), 16'(mi)};
  endfunction

  // one pixel of a pixel beat
  function automatic logic [47:0] subframe(input logic [47:0] taps, input logic [50:0] config_entry,
                                           input logic [14:0] globals, input int group, input int position,
                                           output bit produce);
    int a [4];
    int i, q, s, v, e, x, r, w, wi, wq, sector, d, distance;
    int gain, offset, weight, freq, tolerance, threshold;
    bit first, last, saturated;
    entry_t base;
    entry_t next;
    for (int k = 0; k < 4; k++) a[k] = int'(taps[12 * k +: 12]);
    gain = int'(config_entry[15:0]);
    offset = int'(config_entry[31:16]);
    weight = int'(config_entry[47:32]);
    freq = int'(config_entry[48]);
    first = config_entry[49];
    last = config_entry[50];
    tolerance = int'(globals[2:0]);
    threshold = int'(globals[14:3]);
    i = a[0] - a[2];
    q = a[1] - a[3];
    s = a[0] + a[1] + a[2] + a[3];
    saturated = 1'b0;
    for (int k = 0; k < 4; k++) if (a[k] > threshold) saturated = 1'b1;
    sector = sector_of(i, q);
    v = ((gain * s) >> 8) + offset;
    if (v < 1) v = 1;
    e = 0;
    while ((v >> (e + 1)) != 0) e++;
    x = (e <= 8 ? v << (8 - e) : v >> (e - 8)) - 256;
    r = (1 << 17) / (256 + x);
    w = (weight * r) >> e;
    if (w > 8191) w = 8191;
    wi = (i * w) >>> 10;
    wq = (q * w) >>> 10;
    base = first ? '{0, 0, 0, 0, 0, 0, 0, 0} : entries[freq][group][position];
    next = base;
    if (saturated) begin
      next.saturated = 1'b1;
      saturated_count = saturated_count + 1;
    end else if (!base.valid) begin
      next.isum = wi;
      next.qsum = wq;
      next.wsum = w;
      next.reference = sector;
      next.valid = 1'b1;
    end else begin
      d = (sector - base.reference) & 7;
      distance = d < 8 - d ? d : 8 - d;
      if (distance > tolerance) begin
        next.rejects = base.rejects == 7 ? 7 : base.rejects + 1;
        next.rejected = 1'b1;
        rejected_count = rejected_count + 1;
      end else begin
        next.isum = wrap(base.isum + wi, 19);
        next.qsum = wrap(base.qsum + wq, 19);
        next.wsum = (base.wsum + w) & 16'hffff;
      end
    end
    produce = last;
    entries[freq][group][position] = last ? '{0, 0, 0, 0, 0, 0, 0, 0} : next;
    return finalize(next);
  endfunction

  // model one accepted beat
  task automatic model_beat(input logic [191:0] data, input logic [15:0] user, input logic tlast);
    beat_t       beat;
    logic [50:0] config_entry;
    bit          produce;
    int          group;
    case (user[1:0])
      2'd0: begin
        if (!tile_open && shadow_written) begin
          active_table = shadow_table;
          active_global = shadow_global;
          shadow_written = 1'b0;
          swaps = swaps + 1;
        end
        tile_open = !tlast;
        pixel_beats = pixel_beats + 1;
        config_entry = active_table[user[5:2]];
        group = int'(user[12:6]);
        for (int p = 0; p < 4; p++) begin
          beat.data[48 * p +: 48] = subframe(data[48 * p +: 48], config_entry, active_global, group, p, produce);
        end
        if (produce) begin
          beat.user = {6'd0, user[12:6], config_entry[48], 2'd0};
          beat.last = tlast;
          expected.push_back(beat);
          accept_cycles.push_back(cycle);
          fused_beats = fused_beats + 1;
        end
      end
      2'd1: begin
        config_beats = config_beats + 1;
        if (data[4] == 1'b0) begin
          shadow_table[data[3:0]] = data[66:16];
          shadow_written = 1'b1;
        end else if (data[4:0] == 5'd16) begin
          shadow_global = {data[43:32], data[18:16]};
          shadow_written = 1'b1;
        end else if (data[4:0] == 5'd17) begin
          gates_open = data[16];
        end
      end
      2'd2: begin
        beat.data = '0;
        beat.data[31:0] = 32'(pixel_beats);
        beat.data[63:32] = 32'(fused_beats);
        beat.data[79:64] = rejected_count > 65535 ? 16'hffff : 16'(rejected_count);
        beat.data[95:80] = saturated_count > 65535 ? 16'hffff : 16'(saturated_count);
        beat.data[103:96] = 8'(config_beats);
        beat.user = 16'd1;
        beat.last = 1'b0;
        expected.push_back(beat);
        accept_cycles.push_back(cycle);
        beat.data = '0;
        beat.data[2:0] = active_global[2:0];
        beat.data[15:4] = active_global[14:3];
        beat.data[16] = shadow_written;
        beat.data[31:24] = 8'(swaps);
        beat.data[33] = bist_done;
        beat.data[34] = bist_passed;
        beat.data[35] = gates_open;
        beat.data[36] = open_expected.size() != 0 ? open_expected.pop_front() : 1'b0;
        beat.last = 1'b1;
        expected.push_back(beat);
        accept_cycles.push_back(-1);
      end
      default: begin
      end
    endcase
  endtask

  // stimulus
  typedef struct {
    logic [191:0] data;
    logic [15:0]  user;
    logic         last;
  } stimulus_t;

  stimulus_t source [$];
  int        source_valid_percent = 100;
  int        sink_ready_percent = 100;
  longint    first_accept;
  longint    last_accept;
  longint    accepted_count;
  int        latency_min;
  int        latency_max;
  longint    offered_edge;
  bit        offered;

  function automatic stimulus_t config_beat(input int address, input int gain, input int offset,
                                            input int weight, input bit freq, input bit first, input bit last);
    stimulus_t beat;
    beat.data = '0;
    beat.data[4:0] = 5'(address);
    beat.data[31:16] = 16'(gain);
    beat.data[47:32] = 16'(offset);
    beat.data[63:48] = 16'(weight);
    beat.data[64] = freq;
    beat.data[65] = first;
    beat.data[66] = last;
    beat.user = 16'd1;
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic stimulus_t globals_beat(input int tolerance, input int threshold);
    stimulus_t beat;
    beat.data = '0;
    beat.data[4:0] = 5'd16;
    beat.data[18:16] = 3'(tolerance);
    beat.data[43:32] = 12'(threshold);
    beat.user = 16'd1;
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic stimulus_t pixel_beat(input int index, input int group, input bit last);
    stimulus_t beat;
    for (int k = 0; k < 16; k++) beat.data[12 * k +: 12] = 12'($urandom_range(0, 4095));
    beat.user = {3'd0, 7'(group), 4'(index), 2'd0};
    beat.last = last;
    return beat;
  endfunction

  function automatic stimulus_t control_beat(input bit open);
    stimulus_t beat;
    beat.data = '0;
    beat.data[4:0] = 5'd17;
    beat.data[16] = open;
    beat.user = 16'd1;
    beat.last = 1'b0;
    return beat;
  endfunction

  function automatic stimulus_t status_beat();
    stimulus_t beat;
    beat.data = '0;
    beat.user = 16'd2;
    beat.last = 1'b0;
    return beat;
  endfunction

  // drive the source and the sink between edges
  always @(negedge clk) begin
    if (!s_axis_tvalid && source.size() != 0 && $urandom_range(1, 100) <= source_valid_percent) begin
      s_axis_tdata <= source[0].data;
      s_axis_tuser <= source[0].user;
      s_axis_tlast <= source[0].last;
      s_axis_tvalid <= 1'b1;
    end
    m_axis_tready <= $urandom_range(1, 100) <= sink_ready_percent;
  end

  // check both streams at each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      model_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      void'(source.pop_front());
      s_axis_tvalid <= 1'b0;
      if (accepted_count == 0) first_accept = cycle;
      last_accept = cycle;
      accepted_count = accepted_count + 1;
    end
    if (rst_n && m_axis_tvalid && !offered) begin
      offered = 1'b1;
      offered_edge = cycle;
    end
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      beat_t  want;
      longint accepted_at;
      int     latency;
      offered = 1'b0;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected output beat, tuser %h", m_axis_tuser);
        errors = errors + 1;
      end else begin
        want = expected.pop_front();
        accepted_at = accept_cycles.pop_front();
        if (m_axis_tdata !== want.data || m_axis_tuser !== want.user || m_axis_tlast !== want.last) begin
          if (errors < 10) begin
            $display("ERROR: output beat mismatch at cycle %0d", cycle);
            $display("  got  tuser %h tlast %b tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
            $display("  want tuser %h tlast %b tdata %h", want.user, want.last, want.data);
          end
          errors = errors + 1;
        end
        if (accepted_at >= 0) begin
          latency = int'(offered_edge - 1 - accepted_at);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
  end

  // no beat may enter while the memory test owns the banks
  bit bist_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dut.stream_quiet && !bist_seen && dut.u_mbist.status_busy) begin
      bist_seen = 1'b1;
      $display("memory test: stream quiet at cycle %0d, %0d beats waiting", cycle, source.size());
      if (tile_open) begin
        $display("ERROR: stream stopped inside a tile");
        errors = errors + 1;
      end
    end
    if (rst_n && dut.banks_busy && s_axis_tready) begin
      $display("ERROR: tready high while the banks are busy");
      errors = errors + 1;
    end
  end

  // reset, init sweep and configuration
  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    for (int f = 0; f < 2; f++)
      for (int g = 0; g < 128; g++)
        for (int p = 0; p < 4; p++) entries[f][g][p] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bist_done = 1'b0;
    bist_passed = 1'b0;
    gates_open = 1'b0;
    open_expected.delete();
    shadow_table = '{default: '0};
    active_table = '{default: '0};
    shadow_global = {12'hfff, 3'd7};
    active_global = {12'hfff, 3'd7};
    shadow_written = 1'b0;
    tile_open = 1'b0;
    swaps = 0;
    pixel_beats = 0;
    fused_beats = 0;
    config_beats = 0;
    rejected_count = 0;
    saturated_count = 0;
    expected.delete();
    accept_cycles.delete();
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((source.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (source.size() != 0 || expected.size() != 0) begin
      $display("ERROR: %0d beats not sent and %0d outputs missing", source.size(), expected.size());
      errors = errors + 1;
    end
  endtask

  task automatic measure_start();
    accepted_count = 0;
    latency_min = 1000;
    latency_max = 0;
  endtask

  task automatic report_rate(input string name, input real limit);
    real per_beat;
    per_beat = real'(last_accept - first_accept) / real'(accepted_count - 1);
    $display("%s: %0d beats, %.3f cycles a beat, latency %0d to %0d cycles", name, accepted_count, per_beat,
             latency_min, latency_max);
    if (per_beat > limit) begin
      $display("ERROR: %s ran at %.3f cycles a beat, limit %.3f", name, per_beat, limit);
      errors = errors + 1;
    end
  endtask

  // TAP instruction and data scan
  task automatic tap_cycle(input bit mode, input bit data);
    tms <= mode;
    tdi <= data;
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic tap_run_bist();
    repeat (5) tap_cycle(1, 0);
    tap_cycle(0, 0);
    // shift MBIST_RUN into the instruction register
    tap_cycle(1, 0);
    tap_cycle(1, 0);
    tap_cycle(0, 0);
    tap_cycle(0, 0);
    for (int k = 0; k < 4; k++) tap_cycle(k == 3, dfu_pkg::IR_MBIST_RUN[k]);
    tap_cycle(1, 0);
    tap_cycle(0, 0);
    // write a one into the request register
    tap_cycle(1, 0);
    tap_cycle(0, 0);
    tap_cycle(0, 0);
    tap_cycle(1, 1);
    tap_cycle(1, 0);
    tap_cycle(0, 0);
  endtask

  int lane_limit;

  initial begin
    int groups;
    cycle = 0;
    errors = 0;
    offered = 1'b0;
    lane_limit = LANES == 2 ? 2 : 1;
    #1 trst_n = 1'b0;
    core_reset();
    repeat (2) @(posedge clk);
    trst_n <= 1'b1;

    // wait out the init sweep
    begin
      int waited = 0;
      while (!s_axis_tready && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      $display("init sweep: tready after %0d cycles", waited);
      // test_mode bypasses the three synchronizer stages
      if (waited < (TEST_MODE ? 125 : 128) || waited >= 400) begin
        $display("ERROR: tready rose after %0d cycles", waited);
        errors = errors + 1;
      end
    end

    // configuration then tile 0 straight away
    $display("tile 0: one subframe a frequency, every beat fused");
    source.push_back(config_beat(0, 256, 16, 256, 0, 1, 1));
    source.push_back(config_beat(1, 128, 40, 512, 1, 1, 1));
    source.push_back(config_beat(2, 300, 9, 200, 0, 1, 0));
    source.push_back(config_beat(3, 200, 30, 300, 0, 0, 0));
    source.push_back(config_beat(4, 100, 1, 100, 0, 0, 1));
    source.push_back(globals_beat(2, 4000));
    wait_drained(200);
    measure_start();
    for (int g = 0; g < 128; g++) source.push_back(pixel_beat(g % 2, g, g == 127));
    wait_drained(1000);
    report_rate("tile 0", real'(lane_limit));
    if (latency_min != 19 || latency_max != 19) begin
      $display("ERROR: latency %0d to %0d, expected 19", latency_min, latency_max);
      errors = errors + 1;
    end

    // status after tile 0
    source.push_back(status_beat());
    wait_drained(100);
    $display("status after tile 0 checked");

    // pixel-major tile of three subframes, new tolerance from the next tile
    $display("tile 1: three subframes on consecutive beats, with configuration between tiles");
    source.push_back(globals_beat(1, 3000));
    measure_start();
    for (int g = 0; g < 128; g++) begin
      source.push_back(pixel_beat(2, g, 0));
      source.push_back(pixel_beat(3, g, 0));
      source.push_back(pixel_beat(4, g, g == 127));
    end
    source.push_back(status_beat());
    wait_drained(2000);
    report_rate("tile 1", real'(lane_limit));

    // back-to-back tiles with status requests inside and random stalls on both sides
    $display("tiles 2 and 3: random valid and ready, status requests inside");
    source_valid_percent = 70;
    sink_ready_percent = 60;
    source.push_back(config_beat(0, 256, 16, 256, 0, 1, 1));
    source.push_back(globals_beat(7, 4095));
    for (int tile = 0; tile < 2; tile++) begin
      for (int g = 0; g < 128; g++) begin
        source.push_back(pixel_beat(g % 3 == 0 ? 1 : 0, g, g == 127));
        if (g % 37 == 5) source.push_back(status_beat());
        if (g % 50 == 7) source.push_back(config_beat(5, g, g, g, 1, 1, 1));
      end
      source.push_back(status_beat());
    end
    wait_drained(8000);

    // stall the sink until ingress stops, then release it
    $display("sink stall: credits stop ingress");
    source_valid_percent = 100;
    sink_ready_percent = 0;
    for (int g = 0; g < 60; g++) source.push_back(pixel_beat(0, g, g == 59));
    repeat (300) @(posedge clk);
    $display("sink stall: %0d beats left at the source, %0d outputs held", source.size(), expected.size());
    // the FIFO, its head register and both registers of the output slice
    if (expected.size() != FIFO_DEPTH + 3) begin
      $display("ERROR: %0d outputs held with the sink stalled, FIFO holds %0d", expected.size(), FIFO_DEPTH);
      errors = errors + 1;
    end
    sink_ready_percent = 100;
    wait_drained(2000);

    // memory test between tiles
    $display("memory test: request through the TAP during a tile");
    source_valid_percent = 100;
    for (int tile = 0; tile < 4; tile++) begin
      for (int g = 0; g < 128; g++) begin
        source.push_back(pixel_beat(2, g, 0));
        source.push_back(pixel_beat(3, g, 0));
        source.push_back(pixel_beat(4, g, g == 127));
      end
    end
    source.push_back(status_beat());
    repeat (30) @(posedge clk);
    $display("memory test: request starts at cycle %0d, %0d beats waiting", cycle, source.size());
    tap_run_bist();
    $display("memory test: request written at cycle %0d, %0d beats waiting", cycle, source.size());
    bist_done = 1'b1;
    bist_passed = 1'b1;
    wait_drained(20000);
    if (!bist_seen) begin
      $display("ERROR: the memory test never took the banks");
      errors = errors + 1;
    end

    // forced-open gates: the monitor sees every gate open while the sink is ready
    $display("gates forced open: status bits 35 and 36");
    sink_ready_percent = 100;
    source.push_back(control_beat(1'b1));
    source.push_back(globals_beat(7, 4095));
    wait_drained(200);
    open_expected.push_back(1'b0);
    source.push_back(status_beat());
    for (int g = 0; g < 128; g++) begin
      source.push_back(pixel_beat(2, g, 0));
      source.push_back(pixel_beat(3, g, 0));
      source.push_back(pixel_beat(4, g, g == 127));
    end
    open_expected.push_back(1'b1);
    source.push_back(status_beat());
    wait_drained(2000);

    // forcing changes no output, and backpressure closes the output register's gate
    $display("gates forced open: random backpressure");
    sink_ready_percent = 50;
    for (int g = 0; g < 128; g++) source.push_back(pixel_beat(g % 3 == 0 ? 1 : 0, g, g == 127));
    open_expected.push_back(1'b0);
    source.push_back(status_beat());
    wait_drained(4000);
    sink_ready_percent = 100;
    source.push_back(control_beat(1'b0));
    wait_drained(200);
    source.push_back(status_beat());
    wait_drained(200);

    // reset in mid-traffic
    $display("core reset in mid-traffic");
    for (int g = 0; g < 40; g++) source.push_back(pixel_beat(0, g, 0));
    repeat (25) @(posedge clk);
    core_reset();
    source.delete();
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    repeat (200) @(posedge clk);
    if (m_axis_tvalid) begin
      $display("ERROR: output still valid after reset");
      errors = errors + 1;
    end
    source.push_back(config_beat(0, 256, 16, 256, 0, 1, 1));
    for (int g = 0; g < 8; g++) source.push_back(pixel_beat(0, g, g == 7));
    source.push_back(status_beat());
    wait_drained(500);

    if (errors == 0) begin
      $display("control_tb LANES=%0d TEST_MODE=%0d: PASS", LANES, TEST_MODE);
    end else begin
      $display("control_tb LANES=%0d TEST_MODE=%0d: FAIL, %0d errors", LANES, TEST_MODE, errors);
      $error("control_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("control_tb: FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

// Input ready through output bursts

module ready_watch_tb;
  dfu_tb bench ();

  int output_beats = 0;
  int burst_beats = 0;
  int longest_burst = 0;
  int drops = 0;
  int burst_drops = 0;
  bit accepting = 1'b0;
  int first_drop_cycle = -1;
  int cycle = 0;
  bit packed_source = 1'b0;

  // Offer every beat back to back, so that each frequency's 128 output beats leave in one burst
  always @(posedge bench.clk) begin
    if (bench.streaming_run && !packed_source) begin
      foreach (bench.source_queue[i]) bench.source_queue[i].beat[223:216] = '0;
      bench.source_idle = 0;
      packed_source = 1'b1;
      $display("ready watch: source gaps removed from %0d queued beats at cycle %0d", bench.source_queue.size(), cycle);
    end
  end

  // Count output beats in bursts, where gaps follow the source's own gaps, and input ready lows
  always @(posedge bench.clk) begin
    cycle++;
    if (!bench.rst_n) begin
      burst_beats = 0;
    end else begin
      if (bench.m_axis_tvalid && bench.m_axis_tready) begin
        output_beats++;
        burst_beats++;
        if (burst_beats > longest_burst) longest_burst = burst_beats;
      end else if (!bench.m_axis_tvalid) begin
        burst_beats = 0;
      end
      // The init sweep holds s_axis_tready low until the first beat is taken
      if (bench.s_axis_tvalid && bench.s_axis_tready) accepting = 1'b1;
      if (accepting && bench.s_axis_tvalid && !bench.s_axis_tready) begin
        drops++;
        if (burst_beats > 0) burst_drops++;
        if (first_drop_cycle < 0) first_drop_cycle = cycle;
      end
    end
  end

  final begin
    $display("ready watch: %0d output beats, longest burst %0d beats", output_beats, longest_burst);
    $display("ready watch: s_axis_tready low with s_axis_tvalid high after the first beat in %0d cycles, %0d in bursts (first at cycle %0d)",
             drops, burst_drops, first_drop_cycle);
    if (longest_burst >= 128 && drops == 0) $display("ready watch: PASS");
    else $display("ready watch: FAIL");
  end
endmodule

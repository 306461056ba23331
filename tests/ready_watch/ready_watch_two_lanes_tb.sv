// Input ready cadence through output bursts at two lanes

module ready_watch_two_lanes_tb;
  dfu_tb bench ();

  int output_beats = 0;
  int burst_beats = 0;
  int longest_burst = 0;
  int quiet_cycles = 0;
  int transfers = 0;
  int extra_lows = 0;
  int missed_lows = 0;
  int longest_low = 0;
  int low_run = 0;
  int first_extra_cycle = -1;
  int first_missed_cycle = -1;
  bit accepting = 1'b0;
  bit previous_offer = 1'b0;
  bit previous_transfer = 1'b0;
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

  // Output beats leave every second cycle at most, so a burst ends after two cycles without one.
  // With the source always valid, tready must be low in exactly the cycle after each transfer.
  always @(posedge bench.clk) begin
    cycle++;
    if (!bench.rst_n) begin
      burst_beats = 0;
      quiet_cycles = 0;
      previous_offer = 1'b0;
      previous_transfer = 1'b0;
      low_run = 0;
    end else begin
      if (bench.m_axis_tvalid && bench.m_axis_tready) begin
        output_beats++;
        burst_beats++;
        quiet_cycles = 0;
        if (burst_beats > longest_burst) longest_burst = burst_beats;
      end else if (!bench.m_axis_tvalid) begin
        quiet_cycles++;
        if (quiet_cycles >= 2) burst_beats = 0;
      end

      // classify each offered cycle after the first transfer
      if (accepting && bench.s_axis_tvalid && previous_offer) begin
        if (previous_transfer && bench.s_axis_tready) begin
          missed_lows++;
          if (first_missed_cycle < 0) first_missed_cycle = cycle;
        end
        if (!previous_transfer && !bench.s_axis_tready) begin
          extra_lows++;
          if (first_extra_cycle < 0) first_extra_cycle = cycle;
        end
      end
      if (accepting && bench.s_axis_tvalid && !bench.s_axis_tready) begin
        low_run++;
        if (low_run > longest_low) longest_low = low_run;
      end else begin
        low_run = 0;
      end

      // The init sweep holds s_axis_tready low until the first beat is taken
      if (bench.s_axis_tvalid && bench.s_axis_tready) begin
        accepting = 1'b1;
        transfers++;
      end
      previous_offer = bench.s_axis_tvalid;
      previous_transfer = bench.s_axis_tvalid && bench.s_axis_tready;
    end
  end

  final begin
    $display("ready watch: %0d output beats, longest burst %0d beats", output_beats, longest_burst);
    $display("ready watch: %0d transfers; s_axis_tready low in %0d offered cycles after no transfer (first at cycle %0d)",
             transfers, extra_lows, first_extra_cycle);
    $display("ready watch: s_axis_tready high in %0d cycles right after a transfer (first at cycle %0d); longest low run %0d cycles",
             missed_lows, first_missed_cycle, longest_low);
    if (longest_burst >= 128 && transfers > 0 && extra_lows == 0 && missed_lows == 0) $display("ready watch: PASS");
    else $display("ready watch: FAIL");
  end
endmodule

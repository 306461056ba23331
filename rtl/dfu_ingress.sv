// Stream ingress and configuration parser

module dfu_ingress #(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = dfu_pkg::fifo_depth(LANES),
  localparam int PPL = dfu_pkg::POSITIONS / LANES,
  localparam int SLOT_W = $clog2(PPL > 1 ? PPL : 2)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,

  // input stream
  input  logic [191:0]           s_axis_tdata,
  input  logic [15:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // output FIFO credit, one per beat that leaves the FIFO
  input  logic                   credit_return,

  // memory test handshake
  input  logic                   stream_hold,
  input  logic                   banks_busy,
  output logic                   stream_quiet,

  // lane input register, beat fields shared by every lane
  output logic                   lane_valid,
  output logic [SLOT_W-1:0]      lane_slot,
  output logic [6:0]             lane_group,
  output logic [LANES-1:0][47:0] lane_taps,
  output logic [15:0]            lane_gain,
  output logic [15:0]            lane_offset,
  output logic [15:0]            lane_weight,
  output logic                   lane_freq,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [2:0]             lane_tolerance,
  output logic [11:0]            lane_threshold,

  // beat sideband at the decode register
  output logic                   beat_pixel,
  output logic                   beat_config,
  output logic                   beat_status,
  output logic [23:0]            beat_payload,

  // clock gate control and the enables of this unit's gates
  output logic                   gates_open,
  output logic [3:0]             gate_enables
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);
  localparam int DRAIN = PPL + dfu_pkg::LANE_LATENCY;
  localparam int DRAIN_W = $clog2(DRAIN + 1);

  // input register
  logic [191:0] in_data;
  logic [15:0]  in_user;
  logic         in_valid;
  logic         in_tlast;
  logic         in_ready;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_valid <= s_axis_tvalid;
    in_tlast <= s_axis_tlast;
  end

  // Keep the tready that was offered, so a transfer is known one cycle later
  // without any logic on the stream inputs.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= s_axis_tready;
    end
  end

  // decode
  logic accepted;
  logic is_pixel;
  logic is_config;
  logic is_status;

  assign accepted = in_valid && in_ready;
  assign is_pixel = accepted && in_user[1:0] == dfu_pkg::BEAT_PIXEL;
  assign is_config = accepted && in_user[1:0] == dfu_pkg::BEAT_CONFIG;
  assign is_status = accepted && in_user[1:0] == dfu_pkg::BEAT_STATUS_REQ;

  // tile boundary
  logic tile_open;
  logic tile_open_next;

  assign tile_open_next = is_pixel ? !in_tlast : tile_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
    end else begin
      tile_open <= tile_open_next;
    end
  end

  // table lookup
  logic        shadow_written;
  logic [7:0]  swap_count;
  logic        swap;
  logic [15:0] entry_gain;
  logic [15:0] entry_offset;
  logic [15:0] entry_weight;
  logic        entry_freq;
  logic        entry_first;
  logic        entry_last;
  logic [2:0]  tolerance;
  logic [11:0] threshold;

  assign swap = is_pixel && !tile_open && shadow_written;

  dfu_config_table u_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write          (is_config),
    .write_address  (in_data[4:0]),
    .write_entry    (in_data[66:16]),
    .write_global   ({in_data[43:32], in_data[18:16]}),
    .write_control  (in_data[16]),
    .swap           (swap),
    .lookup_index   (in_user[5:2]),
    .entry_gain     (entry_gain),
    .entry_offset   (entry_offset),
    .entry_weight   (entry_weight),
    .entry_freq     (entry_freq),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .tolerance      (tolerance),
    .threshold      (threshold),
    .shadow_written (shadow_written),
    .swap_count     (swap_count),
    .gates_open     (gates_open),
    .gate_enables   (gate_enables[3:2])
  );

  // decode register, beat kind
  logic dec_pixel;
  logic dec_config;
  logic dec_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_pixel <= 1'b0;
      dec_config <= 1'b0;
      dec_status <= 1'b0;
    end else begin
      dec_pixel <= is_pixel;
      dec_config <= is_config;
      dec_status <= is_status;
    end
  end

  // decode register, beat fields
  logic         dec_load;
  logic         dec_clk;
  logic [191:0] dec_taps;
  logic [6:0]   dec_group;
  logic         dec_tlast;
  logic [15:0]  dec_gain;
  logic [15:0]  dec_offset;
  logic [15:0]  dec_weight;
  logic         dec_freq;
  logic         dec_first;
  logic         dec_last;
  logic [2:0]   dec_tolerance;
  logic [11:0]  dec_threshold;
  logic         dec_shadow_written;
  logic [7:0]   dec_swap_count;

  assign dec_load = is_pixel || is_status;

  dfu_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_load),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (dec_clk),
    .gate_enable (gate_enables[0])
  );

  always_ff @(posedge dec_clk) begin
    if (dec_load) begin
      dec_taps <= in_data;
      dec_group <= in_user[12:6];
      dec_tlast <= in_tlast;
      dec_gain <= entry_gain;
      dec_offset <= entry_offset;
      dec_weight <= entry_weight;
      dec_freq <= entry_freq;
      dec_first <= entry_first;
      dec_last <= entry_last;
      dec_tolerance <= tolerance;
      dec_threshold <= threshold;
      dec_shadow_written <= shadow_written;
      dec_swap_count <= swap_count;
    end
  end

  logic unused_user;

  assign unused_user = ^in_user[15:13];

  // sideband fields for egress
  assign beat_pixel = dec_pixel;
  assign beat_config = dec_config;
  assign beat_status = dec_status;
  assign beat_payload = dec_status ? {dec_swap_count, dec_shadow_written, dec_threshold, dec_tolerance}
                                   : {14'd0, dec_tlast, dec_last, dec_freq, dec_group};

  // lane split
  logic              lane_load;
  logic [SLOT_W-1:0] split_slot;

  if (PPL > 1) begin : g_split
    logic [SLOT_W-1:0] slot_count;
    logic              split_busy;

    // walk the remaining slots of a pixel beat, one a cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_count <= '0;
        split_busy <= 1'b0;
      end else if (dec_pixel) begin
        slot_count <= SLOT_W'(1);
        split_busy <= 1'b1;
      end else if (split_busy) begin
        slot_count <= slot_count + SLOT_W'(1);
        split_busy <= slot_count != SLOT_W'(PPL - 1);
      end
    end

    assign lane_load = dec_pixel || split_busy;
    assign split_slot = dec_pixel ? '0 : slot_count;
  end else begin : g_no_split
    assign lane_load = dec_pixel;
    assign split_slot = '0;
  end

  // lane input register
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_load;
    end
  end

  logic lane_clk;

  dfu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (lane_clk),
    .gate_enable (gate_enables[1])
  );

  always_ff @(posedge lane_clk) begin
    if (lane_load) begin
      lane_slot <= split_slot;
    end
    if (dec_pixel) begin
      lane_group <= dec_group;
      lane_gain <= dec_gain;
      lane_offset <= dec_offset;
      lane_weight <= dec_weight;
      lane_freq <= dec_freq;
      lane_first <= dec_first;
      lane_last <= dec_last;
      lane_tolerance <= dec_tolerance;
      lane_threshold <= dec_threshold;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_taps
    always_ff @(posedge lane_clk) begin
      if (lane_load) begin
        lane_taps[lane] <= dec_taps[48 * (lane * PPL + int'(split_slot)) +: 48];
      end
    end
  end

  // output FIFO credits
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_base;
  logic                produce;
  logic                giveback;
  logic                closing;
  logic                open;
  logic                grant;

  // Every cycle with tready high reserves one credit, because the beat type is
  // not known until decode. A status packet is stored as one FIFO entry, so one
  // credit covers the worst case. The reservation is given back at decode when
  // no beat came or the beat makes no output.
  assign produce = is_status || (is_pixel && entry_last);
  assign giveback = in_ready && !produce;
  assign credits_base = credits + CREDIT_W'(giveback) + CREDIT_W'(credit_return);

  // While the memory test waits, tready also falls after every high cycle with
  // four lanes, so each beat is decoded before the next one can be taken and
  // the stream stops right after the beat that closes the tile.
  assign closing = stream_hold && !tile_open_next;
  assign open = !banks_busy && !closing && ((PPL == 1 && !stream_hold) || !s_axis_tready);
  assign grant = !rst_early && open && credits_base != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credits <= credits_base - CREDIT_W'(grant);
    end
  end

  // tready
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= grant;
    end
  end

  // drain for the memory test
  logic [DRAIN_W-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (is_pixel) begin
      drain <= DRAIN_W'(DRAIN);
    end else if (drain != '0) begin
      drain <= drain - DRAIN_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_quiet <= 1'b0;
    end else begin
      stream_quiet <= stream_hold && !tile_open && !s_axis_tready && !in_ready && drain == '0;
    end
  end

endmodule

// Beat assembly, status counters and output stream

module dfu_egress #(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = dfu_pkg::fifo_depth(LANES),
  localparam int UNIT_GATES = 4 + 4 * LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,

  // clock gate control, and the enables of the gates in ingress and the lanes
  input  logic                   gates_open,
  input  logic [UNIT_GATES-1:0]  unit_gate_enables,

  // beat sideband, in step with slot 0 of the beat at the lane outputs
  input  logic                   beat_pixel,
  input  logic                   beat_config,
  input  logic                   beat_status,
  input  logic [23:0]            beat_payload,

  // lane outputs
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][47:0] lane_out_pixel,
  input  logic [LANES-1:0]       lane_out_rejected,
  input  logic [LANES-1:0]       lane_out_saturated,

  // memory test state
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic                   mbist_passed,
  input  logic [7:0]             mbist_fail_mask,

  // output stream
  output logic [191:0]           m_axis_tdata,
  output logic [15:0]            m_axis_tuser,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  output logic                   credit_return
);

  localparam int PPL = dfu_pkg::POSITIONS / LANES;
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int EGRESS_GATES = (PPL == 2) ? 1 : 2;
  localparam int FIFO_GATES = (FIFO_DEPTH + 4) / 5;

  // fused beat at the lane outputs
  logic beat_fused;

  assign beat_fused = beat_pixel && beat_payload[8];

  // sideband one cycle on, where the beat is assembled
  logic        late_pixel;
  logic        late_config;
  logic        late_status;
  logic        late_fused;
  logic [23:0] late_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_pixel <= 1'b0;
      late_config <= 1'b0;
      late_status <= 1'b0;
    end else begin
      late_pixel <= beat_pixel;
      late_config <= beat_config;
      late_status <= beat_status;
    end
  end

  always_ff @(posedge clk) begin
    late_payload <= beat_payload;
  end

  assign late_fused = late_pixel && late_payload[8];

  // counters for the status packet
  logic [31:0]        pixel_count;
  logic [31:0]        fused_count;
  logic [15:0]        rejected_count;
  logic [15:0]        saturated_count;
  logic [7:0]         config_count;
  logic [COUNT_W-1:0] rejected_step;
  logic [COUNT_W-1:0] saturated_step;
  logic [16:0]        rejected_sum;
  logic [16:0]        saturated_sum;

  always_comb begin
    rejected_step = '0;
    saturated_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rejected_step += COUNT_W'(lane_out_valid[lane] && lane_out_rejected[lane]);
      saturated_step += COUNT_W'(lane_out_valid[lane] && lane_out_saturated[lane]);
    end
  end

  assign rejected_sum = {1'b0, rejected_count} + 17'(rejected_step);
  assign saturated_sum = {1'b0, saturated_count} + 17'(saturated_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_count <= '0;
      fused_count <= '0;
      config_count <= '0;
      rejected_count <= '0;
      saturated_count <= '0;
    end else begin
      if (late_pixel) begin
        pixel_count <= pixel_count + 32'd1;
      end
      if (late_fused) begin
        fused_count <= fused_count + 32'd1;
      end
      if (late_config) begin
        config_count <= config_count + 8'd1;
      end
      rejected_count <= rejected_sum[16] ? 16'hffff : rejected_sum[15:0];
      saturated_count <= saturated_sum[16] ? 16'hffff : saturated_sum[15:0];
    end
  end

  // open-gate monitor
  // Every enable is judged one cycle late, because the output register's enable is
  // rebuilt from the slice state rather than taken from m_axis_tready.
  logic [EGRESS_GATES-1:0] egress_gate_enables;
  logic [FIFO_GATES:0]     fifo_gate_enables;
  logic                    output_gate_was_open;
  logic                    enables_were_high;
  logic                    cycle_open;
  logic                    window_open;
  logic                    gates_were_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      enables_were_high <= 1'b1;
    end else begin
      enables_were_high <= &{unit_gate_enables, egress_gate_enables, fifo_gate_enables};
    end
  end

  assign cycle_open = enables_were_high && output_gate_was_open;

  // restart the window at each status packet
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b1;
    end else begin
      window_open <= late_status || (window_open && cycle_open);
    end
  end

  assign gates_were_open = window_open && cycle_open;

  // status packet, both beats in one entry
  logic [103:0] status_first;
  logic [47:0]  status_second;
  logic [191:0] status_word;

  assign status_first = {config_count, saturated_count, rejected_count, fused_count, pixel_count};
  assign status_second = {mbist_fail_mask, 3'd0, gates_were_open, gates_open,
                          mbist_passed, mbist_done, mbist_busy,
                          late_payload[23:16], 7'd0, late_payload[15], late_payload[14:3], 1'b0,
                          late_payload[2:0]};
  assign status_word = {40'd0, status_second, status_first};

  // beat assembly register, pixel positions
  logic [3:0][47:0] assembly_data;

  if (PPL == 2) begin : g_pair
    // Slot 0 of each lane arrives one cycle ahead of slot 1.
    logic load_first;
    logic load_second;
    logic assembly_clk;

    assign load_first = beat_fused || late_status;
    assign load_second = late_fused || late_status;

    dfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second),
      .force_open  (gates_open),
      .scan_en     (scan_en),
      .gated_clk   (assembly_clk),
      .gate_enable (egress_gate_enables[0])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge assembly_clk) begin
        if (load_first) begin
          assembly_data[2 * lane] <= late_status ? status_word[96 * lane +: 48] : lane_out_pixel[lane];
        end
        if (load_second) begin
          assembly_data[2 * lane + 1] <= late_status ? status_word[96 * lane + 48 +: 48] : lane_out_pixel[lane];
        end
      end
    end
  end else begin : g_single
    // Every position arrives at once, one cycle earlier than with two lanes,
    // so it waits here for a cycle to keep the latency the same.
    logic [3:0][47:0] collect_data;
    logic             collect_clk;
    logic             load_assembly;
    logic             assembly_clk;

    dfu_clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (beat_fused),
      .force_open  (gates_open),
      .scan_en     (scan_en),
      .gated_clk   (collect_clk),
      .gate_enable (egress_gate_enables[0])
    );

    always_ff @(posedge collect_clk) begin
      if (beat_fused) begin
        collect_data <= lane_out_pixel;
      end
    end

    assign load_assembly = late_fused || late_status;

    dfu_clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (load_assembly),
      .force_open  (gates_open),
      .scan_en     (scan_en),
      .gated_clk   (assembly_clk),
      .gate_enable (egress_gate_enables[EGRESS_GATES-1])
    );

    always_ff @(posedge assembly_clk) begin
      if (load_assembly) begin
        assembly_data <= late_status ? status_word : collect_data;
      end
    end
  end

  // beat assembly register, beat fields
  logic       assembly_push;
  logic       assembly_status;
  logic       assembly_tlast;
  logic       assembly_freq;
  logic [6:0] assembly_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_push <= 1'b0;
      assembly_status <= 1'b0;
      assembly_tlast <= 1'b0;
      assembly_freq <= 1'b0;
      assembly_group <= '0;
    end else begin
      assembly_push <= late_fused || late_status;
      assembly_status <= late_status;
      if (late_fused) begin
        assembly_tlast <= late_payload[9];
        assembly_freq <= late_payload[7];
        assembly_group <= late_payload[6:0];
      end
    end
  end

  dfu_output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk                  (clk),
    .rst                  (rst),
    .rst_early            (rst_early),
    .scan_en              (scan_en),
    .gates_open           (gates_open),
    .push                 (assembly_push),
    .push_status          (assembly_status),
    .push_tlast           (assembly_tlast),
    .push_freq            (assembly_freq),
    .push_group           (assembly_group),
    .push_data            (assembly_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tready        (m_axis_tready),
    .credit_return        (credit_return),
    .gate_enables         (fifo_gate_enables),
    .output_gate_was_open (output_gate_was_open)
  );

endmodule

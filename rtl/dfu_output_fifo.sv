// Output FIFO and output slice

module dfu_output_fifo #(
  parameter int DEPTH = 12,
  localparam int ENTRIES_PER_GATE = 5,
  localparam int GATES = (DEPTH + ENTRIES_PER_GATE - 1) / ENTRIES_PER_GATE
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,
  input  logic                 gates_open,

  // entry from the beat assembly register
  input  logic                 push,
  input  logic                 push_status,
  input  logic                 push_tlast,
  input  logic                 push_freq,
  input  logic [6:0]           push_group,
  input  logic [191:0]         push_data,

  // output stream
  output logic [191:0]         m_axis_tdata,
  output logic [15:0]          m_axis_tuser,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,

  // one credit for each entry that leaves
  output logic                 credit_return,

  // enables of the entry gates and the skid gate in this cycle, and whether the
  // output register's gate was enabled in the previous cycle
  output logic [GATES:0]       gate_enables,
  output logic                 output_gate_was_open
);

  localparam int ENTRY_W = 202;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          read_pointer;
  logic [COUNT_W-1:0]            count;
  logic [ENTRY_W-1:0]            push_entry;

  assign push_entry = {push_status, push_tlast, push_freq, push_group, push_data};

  // Write every pushed entry, even one that bypasses to the head register,
  // so the write enables never wait for the slice.
  // One clock gate serves five entries. A gate for each entry stacked twenty gates
  // and their trees over the FIFO, beyond four clock cells in a 10 x 10 um window.
  logic [DEPTH-1:0] load;
  logic [GATES-1:0] group_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_load
    assign load[i] = push && write_pointer == POINTER_W'(i);
  end

  for (genvar g = 0; g < GATES; g++) begin : g_group
    localparam int FIRST = g * ENTRIES_PER_GATE;
    localparam int LAST = (FIRST + ENTRIES_PER_GATE < DEPTH) ? FIRST + ENTRIES_PER_GATE - 1 : DEPTH - 1;

    dfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[LAST:FIRST] != '0),
      .force_open  (gates_open),
      .scan_en     (scan_en),
      .gated_clk   (group_clk[g]),
      .gate_enable (gate_enables[g])
    );
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_W-1:0] entry_value;

    always_ff @(posedge group_clk[i / ENTRIES_PER_GATE]) begin
      if (load[i]) begin
        entry_value <= push_entry;
      end
    end

    assign storage[i] = entry_value;
  end

  // front of the queue, or the pushed entry when the queue is empty
  logic               stored;
  logic [ENTRY_W-1:0] front;
  logic               front_status;
  logic               front_tlast;
  logic               front_freq;
  logic [6:0]         front_group;
  logic [191:0]       front_data;
  logic [ENTRY_W-1:0] stored_front;

  // select the front with a full decode, since DEPTH need not be a power of two
  always_comb begin
    stored_front = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        stored_front = storage[i];
      end
    end
  end

  assign stored = count != '0;
  assign front = stored ? stored_front : push_entry;
  assign {front_status, front_tlast, front_freq, front_group, front_data} = front;

  // The second beat of a status packet waits here while the first is in the head register.
  logic        second_pending;
  logic [47:0] second_data;

  // FIFO head register, which takes a beat while it is empty or the skid register is empty
  logic         head_valid;
  logic [191:0] head_tdata;
  logic [15:0]  head_tuser;
  logic         head_tlast;
  logic         skid_full;
  logic         head_advance;
  logic         pop;

  assign head_advance = !head_valid || !skid_full;
  assign pop = head_advance && !second_pending && (stored || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (head_advance) begin
      head_valid <= second_pending || stored || push;
      second_pending <= !second_pending && (stored || push) && front_status;
    end
  end

  // output beat formats
  logic [191:0] next_tdata;
  logic [15:0]  next_tuser;
  logic         next_tlast;

  always_comb begin
    if (second_pending) begin
      next_tdata = {144'd0, second_data};
      next_tuser = 16'(dfu_pkg::OUT_STATUS);
      next_tlast = 1'b1;
    end else if (front_status) begin
      next_tdata = {88'd0, front_data[103:0]};
      next_tuser = 16'(dfu_pkg::OUT_STATUS);
      next_tlast = 1'b0;
    end else begin
      next_tdata = front_data;
      next_tuser = {6'd0, front_group, front_freq, dfu_pkg::OUT_FUSED};
      next_tlast = front_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      head_tdata <= next_tdata;
      head_tuser <= next_tuser;
      head_tlast <= next_tlast;
      second_data <= front_data[151:104];
    end
  end

  // output slice: output register and skid register
  // m_axis_tready reaches only m_axis_tvalid, skid_full and the output gate's enable.
  // The head register sees the registered skid_full as its ready.
  logic advance;
  logic output_clk;
  logic skid_clk;
  logic unused_output_gate_enable;

  assign advance = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= !advance || skid_full || head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= !advance && (skid_full || head_valid);
    end
  end

  // The slice's gates hold the stream under backpressure, so gates_open never forces them.
  dfu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .force_open  (1'b0),
    .scan_en     (scan_en),
    .gated_clk   (output_clk),
    .gate_enable (unused_output_gate_enable)
  );

  dfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_full),
    .force_open  (1'b0),
    .scan_en     (scan_en),
    .gated_clk   (skid_clk),
    .gate_enable (gate_enables[GATES])
  );

  logic [191:0] skid_tdata;
  logic [15:0]  skid_tuser;
  logic         skid_tlast;

  // sample the head register every cycle the skid register is empty
  always_ff @(posedge skid_clk) begin
    skid_tdata <= head_tdata;
    skid_tuser <= head_tuser;
    skid_tlast <= head_tlast;
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_full ? skid_tdata : head_tdata;
    m_axis_tuser <= skid_full ? skid_tuser : head_tuser;
    m_axis_tlast <= skid_full ? skid_tlast : head_tlast;
  end

  // rebuild the output gate's enable one cycle late from the slice state, so that the
  // monitor adds no load to m_axis_tready
  logic tvalid_before;
  logic skid_full_before;
  logic head_valid_before;
  logic output_gate_missed;

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_before <= 1'b0;
      skid_full_before <= 1'b0;
      head_valid_before <= 1'b0;
    end else begin
      tvalid_before <= m_axis_tvalid;
      skid_full_before <= skid_full;
      head_valid_before <= head_valid;
    end
  end

  // A held beat either fills the skid register or, with nothing behind it, stays valid.
  assign output_gate_missed = tvalid_before
                              && ((skid_full_before || head_valid_before) ? skid_full : m_axis_tvalid);
  assign output_gate_was_open = !output_gate_missed;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + POINTER_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule

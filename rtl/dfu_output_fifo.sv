// Output FIFO and output register

module dfu_output_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_mode,

  // entry from the beat assembly register
  input  logic         push,
  input  logic         push_status,
  input  logic         push_tlast,
  input  logic         push_freq,
  input  logic [6:0]   push_group,
  input  logic [191:0] push_data,

  // output stream
  output logic [191:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // one credit for each entry that leaves
  output logic         credit_return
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

  // Write every pushed entry, even one that bypasses to the output register,
  // so the write enables never wait for m_axis_tready.
  // One clock gate serves five entries. A gate for each entry stacked twenty gates
  // and their trees over the FIFO, beyond four clock cells in a 10 x 10 um window.
  localparam int ENTRIES_PER_GATE = 5;
  localparam int GATES = (DEPTH + ENTRIES_PER_GATE - 1) / ENTRIES_PER_GATE;

  logic [DEPTH-1:0] load;
  logic [GATES-1:0] group_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_load
    assign load[i] = push && write_pointer == POINTER_W'(i);
  end

  for (genvar g = 0; g < GATES; g++) begin : g_group
    localparam int FIRST = g * ENTRIES_PER_GATE;
    localparam int LAST = (FIRST + ENTRIES_PER_GATE < DEPTH) ? FIRST + ENTRIES_PER_GATE - 1 : DEPTH - 1;

    dfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[LAST:FIRST] != '0),
      .test_mode (test_mode),
      .gated_clk (group_clk[g])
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

  // head of the queue, or the pushed entry when the queue is empty
  logic               stored;
  logic [ENTRY_W-1:0] head;
  logic               head_status;
  logic               head_tlast;
  logic               head_freq;
  logic [6:0]         head_group;
  logic [191:0]       head_data;
  logic [ENTRY_W-1:0] stored_head;

  // select the head with a full decode, since DEPTH need not be a power of two
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        stored_head = storage[i];
      end
    end
  end

  assign stored = count != '0;
  assign head = stored ? stored_head : push_entry;
  assign {head_status, head_tlast, head_freq, head_group, head_data} = head;

  // The second beat of a status packet waits here while the first is offered.
  logic        second_pending;
  logic [47:0] second_data;

  // output register advance
  logic advance;
  logic pop;

  assign advance = !m_axis_tvalid || m_axis_tready;
  assign pop = advance && !second_pending && (stored || push);

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= second_pending || stored || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else if (advance) begin
      second_pending <= !second_pending && (stored || push) && head_status;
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
    end else if (head_status) begin
      next_tdata = {88'd0, head_data[103:0]};
      next_tuser = 16'(dfu_pkg::OUT_STATUS);
      next_tlast = 1'b0;
    end else begin
      next_tdata = head_data;
      next_tuser = {6'd0, head_group, head_freq, dfu_pkg::OUT_FUSED};
      next_tlast = head_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= next_tdata;
      m_axis_tuser <= next_tuser;
      m_axis_tlast <= next_tlast;
      second_data <= head_data[151:104];
    end
  end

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

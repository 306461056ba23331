// Subframe table, shadow and active copies

module dfu_config_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration write to the shadow copy
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [50:0] write_entry,
  input  logic [14:0] write_global,
  input  logic        write_control,

  // lookup for the beat at decode
  input  logic        swap,
  input  logic [3:0]  lookup_index,
  output logic [15:0] entry_gain,
  output logic [15:0] entry_offset,
  output logic [15:0] entry_weight,
  output logic        entry_freq,
  output logic        entry_first,
  output logic        entry_last,
  output logic [2:0]  tolerance,
  output logic [11:0] threshold,

  // state for the status packet
  output logic        shadow_written,
  output logic [7:0]  swap_count,

  // control register, outside the shadow and active copies
  output logic        gates_open,

  // enables of the shadow and active gates
  output logic [1:0]  gate_enables
);

  localparam int ENTRY_W = 51;
  localparam int GLOBAL_W = 15;
  localparam logic [GLOBAL_W-1:0] GLOBAL_RESET = {dfu_pkg::SAT_THRESHOLD_RESET, dfu_pkg::TOLERANCE_RESET};

  logic [15:0][ENTRY_W-1:0] shadow_entry;
  logic [15:0][ENTRY_W-1:0] active_entry;
  logic [GLOBAL_W-1:0]      shadow_global;
  logic [GLOBAL_W-1:0]      active_global;

  // decode the address
  logic write_table;
  logic write_globals;
  logic write_gates_open;

  assign write_table = write && write_address[4] == 1'b0;
  assign write_globals = write && write_address == dfu_pkg::CFG_GLOBALS;
  assign write_gates_open = write && write_address == dfu_pkg::CFG_CONTROL;

  // Write the control register directly. It does not mark the shadow written.
  always_ff @(posedge clk) begin
    if (rst) begin
      gates_open <= 1'b0;
    end else if (write_gates_open) begin
      gates_open <= write_control;
    end
  end

  // shadow entries
  // One gate serves the whole shadow table. A gate for each entry put sixteen gates
  // into one 10 x 10 um window, against the limit of four clock cells.
  logic shadow_clk;

  dfu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (write_table || rst),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (shadow_clk),
    .gate_enable (gate_enables[0])
  );

  for (genvar i = 0; i < 16; i++) begin : g_shadow
    logic               load;
    logic [ENTRY_W-1:0] entry_value;

    assign load = write_table && write_address[3:0] == 4'(i);

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        entry_value <= '0;
      end else if (load) begin
        entry_value <= write_entry;
      end
    end

    assign shadow_entry[i] = entry_value;
  end

  // shadow globals
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_global <= GLOBAL_RESET;
    end else if (write_globals) begin
      shadow_global <= write_global;
    end
  end

  // active copy
  logic active_clk;

  dfu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap || rst),
    .force_open  (gates_open),
    .scan_en     (scan_en),
    .gated_clk   (active_clk),
    .gate_enable (gate_enables[1])
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_entry <= '0;
      active_global <= GLOBAL_RESET;
    end else if (swap) begin
      active_entry <= shadow_entry;
      active_global <= shadow_global;
    end
  end

  // swap bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_written <= 1'b0;
      swap_count <= '0;
    end else if (swap) begin
      shadow_written <= 1'b0;
      swap_count <= swap_count + 8'd1;
    end else if (write_table || write_globals) begin
      shadow_written <= 1'b1;
    end
  end

  // The swapping beat reads the shadow copy, which becomes active at the same edge.
  logic [ENTRY_W-1:0]  entry;
  logic [GLOBAL_W-1:0] global_value;

  assign entry = swap ? shadow_entry[lookup_index] : active_entry[lookup_index];
  assign global_value = swap ? shadow_global : active_global;

  assign {entry_last, entry_first, entry_freq, entry_weight, entry_offset, entry_gain} = entry;
  assign {threshold, tolerance} = global_value;

endmodule

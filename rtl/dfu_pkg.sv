// Guillemot-DFU shared definitions

package dfu_pkg;

  // stream beat layout
  localparam int POSITIONS = 4;
  localparam int TAP_W = 12;
  localparam int PIXEL_IN_W = 48;
  localparam int PIXEL_OUT_W = 48;
  localparam int GROUP_W = 7;
  localparam int TABLE_ENTRIES = 16;

  // input beat types, s_axis_tuser[1:0]
  localparam logic [1:0] BEAT_PIXEL = 2'd0;
  localparam logic [1:0] BEAT_CONFIG = 2'd1;
  localparam logic [1:0] BEAT_STATUS_REQ = 2'd2;

  // output beat types, m_axis_tuser[1:0]
  localparam logic [1:0] OUT_FUSED = 2'd0;
  localparam logic [1:0] OUT_STATUS = 2'd1;

  // configuration register addresses, tdata[4:0] of a configuration beat
  localparam logic [4:0] CFG_GLOBALS = 5'd16;
  localparam logic [4:0] CFG_CONTROL = 5'd17;

  // reset values of the global registers
  localparam logic [2:0] TOLERANCE_RESET = 3'd7;
  localparam logic [11:0] SAT_THRESHOLD_RESET = 12'hfff;

  // accumulator entry, bit 63 down
  localparam int SUM_W = 19;
  localparam int WSUM_W = 16;
  localparam int WEIGHT_W = 13;
  localparam int WTERM_W = 16;
  localparam int VAR_W = 23;
  localparam int RECIP_W = 10;

  // pipeline depths in core cycles
  localparam int INGRESS_STAGES = 2;
  localparam int PHASOR_STAGES = 1;
  localparam int VARIANCE_STAGES = 8;
  localparam int ACCUM_STAGES = 2;
  localparam int FINAL_STAGES = 2;

  // lane input register to lane output register
  localparam int LANE_LATENCY = PHASOR_STAGES + VARIANCE_STAGES + ACCUM_STAGES + FINAL_STAGES;

  // output FIFO depth: a credit returns about 20 cycles after its beat is admitted
  function automatic int fifo_depth(input int lanes);
    return (lanes == 2) ? 12 : 20;
  endfunction

  // SRAM banks
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_DATA_W = 64;

  // TAP
  localparam int IR_W = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DF0_0001;
  localparam int MBIST_STATUS_W = 12;

endpackage

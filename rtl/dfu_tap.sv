// JTAG test access port

module dfu_tap
  import dfu_pkg::*;
(
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,

  // memory test request and status
  output logic             bist_request,
  input  logic             core_busy,
  input  logic             core_done,
  input  logic             core_aborted,
  input  logic             core_passed,
  input  logic [BANKS-1:0] core_fail_mask
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'ha,
    PAUSE_IR         = 4'hb,
    RUN_TEST_IDLE    = 4'hc,
    UPDATE_IR        = 4'hd,
    CAPTURE_IR       = 4'he,
    TEST_LOGIC_RESET = 4'hf
  } tap_state_t;

  localparam logic [IR_W-1:0] IR_CAPTURE = 4'b0001;
  localparam int DR_W = 32;

  tap_state_t                state;
  tap_state_t                state_next;
  logic [IR_W-1:0]           ir_shift;
  logic [IR_W-1:0]           instruction;
  logic [DR_W-1:0]           dr_shift;
  logic [2:0]                flags_sync;
  logic                      busy_sync;
  logic                      done_sync;
  logic                      aborted_sync;
  logic [MBIST_STATUS_W-1:0] status_word;

  // follow TMS
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The reset is released without a synchronizer, so the first TCK edge after release
  // already acts. This is safe because TMS high holds Test-Logic-Reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  // update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // bring the core flags into TCK
  dfu_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({core_aborted, core_done, core_busy}),
    .sync_out (flags_sync)
  );

  assign {aborted_sync, done_sync, busy_sync} = flags_sync;

  // qualify the result with done
  assign status_word = {
    done_sync ? core_fail_mask : '0,
    done_sync && core_passed,
    aborted_sync,
    done_sync,
    busy_sync
  };

  // capture and shift the data registers
  // One shift register serves every instruction, its length set by the instruction.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_RUN:    dr_shift <= DR_W'(bist_request);
        IR_MBIST_STATUS: dr_shift <= DR_W'(status_word);
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[DR_W-1:1]};
        IR_MBIST_STATUS: dr_shift[MBIST_STATUS_W-1:0] <= {tdi, dr_shift[MBIST_STATUS_W-1:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // write the memory test request on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_RUN) begin
      bist_request <= dr_shift[0];
    end
  end

  // drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

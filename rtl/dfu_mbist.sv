// Memory test controller

module dfu_mbist
  import dfu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // request from the TAP
  input  logic                                    bist_request_async,

  // ingress handshake
  output logic                                    stream_hold,
  input  logic                                    stream_quiet,
  output logic                                    banks_busy,

  // maintenance port, common to all banks
  output logic                                    maint_sel,
  output logic                                    m_ren,
  output logic [BANK_ADDR_W-1:0]                  m_raddr,
  output logic                                    m_wen,
  output logic [BANK_ADDR_W-1:0]                  m_waddr,
  output logic [BANK_DATA_W-1:0]                  m_wdata,
  input  logic [BANKS-1:0][BANK_DATA_W-1:0]       bank_rdata,

  // status, read by the TAP and the status packet
  output logic                                    status_busy,
  output logic                                    status_done,
  output logic                                    status_passed,
  output logic                                    status_aborted,
  output logic [BANKS-1:0]                        status_fail_mask
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    HOLD,
    MARCH,
    DRAIN
  } state_t;

  localparam logic [BANK_ADDR_W-1:0] LAST_ADDRESS = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // March C- element table, bit e describes element e:
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [7:0] ELEMENT_READS = 8'b0011_1110;
  localparam logic [7:0] ELEMENT_WRITES = 8'b0001_1111;
  localparam logic [7:0] ELEMENT_DOWN = 8'b0001_1000;
  localparam logic [7:0] ELEMENT_READ_ONES = 8'b0001_0100;
  localparam logic [7:0] ELEMENT_WRITE_ONES = 8'b0000_1010;

  state_t                  state;
  state_t                  state_next;
  logic [2:0]              element;
  logic [2:0]              element_next;
  logic [BANK_ADDR_W-1:0]  address;
  logic [BANK_ADDR_W-1:0]  address_next;
  logic [BANK_ADDR_W-1:0]  element_last_address;
  logic                    op_read;
  logic                    op_read_next;
  logic                    op_write;
  logic                    op_write_next;
  logic                    op_value;
  logic                    op_value_next;
  logic                    op_first;
  logic                    check_valid;
  logic                    check_value;
  logic [BANKS-1:0]        fail;
  logic [BANKS-1:0]        mismatch;
  logic                    request_sync;
  logic                    request_prev;
  logic                    start;
  logic                    finish;

  // synchronize the request
  dfu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (bist_request_async),
    .sync_out (request_sync)
  );

  assign start = request_sync && !request_prev && !status_busy;

  // step through the sweep and the march
  assign element_last_address = ELEMENT_DOWN[element] ? '0 : LAST_ADDRESS;

  always_comb begin
    state_next = state;
    element_next = element;
    address_next = address;
    op_read_next = 1'b0;
    op_write_next = 1'b0;
    op_value_next = 1'b0;
    op_first = 1'b0;
    finish = 1'b0;

    unique case (state)
      INIT: begin
        if (address == LAST_ADDRESS) begin
          state_next = (status_busy || start) ? HOLD : IDLE;
        end else begin
          address_next = address + 1'b1;
          op_write_next = 1'b1;
        end
      end

      IDLE: begin
        if (start) begin
          state_next = HOLD;
        end
      end

      HOLD: begin
        if (stream_quiet) begin
          state_next = MARCH;
          element_next = '0;
          address_next = '0;
          op_first = 1'b1;
        end
      end

      MARCH: begin
        if (op_read && ELEMENT_WRITES[element]) begin
          op_write_next = 1'b1;
          op_value_next = ELEMENT_WRITE_ONES[element];
        end else if (address != element_last_address) begin
          address_next = ELEMENT_DOWN[element] ? address - 1'b1 : address + 1'b1;
          op_first = 1'b1;
        end else if (element != LAST_ELEMENT) begin
          element_next = element + 1'b1;
          address_next = ELEMENT_DOWN[element_next] ? LAST_ADDRESS : '0;
          op_first = 1'b1;
        end else begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (!check_valid) begin
          state_next = IDLE;
          finish = 1'b1;
        end
      end

      default: begin
        state_next = INIT;
      end
    endcase

    // open an element at an address with its read, or with its write if it has no read
    if (op_first) begin
      op_read_next = ELEMENT_READS[element_next];
      op_write_next = !ELEMENT_READS[element_next];
      op_value_next = ELEMENT_READS[element_next] ? ELEMENT_READ_ONES[element_next]
                                                  : ELEMENT_WRITE_ONES[element_next];
    end
  end

  // register the next operation
  // Reset already presents the first sweep write (address 0, zero), so the sweep ends
  // 128 cycles after release. Repeating that write during reset is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      element <= '0;
      address <= '0;
      op_read <= 1'b0;
      op_write <= 1'b1;
      op_value <= 1'b0;
      maint_sel <= 1'b1;
    end else begin
      state <= state_next;
      element <= element_next;
      address <= address_next;
      op_read <= op_read_next;
      op_write <= op_write_next;
      op_value <= op_value_next;
      maint_sel <= state_next == INIT || state_next == MARCH || state_next == DRAIN;
    end
  end

  assign m_ren = op_read;
  assign m_wen = op_write;
  assign m_raddr = address;
  assign m_waddr = address;
  assign m_wdata = {BANK_DATA_W{op_value}};
  assign banks_busy = maint_sel;
  assign stream_hold = status_busy;

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      request_prev <= request_prev && request_sync;
    end else begin
      check_valid <= op_read;
      check_value <= op_value;
      request_prev <= request_sync;
    end
  end

  // compare every bank
  // Reduce each word before selecting by the expected value, so the late SRAM data
  // passes only an AND or OR tree and check_value drives eight muxes, not 512 gates.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      mismatch[bank] = check_value ? !(&bank_rdata[bank]) : |bank_rdata[bank];
    end
  end

  // keep the status
  // The mask and passed move only on edges where done moves, and the TAP reads them only
  // while its synchronized done is high. Clearing them at a start is safe because the
  // request comes from MBIST_RUN, and an instruction scan of more than two TCK cycles must
  // follow before the TAP can capture MBIST_STATUS.
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_passed <= 1'b0;
      status_fail_mask <= '0;
      status_aborted <= request_sync && (status_aborted || status_busy);
    end else if (start) begin
      fail <= '0;
      status_busy <= 1'b1;
      status_done <= 1'b0;
      status_passed <= 1'b0;
      status_fail_mask <= '0;
      status_aborted <= 1'b0;
    end else begin
      // lowering the request clears the aborted mark; trst_n lowers it at power-up
      if (!request_sync) begin
        status_aborted <= 1'b0;
      end

      if (check_valid) begin
        fail <= fail | mismatch;
      end

      if (finish) begin
        status_busy <= 1'b0;
        status_done <= 1'b1;
        status_passed <= fail == '0;
        status_fail_mask <= fail;
      end
    end
  end

endmodule

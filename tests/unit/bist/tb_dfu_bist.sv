// Memory test and TAP unit testbench

module tb_dfu_bist;
  import dfu_pkg::*;

  localparam time TCK_HALF = 10ns;
  localparam int WORDS = 2 ** BANK_ADDR_W;
  localparam int MARCH_OPS = 10 * WORDS;

  // clocks and resets
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always begin
    #444ps clk = 1'b1;
    #445ps clk = 1'b0;
  end

  // design under test
  logic                              bist_request;
  logic                              stream_hold;
  logic                              stream_quiet;
  logic                              banks_busy;
  logic                              maint_sel;
  logic                              m_ren;
  logic [BANK_ADDR_W-1:0]            m_raddr;
  logic                              m_wen;
  logic [BANK_ADDR_W-1:0]            m_waddr;
  logic [BANK_DATA_W-1:0]            m_wdata;
  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_rdata;
  logic                              status_busy;
  logic                              status_done;
  logic                              status_passed;
  logic                              status_aborted;
  logic [BANKS-1:0]                  status_fail_mask;

  dfu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_request   (bist_request),
    .core_busy      (status_busy),
    .core_done      (status_done),
    .core_aborted   (status_aborted),
    .core_passed    (status_passed),
    .core_fail_mask (status_fail_mask)
  );

  dfu_mbist u_mbist (
    .clk                (clk),
    .rst                (rst),
    .bist_request_async (bist_request),
    .stream_hold        (stream_hold),
    .stream_quiet       (stream_quiet),
    .banks_busy         (banks_busy),
    .maint_sel          (maint_sel),
    .m_ren              (m_ren),
    .m_raddr            (m_raddr),
    .m_wen              (m_wen),
    .m_waddr            (m_waddr),
    .m_wdata            (m_wdata),
    .bank_rdata         (bank_rdata),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_passed      (status_passed),
    .status_aborted     (status_aborted),
    .status_fail_mask   (status_fail_mask)
  );

  // banks with a stand-in for the stream
  logic [BANKS-1:0]                  f_ren;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] f_raddr;
  logic [BANKS-1:0]                  f_wen;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] f_waddr;
  logic [BANKS-1:0][BANK_DATA_W-1:0] f_wdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dfu_sram_bank u_bank (
      .clk       (clk),
      .maint_sel (maint_sel),
      .f_ren     (f_ren[b]),
      .f_raddr   (f_raddr[b]),
      .f_wen     (f_wen[b]),
      .f_waddr   (f_waddr[b]),
      .f_wdata   (f_wdata[b]),
      .m_ren     (m_ren),
      .m_raddr   (m_raddr),
      .m_wen     (m_wen),
      .m_waddr   (m_waddr),
      .m_wdata   (m_wdata),
      .rdata     (bank_rdata[b])
    );
  end

  // results
  int checks_failed = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_start_failures = 0;
  string test_name = "power-on";

  function automatic void fail_check(input string message);
    checks_failed++;
    $display("FAIL [%s] at %0t: %s", test_name, $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail_check($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  function automatic void begin_test(input string name);
    test_name = name;
    test_start_failures = checks_failed;
    $display("TEST %s", name);
  endfunction

  function automatic void end_test();
    if (checks_failed == test_start_failures) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d checks)", test_name, checks_failed - test_start_failures);
    end
  endfunction

  // stream stand-in: writes junk until the memory test holds it, then goes quiet
  bit traffic_enable = 1'b0;
  int quiet_delay = 12;
  int hold_cycles = 0;

  always @(posedge clk) begin
    if (rst || !stream_hold) begin
      stream_quiet <= 1'b0;
      hold_cycles = 0;
    end else if (hold_cycles >= quiet_delay) begin
      stream_quiet <= 1'b1;
    end else begin
      hold_cycles++;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      f_ren[b] <= 1'b0;
      f_wen[b] <= 1'b0;
      f_raddr[b] <= 7'($urandom);
      f_waddr[b] <= 7'($urandom);
      f_wdata[b] <= {$urandom, $urandom} | 64'h1;
      if (traffic_enable && !rst && !banks_busy && !stream_quiet) begin
        f_ren[b] <= 1'($urandom);
        f_wen[b] <= 1'($urandom);
      end
    end
  end

  // count the words of a bank that are not zero
  function automatic int bank_nonzero(input int bank);
    int count;
    logic [BANK_DATA_W-1:0] word;
    count = 0;
    for (int a = 0; a < WORDS; a++) begin
      case (bank)
        0: word = g_bank[0].u_bank.u_macro.mem[a];
        1: word = g_bank[1].u_bank.u_macro.mem[a];
        2: word = g_bank[2].u_bank.u_macro.mem[a];
        3: word = g_bank[3].u_bank.u_macro.mem[a];
        4: word = g_bank[4].u_bank.u_macro.mem[a];
        5: word = g_bank[5].u_bank.u_macro.mem[a];
        6: word = g_bank[6].u_bank.u_macro.mem[a];
        default: word = g_bank[7].u_bank.u_macro.mem[a];
      endcase
      if (word !== '0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int banks_nonzero();
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      count += bank_nonzero(b);
    end
    return count;
  endfunction

  // reference sequence of maintenance operations
  typedef struct packed {
    logic                   read;
    logic [BANK_ADDR_W-1:0] address;
    logic                   value;
  } operation_t;

  operation_t expected_ops[$];
  int init_remaining = 0;
  int cycle = 0;
  int init_busy_cycles = 0;
  bit init_measured = 1'b0;
  int hold_rise_cycle = 0;
  int maint_rise_cycle = 0;
  int last_march_cycles = 0;
  int last_test_cycles = 0;
  int tests_run = 0;
  logic maint_prev = 1'b1;
  logic done_prev = 1'b0;
  logic hold_prev = 1'b0;
  logic [BANKS-1:0] mask_prev = '0;
  logic passed_prev = 1'b0;
  bit result_forced = 1'b0;

  function automatic void load_march();
    expected_ops.delete();
    for (int a = 0; a < WORDS; a++) expected_ops.push_back('{1'b0, 7'(a), 1'b0});
    for (int a = 0; a < WORDS; a++) begin
      expected_ops.push_back('{1'b1, 7'(a), 1'b0});
      expected_ops.push_back('{1'b0, 7'(a), 1'b1});
    end
    for (int a = 0; a < WORDS; a++) begin
      expected_ops.push_back('{1'b1, 7'(a), 1'b1});
      expected_ops.push_back('{1'b0, 7'(a), 1'b0});
    end
    for (int a = WORDS - 1; a >= 0; a--) begin
      expected_ops.push_back('{1'b1, 7'(a), 1'b0});
      expected_ops.push_back('{1'b0, 7'(a), 1'b1});
    end
    for (int a = WORDS - 1; a >= 0; a--) begin
      expected_ops.push_back('{1'b1, 7'(a), 1'b1});
      expected_ops.push_back('{1'b0, 7'(a), 1'b0});
    end
    for (int a = 0; a < WORDS; a++) expected_ops.push_back('{1'b1, 7'(a), 1'b0});
  endfunction

  // check every operation that reaches the banks
  always @(posedge clk) begin
    operation_t seen;
    operation_t wanted;
    cycle++;
    if (rst) begin
      init_remaining = WORDS;
      init_busy_cycles = 0;
      init_measured = 1'b0;
      expected_ops.delete();
    end else begin
      if (!init_measured) begin
        if (banks_busy) begin
          init_busy_cycles++;
        end else begin
          init_measured = 1'b1;
        end
      end

      if ((m_ren || m_wen) && !maint_sel) begin
        fail_check("maintenance operation without maint_sel");
      end
      if (maint_sel !== banks_busy) begin
        fail_check("maint_sel and banks_busy differ");
      end
      if (m_ren && m_wen && m_raddr == m_waddr) begin
        fail_check("read and write of one address on one edge");
      end
      if (m_wen && m_wdata != {BANK_DATA_W{m_wdata[0]}}) begin
        fail_check("write data is not a solid word");
      end

      if (maint_sel && !maint_prev) begin
        maint_rise_cycle = cycle;
        if (!stream_hold || !stream_quiet) begin
          fail_check("banks taken before the stream was quiet");
        end
        if (init_remaining != 0) begin
          fail_check("march before the end of the init sweep");
        end
        load_march();
      end

      if (m_ren || m_wen) begin
        seen = '{m_ren, m_ren ? m_raddr : m_waddr, m_wen ? m_wdata[0] : 1'b0};
        if (init_remaining > 0) begin
          wanted = '{1'b0, 7'(WORDS - init_remaining), 1'b0};
          init_remaining--;
        end else if (expected_ops.size() == 0) begin
          wanted = 'x;
          fail_check("operation after the end of the march");
        end else begin
          wanted = expected_ops.pop_front();
          if (wanted.read) begin
            wanted.value = 1'b0;
          end
        end
        if (seen !== wanted) begin
          fail_check($sformatf("operation read=%0d address=%0d value=%0d, expected read=%0d address=%0d value=%0d",
                               seen.read, seen.address, seen.value, wanted.read, wanted.address, wanted.value));
        end
      end

      if (stream_hold && !hold_prev) begin
        hold_rise_cycle = cycle;
      end

      if (status_done && !done_prev) begin
        tests_run++;
        last_march_cycles = cycle - maint_rise_cycle;
        last_test_cycles = cycle - hold_rise_cycle;
        if (expected_ops.size() != 0) begin
          fail_check($sformatf("done with %0d march operations left", expected_ops.size()));
        end
        if (banks_nonzero() != 0) begin
          fail_check($sformatf("%0d words not zero after the test", banks_nonzero()));
        end
      end

      // the result only moves with done
      if ((status_fail_mask !== mask_prev || status_passed !== passed_prev) && status_done === done_prev
          && !result_forced) begin
        fail_check("fail mask or passed changed while done was steady");
      end
    end
    maint_prev = maint_sel;
    done_prev = status_done;
    hold_prev = stream_hold;
    mask_prev = status_fail_mask;
    passed_prev = status_passed;
  end

  // TDO moves only on a falling TCK edge or the TAP reset
  always @(tdo) begin
    if (tck !== 1'b0 && trst_n !== 1'b0 && $time > 0) begin
      fail_check("tdo changed while tck was high");
    end
  end

  // reference TAP controller
  typedef enum int {
    M_RESET, M_IDLE, M_SELECT_DR, M_CAPTURE_DR, M_SHIFT_DR, M_EXIT1_DR, M_PAUSE_DR, M_EXIT2_DR,
    M_UPDATE_DR, M_SELECT_IR, M_CAPTURE_IR, M_SHIFT_IR, M_EXIT1_IR, M_PAUSE_IR, M_EXIT2_IR, M_UPDATE_IR
  } model_state_t;

  model_state_t model_state = M_RESET;

  function automatic model_state_t model_next(input model_state_t state, input logic mode);
    case (state)
      M_RESET:      return mode ? M_RESET : M_IDLE;
      M_IDLE:       return mode ? M_SELECT_DR : M_IDLE;
      M_SELECT_DR:  return mode ? M_SELECT_IR : M_CAPTURE_DR;
      M_CAPTURE_DR: return mode ? M_EXIT1_DR : M_SHIFT_DR;
      M_SHIFT_DR:   return mode ? M_EXIT1_DR : M_SHIFT_DR;
      M_EXIT1_DR:   return mode ? M_UPDATE_DR : M_PAUSE_DR;
      M_PAUSE_DR:   return mode ? M_EXIT2_DR : M_PAUSE_DR;
      M_EXIT2_DR:   return mode ? M_UPDATE_DR : M_SHIFT_DR;
      M_UPDATE_DR:  return mode ? M_SELECT_DR : M_IDLE;
      M_SELECT_IR:  return mode ? M_RESET : M_CAPTURE_IR;
      M_CAPTURE_IR: return mode ? M_EXIT1_IR : M_SHIFT_IR;
      M_SHIFT_IR:   return mode ? M_EXIT1_IR : M_SHIFT_IR;
      M_EXIT1_IR:   return mode ? M_UPDATE_IR : M_PAUSE_IR;
      M_PAUSE_IR:   return mode ? M_EXIT2_IR : M_PAUSE_IR;
      M_EXIT2_IR:   return mode ? M_UPDATE_IR : M_SHIFT_IR;
      default:      return mode ? M_SELECT_DR : M_IDLE;
    endcase
  endfunction

  // drive one TCK cycle, sampling TDO just before the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    sampled = tdo;
    if (model_state != M_SHIFT_DR && model_state != M_SHIFT_IR && tdo !== 1'b0) begin
      fail_check($sformatf("tdo is %b outside the shift states", tdo));
    end
    tck = 1'b1;
    model_state = model_next(model_state, mode);
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset_pin();
    #3ns;
    trst_n = 1'b0;
    #6ns;
    trst_n = 1'b1;
    model_state = M_RESET;
    #3ns;
  endtask

  task automatic tap_idle();
    logic sampled;
    if (model_state == M_RESET) begin
      tap_cycle(1'b0, 1'b0, sampled);
    end
    if (model_state != M_IDLE) begin
      fail_check("TAP not in Run-Test/Idle");
    end
  endtask

  task automatic scan_ir(input logic [IR_W-1:0] code);
    logic sampled;
    logic [IR_W-1:0] captured;
    tap_idle();
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    for (int i = 0; i < IR_W; i++) begin
      tap_cycle(i == IR_W - 1, code[i], sampled);
      captured[i] = sampled;
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    expect_equal("Capture-IR value", 32'(captured), 32'b0001);
  endtask

  task automatic scan_dr(input logic [31:0] data_in, input int width, output logic [31:0] data_out);
    logic sampled;
    tap_idle();
    data_out = '0;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    for (int i = 0; i < width; i++) begin
      tap_cycle(i == width - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
  endtask

  task automatic write_request(input logic value, output logic previous);
    logic [31:0] captured;
    scan_ir(IR_MBIST_RUN);
    scan_dr(32'(value), 1, captured);
    previous = captured[0];
  endtask

  task automatic read_status(output logic [MBIST_STATUS_W-1:0] status);
    logic [31:0] captured;
    scan_ir(IR_MBIST_STATUS);
    scan_dr('0, MBIST_STATUS_W, captured);
    status = captured[MBIST_STATUS_W-1:0];
  endtask

  // poll MBIST_STATUS until done, checking that the result stays zero before it
  task automatic poll_until_done(output logic [MBIST_STATUS_W-1:0] status, output bit saw_busy);
    logic [31:0] captured;
    int polls;
    saw_busy = 1'b0;
    polls = 0;
    scan_ir(IR_MBIST_STATUS);
    do begin
      scan_dr('0, MBIST_STATUS_W, captured);
      status = captured[MBIST_STATUS_W-1:0];
      polls++;
      if (status[0] && !status[1]) begin
        saw_busy = 1'b1;
      end
      if (!status[1] && status[11:3] != '0) begin
        fail_check($sformatf("status 0x%03h shows a result before done", status));
      end
    end while (!status[1] && polls < 100);
    $display("  status 0x%03h after %0d polls, march %0d cycles, request edge to done %0d cycles",
             status, polls, last_march_cycles, last_test_cycles);
  endtask

  // drive rst away from the rising edge
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_init_done();
    @(posedge clk);
    while (!init_measured) @(posedge clk);
  endtask

  // run one test through the TAP and check its status
  task automatic run_test(input logic [BANKS-1:0] wanted_mask);
    logic previous;
    logic [MBIST_STATUS_W-1:0] status;
    bit saw_busy;
    int runs_before;
    runs_before = tests_run;
    write_request(1'b0, previous);
    write_request(1'b1, previous);
    expect_equal("MBIST_RUN capture before the write", 32'(previous), 0);
    poll_until_done(status, saw_busy);
    if (!saw_busy) begin
      fail_check("no poll saw the test busy");
    end
    expect_equal("MBIST_STATUS", 32'(status), 32'({wanted_mask, wanted_mask == '0, 1'b0, 1'b1, 1'b0}));
    expect_equal("tests run", tests_run, runs_before + 1);
    expect_equal("march cycles", last_march_cycles, MARCH_OPS + 2);
    write_request(1'b1, previous);
    expect_equal("MBIST_RUN capture", 32'(previous), 1);
  endtask

  task automatic check_no_test(input int cycles);
    int runs_before;
    runs_before = tests_run;
    repeat (cycles) begin
      @(posedge clk);
      if (stream_hold || maint_sel || status_busy) begin
        fail_check("a test started without a request edge");
        break;
      end
    end
    expect_equal("tests run", tests_run, runs_before);
  endtask

  initial begin
    logic [31:0] captured;
    logic [MBIST_STATUS_W-1:0] status;
    logic previous;
    logic sampled;

    // power on with TCK stopped and both resets asserted
    begin_test("init sweep after rst");
    #1ns;
    trst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    wait_init_done();
    expect_equal("banks_busy cycles after release", init_busy_cycles, WORDS);
    expect_equal("words not zero after the sweep", banks_nonzero(), 0);
    if (init_remaining != 0) begin
      fail_check("init sweep short");
    end
    end_test();

    begin_test("IDCODE from the first TCK edge after trst_n");
    #7ns;
    trst_n = 1'b1;
    #25ns;
    tap_cycle(1'b0, 1'b0, sampled);
    scan_dr('0, 32, captured);
    expect_equal("IDCODE", captured, IDCODE_VALUE);
    end_test();

    begin_test("trst_n with TCK stopped in Shift-DR");
    scan_ir(IR_BYPASS);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b1, sampled);
    tap_reset_pin();
    tap_cycle(1'b0, 1'b0, sampled);
    scan_dr('0, 32, captured);
    expect_equal("IDCODE", captured, IDCODE_VALUE);
    end_test();

    begin_test("Test-Logic-Reset by TMS selects IDCODE");
    scan_ir(IR_BYPASS);
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, sampled);
    if (model_state != M_RESET) fail_check("reference not in Test-Logic-Reset");
    scan_dr('0, 32, captured);
    expect_equal("IDCODE", captured, IDCODE_VALUE);
    end_test();

    begin_test("BYPASS and unused codes");
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_MBIST_RUN || 4'(code) == IR_MBIST_STATUS) continue;
      scan_ir(4'(code));
      scan_dr(32'h0000_01b5, 10, captured);
      expect_equal($sformatf("bypass output of code %04b", code), captured, 32'h0000_036a);
    end
    end_test();

    begin_test("MBIST_RUN then MBIST_STATUS, all banks pass");
    traffic_enable = 1'b1;
    repeat (200) @(posedge clk);
    if (banks_nonzero() == 0) fail_check("stream stand-in left no data");
    run_test('0);
    $display("  full test: %0d cycles from the first march write to done, %0d from stream_hold",
             last_march_cycles, last_test_cycles);
    end_test();

    begin_test("request held high starts nothing");
    check_no_test(3000);
    end_test();

    begin_test("stuck-at-1 in bank 5");
    dfu_fault_pkg::fault_bank = "g_bank[5].";
    dfu_fault_pkg::fault_address = 77;
    dfu_fault_pkg::fault_bit = 13;
    dfu_fault_pkg::fault_value = 1'b1;
    run_test(8'b0010_0000);
    end_test();

    begin_test("stuck-at-0 in bank 6, address 0");
    dfu_fault_pkg::fault_bank = "g_bank[6].";
    dfu_fault_pkg::fault_address = 0;
    dfu_fault_pkg::fault_bit = 63;
    dfu_fault_pkg::fault_value = 1'b0;
    run_test(8'b0100_0000);
    end_test();

    begin_test("stuck-at-1 in bank 0, last address");
    dfu_fault_pkg::fault_bank = "g_bank[0].";
    dfu_fault_pkg::fault_address = 127;
    dfu_fault_pkg::fault_bit = 0;
    dfu_fault_pkg::fault_value = 1'b1;
    run_test(8'b0000_0001);
    end_test();

    begin_test("fault removed, test passes again");
    dfu_fault_pkg::fault_bank = "";
    run_test('0);
    end_test();

    begin_test("rst in the middle of March C-");
    write_request(1'b0, previous);
    write_request(1'b1, previous);
    @(posedge clk);
    while (!maint_sel) @(posedge clk);
    repeat (500) @(posedge clk);
    core_reset(4);
    @(posedge clk);
    expect_equal("core busy, done, passed, mask", 32'({status_busy, status_done, status_passed, status_fail_mask}), 0);
    expect_equal("core aborted", 32'(status_aborted), 1);
    wait_init_done();
    expect_equal("banks_busy cycles after release", init_busy_cycles, WORDS);
    expect_equal("words not zero after the sweep", banks_nonzero(), 0);
    check_no_test(3000);
    read_status(status);
    expect_equal("MBIST_STATUS after the abort", 32'(status), 32'b0100);
    end_test();

    begin_test("result hidden from the TAP until done");
    result_forced = 1'b1;
    force u_tap.core_fail_mask = '1;
    force u_tap.core_passed = 1'b1;
    read_status(status);
    expect_equal("MBIST_STATUS with done low", 32'(status), 32'b0100);
    release u_tap.core_fail_mask;
    release u_tap.core_passed;
    @(posedge clk);
    @(posedge clk);
    result_forced = 1'b0;
    end_test();

    begin_test("next request edge clears aborted and passes");
    run_test('0);
    end_test();

    begin_test("rst while the stream is being held");
    quiet_delay = 400;
    write_request(1'b0, previous);
    write_request(1'b1, previous);
    @(posedge clk);
    while (!stream_hold) @(posedge clk);
    repeat (100) @(posedge clk);
    if (maint_sel) fail_check("banks taken before the stream was quiet");
    core_reset(4);
    @(posedge clk);
    expect_equal("core aborted", 32'(status_aborted), 1);
    wait_init_done();
    read_status(status);
    expect_equal("MBIST_STATUS after the abort", 32'(status), 32'b0100);
    quiet_delay = 12;
    end_test();

    begin_test("trst_n during a test");
    write_request(1'b0, previous);
    write_request(1'b1, previous);
    @(posedge clk);
    while (!maint_sel) @(posedge clk);
    tap_reset_pin();
    if (bist_request !== 1'b0) fail_check("trst_n left the request high");
    @(posedge clk);
    while (!status_done) @(posedge clk);
    expect_equal("core passed", 32'(status_passed), 1);
    tap_cycle(1'b0, 1'b0, sampled);
    read_status(status);
    expect_equal("MBIST_STATUS", 32'(status), 32'b1010);
    end_test();

    begin_test("request edge during the init sweep");
    write_request(1'b0, previous);
    scan_ir(IR_MBIST_RUN);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b1, 1'b1, sampled);
    core_reset(4);
    repeat (10) @(posedge clk);
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    if (!banks_busy) fail_check("request written after the init sweep");
    poll_until_done(status, sampled);
    expect_equal("MBIST_STATUS", 32'(status), 32'b1010);
    expect_equal("march cycles", last_march_cycles, MARCH_OPS + 2);
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "memory test and TAP unit testbench failed");
    end
    $finish;
  end

endmodule

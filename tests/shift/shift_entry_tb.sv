// Shift mode entered in the middle of a block, left through both resets, then a whole block of a stored case.
`timescale 1ns / 1ps

module shift_entry_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_COMMAND = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ABS_TOL = 12'h008;
  localparam logic [11:0] ADDRESS_REL_TOL = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_SUM_Y = 12'h040;
  localparam logic [11:0] ADDRESS_SUM_CX = 12'h044;

  // COMMAND CODES
  localparam logic [2:0] LOAD_A = 3'd1;
  localparam logic [2:0] LOAD_C = 3'd2;
  localparam logic [2:0] LOAD_X = 3'd3;
  localparam logic [2:0] READ_Y = 3'd4;

  // STATUS FIELDS
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_READ_Y = 3'd6;
  localparam int BIT_A_VALID = 4;
  localparam int BIT_C_VALID = 5;
  localparam int BIT_Y_VALID = 6;
  localparam int BIT_CHK_DONE = 8;
  localparam int BIT_CHK_PASS = 9;
  localparam int BIT_ROWS = 18;
  localparam logic [31:0] STATUS_DEFINED = 32'h000F_0377;   // PHASE, valid flags, verdict, sticky flags

  // SIZES
  localparam int LANES = 8;
  localparam int LANE_ROWS = 256;
  localparam int BANK_ROWS = 256;
  localparam int COLUMNS = 2048;
  localparam int WORDS_MAX = 1024;
  localparam int VECTOR_BEATS = 512;
  localparam int RESULT_BEATS = 512;
  localparam int A_BEATS_MAX = LANES * WORDS_MAX / 2;

  // ENTRY BLOCK
  // Every lane gathers from bank 0 alone, so that the gather queues fill.
  localparam int ENTRY_WORDS = 300;
  localparam int ENTRY_LONG_ROWS = ENTRY_WORDS - LANE_ROWS;
  localparam int ENTRY_BEATS_TAKEN = 40;      // result beats taken before shift in the read_y run
  localparam int ENTRY_READY_LOW = 64;        // cycles with res_ready low before the clocks switch

  // TIMING
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 0.3;       // keeps pclk edges off clk edges in functional mode
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SHIFT_FIRST_RISE_NS = 7.5;
  localparam real SCAN_EN_DELAY_NS = 20.0;
  localparam int SWITCH_DELAY_CYCLES = 20;
  localparam int SHIFT_CYCLES = 400;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam real DRIVE_FRACTION = 0.1;
  localparam real SAMPLE_FRACTION = 0.5;

  // TIMEOUTS
  localparam int APB_TIMEOUT_CYCLES = 64;       // pclk cycles of wait states
  localparam int PHASE_TIMEOUT_POLLS = 400;
  localparam int STREAM_TIMEOUT_CYCLES = 2000;  // clk cycles without a handshake
  localparam int CHECK_TIMEOUT_CYCLES = 40000;  // last x beat to chk_done
  localparam int QUIET_CYCLES = 64;
  localparam real WATCHDOG_NS = 400000.0;

  // PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [127:0] ld_data = '0;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic chk_done;
  logic chk_pass;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // CLOCKS
  // Each source parks low when stopped, and the ports change source only while all three are low, so a switch
  // makes no short pulse.
  real clk_period_ns = 1.25;
  logic core_clock = 1'b0;
  logic apb_clock = 1'b0;
  logic shift_clock = 1'b0;
  bit core_run = 1'b0;
  bit apb_run = 1'b0;
  bit shift_run = 1'b0;
  bit core_parked = 1'b1;
  bit apb_parked = 1'b1;
  bit shift_parked = 1'b1;
  bit shift_clocks = 1'b0;

  wire clk = shift_clocks ? shift_clock : core_clock;
  wire pclk = shift_clocks ? shift_clock : apb_clock;

  spmv dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .chk_done(chk_done),
    .chk_pass(chk_pass),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Edges are placed from the start of each run of a source, so that 1.111 ns does not drift by rounding.
  initial begin : core_source
    realtime origin;
    longint half_periods;
    forever begin
      core_parked = 1'b1;
      wait (core_run);
      core_parked = 1'b0;
      origin = $realtime;
      half_periods = 0;
      while (core_run) begin
        half_periods += 2;
        #(origin + (half_periods - 1) * clk_period_ns / 2.0 - $realtime) core_clock = 1'b1;
        #(origin + half_periods * clk_period_ns / 2.0 - $realtime) core_clock = 1'b0;
      end
    end
  end

  initial begin : apb_source
    realtime origin;
    longint half_periods;
    forever begin
      apb_parked = 1'b1;
      wait (apb_run);
      apb_parked = 1'b0;
      origin = $realtime + PCLK_OFFSET_NS;
      half_periods = 0;
      while (apb_run) begin
        half_periods += 2;
        #(origin + (half_periods - 1) * PCLK_PERIOD_NS / 2.0 - $realtime) apb_clock = 1'b1;
        #(origin + half_periods * PCLK_PERIOD_NS / 2.0 - $realtime) apb_clock = 1'b0;
      end
    end
  end

  initial begin : shift_source
    realtime origin;
    longint periods;
    forever begin
      shift_parked = 1'b1;
      wait (shift_run);
      shift_parked = 1'b0;
      origin = $realtime + SHIFT_FIRST_RISE_NS;
      periods = 0;
      while (shift_run) begin
        #(origin + periods * SHIFT_PERIOD_NS - $realtime) shift_clock = 1'b1;
        #(origin + (periods + 0.5) * SHIFT_PERIOD_NS - $realtime) shift_clock = 1'b0;
        periods++;
      end
    end
  end

  task automatic start_functional_clocks();
    core_parked = 1'b0;
    apb_parked = 1'b0;
    core_run = 1'b1;
    apb_run = 1'b1;
  endtask

  task automatic switch_to_shift_clocks();
    core_run = 1'b0;
    apb_run = 1'b0;
    wait (core_parked && apb_parked);
    shift_clocks = 1'b1;
    shift_parked = 1'b0;
    shift_run = 1'b1;
  endtask

  task automatic switch_to_functional_clocks();
    shift_run = 1'b0;
    wait (shift_parked);
    shift_clocks = 1'b0;
    start_functional_clocks();
  endtask

  function automatic real current_period();
    return shift_clocks ? SHIFT_PERIOD_NS : clk_period_ns;
  endfunction

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic drive_point();
    @(posedge clk);
    #(DRIVE_FRACTION * current_period());
  endtask

  task automatic sample_point();
    #((SAMPLE_FRACTION - DRIVE_FRACTION) * current_period());
  endtask

  // JUDGED ITEMS
  string entry;
  string case_root = "tests/cases";
  string case_name = "small";
  int passed = 0;
  int failed = 0;

  function automatic void judge(input bit ok, input string item, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", item, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s (at %0.3f ns)", item, detail, $realtime);
    end
  endfunction

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "shift entry %s: %0d passed, %0d failed", entry, passed, failed);
    $finish;
  endtask

  task automatic abort_run(input string item, input string detail);
    judge(1'b0, item, detail);
    finish_run();
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    abort_run("watchdog", $sformatf("the run did not end in %0.0f ns", WATCHDOG_NS));
  end

  // FP32 OF A COUNT
  // The entry block uses small integers only, so every product and sum is exact in any order.
  function automatic logic [31:0] float_of_count(input int unsigned value);
    int msb;
    if (value == 0)
      return 32'h0;
    msb = $clog2(value + 1) - 1;
    return {1'b0, 8'(127 + msb), 23'((value << (23 - msb)) & 32'h007F_FFFF)};
  endfunction

  // BLOCK DATA
  logic [127:0] block_a [0:A_BEATS_MAX-1];
  logic [127:0] block_c [0:VECTOR_BEATS-1];
  logic [127:0] block_x [0:VECTOR_BEATS-1];
  logic [127:0] block_y [0:RESULT_BEATS-1];
  logic [31:0] block_counts [0:LANES-1];
  logic [31:0] block_check [0:7];    // ABS_TOL, REL_TOL, SUM_Y, SUM_CX, pass, ROWS flag, two monitor figures
  int block_a_beats;
  string block_name;

  task automatic build_entry_block();
    int unsigned x_value [0:COLUMNS-1];
    int unsigned c_value [0:COLUMNS-1];
    int unsigned y_value [0:LANES-1][0:LANE_ROWS-1];
    int unsigned total;
    logic [63:0] word;
    int beat;
    int k;
    int column;
    int unsigned value;
    int words_in_row;

    block_name = "entry block";
    foreach (x_value[j]) begin
      x_value[j] = ((j >> 3) % 7) + 1;
      c_value[j] = 0;
    end
    foreach (block_a[i])
      block_a[i] = '0;

    beat = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      block_counts[lane] = ENTRY_WORDS;
      k = 0;
      for (int row = 0; row < LANE_ROWS; row++) begin
        y_value[lane][row] = 0;
        words_in_row = ((row + 5 * lane) % LANE_ROWS) < ENTRY_LONG_ROWS ? 2 : 1;
        for (int w = 0; w < words_in_row; w++) begin
          column = 8 * ((k * 97 + lane * 31) % BANK_ROWS);
          value = (k % 3) + 1;
          word = {20'h0, w == words_in_row - 1, 11'(column), float_of_count(value)};
          block_a[beat + k / 2][64 * (k % 2) +: 64] = word;
          c_value[column] += value;
          y_value[lane][row] += value * x_value[column];
          k++;
        end
      end
      if (k != ENTRY_WORDS)
        abort_run("entry block", $sformatf("lane %0d has %0d words, expected %0d", lane, k, ENTRY_WORDS));
      beat += (k + 1) / 2;
    end
    block_a_beats = beat;

    for (int n = 0; n < VECTOR_BEATS; n++) begin
      for (int e = 0; e < 4; e++) begin
        block_x[n][32 * e +: 32] = float_of_count(x_value[4 * n + e]);
        block_c[n][32 * e +: 32] = float_of_count(c_value[4 * n + e]);
      end
    end

    total = 0;
    for (int n = 0; n < RESULT_BEATS; n++) begin
      for (int e = 0; e < 4; e++) begin
        block_y[n][32 * e +: 32] = float_of_count(y_value[n % LANES][4 * (n / LANES) + e]);
        total += y_value[n % LANES][4 * (n / LANES) + e];
      end
    end

    // c is the exact column sum, so SUM_CX equals SUM_Y and the check passes at zero tolerance
    block_check[0] = 32'h0;
    block_check[1] = 32'h0;
    block_check[2] = float_of_count(total);
    block_check[3] = float_of_count(total);
    block_check[4] = 32'd1;
    block_check[5] = 32'd0;
    block_check[6] = 32'd0;
    block_check[7] = 32'd0;
  endtask

  function automatic int count_lines(input string path);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1)
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic read_case(input string name);
    string directory;
    string files [0:5];
    int lines [0:5];
    int expected_lines [0:5];
    bit unknown;

    directory = {case_root, "/", name};
    files = '{"counts.hex", "a.hex", "c.hex", "x.hex", "y.hex", "check.hex"};
    foreach (files[i]) begin
      lines[i] = count_lines({directory, "/", files[i]});
      if (lines[i] < 0)
        abort_run("case files", $sformatf("%s/%s is missing", directory, files[i]));
    end

    foreach (block_a[i])
      block_a[i] = 'x;
    $readmemh({directory, "/counts.hex"}, block_counts);
    $readmemh({directory, "/a.hex"}, block_a);
    $readmemh({directory, "/c.hex"}, block_c);
    $readmemh({directory, "/x.hex"}, block_x);
    $readmemh({directory, "/y.hex"}, block_y);
    $readmemh({directory, "/check.hex"}, block_check);
    block_name = {"case ", name};

    block_a_beats = 0;
    foreach (block_counts[lane]) begin
      if ($isunknown(block_counts[lane]) || block_counts[lane] > WORDS_MAX)
        abort_run("case files", $sformatf("%s: lane %0d count %0h", name, lane, block_counts[lane]));
      block_a_beats += (block_counts[lane] + 1) / 2;
    end
    expected_lines = '{LANES, block_a_beats, VECTOR_BEATS, VECTOR_BEATS, RESULT_BEATS, 8};
    foreach (files[i]) begin
      if (lines[i] != expected_lines[i])
        abort_run("case files", $sformatf("%s/%s has %0d lines, expected %0d", directory, files[i], lines[i],
                                          expected_lines[i]));
    end
    unknown = 1'b0;
    for (int i = 0; i < block_a_beats; i++)
      unknown |= $isunknown(block_a[i]);
    foreach (block_c[i])
      unknown |= $isunknown(block_c[i]) || $isunknown(block_x[i]) || $isunknown(block_y[i]);
    foreach (block_check[i])
      unknown |= $isunknown(block_check[i]);
    if (unknown)
      abort_run("case files", $sformatf("%s: a value did not parse", directory));
    $display("%s: %0d A beats, ABS_TOL 0x%08h, REL_TOL 0x%08h, SUM_Y 0x%08h, SUM_CX 0x%08h, pass %0d, ROWS %0d",
             block_name, block_a_beats, block_check[0], block_check[1], block_check[2], block_check[3],
             block_check[4], block_check[5]);
  endtask

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;

    // setup
    @(posedge pclk);
    #(DRIVE_FRACTION * PCLK_PERIOD_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;

    // access
    @(posedge pclk);
    #(DRIVE_FRACTION * PCLK_PERIOD_NS);
    apb_penable = 1'b1;
    forever begin
      #((SAMPLE_FRACTION - DRIVE_FRACTION) * PCLK_PERIOD_NS);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT_CYCLES)
        abort_run("APB", $sformatf("%s of 0x%03h got no apb_pready in %0d pclk cycles", write ? "write" : "read",
                                   address, APB_TIMEOUT_CYCLES));
      @(posedge pclk);
      #(DRIVE_FRACTION * PCLK_PERIOD_NS);
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    @(posedge pclk);
    #(DRIVE_FRACTION * PCLK_PERIOD_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A transfer that ends without PSLVERR is not reported; the registers it touched are judged by later reads.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      judge(1'b0, what, $sformatf("write of 0x%08h to 0x%03h ended with PSLVERR %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      judge(1'b0, what, $sformatf("read of 0x%03h ended with PSLVERR %b", address, error));
  endtask

  task automatic send_command(input logic [2:0] code, input string what);
    write_register(ADDRESS_COMMAND, {29'h0, code}, what);
  endtask

  task automatic wait_idle(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, status, what);
      polls++;
      if (polls > PHASE_TIMEOUT_POLLS)
        abort_run(what, $sformatf("STATUS.PHASE stays %0d after %0d reads", status[2:0], polls));
    end while (status[2:0] !== PHASE_IDLE);
  endtask

  // STATUS word, CHK_PASS only with CHK_DONE
  function automatic logic [31:0] status_word(input logic [2:0] phase, input bit a_valid, input bit c_valid,
                                              input bit y_valid, input bit check_done, input bit check_pass,
                                              input bit rows);
    logic [31:0] word;
    word = '0;
    word[2:0] = phase;
    word[BIT_A_VALID] = a_valid;
    word[BIT_C_VALID] = c_valid;
    word[BIT_Y_VALID] = y_valid;
    word[BIT_CHK_DONE] = check_done;
    word[BIT_CHK_PASS] = check_done && check_pass;
    word[BIT_ROWS] = rows;
    return word;
  endfunction

  task automatic judge_status(input logic [31:0] status, input logic [31:0] expected, input string item);
    logic [31:0] mask;
    mask = STATUS_DEFINED;
    if (!expected[BIT_CHK_DONE])
      mask[BIT_CHK_PASS] = 1'b0;
    judge((status & mask) === (expected & mask), item,
          $sformatf("STATUS 0x%08h, expected 0x%08h under mask 0x%08h", status, expected, mask));
  endtask

  task automatic judge_register(input logic [11:0] address, input logic [31:0] expected, input string item);
    logic [31:0] data;
    read_register(address, data, item);
    judge(data === expected, item, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // LOAD STREAM
  longint last_beat_cycle;

  task automatic stream_load(input logic [2:0] kind, input int count, input string item);
    int taken;
    int idle;
    bit handshake;
    taken = 0;
    idle = 0;
    drive_point();
    while (taken < count) begin
      ld_valid = 1'b1;
      case (kind)
        LOAD_A: ld_data = block_a[taken];
        LOAD_C: ld_data = block_c[taken];
        default: ld_data = block_x[taken];
      endcase
      sample_point();
      handshake = ld_ready === 1'b1;
      drive_point();
      if (handshake) begin
        taken++;
        idle = 0;
        last_beat_cycle = cycle;
      end else begin
        idle++;
        if (idle > STREAM_TIMEOUT_CYCLES)
          abort_run(item, $sformatf("beat %0d of %0d not taken in %0d cycles", taken, count, STREAM_TIMEOUT_CYCLES));
      end
    end
    ld_valid = 1'b0;
    ld_data = '0;
    judge(1'b1, item, $sformatf("%0d beats taken, the last in cycle %0d", count, last_beat_cycle));
  endtask

  // one load and its status
  task automatic run_load(input logic [2:0] kind, input int count, input logic [31:0] expected_status,
                          input string name);
    logic [31:0] status;
    send_command(kind, {name, " command"});
    read_register(ADDRESS_STATUS, status, {name, " phase"});
    judge(status[2:0] === kind, {name, " accepted"}, $sformatf("STATUS.PHASE %0d, expected %0d", status[2:0], kind));
    stream_load(kind, count, {name, " beats"});
    if (kind != LOAD_X) begin
      wait_idle({name, " end"}, status);
      judge_status(status, expected_status, {name, " status"});
    end
  endtask

  task automatic write_block_registers(input string what);
    for (int lane = 0; lane < LANES; lane++)
      write_register(ADDRESS_COUNT + 12'(4 * lane), block_counts[lane], {what, " COUNT"});
    write_register(ADDRESS_ABS_TOL, block_check[0], {what, " ABS_TOL"});
    write_register(ADDRESS_REL_TOL, block_check[1], {what, " REL_TOL"});
  endtask

  task automatic load_block(input string what);
    write_block_registers(what);
    run_load(LOAD_A, block_a_beats, status_word(PHASE_IDLE, 1, 0, 0, 0, 0, 0), {what, " LOAD_A"});
    run_load(LOAD_C, VECTOR_BEATS, status_word(PHASE_IDLE, 1, 1, 0, 0, 0, 0), {what, " LOAD_C"});
    run_load(LOAD_X, VECTOR_BEATS, '0, {what, " LOAD_X"});
  endtask

  // CHECK
  task automatic wait_check(input string what, output longint cycles);
    longint start;
    start = last_beat_cycle;
    do begin
      drive_point();
      sample_point();
      if (cycle - start > CHECK_TIMEOUT_CYCLES)
        abort_run({what, " chk_done"}, $sformatf("no rise in %0d cycles after the last x beat", CHECK_TIMEOUT_CYCLES));
    end while (chk_done !== 1'b1);
    cycles = cycle - start;
    judge(1'b1, {what, " chk_done"}, $sformatf("high %0d cycles after the last x beat", cycles));
  endtask

  task automatic judge_verdict(input string what);
    logic [31:0] status;
    judge(chk_pass === block_check[4][0], {what, " chk_pass"},
          $sformatf("chk_pass %b, expected %0d", chk_pass, block_check[4][0]));
    judge_register(ADDRESS_SUM_Y, block_check[2], {what, " SUM_Y"});
    judge_register(ADDRESS_SUM_CX, block_check[3], {what, " SUM_CX"});
    read_register(ADDRESS_STATUS, status, {what, " STATUS"});
    judge_status(status, status_word(PHASE_IDLE, 1, 1, 1, 1, block_check[4][0], block_check[5][0]),
                 {what, " status"});
  endtask

  // RESULT STREAM
  // res_ready low one cycle in stall_every, never when 0
  task automatic take_results(input int first, input int count, input int stall_every, input string what);
    int beat;
    int idle;
    bit handshake;
    logic [127:0] data;
    beat = first;
    idle = 0;
    drive_point();
    while (beat < first + count) begin
      res_ready = stall_every == 0 || (cycle % stall_every) != 0;
      sample_point();
      handshake = res_valid === 1'b1 && res_ready;
      data = res_data;
      drive_point();
      if (handshake) begin
        judge(data === block_y[beat], $sformatf("%s beat %0d", what, beat),
              $sformatf("lane %0d rows %0d to %0d: %032h, expected %032h", beat % LANES, 4 * (beat / LANES),
                        4 * (beat / LANES) + 3, data, block_y[beat]));
        beat++;
        idle = 0;
      end else begin
        idle++;
        if (idle > STREAM_TIMEOUT_CYCLES)
          abort_run(what, $sformatf("beat %0d of %0d not sent in %0d cycles", beat, first + count,
                                    STREAM_TIMEOUT_CYCLES));
      end
    end
    res_ready = 1'b0;
  endtask

  task automatic judge_stream_quiet(input string what);
    int beats;
    beats = 0;
    res_ready = 1'b1;
    repeat (QUIET_CYCLES) begin
      sample_point();
      if (res_valid !== 1'b0)
        beats++;
      drive_point();
    end
    res_ready = 1'b0;
    judge(beats == 0, what, $sformatf("res_valid not low in %0d of %0d cycles with res_ready high", beats,
                                      QUIET_CYCLES));
  endtask

  // RESETS
  // Both resets assert together, asynchronously, and release together at a clk drive point.
  task automatic assert_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
  endtask

  // ld_ready from the release of rst_n: low in the cycles that begin less than two cycles after it, high in those
  // that begin three or more after it.
  task automatic release_resets(input string what);
    string pattern;
    bit ok;
    drive_point();
    rst_n = 1'b1;
    presetn = 1'b1;
    pattern = "";
    ok = 1'b1;
    for (int n = 1; n <= 16; n++) begin
      drive_point();
      sample_point();
      pattern = {pattern, ld_ready === 1'b1 ? "1" : ld_ready === 1'b0 ? "0" : "x"};
      if (n <= 2 && ld_ready !== 1'b0)
        ok = 1'b0;
      if (n >= 4 && ld_ready !== 1'b1)
        ok = 1'b0;
    end
    judge(ok, what, $sformatf("ld_ready in the 16 cycles after the release: %s, expected 00?1111111111111",
                              pattern));

    // the first APB access waits until the APB side has left reset
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
  endtask

  // SHIFT
  // The clocks park low and then run together from one 10 ns source; scan_en moves between edges.
  task automatic shift(input string what);
    realtime switched;
    switch_to_shift_clocks();
    switched = $realtime;
    #(SCAN_EN_DELAY_NS);
    scan_in = '0;
    scan_en = 1'b1;
    $display("%s: clocks switched at %0.3f ns, scan_en high at %0.3f ns", what, switched, $realtime);
    repeat (SHIFT_CYCLES) @(posedge clk);
    #(SHIFT_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    $display("%s: scan_en low at %0.3f ns after %0d shift cycles", what, $realtime, SHIFT_CYCLES);
    repeat (2) @(posedge clk);
    switch_to_functional_clocks();
    repeat (2) @(posedge pclk);
  endtask

  // ENTRY POINTS
  task automatic enter_in_compute();
    repeat (SWITCH_DELAY_CYCLES) drive_point();
    sample_point();
    judge(chk_done === 1'b0, "compute running at the switch",
          $sformatf("chk_done %b %0d cycles after the last x beat", chk_done, cycle - last_beat_cycle));
    shift("compute entry");
  endtask

  task automatic enter_in_read_y();
    longint cycles;
    logic [31:0] status;
    wait_check("entry block", cycles);
    judge(cycles > 2 * SWITCH_DELAY_CYCLES, "entry block compute length",
          $sformatf("%0d cycles, more than the %0d at which the compute run enters shift", cycles,
                    SWITCH_DELAY_CYCLES));
    judge_verdict("entry block");
    send_command(READ_Y, "entry block READ_Y command");
    read_register(ADDRESS_STATUS, status, "entry block READ_Y phase");
    judge(status[2:0] === PHASE_READ_Y, "entry block READ_Y accepted",
          $sformatf("STATUS.PHASE %0d, expected %0d", status[2:0], PHASE_READ_Y));
    take_results(0, ENTRY_BEATS_TAKEN, 4, "entry block result");
    repeat (ENTRY_READY_LOW) drive_point();
    sample_point();
    judge(res_valid === 1'b1, "result beat waiting at the switch",
          $sformatf("res_valid %b with res_ready low for %0d cycles", res_valid, ENTRY_READY_LOW));
    shift("read_y entry");
  endtask

  // BLOCK AFTER SHIFT
  task automatic run_case_block();
    longint cycles;
    logic [31:0] status;
    string what;
    what = block_name;

    judge(res_valid === 1'b0 && chk_done === 1'b0, {what, " outputs after the resets"},
          $sformatf("res_valid %b, chk_done %b, expected 0 and 0", res_valid, chk_done));
    read_register(ADDRESS_STATUS, status, {what, " STATUS after the resets"});
    judge_status(status, status_word(PHASE_IDLE, 0, 0, 0, 0, 0, 0), {what, " status after the resets"});
    judge_register(ADDRESS_ABS_TOL, 32'h0, {what, " ABS_TOL after the resets"});
    judge_register(ADDRESS_REL_TOL, 32'h0, {what, " REL_TOL after the resets"});
    for (int lane = 0; lane < LANES; lane++)
      judge_register(ADDRESS_COUNT + 12'(4 * lane), 32'h0, $sformatf("%s COUNT %0d after the resets", what, lane));

    load_block(what);
    wait_check(what, cycles);
    judge_verdict(what);

    send_command(READ_Y, {what, " READ_Y command"});
    read_register(ADDRESS_STATUS, status, {what, " READ_Y phase"});
    judge(status[2:0] === PHASE_READ_Y, {what, " READ_Y accepted"},
          $sformatf("STATUS.PHASE %0d, expected %0d", status[2:0], PHASE_READ_Y));
    take_results(0, RESULT_BEATS, 5, {what, " result"});
    judge_stream_quiet({what, " no beat after the last"});
    wait_idle({what, " READ_Y end"}, status);
    judge_status(status, status_word(PHASE_IDLE, 1, 1, 1, 1, block_check[4][0], block_check[5][0]),
                 {what, " status after READ_Y"});
  endtask

  // RUN
  initial begin : run
    if (!$value$plusargs("entry=%s", entry))
      entry = "";
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    if (entry != "compute" && entry != "read_y")
      abort_run("options", $sformatf("+entry=%s, expected compute or read_y", entry));
    if (clk_period_ns <= 0.0 || clk_period_ns > PCLK_PERIOD_NS)
      abort_run("options", $sformatf("+period_ns=%0.3f", clk_period_ns));
    $display("shift entry %s: clk %0.3f ns, case %s", entry, clk_period_ns, case_name);

    // a missing or short case file ends the run before the block that needs it
    read_case(case_name);

    // both resets from time 0
    start_functional_clocks();
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    release_resets("ld_ready after the first reset");

    build_entry_block();
    load_block("entry block");
    if (entry == "compute")
      enter_in_compute();
    else
      enter_in_read_y();

    assert_resets();
    release_resets("ld_ready after shift");

    read_case(case_name);
    run_case_block();
    finish_run();
  end

endmodule

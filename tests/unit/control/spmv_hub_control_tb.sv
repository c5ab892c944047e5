// Smoke bench of the hub control: APB, crossing, sequencer, compare and resets.
module spmv_hub_control_tb;
  import spmv_pkg::*;

  localparam int CASE_WORDS = 24;
  localparam int CASES_MAX = 256;
  localparam int APB_TIMEOUT = 400;

  localparam logic [11:0] ADDRESS_COMMAND = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ABS_TOL = 12'h008;
  localparam logic [11:0] ADDRESS_REL_TOL = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_SUM_Y = 12'h040;
  localparam logic [11:0] ADDRESS_SUM_CX = 12'h044;
  localparam logic [11:0] ADDRESS_MONITOR = 12'h080;

  localparam logic [2:0] LOAD_A = 3'd1;
  localparam logic [2:0] LOAD_C = 3'd2;
  localparam logic [2:0] LOAD_X = 3'd3;
  localparam logic [2:0] READ_Y = 3'd4;
  localparam logic [2:0] MON_CLEAR = 3'd5;

  localparam int BIT_A_VALID = 4;
  localparam int BIT_C_VALID = 5;
  localparam int BIT_Y_VALID = 6;
  localparam int BIT_CHK_DONE = 8;
  localparam int BIT_CHK_PASS = 9;
  localparam int BIT_COUNT = 16;
  localparam int BIT_PHASE_ERR = 17;
  localparam int BIT_ROWS = 18;
  localparam int BIT_DROPPED = 19;

  // CLOCKS
  // pclk runs a few picoseconds off 8 x clk, so its edges drift through every
  // phase of clk over a run. The bench drives on falling edges and samples on
  // rising ones. It waits on no other delay but the reset pulses, because a
  // delay that ended on a clock edge was seen to lose that edge in simulation.
  int  seed = 1;
  int  pclk_half = 5000;
  int  pclk_start = 0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_half = 5000 + (seed % 5) - 2;
    pclk_start = (seed * 1237) % 10000;
  end

  always #625 clk = !clk;

  initial begin
    #(pclk_start + 1);
    forever #(pclk_half) pclk = !pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // RESETS
  logic core_reset_n = 1'b1;                        // raw, at the port
  logic presetn = 1'b1;
  logic rst_n;

  spmv_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_reset_n),
    .rst_n_out(rst_n)
  );

  // DUT
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite = 1'b0;
  logic [11:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               beat_valid = 1'b0;
  logic [3:0]         bc_op;
  logic [2:0]         bc_lane;
  logic               bc_single;
  logic [7:0]         lane_done = '0;
  logic               report_start;
  logic               report_done = 1'b0;
  logic [8*32-1:0]    report_sum_y = '0;
  logic [8*32-1:0]    report_cx = '0;
  logic [8*13-1:0]    report_monitor = '0;
  logic [7:0]         report_flags = '0;
  logic               read_start;
  logic               read_done = 1'b0;
  logic               chk_done;
  logic               chk_pass;
  logic               scan_en = 1'b0;

  spmv_hub_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .beat_valid(beat_valid),
    .bc_op(bc_op),
    .bc_lane(bc_lane),
    .bc_single(bc_single),
    .lane_done(lane_done),
    .report_start(report_start),
    .report_done(report_done),
    .report_sum_y(report_sum_y),
    .report_cx(report_cx),
    .report_monitor(report_monitor),
    .report_flags(report_flags),
    .read_start(read_start),
    .read_done(read_done),
    .chk_done(chk_done),
    .chk_pass(chk_pass)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // BROADCAST MONITOR
  // Every op other than NONE is recorded with the clk cycle it was sent in.
  typedef struct {
    longint     cycle;
    longint     sampled;
    logic [3:0] op;
    logic [2:0] lane;
    logic       single;
  } broadcast_t;

  broadcast_t broadcasts[$];
  int         report_starts = 0;
  int         read_starts = 0;

  always @(posedge clk) begin
    if (rst_n && bc_op != OP_NONE) begin
      broadcasts.push_back('{clk_cycle, longint'($time), bc_op, bc_lane, bc_single});
    end
    if (rst_n && report_start) begin
      report_starts++;
    end
    if (rst_n && read_start) begin
      read_starts++;
    end
  end

  function automatic int count_ops_since(input logic [3:0] op, input longint from_time);
    int total = 0;
    foreach (broadcasts[index]) begin
      if (broadcasts[index].op == op && broadcasts[index].sampled >= from_time) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int count_ops(input logic [3:0] op, input longint from_cycle);
    int total = 0;
    foreach (broadcasts[index]) begin
      if (broadcasts[index].op == op && broadcasts[index].cycle >= from_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  // pready must be low in every cycle in which presetn is asserted
  longint presetn_changed = -1;                     // stamped before each change of presetn

  always @(negedge pclk or negedge clk) begin
    if (!presetn && $time != presetn_changed) begin
      check(apb_pready === 1'b0, "apb_pready high while presetn is asserted");
    end
  end

  // outputs known once both resets have been through
  logic known_after_reset = 1'b0;

  always @(negedge clk) begin
    if (known_after_reset && rst_n) begin
      check(!$isunknown({bc_op, report_start, read_start, chk_done, chk_pass}), "control output unknown");
    end
  end

  // LANE, REPORT AND READBACK MODEL
  // Lanes drop done a few cycles after START_A or START_X and raise it some
  // cycles after GO. done_drop_after_go moves the drop past GO to test that
  // the sequencer waits for done to fall before it trusts a high level.
  int   done_drop_delay = 4;
  int   done_drop_after_go = 0;
  int   done_high_delay[8];
  int   done_timer[8];
  int   drop_timer = -1;
  int   report_delay = 9;
  int   report_timer = -1;
  int   read_delay = 400;
  int   read_timer = -1;

  logic [7:0] lane_done_next = '0;
  logic       report_done_next = 1'b0;
  logic       read_done_next = 1'b0;
  logic       done_went_low = 1'b0;                 // since the last GO

  always @(negedge clk) begin
    lane_done <= lane_done_next;
    report_done <= report_done_next;
    read_done <= read_done_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_done_next = '0;
      drop_timer = -1;
      report_timer = -1;
      read_timer = -1;
      report_done_next = 1'b0;
      read_done_next = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        done_timer[lane] = -1;
      end
    end else begin
      report_done_next = 1'b0;
      read_done_next = 1'b0;
      if (report_start) begin
        check(done_went_low && lane_done == '1, "report_start before every lane was done");
      end
      if (lane_done != '1) begin
        done_went_low = 1'b1;
      end
      if ((bc_op == OP_START_A || bc_op == OP_START_X) && done_drop_after_go == 0) begin
        drop_timer = done_drop_delay;
      end
      if (bc_op == OP_GO) begin
        done_went_low = 1'b0;
        if (done_drop_after_go > 0) begin
          drop_timer = done_drop_after_go;
        end
        for (int lane = 0; lane < 8; lane++) begin
          done_timer[lane] = done_high_delay[lane] + done_drop_after_go;
        end
      end
      if (drop_timer == 0) begin
        lane_done_next = '0;
      end
      if (drop_timer >= 0) begin
        drop_timer--;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (done_timer[lane] == 0) begin
          lane_done_next[lane] = 1'b1;
        end
        if (done_timer[lane] >= 0) begin
          done_timer[lane]--;
        end
      end
      if (report_start) begin
        report_timer = report_delay;
      end
      if (report_timer == 0) begin
        report_done_next = 1'b1;
      end
      if (report_timer >= 0) begin
        report_timer--;
      end
      if (read_start) begin
        read_timer = read_delay;
      end
      if (read_timer == 0) begin
        read_done_next = 1'b1;
      end
      if (read_timer >= 0) begin
        read_timer--;
      end
    end
  end

  // APB MASTER
  // A transfer is abandoned when presetn asserts, as the master is reset too.
  int presetn_assertions = 0;
  int issues = 0;

  always @(negedge presetn) presetn_assertions++;

  // waiting rises only when a request is issued
  logic waiting_before = 1'b0;

  always @(negedge pclk) begin
    if (dut.u_apb.waiting && !waiting_before) begin
      issues++;
    end
    waiting_before = dut.u_apb.waiting;
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int wait_cycles,
                     output logic aborted);
    int resets_before = presetn_assertions;
    aborted = 1'b0;
    wait_cycles = 0;
    error = 1'b0;
    read_data = '0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(negedge pclk);
      wait_cycles++;
      if (presetn_assertions != resets_before) begin
        aborted = 1'b1;
      end
    end while (!apb_pready && !aborted && wait_cycles < APB_TIMEOUT);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!aborted) begin
      @(negedge pclk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    check(wait_cycles < APB_TIMEOUT, $sformatf("APB transfer at 0x%03h hung", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] read_data;
    int          wait_cycles;
    logic        aborted;
    apb(1'b1, address, data, read_data, error, wait_cycles, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    int   wait_cycles;
    logic aborted;
    apb(1'b0, address, '0, read_data, error, wait_cycles, aborted);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    check(!error, $sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_read(address, read_data, error);
    check(!error, $sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    read_value(address, read_data);
    check(read_data === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(ADDRESS_STATUS, status);
  endtask

  task automatic command(input logic [2:0] code);
    write_ok(ADDRESS_COMMAND, 32'(code));
  endtask

  task automatic clear_flags();
    write_ok(ADDRESS_STATUS, 32'h000F_0000);
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    read_status(status);
    check((status & mask) === (expected & mask),
          $sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
  endtask

  // LOAD STREAM
  task automatic send_beats(input int beats, input int gap_percent);
    int sent = 0;
    while (sent < beats) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= 1'b1;
        sent++;
      end
    end
    @(negedge clk);
    beat_valid <= 1'b0;
  endtask

  task automatic clk_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // RESET SEQUENCES
  // Both resets assert after time 0, so that the synchronizers see an edge.
  task automatic reset_both();
    #100;
    core_reset_n = 1'b0;
    presetn_changed = $time;
    presetn = 1'b0;
    #20000;
    core_reset_n = 1'b1;
    presetn_changed = $time;
    presetn = 1'b1;
    clk_cycles(4);
    pclk_cycles(4);
  endtask

  task automatic pulse_core_reset(input int length_ps);
    core_reset_n = 1'b0;
    #(length_ps);
    core_reset_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int length_ps);
    presetn_changed = $time;
    presetn = 1'b0;
    #(length_ps);
    presetn_changed = $time;
    presetn = 1'b1;
  endtask

  // CHECK CASES
  logic [31:0] case_words[1 + CASES_MAX * CASE_WORDS];
  logic [31:0] cases[CASES_MAX * CASE_WORDS];
  int          case_count = 0;

  task automatic load_case(input int index, output logic [31:0] abs_tolerance, output logic [31:0] rel_tolerance);
    int base = index * CASE_WORDS;
    for (int lane = 0; lane < 8; lane++) begin
      report_sum_y[lane*32 +: 32] = cases[base + lane];
      report_cx[lane*32 +: 32] = cases[base + 8 + lane];
      report_monitor[lane*13 +: 13] = 13'(cases[base + 19] >> lane) ^ 13'(lane * 613);
    end
    report_flags = cases[base + 18][7:0];
    abs_tolerance = cases[base + 16];
    rel_tolerance = cases[base + 17];
  endtask

  // BLOCK STEPS
  int   counts[8];
  logic commands_in_compute = 1'b0;

  task automatic program_counts();
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(ADDRESS_COUNT + 12'(4 * lane), 32'(counts[lane]));
    end
  endtask

  function automatic int beats_of_a();
    int total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += (counts[lane] + 1) / 2;
    end
    return total;
  endfunction

  // The beats of LOAD_A go lanes in order, each lane on new beats, with
  // single on the last beat of a lane with an odd count.
  task automatic check_a_beats(input longint from_cycle, input string what);
    broadcast_t beats[$];
    int         index = 0;
    foreach (broadcasts[entry]) begin
      if (broadcasts[entry].cycle >= from_cycle && broadcasts[entry].op == OP_BEAT_A) begin
        beats.push_back(broadcasts[entry]);
      end
    end
    check(beats.size() == beats_of_a(), $sformatf("%s: %0d BEAT_A, expected %0d", what, beats.size(), beats_of_a()));
    for (int lane = 0; lane < 8; lane++) begin
      for (int beat = 0; beat < (counts[lane] + 1) / 2; beat++) begin
        if (index < beats.size()) begin
          check(beats[index].lane == 3'(lane),
                $sformatf("%s: beat %0d went to lane %0d, expected %0d", what, index, beats[index].lane, lane));
          check(beats[index].single == ((counts[lane] % 2 == 1) && (beat == (counts[lane] + 1) / 2 - 1)),
                $sformatf("%s: beat %0d of lane %0d has single %0b", what, beat, lane, beats[index].single));
        end
        index++;
      end
    end
  endtask

  task automatic check_vector_beats(input longint from_cycle, input logic [3:0] op, input string what);
    int beat = 0;
    foreach (broadcasts[entry]) begin
      if (broadcasts[entry].cycle >= from_cycle && broadcasts[entry].op == op) begin
        check(broadcasts[entry].lane == {1'(beat % 2), 2'b00},
              $sformatf("%s: beat %0d has lane %0d", what, beat, broadcasts[entry].lane));
        beat++;
      end
    end
    check(beat == 512, $sformatf("%s: %0d beats broadcast, expected 512", what, beat));
  endtask

  task automatic load_a(input int gap_percent, input string what);
    longint start_cycle = clk_cycle;
    program_counts();
    start_cycle = clk_cycle;
    command(LOAD_A);
    send_beats(beats_of_a(), gap_percent);
    clk_cycles(4);
    check(count_ops(OP_START_A, start_cycle) == 1, $sformatf("%s: START_A not sent once", what));
    check_a_beats(start_cycle, what);
  endtask

  task automatic load_vector(input logic [2:0] code, input int gap_percent, input string what);
    longint start_cycle = clk_cycle;
    command(code);
    send_beats(512, gap_percent);
    clk_cycles(4);
    check(count_ops(code == LOAD_C ? OP_START_C : OP_START_X, start_cycle) == 1,
          $sformatf("%s: START not sent once", what));
    check_vector_beats(start_cycle, code == LOAD_C ? OP_BEAT_C : OP_BEAT_X, what);
  endtask

  task automatic wait_check_done(output longint done_cycle);
    longint start = clk_cycle;
    while (!chk_done && clk_cycle - start < 4000) begin
      @(negedge clk);
    end
    done_cycle = clk_cycle;
    check(chk_done, "chk_done did not rise");
  endtask

  // Runs LOAD_X and the check of case `index`, and compares the verdict and
  // the report registers with the reference model's figures.
  task automatic run_block(input int index, input logic presetn_in_compute, input string what);
    logic [31:0] abs_tolerance;
    logic [31:0] rel_tolerance;
    logic [31:0] status;
    longint      start_cycle;
    longint      done_cycle;
    int          base = index * CASE_WORDS;
    load_case(index, abs_tolerance, rel_tolerance);
    write_ok(ADDRESS_ABS_TOL, abs_tolerance);
    write_ok(ADDRESS_REL_TOL, rel_tolerance);
    for (int lane = 0; lane < 8; lane++) begin
      done_high_delay[lane] = commands_in_compute ? 1200 : $urandom_range(60, 5);
    end
    start_cycle = clk_cycle;
    load_vector(LOAD_X, $urandom_range(30), what);
    check(count_ops(OP_GO, start_cycle) == 1, $sformatf("%s: GO not sent once", what));
    if (commands_in_compute) begin
      for (int code = 1; code < 5; code++) begin
        command(3'(code));
        expect_status(32'h0002_0034, '1, $sformatf("%s: command %0d refused", what, code));
        write_ok(ADDRESS_STATUS, 32'h0002_0000);
      end
      start_cycle = clk_cycle;
      command(MON_CLEAR);
      check(count_ops(OP_MON_CLEAR, start_cycle) == 1, $sformatf("%s: MON_CLEAR not sent", what));
      expect_status(32'h0000_0034, '1, $sformatf("%s: MON_CLEAR in compute", what));
    end
    if (presetn_in_compute) begin
      pulse_apb_reset(15000);
      pclk_cycles(3);
    end
    wait_check_done(done_cycle);
    check(chk_pass === cases[base + 23][0],
          $sformatf("%s: case %0d verdict %0b, expected %0b", what, index, chk_pass, cases[base + 23][0]));
    expect_read(ADDRESS_SUM_Y, cases[base + 20], $sformatf("%s: case %0d SUM_Y", what, index));
    expect_read(ADDRESS_SUM_CX, cases[base + 21], $sformatf("%s: case %0d SUM_CX", what, index));
    for (int lane = 0; lane < 8; lane++) begin
      expect_read(ADDRESS_MONITOR + 12'(4 * lane), 32'(report_monitor[lane*13 +: 13]),
                  $sformatf("%s: MONITOR%0d", what, lane));
    end
    read_status(status);
    check(status[2:0] == 3'd0, $sformatf("%s: phase %0d after the check", what, status[2:0]));
    check(status[BIT_Y_VALID] && status[BIT_CHK_DONE], $sformatf("%s: Y_VALID or CHK_DONE low", what));
    check(status[BIT_CHK_PASS] == cases[base + 23][0], $sformatf("%s: CHK_PASS", what));
    check(status[BIT_ROWS] == (cases[base + 18] != 0), $sformatf("%s: ROWS 0b%0b with flags 0x%02h",
          what, status[BIT_ROWS], cases[base + 18][7:0]));
    check(report_starts == 1, $sformatf("%s: %0d report_start pulses", what, report_starts));
    report_starts = 0;
    if (status[BIT_ROWS]) begin
      write_ok(ADDRESS_STATUS, 32'h0004_0000);
    end
  endtask

  // TESTS
  task automatic test_registers();
    logic [31:0] read_data;
    logic        error;
    expect_status('0, '1, "STATUS after reset");
    expect_read(ADDRESS_COMMAND, '0, "COMMAND after reset");
    expect_read(ADDRESS_SUM_Y, '0, "SUM_Y after reset");
    expect_read(ADDRESS_MONITOR + 12'h1C, '0, "MONITOR7 after reset");
    write_ok(ADDRESS_ABS_TOL, 32'h3A83_126F);
    write_ok(ADDRESS_REL_TOL, 32'hB5BF_94E0);
    expect_read(ADDRESS_ABS_TOL, 32'h3A83_126F, "ABS_TOL");
    expect_read(ADDRESS_REL_TOL, 32'hB5BF_94E0, "REL_TOL");
    for (int lane = 0; lane < 8; lane++) begin
      write_ok(ADDRESS_COUNT + 12'(4 * lane), 32'(1017 + lane));
    end
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(ADDRESS_COUNT + 12'(4 * lane), 32'(1025 + lane), error);
      check(error, $sformatf("COUNT%0d of %0d ended without PSLVERR", lane, 1025 + lane));
    end
    apb_write(ADDRESS_COUNT, 32'h0001_0000, error);
    check(error, "COUNT0 of 0x10000 ended without PSLVERR");
    for (int lane = 0; lane < 8; lane++) begin
      expect_read(ADDRESS_COUNT + 12'(4 * lane), 32'(1017 + lane), $sformatf("COUNT%0d after refused writes", lane));
    end
    write_ok(ADDRESS_COUNT + 12'h8, 32'd1024);
    expect_read(ADDRESS_COUNT + 12'h8, 32'd1024, "COUNT2 of 1024");
    write_ok(ADDRESS_COUNT + 12'hC, 32'd0);
    expect_read(ADDRESS_COUNT + 12'hC, 32'd0, "COUNT3 of 0");

    // unmapped addresses and byte offsets
    write_ok(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, '0, "unmapped 0x010");
    expect_read(12'h048, '0, "unmapped 0x048");
    expect_read(12'hFFC, '0, "unmapped 0xFFC");
    expect_read(12'h100, '0, "unmapped 0x100");
    expect_read(12'h00B, 32'h3A83_126F, "ABS_TOL at byte offset 3");
    write_ok(12'h040, 32'h1234_5678);
    expect_read(ADDRESS_SUM_Y, '0, "SUM_Y after a write");
    apb_read(ADDRESS_STATUS, read_data, error);
    check(!error && read_data == '0, "STATUS after the register test");
  endtask

  task automatic test_refusals();
    command(READ_Y);
    expect_status(32'h0002_0000, '1, "READ_Y without y");
    write_ok(ADDRESS_STATUS, 32'h0001_0000);
    expect_status(32'h0002_0000, '1, "W1C of COUNT leaves PHASE_ERR");
    write_ok(ADDRESS_STATUS, 32'h0002_0000);
    expect_status('0, '1, "W1C of PHASE_ERR");
    command(LOAD_X);
    expect_status(32'h0002_0000, '1, "LOAD_X without A and c");
    clear_flags();
    for (int code = 0; code < 8; code++) begin
      if (code == 0 || code > 5) begin
        command(3'(code));
        expect_status(32'h0002_0000, '1, $sformatf("command code %0d", code));
        clear_flags();
      end
    end
    expect_read(ADDRESS_COMMAND, '0, "COMMAND after refusals only");
  endtask

  task automatic test_loads();
    longint start_cycle;
    counts = '{3, 0, 4, 1, 0, 0, 2, 5};
    load_a(20, "LOAD_A");
    expect_status(32'h0000_0010, '1, "A_VALID after LOAD_A");
    expect_read(ADDRESS_COMMAND, 32'(LOAD_A), "COMMAND after LOAD_A");

    // a beat outside a load is dropped and sets COUNT
    start_cycle = clk_cycle;
    send_beats(3, 0);
    clk_cycles(2);
    check(broadcasts.size() == 0 || broadcasts[$].cycle < start_cycle, "beat outside a load was broadcast");
    expect_status(32'h0001_0010, '1, "COUNT after beats outside a load");
    clear_flags();

    // every lane empty: A is valid at once
    counts = '{0, 0, 0, 0, 0, 0, 0, 0};
    load_a(0, "LOAD_A of nothing");
    expect_status(32'h0000_0010, '1, "A_VALID after an empty LOAD_A");

    // full lanes and lanes of one word
    counts = '{1024, 1, 1023, 0, 2, 1024, 1, 1};
    load_a(10, "LOAD_A of full lanes");
    expect_status(32'h0000_0010, '1, "A_VALID after full lanes");

    load_vector(LOAD_C, 25, "LOAD_C");
    expect_status(32'h0000_0030, '1, "C_VALID after LOAD_C");
    expect_read(ADDRESS_COMMAND, 32'(LOAD_C), "COMMAND after LOAD_C");
    command(READ_Y);
    expect_read(ADDRESS_COMMAND, 32'(LOAD_C), "COMMAND after a refused READ_Y");
    clear_flags();

    // presetn during LOAD_A: the copied counts stay in use
    counts = '{5, 6, 0, 9, 1, 0, 0, 3};
    program_counts();
    start_cycle = clk_cycle;
    command(LOAD_A);
    send_beats(6, 0);
    pulse_apb_reset(12000);
    pclk_cycles(4);
    expect_read(ADDRESS_COUNT, '0, "COUNT0 after presetn");
    send_beats(beats_of_a() - 6, 10);
    clk_cycles(4);
    check_a_beats(start_cycle, "LOAD_A across presetn");
    expect_status(32'h0000_0030, '1, "A_VALID after LOAD_A across presetn");
  endtask

  task automatic test_incomplete_loads();
    longint start_cycle;
    logic [31:0] status;

    // 511 beats of LOAD_C, then LOAD_C again: COUNT, c not valid, restart
    command(LOAD_C);
    send_beats(511, 0);
    expect_status(32'h0000_0012, '1, "LOAD_C after 511 beats");
    start_cycle = clk_cycle;
    command(LOAD_C);
    expect_status(32'h0001_0012, '1, "LOAD_C restarted");
    clear_flags();
    send_beats(513, 0);
    clk_cycles(4);
    check_vector_beats(start_cycle, OP_BEAT_C, "LOAD_C of 513 beats");
    expect_status(32'h0001_0030, '1, "513th beat sets COUNT");
    clear_flags();

    // LOAD_X refused during an incomplete LOAD_A, which keeps loading
    counts = '{2, 2, 2, 2, 2, 2, 2, 2};
    program_counts();
    command(LOAD_A);
    send_beats(3, 0);
    command(LOAD_X);
    expect_status(32'h0002_0021, '1, "LOAD_X during LOAD_A");
    send_beats(5, 0);
    expect_status(32'h0002_0030, '1, "LOAD_A completes after a refusal");
    clear_flags();

    // READ_Y refused during a load, MON_CLEAR ends the load
    start_cycle = clk_cycle;
    command(LOAD_X);
    send_beats(100, 0);
    command(READ_Y);
    expect_status(32'h0002_0033, '1, "READ_Y during LOAD_X");
    command(MON_CLEAR);
    send_beats(412, 0);
    read_status(status);
    check(status == 32'h0003_0030, $sformatf("MON_CLEAR during LOAD_X: STATUS 0x%08h", status));
    check(count_ops(OP_MON_CLEAR, start_cycle) == 1, "MON_CLEAR op not sent once");
    check(count_ops(OP_GO, start_cycle) == 0, "GO after an ended LOAD_X");
    clear_flags();
  endtask

  task automatic test_blocks();
    longint      start_cycle;
    for (int index = 0; index < case_count; index++) begin
      run_block(index, 1'b0, $sformatf("block %0d", index));

      // READ_Y twice, MON_CLEAR in idle
      if (index % 8 == 0) begin
        read_starts = 0;
        command(READ_Y);
        clk_cycles(read_delay + 4);
        expect_status(32'h0000_0170 | (32'(chk_pass) << BIT_CHK_PASS), '1, "after READ_Y");
        command(READ_Y);
        expect_status(32'h0000_0076, 32'h0000_00F7, "during the second READ_Y");
        command(READ_Y);
        expect_status(32'h0002_0076, 32'h0002_00F7, "READ_Y during READ_Y");
        write_ok(ADDRESS_STATUS, 32'h0002_0000);
        clk_cycles(read_delay + 4);
        check(read_starts == 2, $sformatf("%0d read_start pulses", read_starts));
        expect_read(ADDRESS_COMMAND, 32'(READ_Y), "COMMAND after READ_Y");
        start_cycle = clk_cycle;
        command(MON_CLEAR);
        check(count_ops(OP_MON_CLEAR, start_cycle) == 1, "MON_CLEAR in idle");
        expect_read(ADDRESS_COMMAND, 32'(MON_CLEAR), "COMMAND after MON_CLEAR");
        check(chk_done, "MON_CLEAR lowered chk_done");
      end
    end

    // commands during a long compute: all refused but MON_CLEAR
    commands_in_compute = 1'b1;
    run_block(1, 1'b0, "commands in compute");
    commands_in_compute = 1'b0;

    // lanes still done at GO: the check waits for done to fall and rise
    done_drop_after_go = 30;
    start_cycle = clk_cycle;
    run_block(0, 1'b0, "done high at GO");
    done_drop_after_go = 0;

    // presetn during compute: the copied tolerances decide the verdict, in
    // one case that passes on ABS_TOL alone and one on REL_TOL alone
    for (int tolerance = 16; tolerance < 18; tolerance++) begin
      for (int index = 0; index < case_count; index++) begin
        if (cases[index * CASE_WORDS + 23][0] && cases[index * CASE_WORDS + 22] != 0
            && cases[index * CASE_WORDS + 33 - tolerance] == 0) begin
          run_block(index, 1'b1, "presetn in compute");
          expect_read(ADDRESS_ABS_TOL, '0, "ABS_TOL after presetn");
          expect_read(ADDRESS_REL_TOL, '0, "REL_TOL after presetn");
          break;
        end
      end
    end

    // LOAD_C lowers chk_done and keeps y; LOAD_A lowers Y_VALID
    command(LOAD_C);
    check(!chk_done, "chk_done high after LOAD_C");
    expect_status(32'h0000_0052, 32'h0000_01F7, "LOAD_C keeps Y_VALID");
    command(READ_Y);
    expect_status(32'h0002_0052, 32'h0002_01F7, "READ_Y during LOAD_C with y valid");
    write_ok(ADDRESS_STATUS, 32'h0002_0000);
    send_beats(512, 0);
    program_counts();
    command(LOAD_A);
    expect_status(32'h0000_0021, 32'h0000_01F7, "LOAD_A lowers Y_VALID");
    send_beats(beats_of_a(), 0);
    expect_status(32'h0000_0030, 32'h0000_01F7, "A and c valid, y not valid");
  endtask

  // presetn pulses swept across the window in which a command crosses. The
  // command is either taken (its START op is sent, DROPPED stays low) or
  // dropped (no START, DROPPED set), never both and never neither once the
  // request has left the APB side.
  task automatic test_presetn_window();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    logic        aborted;
    logic [31:0] status;
    longint      start_cycle;
    int          taken = 0;
    int          dropped = 0;
    int          issues_before;
    int          offset;
    logic        issued;
    for (int step = 0; step < 120; step++) begin
      // offsets from the falling pclk edge before the transfer; the request
      // leaves at 2.5 pclk periods, and most steps land within 2 ns of it
      offset = step < 100 ? 5 * pclk_half - 1500 + 37 * step : 4000 * (step - 100);
      @(negedge pclk);
      start_cycle = clk_cycle;
      issues_before = issues;
      fork
        apb(1'b1, ADDRESS_COMMAND, 32'(LOAD_C), read_data, error, wait_cycles, aborted);
        begin
          #(offset);
          pulse_apb_reset(3000 + offset % 17000);
        end
      join
      pclk_cycles(1);
      issued = (issues != issues_before);
      pclk_cycles(6);
      read_status(status);
      if (issued) begin
        check((count_ops(OP_START_C, start_cycle) == 1) != status[BIT_DROPPED],
              $sformatf("presetn %0d ps into a command: START_C %0d, DROPPED %0b",
                        offset, count_ops(OP_START_C, start_cycle), status[BIT_DROPPED]));
      end else begin
        check(count_ops(OP_START_C, start_cycle) == 0 && !status[BIT_DROPPED],
              $sformatf("presetn %0d ps before the request: command acted on", offset));
      end
      if (count_ops(OP_START_C, start_cycle) == 1) begin
        taken++;
        command(MON_CLEAR);
      end else begin
        dropped += status[BIT_DROPPED] ? 1 : 0;
      end
      clear_flags();
      expect_status('0, 32'h000F_0007, "after a presetn in the crossing");
    end
    $display("presetn window: %0d taken, %0d dropped", taken, dropped);
    check(taken > 0 && dropped > 0, "the presetn sweep never hit one of the two outcomes");
  endtask

  // rst_n pulses, short and long, swept across a waiting COMMAND write. A
  // transfer that ends with PSLVERR must leave no START after the reset, a
  // transfer still waiting at rst_n must end with PSLVERR unless its command
  // was taken before, and the next access must be served.
  task automatic test_core_reset_window();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    logic        aborted;
    logic [31:0] status;
    longint      start_cycle;
    longint      assert_cycle;
    longint      assert_time;
    int          errors_seen = 0;
    int          served = 0;
    int          length;
    logic        waiting_at_reset;
    for (int offset = 0; offset < 70000; offset += 701) begin
      length = (offset / 701) % 3 == 0 ? 1500 : (offset / 701) % 3 == 1 ? 4000 : 30000;
      start_cycle = clk_cycle;
      waiting_at_reset = 1'b0;
      assert_cycle = -1;
      fork
        apb(1'b1, ADDRESS_COMMAND, 32'(LOAD_C), read_data, error, wait_cycles, aborted);
        begin
          #(offset);
          waiting_at_reset = dut.u_apb.waiting;
          assert_cycle = clk_cycle;
          assert_time = $time;
          pulse_core_reset(length);
        end
      join
      wait (assert_cycle >= 0);
      clk_cycles(12);
      if (error) begin
        errors_seen++;
        check(count_ops_since(OP_START_C, assert_time) == 0,
              $sformatf("rst_n %0d ps into a command: PSLVERR but START_C after the reset", offset));
      end else begin
        served++;
        check(count_ops(OP_START_C, start_cycle) == 1,
              $sformatf("rst_n %0d ps into a command: served but START_C sent %0d times", offset,
                        count_ops(OP_START_C, start_cycle)));
      end
      if (waiting_at_reset && count_ops(OP_START_C, start_cycle) == 0) begin
        check(error, $sformatf("rst_n %0d ps into a waiting command: no PSLVERR", offset));
      end

      // the next access is served; PSLVERR only while the core is seen in reset
      do begin
        apb_read(ADDRESS_STATUS, status, error);
      end while (error && clk_cycle - assert_cycle < 200);
      check(!error, "STATUS read after rst_n never served");
      check(!status[BIT_DROPPED], "rst_n set DROPPED");
      command(MON_CLEAR);
      clear_flags();
      expect_status('0, 32'h000F_0007, "idle after a rst_n in the crossing");
    end
    $display("rst_n window: %0d ended with PSLVERR, %0d served", errors_seen, served);
    check(errors_seen > 0 && served > 0, "the rst_n sweep never hit one of the two outcomes");
  endtask

  // resets alone keep the other domain's registers, and the first access
  // after a reset is served
  task automatic test_reset_alone();
    logic [31:0] read_data;
    logic        error;
    int          wait_cycles;
    logic        aborted;
    logic [31:0] status;
    write_ok(ADDRESS_ABS_TOL, 32'h1111_2222);
    write_ok(ADDRESS_COUNT + 12'h4, 32'd77);
    command(LOAD_C);
    send_beats(512, 0);
    expect_status(32'h0000_0020, 32'h0000_0020, "C_VALID before rst_n");
    pulse_core_reset(8000);
    wait (rst_n);
    expect_read(ADDRESS_ABS_TOL, 32'h1111_2222, "ABS_TOL after rst_n");
    expect_read(ADDRESS_COUNT + 12'h4, 32'd77, "COUNT1 after rst_n");
    expect_status('0, '1, "STATUS after rst_n");

    // a core access while the core is in reset ends at once with PSLVERR
    core_reset_n = 1'b0;
    pclk_cycles(4);
    apb(1'b1, ADDRESS_COMMAND, 32'(LOAD_C), read_data, error, wait_cycles, aborted);
    check(error && wait_cycles <= 2, $sformatf("core access in reset: PSLVERR %0b after %0d cycles", error, wait_cycles));
    apb(1'b0, ADDRESS_ABS_TOL, '0, read_data, error, wait_cycles, aborted);
    check(!error && read_data == 32'h1111_2222, "APB register access during rst_n");
    core_reset_n = 1'b1;
    wait (rst_n);
    pclk_cycles(4);
    expect_status('0, '1, "no command from an access during rst_n");

    // a waiting access ends while a long rst_n is still asserted, once with
    // each level of the request toggle
    for (int level = 0; level < 2; level++) begin
      if (dut.u_apb.request != 1'(level)) begin
        read_status(status);
      end
      fork
        apb(1'b1, ADDRESS_COMMAND, 32'(LOAD_C), read_data, error, wait_cycles, aborted);
        begin
          wait (dut.u_apb.waiting);
          core_reset_n = 1'b0;
        end
      join
      check(error && !core_reset_n, $sformatf("access waiting at rst_n: PSLVERR %0b, rst_n released %0b",
                                              error, core_reset_n));
      pclk_cycles(20);
      core_reset_n = 1'b1;
      wait (rst_n);
      pclk_cycles(4);
      expect_status('0, '1, "command waiting at rst_n was dropped");
    end

    // the first transfer after presetn is served, started at once
    presetn_changed = $time;
    presetn = 1'b0;
    #7000;
    @(posedge pclk);
    presetn_changed = $time;
    presetn = 1'b1;
    apb(1'b1, ADDRESS_COMMAND, 32'(LOAD_C), read_data, error, wait_cycles, aborted);
    check(!error && !aborted, "first transfer after presetn");
    expect_read(ADDRESS_ABS_TOL, '0, "ABS_TOL after presetn");
    expect_status(32'h0000_0002, '1, "LOAD_C taken right after presetn");
    command(MON_CLEAR);
    clear_flags();
  endtask

  // MAIN
  string case_file;
  string only = "";

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "build/control_rtl/check_cases.hex";
    end
    $readmemh(case_file, case_words);
    case_count = int'(case_words[0]);
    for (int index = 0; index < CASES_MAX * CASE_WORDS; index++) begin
      cases[index] = case_words[1 + index];
    end
    check(case_count > 0, "no check cases read");
    $display("seed %0d, pclk half period %0d ps, %0d check cases", seed, pclk_half, case_count);

    void'($value$plusargs("only=%s", only));
    if ($test$plusargs("trace")) begin
      $dumpfile("build/control_rtl/control_tb.fst");
      $dumpvars(0, spmv_hub_control_tb);
    end
    reset_both();
    known_after_reset = 1'b1;
    if (only == "" || only == "registers") test_registers();
    if (only == "" || only == "refusals") test_refusals();
    if (only == "" || only == "loads") test_loads();
    if (only == "" || only == "incomplete") test_incomplete_loads();
    if (only == "" || only == "blocks") test_blocks();
    if (only == "" || only == "resets") test_reset_alone();
    if (only == "" || only == "presetn") test_presetn_window();
    if (only == "" || only == "rst_n") test_core_reset_window();

    check(clk_cycle == $time / 1250 || clk_cycle == $time / 1250 + 1,
          $sformatf("%0d clk cycles in %0t ps", clk_cycle, $time));
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "bench timeout");
  end

endmodule

// Unit bench for the load path, the result merge and the edge stations.
`timescale 1ns / 1ps

module hub_stream_tb;
  import spmv_pkg::*;

  localparam int BEATS = LANES * ROWS / 4;
  localparam int MAX_LATENCY = 8;
  localparam int READBACK_W = RB_DATA_VALID + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // LOAD PATH
  logic            hub_rst_n;
  logic [127:0]    ld_data;
  logic            ld_valid;
  logic            ld_ready;
  logic [127:0]    station_data;
  logic            station_valid;
  logic            beat_valid;
  logic [3:0]      bc_op;
  logic [2:0]      bc_lane;
  logic            bc_single;
  logic [BC_W-1:0] bc;

  spmv_west_station u_west (
    .clk(clk),
    .rst_n(rst_n),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .beat_data(station_data),
    .beat_valid(station_valid)
  );

  spmv_hub_load u_load (
    .clk(clk),
    .rst_n(hub_rst_n),
    .ld_data(station_data),
    .ld_valid(station_valid),
    .beat_valid(beat_valid),
    .bc_op(bc_op),
    .bc_lane(bc_lane),
    .bc_single(bc_single),
    .bc(bc)
  );

  // RESULT PATH
  logic [LANES*RB_CMD_W-1:0]     rb_cmd;
  logic [LANES*READBACK_W-1:0]   readback;
  logic                          report_start = 1'b0;
  logic                          report_done;
  logic [LANES*32-1:0]           report_sum_y;
  logic [LANES*32-1:0]           report_cx;
  logic [LANES*13-1:0]           report_monitor;
  logic [LANES-1:0]              report_flags;
  logic                          read_start = 1'b0;
  logic                          read_done;
  logic [127:0]                  result_data;
  logic                          result_valid;
  logic                          result_credit;
  logic                          check_done = 1'b0;
  logic                          check_pass = 1'b0;
  logic [127:0]                  res_data;
  logic                          res_valid;
  logic                          res_ready = 1'b0;
  logic                          chk_done;
  logic                          chk_pass;

  spmv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(hub_rst_n)
  );

  spmv_hub_merge u_merge (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(1'b0),
    .rb_cmd(rb_cmd),
    .readback(readback),
    .report_start(report_start),
    .report_done(report_done),
    .report_sum_y(report_sum_y),
    .report_cx(report_cx),
    .report_monitor(report_monitor),
    .report_flags(report_flags),
    .read_start(read_start),
    .read_done(read_done),
    .res_data(result_data),
    .res_valid(result_valid),
    .result_credit(result_credit)
  );

  spmv_east_station u_east (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beat_data(result_data),
    .beat_valid(result_valid),
    .check_done(check_done),
    .check_pass(check_pass),
    .result_credit(result_credit),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .chk_done(chk_done),
    .chk_pass(chk_pass)
  );

  // SETTINGS
  int latency;
  int ready_percent;
  int errors = 0;

  // READBACK MODELS
  // Each lane answers every command after a fixed latency, in order.
  logic [31:0]           y_word [LANES][ROWS];
  logic [31:0]           report_word [LANES][REPORT_WORDS];
  int                    y_pointer [LANES];
  int                    report_pointer [LANES];
  logic [READBACK_W-1:0] pipeline [LANES][MAX_LATENCY];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [RB_CMD_W-1:0]   command;
      logic [READBACK_W-1:0] answer;

      command = rb_cmd[lane*RB_CMD_W +: RB_CMD_W];
      answer = '0;
      if (!rst_n) begin
        y_pointer[lane] = 0;
        report_pointer[lane] = 0;
      end else if (command[RB_CMD_VALID]) begin
        answer[RB_DATA_VALID] = 1'b1;
        if (command[1:0] == 2'(RB_KIND_Y)) begin
          if (y_pointer[lane] >= ROWS) begin
            $error("lane %0d: y read past row %0d", lane, ROWS - 1);
            errors++;
          end else begin
            answer[31:0] = y_word[lane][y_pointer[lane]];
          end
          y_pointer[lane]++;
        end else if (command[1:0] == 2'(RB_KIND_REPORT)) begin
          if (report_pointer[lane] >= REPORT_WORDS) begin
            $error("lane %0d: report read past its last word", lane);
            errors++;
          end else begin
            answer[31:0] = report_word[lane][report_pointer[lane]];
          end
          report_pointer[lane]++;
        end else if (command[1:0] == 2'(RB_KIND_REWIND)) begin
          y_pointer[lane] = 0;
          report_pointer[lane] = 0;
          answer[31:0] = 32'hdead_0000 | 32'(lane);
        end else begin
          $error("lane %0d: readback kind %0d", lane, command[1:0]);
          errors++;
        end
      end
      for (int stage = MAX_LATENCY - 1; stage > 0; stage--) begin
        pipeline[lane][stage] <= pipeline[lane][stage-1];
      end
      pipeline[lane][0] <= answer;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      readback[lane*READBACK_W +: READBACK_W] = pipeline[lane][latency-1];
    end
  end

  task automatic fill_words();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        y_word[lane][row] = $urandom();
      end
      for (int index = 0; index < REPORT_WORDS; index++) begin
        report_word[lane][index] = $urandom();
      end
    end
  endtask

  // RECEIVER
  int          sent = 0;
  int          dones = 0;
  int          received = 0;
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          cycle = 0;
  logic [127:0] held_data;
  logic         held = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sent += int'(result_valid);
    if (read_done) begin
      dones++;
      if (sent != BEATS) begin
        $error("read_done after %0d beats were sent", sent);
        errors++;
      end
    end
    if (res_valid && res_ready) begin
      logic [127:0] expected;
      int           lane;
      int           row;

      lane = received % LANES;
      row = 4 * (received / LANES);
      expected = {y_word[lane][row+3], y_word[lane][row+2], y_word[lane][row+1], y_word[lane][row]};
      if (received >= BEATS) begin
        $error("beat %0d beyond the last", received);
        errors++;
      end else if (res_data !== expected) begin
        $error("beat %0d: %h, expected %h", received, res_data, expected);
        errors++;
      end
      if (received == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      received++;
    end
    if (held && rst_n && (!res_valid || res_data !== held_data)) begin
      $error("result beat %0d changed before it was taken", received);
      errors++;
    end
    held <= res_valid & ~res_ready;
    held_data <= res_data;
    res_ready <= ($urandom_range(99) < ready_percent);
  end

  // LOAD CHECK
  // Every beat taken at the port reaches the broadcast register, in order, with the
  // control fields that the sequencer chose for it. A reset drops the beats in flight.
  logic [127:0] taken_beats [$];
  logic [3:0]   chosen [$];
  int           loaded = 0;
  logic [3:0]   beat_count = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken_beats.delete();
      chosen.delete();
    end else begin
      if (ld_valid && ld_ready) begin
        taken_beats.push_back(ld_data);
      end
      if (bc[BC_OP_LSB +: 4] == OP_BEAT_X) begin
        logic [127:0] expected;
        logic [3:0]   fields;

        expected = taken_beats.pop_front();
        fields = chosen.pop_front();
        if (bc[BC_DATA_LSB +: 128] !== expected || bc[BC_SINGLE] !== fields[3] || bc[BC_LANE_LSB +: 3] !== fields[2:0]) begin
          $error("broadcast beat %0d: %h, expected data %h, single %b, lane %0d", loaded, bc, expected, fields[3], fields[2:0]);
          errors++;
        end
        loaded++;
      end
      if (beat_valid) begin
        chosen.push_back({bc_single, bc_lane});
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  assign bc_op = beat_valid ? OP_BEAT_X : OP_NONE;
  assign bc_lane = beat_count[2:0];
  assign bc_single = beat_count[3];

  always @(posedge clk) begin
    ld_valid <= ($urandom_range(99) < 70);
    ld_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
  end

  // SEQUENCES
  task automatic run_report();
    int waited;

    report_start <= 1'b1;
    @(posedge clk);
    report_start <= 1'b0;
    waited = 0;
    while (!report_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!report_done) begin
      $error("no report_done");
      errors++;
    end
    @(posedge clk);
    check_report("after report_done");
    if (report_done) begin
      $error("report_done is longer than one cycle");
      errors++;
    end
    repeat (50) @(posedge clk);
    check_report("50 cycles after report_done");
  endtask

  task automatic check_report(string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (report_sum_y[lane*32 +: 32] !== report_word[lane][REPORT_SUM_Y]
          || report_cx[lane*32 +: 32] !== report_word[lane][REPORT_CX]
          || report_monitor[lane*13 +: 13] !== report_word[lane][REPORT_MONITOR][12:0]
          || report_flags[lane] !== report_word[lane][REPORT_FLAGS][0]) begin
        $error("lane %0d report %s: %h %h %h %b", lane, when, report_sum_y[lane*32 +: 32], report_cx[lane*32 +: 32],
               report_monitor[lane*13 +: 13], report_flags[lane]);
        errors++;
      end
    end
  endtask

  task automatic run_read(int limit);
    int start_cycle;

    received = 0;
    sent = 0;
    dones = 0;
    start_cycle = cycle;
    read_start <= 1'b1;
    @(posedge clk);
    read_start <= 1'b0;
    while ((received < BEATS || dones == 0) && cycle - start_cycle < 20 * BEATS) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (received != BEATS || dones != 1) begin
      $error("read: %0d beats, %0d read_done pulses", received, dones);
      errors++;
    end
    $display("read: first beat %0d cycles after read_start, %0d cycles for %0d beats",
             first_beat_cycle - start_cycle, last_beat_cycle - first_beat_cycle + 1, BEATS);
    if (limit > 0 && last_beat_cycle - first_beat_cycle + 1 > limit) begin
      $error("the stream took more than %0d cycles", limit);
      errors++;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 4;
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    fill_words();

    // Ports in reset
    repeat (3) @(posedge clk);
    if (ld_ready !== 1'b0 || res_valid !== 1'b0 || chk_done !== 1'b0) begin
      $error("ld_ready, res_valid or chk_done is not low in reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (ld_ready !== 1'b1) begin
      $error("ld_ready is not high three cycles after reset");
      errors++;
    end

    // Check status passes to the port a cycle later
    check_done <= 1'b1;
    check_pass <= 1'b1;
    repeat (2) @(posedge clk);
    if (chk_done !== 1'b1 || chk_pass !== 1'b1) begin
      $error("check status did not reach the port");
      errors++;
    end
    check_pass <= 1'b0;
    repeat (2) @(posedge clk);
    if (chk_pass !== 1'b0) begin
      $error("chk_pass did not fall");
      errors++;
    end

    // Report, two reads, report again
    run_report();
    run_read((ready_percent == 100 && latency <= 4) ? BEATS : 0);
    fill_words();
    run_read(0);
    run_report();

    // Reset in the middle of a read
    received = 0;
    read_start <= 1'b1;
    @(posedge clk);
    read_start <= 1'b0;
    while (received < 100) begin
      @(posedge clk);
    end
    #0.3;
    rst_n <= 1'b0;
    #0.1;
    if (res_valid !== 1'b0 || ld_ready !== 1'b0 || chk_done !== 1'b0) begin
      $error("res_valid, ld_ready or chk_done did not fall with rst_n");
      errors++;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    fill_words();
    run_report();
    run_read(0);

    repeat (10) @(posedge clk);
    if (taken_beats.size() > 2 || loaded < 1000) begin
      $error("%0d load beats broadcast, %0d still queued", loaded, taken_beats.size());
      errors++;
    end
    $display("%0d load beats broadcast", loaded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

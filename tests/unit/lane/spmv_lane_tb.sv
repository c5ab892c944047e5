`timescale 1ns / 1ps
// Lane testbench: plays broadcast streams, answers gathers, and checks every result word.
module spmv_lane_tb;
  import spmv_pkg::*;

  localparam int STREAM_MAX = 16384;
  localparam int BLOCKS_MAX = 16;
  localparam int EXPECT_WORDS = ROWS + 3;                 // y, sum of y, c.x, flags
  localparam int BLOCK_CYCLES_MAX = 20000;
  localparam int EMPTY_DONE_CYCLES = 16;

  // CLOCK
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // DEVICE UNDER TEST
  logic [2:0]               lane_id;
  logic [GQ_REQ_W-1:0]      gq_req;
  logic [GQ_RSP_W-1:0]      gq_rsp;
  logic [BS_REQ_W-1:0]      bs_req;
  logic [BS_RSP_W-1:0]      bs_rsp;
  logic [RB_CMD_W-1:0]      rb_cmd;
  logic [RB_DATA_W-1:0]     rb_data;
  logic [3:0]               scan_out;
  logic [SLOTS*UP_W-1:0]    ftu_f;
  logic [SLOTS*UP_W-1:0]    ftu_h;
  logic [SLOTS*DN_W-1:0]    ftd_h;
  logic [SLOTS*DN_W-1:0]    ftd_f;
  logic [BC_W-1:0]          bc_h;
  logic [BC_W-1:0]          bc_f;
  logic [XU_W-1:0]          xu_f;
  logic [XU_W-1:0]          xu_h;
  logic [XD_W-1:0]          xd_h;
  logic [XD_W-1:0]          xd_f;

  spmv_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .lane_id   (lane_id),
    .gq_req    (gq_req),
    .gq_rsp    (gq_rsp),
    .bs_req    (bs_req),
    .bs_rsp    (bs_rsp),
    .rb_cmd    (rb_cmd),
    .rb_data   (rb_data),
    .ftu_f     (ftu_f),
    .ftu_h     (ftu_h),
    .ftd_h     (ftd_h),
    .ftd_f     (ftd_f),
    .bc_h      (bc_h),
    .bc_f      (bc_f),
    .xu_f      (xu_f),
    .xu_h      (xu_h),
    .xd_h      (xd_h),
    .xd_f      (xd_f)
  );

  // VECTORS
  logic [BC_W-1:0]  stream [STREAM_MAX];
  logic [31:0]      blocks [1 + 4 * BLOCKS_MAX];
  logic [31:0]      x_vectors [BLOCKS_MAX * 2048];
  logic [43:0]      lane_words [BLOCKS_MAX * WORDS_MAX];
  logic [31:0]      expected [BLOCKS_MAX * EXPECT_WORDS];

  // BENCH STATE
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;
  int unsigned random_state = 32'h1234_5678;
  bit          random_hub = 1'b0;
  int          block = 0;
  bit          hub_in_reset = 1'b1;
  bit          foreign_requests = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d block %0d: %s", cycle, block, message);
    end
  endtask

  // FEEDTHROUGHS
  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < SLOTS * UP_W; bit_index++)
      ftu_f[bit_index] <= next_random() % 2 == 1;
    for (int bit_index = 0; bit_index < SLOTS * DN_W; bit_index++)
      ftd_h[bit_index] <= next_random() % 2 == 1;
    for (int bit_index = 0; bit_index < XU_W; bit_index++)
      xu_f[bit_index] <= next_random() % 2 == 1;
    for (int bit_index = 0; bit_index < XD_W; bit_index++)
      xd_h[bit_index] <= next_random() % 2 == 1;
  end

  always @(negedge clk) begin
    check(ftu_h === ftu_f && ftd_f === ftd_h && bc_f === bc_h && xu_h === xu_f && xd_f === xd_h,
          "feedthrough differs from its input");
  end

  // HUB STAND-IN
  // Requests enter an ingress buffer and are granted one per cycle, in order
  // or at random. Own-bank gathers loop through the lane's bank server, the
  // others are answered here with the same latency.
  logic [14:0]  ingress_request [$];                      // bank, row, tag
  int unsigned  ingress_ready [$];
  int unsigned  request_count;
  int unsigned  tag_count;                                // tags run on across blocks
  int unsigned  request_edge [GATHER_DEPTH];
  logic [GQ_RSP_W-1:0] foreign_response [8];
  logic [15:0]  bank_expected [8];                        // valid, requester, tag, row
  int unsigned  fills_at [8];
  int unsigned  outstanding_model;
  int unsigned  max_outstanding_model;
  int unsigned  max_latency_model;

  task automatic hub_reset();
    ingress_request.delete();
    ingress_ready.delete();
    request_count = 0;
    tag_count = 0;
    outstanding_model = 0;
    max_outstanding_model = 0;
    max_latency_model = 0;
    for (int slot = 0; slot < 8; slot++) begin
      foreign_response[slot] = '0;
      bank_expected[slot] = '0;
      fills_at[slot] = 0;
    end
  endtask

  always @(posedge clk) begin
    logic [GQ_RSP_W-1:0] response;
    logic [BS_REQ_W-1:0] bank_request;
    bit                  granted;
    int unsigned         slot;
    int unsigned         word_index;
    logic [10:0]         column;

    slot = cycle % 8;
    bank_request = '0;
    response = '0;
    granted = 1'b0;

    if (hub_in_reset) begin
      gq_rsp <= '0;
      bs_req <= '0;
    end else begin
      // requests (edge 1)
      if (gq_req[GQ_REQ_VALID]) begin
        word_index = request_count;
        column = lane_words[block * WORDS_MAX + word_index][42:32];
        check(word_index < blocks[1 + 4 * block + 2], "more requests than words");
        check(gq_req[GQ_REQ_BANK_LSB +: 3] == column[2:0] && gq_req[GQ_REQ_ROW_LSB +: 8] == column[10:3],
              $sformatf("request %0d for the wrong column", word_index));
        check(gq_req[GQ_REQ_TAG_LSB +: TAG_W] == TAG_W'(tag_count % GATHER_DEPTH), "tag out of order");
        tag_count++;
        ingress_request.push_back(gq_req[14:0]);
        ingress_ready.push_back(cycle + 1 + (random_hub ? next_random() % 6 : 0));
        request_edge[gq_req[GQ_REQ_TAG_LSB +: TAG_W]] = cycle - 1;
        request_count++;
        outstanding_model++;
        check(ingress_request.size() <= GATHER_DEPTH, "more requests at the hub than queue entries");
      end else begin
        check(gq_req === '0, "idle request register not zero");
      end

      // outstanding count after the previous edge
      outstanding_model -= fills_at[(cycle + 7) % 8];
      fills_at[(cycle + 7) % 8] = 0;
      if (outstanding_model > max_outstanding_model)
        max_outstanding_model = outstanding_model;

      // grant (edge 2)
      if (!random_hub || next_random() % 4 != 0) begin
        for (int index = 0; index < ingress_request.size(); index++) begin
          if (!granted && ingress_ready[index] <= cycle && (!random_hub || next_random() % 2 == 0 || index == 0)) begin
            granted = 1'b1;
            if (ingress_request[index][14:12] == lane_id) begin
              bank_request = {1'b1, lane_id, ingress_request[index][11:0]};
            end else begin
              foreign_response[(cycle + 4) % 8] = {1'b1, ingress_request[index][3:0], ingress_request[index][14:12],
                                                   x_vectors[block * 2048 + 8 * ingress_request[index][11:4] + ingress_request[index][14:12]]};
            end
            ingress_request.delete(index);
            ingress_ready.delete(index);
          end
        end
      end

      // requests of other lanes into the bank server
      if (bank_request == '0 && foreign_requests && next_random() % 3 == 0)
        bank_request = {1'b1, 3'(lane_id + 3'd1 + 3'(next_random() % 7)), 8'(next_random()), 4'(next_random())};
      bs_req <= bank_request;
      bank_expected[(cycle + 4) % 8] = bank_request;

      // bank responses (edge 6)
      check(bs_rsp[BS_RSP_VALID] === bank_expected[slot][15], "bank response at the wrong time");
      if (bank_expected[slot][15]) begin
        check(bs_rsp[BS_RSP_REQUESTER_LSB +: 3] === bank_expected[slot][14:12] &&
              bs_rsp[BS_RSP_TAG_LSB +: 4] === bank_expected[slot][3:0] &&
              bs_rsp[BS_RSP_DATA_LSB +: 32] === x_vectors[block * 2048 + 8 * bank_expected[slot][11:4] + lane_id],
              "bank response fields");
        if (bank_expected[slot][14:12] == lane_id)
          response = {1'b1, bs_rsp[BS_RSP_TAG_LSB +: 4], lane_id, bs_rsp[31:0]};
      end else begin
        check(bs_rsp === '0, "idle bank response not zero");
      end
      bank_expected[slot] = '0;

      if (foreign_response[slot][GQ_RSP_VALID]) begin
        response = foreign_response[slot];
        foreign_response[slot] = '0;
      end

      // response to the lane, queue write two edges later (edge 8)
      if (response[GQ_RSP_VALID]) begin
        if (cycle + 2 - request_edge[response[GQ_RSP_TAG_LSB +: 4]] > max_latency_model)
          max_latency_model = cycle + 2 - request_edge[response[GQ_RSP_TAG_LSB +: 4]];
        fills_at[(cycle + 2) % 8]++;
      end
      gq_rsp <= response;
    end
  end

  // READBACK CHECKER
  // A command seen at the port at one edge is due four edges later.
  int unsigned  readback_due [$];
  logic [31:0]  readback_word [$];
  bit           readback_checked [$];

  always @(posedge clk) begin
    if (rb_cmd[RB_CMD_VALID] === 1'b1)
      readback_due.push_back(cycle + 4);
    if (readback_due.size() != 0 && readback_due[0] == cycle) begin
      check(rb_data[RB_DATA_VALID] === 1'b1, "readback word missing");
      if (readback_checked[0])
        check(rb_data[31:0] === readback_word[0],
              $sformatf("readback word %h, expected %h", rb_data[31:0], readback_word[0]));
      void'(readback_due.pop_front());
      void'(readback_word.pop_front());
      void'(readback_checked.pop_front());
    end else if (!hub_in_reset) begin
      check(rb_data[RB_DATA_VALID:0] === '0, "readback word without a command");
    end
  end

  task automatic readback(input logic [1:0] kind, input logic [31:0] word, input bit checked);
    @(posedge clk);
    rb_cmd <= {1'b1, kind};
    readback_word.push_back(word);
    readback_checked.push_back(checked);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(posedge clk);
      rb_cmd <= '0;
      bc_h <= '0;
    end
  endtask

  // BLOCK SEQUENCE
  task automatic play_block(input bit check_done_low);
    int unsigned first;
    int unsigned count;

    first = blocks[1 + 4 * block];
    count = blocks[1 + 4 * block + 1];
    for (int line = 0; line < count; line++) begin
      @(posedge clk);
      bc_h <= stream[first + line];
      if (stream[first + line][BC_OP_LSB +: 4] == OP_GO)
        foreign_requests = random_hub;
      if (check_done_low && line > 2)
        check(rb_data[RB_DATA_DONE] === 1'b0, "done high during a load");
    end
    @(posedge clk);
    bc_h <= '0;
  endtask

  task automatic wait_done();
    int unsigned start;
    int unsigned words;

    start = cycle;
    words = blocks[1 + 4 * block + 2];
    while (rb_data[RB_DATA_DONE] !== 1'b1 && cycle - start < BLOCK_CYCLES_MAX)
      @(posedge clk);
    check(rb_data[RB_DATA_DONE] === 1'b1, "done never rose");
    if (words == 0)
      check(cycle - start <= EMPTY_DONE_CYCLES, "done late for a lane without words");
    check(request_count == words, $sformatf("%0d requests for %0d words", request_count, words));
    check(ingress_request.size() == 0 && outstanding_model == 0, "gathers outstanding at done");
    $display("block %0d: %0d words, done %0d cycles after GO, largest latency %0d, largest outstanding %0d",
             block, words, cycle - start, max_latency_model, max_outstanding_model);
    request_count = 0;
    foreign_requests = 1'b0;
    idle(8);
  endtask

  task automatic read_results();
    int unsigned base;

    base = block * EXPECT_WORDS;
    readback(2'(RB_KIND_REWIND), '0, 1'b0);
    for (int row = 0; row < ROWS; row++)
      readback(2'(RB_KIND_Y), expected[base + row], 1'b1);
    readback(2'(RB_KIND_REPORT), expected[base + ROWS], 1'b1);
    readback(2'(RB_KIND_REPORT), expected[base + ROWS + 1], 1'b1);
    readback(2'(RB_KIND_REPORT), {19'd0, 5'(max_outstanding_model), 8'(max_latency_model)}, 1'b1);
    readback(2'(RB_KIND_REPORT), expected[base + ROWS + 2], 1'b1);
    idle(8);

    // monitor clear
    @(posedge clk);
    bc_h <= {4'd0, OP_MON_CLEAR, 128'd0};
    idle(4);
    max_latency_model = 0;
    max_outstanding_model = 0;
    readback(2'(RB_KIND_REWIND), '0, 1'b0);
    readback(2'(RB_KIND_REPORT), expected[base + ROWS], 1'b1);
    readback(2'(RB_KIND_REPORT), expected[base + ROWS + 1], 1'b1);
    readback(2'(RB_KIND_REPORT), '0, 1'b1);
    idle(8);
  endtask

  task automatic reset_lane(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    bc_h <= '0;
    rb_cmd <= '0;
    foreign_requests = 1'b0;
    hub_in_reset = 1'b1;
    repeat (2) @(posedge clk);
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      check(gq_req === '0 && bs_rsp === '0 && rb_data === '0, "outputs active in reset");
    end
    hub_reset();
    readback_due.delete();
    readback_word.delete();
    readback_checked.delete();
    rst_n <= 1'b1;
    hub_in_reset = 1'b0;
    @(posedge clk);
  endtask

  // MAIN
  initial begin
    string vectors;
    int    lane;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/lane_rtl/unit/vectors5";
    if (!$value$plusargs("lane=%d", lane))
      lane = 5;
    random_hub = $test$plusargs("random");
    lane_id = 3'(lane);
    random_state = 32'h9E37_79B9 ^ (lane + 1);
    $readmemh({vectors, "/bc.hex"}, stream);
    $readmemh({vectors, "/blocks.hex"}, blocks);
    $readmemh({vectors, "/x.hex"}, x_vectors);
    $readmemh({vectors, "/words.hex"}, lane_words);
    $readmemh({vectors, "/expect.hex"}, expected);

    bc_h = '0;
    rb_cmd = '0;
    gq_rsp = '0;
    bs_req = '0;
    hub_reset();
    reset_lane(4);

    for (block = 0; block < int'(blocks[0]); block++) begin
      play_block(block != 0);
      if (blocks[1 + 4 * block + 3] != 0) begin
        idle(60);
        reset_lane(3);
      end else begin
        wait_done();
        read_results();
      end
    end

    $display("lane %0d, %s hub: %0d checks, %0d errors", lane, random_hub ? "random" : "fixed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule

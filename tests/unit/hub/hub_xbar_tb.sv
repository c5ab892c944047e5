// Unit bench for the gather crossbars with lane and bank models around them.
`timescale 1ns / 1ps

module hub_xbar_tb;
  import spmv_pkg::*;

  localparam int TAGS = 1 << TAG_W;
  localparam int CYCLES = 3000;
  localparam int ROUND_TRIP = 7;                   // lane request register to lane response register

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [LANES*GQ_REQ_W-1:0] gq_req;
  logic [LANES*BS_REQ_W-1:0] bs_req;
  logic [LANES*BS_RSP_W-1:0] bs_rsp;
  logic [LANES*GQ_RSP_W-1:0] gq_rsp;

  spmv_hub_request_xbar u_request_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gq_req(gq_req),
    .bs_req(bs_req)
  );

  spmv_hub_response_xbar u_response_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bs_rsp(bs_rsp),
    .gq_rsp(gq_rsp)
  );

  always #0.625 clk = ~clk;

  // SETTINGS
  string mode;
  int    issue_percent;
  int    errors = 0;
  int    cycle = 0;
  logic  issuing = 1'b0;

  function automatic logic [31:0] bank_word(int bank, int row);
    return 32'(bank * 1000003 + row * 7919) ^ 32'h5a5a_0f0f;
  endfunction

  // LANE MODELS
  logic      tag_busy [LANES][TAGS];
  int        tag_bank [LANES][TAGS];
  int        tag_row [LANES][TAGS];
  int        tag_cycle [LANES][TAGS];
  int        issued [LANES];
  int        answered [LANES];
  int        latency_min = 1 << 30;
  int        latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [GQ_RSP_W-1:0] response;
      logic [GQ_REQ_W-1:0] request;
      int                  tag;
      int                  bank;
      int                  row;

      request = '0;
      if (!rst_n) begin
        issued[lane] = 0;
        answered[lane] = 0;
        for (int index = 0; index < TAGS; index++) begin
          tag_busy[lane][index] = 1'b0;
        end
      end else begin
        response = gq_rsp[lane*GQ_RSP_W +: GQ_RSP_W];
        if (response[GQ_RSP_VALID]) begin
          tag = int'(response[GQ_RSP_TAG_LSB +: TAG_W]);
          bank = int'(response[GQ_RSP_BANK_LSB +: 3]);
          if (!tag_busy[lane][tag]) begin
            $error("lane %0d got a response for idle tag %0d", lane, tag);
            errors++;
          end else if (bank != tag_bank[lane][tag]
                       || response[GQ_RSP_DATA_LSB +: 32] != bank_word(tag_bank[lane][tag], tag_row[lane][tag])) begin
            $error("lane %0d tag %0d: bank %0d data %h, expected bank %0d data %h", lane, tag, bank,
                   response[GQ_RSP_DATA_LSB +: 32], tag_bank[lane][tag],
                   bank_word(tag_bank[lane][tag], tag_row[lane][tag]));
            errors++;
          end else begin
            latency_min = (cycle - tag_cycle[lane][tag] < latency_min) ? cycle - tag_cycle[lane][tag] : latency_min;
            latency_max = (cycle - tag_cycle[lane][tag] > latency_max) ? cycle - tag_cycle[lane][tag] : latency_max;
          end
          tag_busy[lane][tag] = 1'b0;
          answered[lane]++;
        end

        tag = -1;
        for (int index = TAGS - 1; index >= 0; index--) begin
          if (!tag_busy[lane][index]) begin
            tag = index;
          end
        end
        if (issuing && tag >= 0 && $urandom_range(99) < issue_percent) begin
          if (mode == "spread") begin
            bank = (lane + issued[lane]) % LANES;
          end else if (mode == "hotspot") begin
            bank = 0;
          end else begin
            bank = $urandom_range(LANES - 1);
          end
          row = $urandom_range(ROWS - 1);
          request[GQ_REQ_VALID] = 1'b1;
          request[GQ_REQ_BANK_LSB +: 3] = 3'(bank);
          request[GQ_REQ_ROW_LSB +: 8] = 8'(row);
          request[GQ_REQ_TAG_LSB +: TAG_W] = TAG_W'(tag);
          tag_busy[lane][tag] = 1'b1;
          tag_bank[lane][tag] = bank;
          tag_row[lane][tag] = row;
          tag_cycle[lane][tag] = cycle;
          issued[lane]++;
        end
      end
      gq_req[lane*GQ_REQ_W +: GQ_REQ_W] <= request;
    end
  end

  // BANK MODELS
  // Bank request register, memory edge, response register: the lane's fixed three stages.
  logic [BS_REQ_W-1:0] bank_request [LANES];
  logic [BS_REQ_W-1:0] bank_read [LANES];

  always @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [BS_RSP_W-1:0] response;

      response = '0;
      if (bank_read[bank][BS_REQ_VALID]) begin
        response[BS_RSP_VALID] = 1'b1;
        response[BS_RSP_REQUESTER_LSB +: 3] = bank_read[bank][BS_REQ_REQUESTER_LSB +: 3];
        response[BS_RSP_TAG_LSB +: TAG_W] = bank_read[bank][BS_REQ_TAG_LSB +: TAG_W];
        response[BS_RSP_DATA_LSB +: 32] = bank_word(bank, int'(bank_read[bank][BS_REQ_ROW_LSB +: 8]));
      end
      bs_rsp[bank*BS_RSP_W +: BS_RSP_W] <= rst_n ? response : '0;
      bank_read[bank] <= rst_n ? bank_request[bank] : '0;
      bank_request[bank] <= rst_n ? bs_req[bank*BS_REQ_W +: BS_REQ_W] : '0;
    end
  end

  // ROUND-ROBIN ORDER
  // With every lane queued on bank 0, consecutive grants must walk the lanes in order.
  int last_requester = -1;
  int hotspot_grants [LANES];

  always @(posedge clk) begin
    if (rst_n && bs_req[BS_REQ_VALID]) begin
      int requester;

      requester = int'(bs_req[BS_REQ_REQUESTER_LSB +: 3]);
      if (mode == "hotspot" && cycle > 100 && issuing) begin
        hotspot_grants[requester]++;
        if (last_requester >= 0 && requester != (last_requester + 1) % LANES) begin
          $error("bank 0 granted lane %0d after lane %0d", requester, last_requester);
          errors++;
        end
      end
      last_requester = requester;
    end
  end

  // GRANTS PER CYCLE
  int grants = 0;

  always @(posedge clk) begin
    if (rst_n && issuing) begin
      for (int bank = 0; bank < LANES; bank++) begin
        grants += int'(bs_req[bank*BS_REQ_W + BS_REQ_VALID]);
      end
    end
  end

  // SEQUENCE
  initial begin
    int total_issued;
    int total_answered;

    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "uniform";
    end
    if (!$value$plusargs("issue_percent=%d", issue_percent)) begin
      issue_percent = 100;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    issuing <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    issuing <= 1'b0;
    repeat (200) @(posedge clk);

    total_issued = 0;
    total_answered = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_issued += issued[lane];
      total_answered += answered[lane];
      if (issued[lane] != answered[lane]) begin
        $error("lane %0d: %0d issued, %0d answered", lane, issued[lane], answered[lane]);
        errors++;
      end
    end

    if (mode == "spread" && (latency_min != ROUND_TRIP || latency_max != ROUND_TRIP)) begin
      $error("round trip without contention took %0d to %0d cycles", latency_min, latency_max);
      errors++;
    end
    if (mode == "hotspot") begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (hotspot_grants[lane] < CYCLES / LANES - 20) begin
          $error("lane %0d got %0d of the hotspot grants", lane, hotspot_grants[lane]);
          errors++;
        end
      end
    end
    if (total_issued < CYCLES) begin
      $error("only %0d gathers were issued", total_issued);
      errors++;
    end

    $display("mode %s: %0d gathers, %0.2f grants per cycle, round trip %0d to %0d cycles",
             mode, total_issued, real'(grants) / real'(CYCLES), latency_min, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

// Four-state reset check of the top: no control output of spmv is unknown from shortly after reset assertion on.
`timescale 1ns/1ps
module xcheck_tb;
  import spmv_pkg::*;

  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime ASSERT_TIME = 0.3;        // before the first rising edge of clk
  localparam int SETTLE_CYCLES = 3;           // of each clock after assertion, before judging
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int RUN_CLK_CYCLES = 400;

  // CLOCKS AND RESETS
  // Both resets and every register start unknown.
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // DEVICE
  logic                  ld_valid = 0;
  logic [127:0]          ld_data = '0;
  logic                  apb_psel = 0;
  logic                  apb_penable = 0;
  logic                  apb_pwrite = 0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic                  res_ready = 1;
  logic                  ld_ready;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [127:0]          res_data;
  logic                  res_valid;
  logic                  chk_done;
  logic                  chk_pass;
  logic [3:0]            scan_out;

  spmv dut (
    .clk, .rst_n, .pclk, .presetn,
    .ld_data, .ld_valid, .ld_ready,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .res_data, .res_valid, .res_ready, .chk_done, .chk_pass,
    .scan_en(1'b0), .scan_in(4'b0), .scan_out
  );

  // JUDGING
  // Every control output is sampled at each falling edge of clk, which also covers every pclk cycle.
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"ld_ready", "res_valid", "chk_done", "chk_pass", "apb_pready", "apb_pslverr"};

  logic [OUTPUTS-1:0] controls;
  assign controls = {apb_pslverr, apb_pready, chk_pass, chk_done, res_valid, ld_ready};

  bit judging_clk = 0;
  bit judging_pclk = 0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int high [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial begin
    #(ASSERT_TIME + SETTLE_CYCLES * CLK_PERIOD) judging_clk = 1;
  end

  initial begin
    #(ASSERT_TIME + SETTLE_CYCLES * PCLK_PERIOD) judging_pclk = 1;
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (i < 4 ? judging_clk : judging_pclk) begin
        samples[i]++;
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end else if (controls[i]) begin
          high[i]++;
        end
      end
    end
  end

  // APB TRANSFERS
  task automatic apb_transfer(input logic write, input logic [APB_ADDR_W-1:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // SEQUENCE
  // The resets are released apart, as they would be from two sources.
  initial begin
    int failed;

    #(ASSERT_TIME);
    rst_n = 0;
    presetn = 0;
    #(RESET_PCLK_CYCLES * PCLK_PERIOD + 0.3);
    presetn = 1;
    #(7 * CLK_PERIOD + 0.2);
    rst_n = 1;

    repeat (40) @(posedge clk);
    apb_transfer(1, 12'h008, 32'h3f80_0000);  // ABS_TOL
    apb_transfer(0, 12'h004, 32'h0);          // STATUS
    apb_transfer(1, 12'h020, 32'd2000);       // COUNT 0 above its limit, PSLVERR
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    // An output that never rose means the bench did not exercise it. Only those that must rise are held to it.
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      bit good = unknown[i] == 0 && samples[i] > 0;
      if (NAMES[i] inside {"ld_ready", "apb_pready", "apb_pslverr"} && high[i] == 0)
        good = 0;
      $display("XCHECK %-12s samples %6d  unknown %6d  high %6d  %s", NAMES[i], samples[i], unknown[i], high[i],
               good ? "PASS" : $sformatf("FAIL, first unknown at %.3f ns", first_unknown[i]));
      if (!good) begin
        failed++;
        $error("%s is unknown or never rose", NAMES[i]);
      end
    end
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
  end

endmodule

// Bench of the CHECKS counters in spmv_apb across the 65,536 wrap of both halves.
module spmv_apb_checks_tb;
  import spmv_pkg::*;

  localparam logic [11:0] ADDRESS_CHECKS = 12'h048;
  localparam int BIT_CHK_DONE = 8;
  localparam int BIT_CHK_PASS = 9;
  localparam int APB_TIMEOUT = 400;
  localparam int WRAP = 65536;

  // CLOCKS
  // The bench drives on falling edges and samples on rising ones.
  int seed = 1;
  int fail_percent = 75;
  int checks_total = 90000;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_percent=%d", fail_percent));
    void'($value$plusargs("checks=%d", checks_total));
    void'($urandom(seed));
  end

  always #625 clk = !clk;

  initial begin
    #(3001 + (seed * 1237) % 5000);
    forever #5000 pclk = !pclk;
  end

  // RESETS
  logic core_reset_n = 1'b0;                        // raw, at the port
  logic presetn = 1'b0;
  logic rst_n;

  spmv_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_reset_n),
    .rst_n_out(rst_n)
  );

  // DUT
  logic                     apb_psel = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'b0;
  logic [11:0]              apb_paddr = '0;
  logic [31:0]              apb_pwdata = '0;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic [LANES*11-1:0]      count_held;
  logic [31:0]              abs_tolerance_held;
  logic [31:0]              rel_tolerance_held;
  logic                     command_valid;
  logic [2:0]               command_code;
  logic                     command_dropped;
  logic [3:0]               status_clear;
  logic [31:0]              status = '0;

  spmv_apb dut (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .count_held(count_held),
    .abs_tolerance_held(abs_tolerance_held),
    .rel_tolerance_held(rel_tolerance_held),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_dropped(command_dropped),
    .status_clear(status_clear),
    .command_last(3'd0),
    .status(status),
    .sum_y(32'h3F80_0000),
    .sum_cx(32'h4000_0000),
    .monitor('0)
  );

  // CHECKS
  int errors = 0;
  int reads = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // APB MASTER
  logic [31:0] read_data;
  logic        read_error;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("ERROR %0t: no apb_pready in %0d pclk cycles", $time, APB_TIMEOUT);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // expected counts, not reduced
  int done = 0;
  int failed = 0;

  task automatic expect_checks(input string step);
    logic [31:0] expected;
    expected = {16'(failed % WRAP), 16'(done % WRAP)};
    apb_transfer(1'b0, ADDRESS_CHECKS, '0);
    reads++;
    check(read_error === 1'b0, $sformatf("%s: CHECKS read ended with PSLVERR", step));
    check(read_data === expected, $sformatf("%s: CHECKS 0x%08h after %0d checks, %0d failed, expected 0x%08h", step,
                                            read_data, done, failed, expected));
  endtask

  // CHECK SEQUENCE
  // chk_done rises with its verdict and stays high until a later load command lowers it. chk_pass
  // takes random values while chk_done is low, where it means nothing.
  task automatic one_check();
    bit passed;
    repeat (1 + $urandom % 3) begin
      @(negedge clk);
      status[BIT_CHK_PASS] = $urandom % 2;
    end
    passed = ($urandom % 100) >= fail_percent;
    @(negedge clk);
    status[BIT_CHK_DONE] = 1'b1;
    status[BIT_CHK_PASS] = passed;
    done++;
    if (!passed)
      failed++;
    repeat (1 + $urandom % 4) @(negedge clk);
    status[BIT_CHK_DONE] = 1'b0;
  endtask

  function automatic bit near_wrap(input int count);
    return count >= WRAP - 2 && count <= WRAP + 2 || count >= 2 * WRAP - 2 && count <= 2 * WRAP + 2;
  endfunction

  // MAIN
  initial begin : main
    int failed_before;

    // resets
    #20000;
    presetn = 1'b1;
    #7000;
    core_reset_n = 1'b1;
    repeat (10) @(posedge pclk);
    expect_checks("out of reset");

    // Reads stop the checks, so that each one sees a settled count.
    for (int index = 0; index < checks_total; index++) begin
      failed_before = failed;
      one_check();
      if (near_wrap(done) || (failed != failed_before && near_wrap(failed)) || index % 10000 == 0)
        expect_checks($sformatf("check %0d", done));
    end
    check(failed >= WRAP + 2 && done >= WRAP + 2, $sformatf("%0d checks and %0d failed do not pass the wrap", done, failed));
    expect_checks("after the checks");

    // a write, then presetn alone
    apb_transfer(1'b1, ADDRESS_CHECKS, 32'hFFFF_FFFF);
    check(read_error === 1'b0, "CHECKS write ended with PSLVERR");
    expect_checks("after a write");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    expect_checks("after presetn");

    // rst_n alone
    @(negedge clk);
    core_reset_n = 1'b0;
    repeat (8) @(posedge pclk);
    apb_transfer(1'b0, ADDRESS_CHECKS, '0);
    check(read_error === 1'b1, "CHECKS read in core reset ended without PSLVERR");
    core_reset_n = 1'b1;
    repeat (8) @(posedge pclk);
    done = 0;
    failed = 0;
    expect_checks("after rst_n");
    one_check();
    repeat (4) @(negedge clk);
    expect_checks("first check after rst_n");

    $display("%0d CHECKS reads, %0d errors", reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// Unit testbench of the lane checksum against the reference order of additions.
module lane_checksum_tb;

  localparam int DRAIN_CYCLES = 6;                 // longest flight of a product
  localparam int SHOWN_ERRORS = 10;

  // SCHEDULE KINDS
  localparam int KIND_IDLE = 0;
  localparam int KIND_CX = 1;
  localparam int KIND_Y = 2;
  localparam int KIND_CLEAR = 3;
  localparam int KIND_FINISH = 4;
  localparam int KIND_CHECK = 5;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        cx_valid = 1'b0;
  logic [31:0] c = '0;
  logic [31:0] x = '0;
  logic        y_valid = 1'b0;
  logic        y_parity = 1'b0;
  logic [31:0] y = '0;
  logic        finish = 1'b0;
  logic [31:0] sum_y;
  logic [31:0] cx;
  logic        busy;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  spmv_lane_checksum u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(clear),
    .cx_valid(cx_valid),
    .c(c),
    .x(x),
    .y_valid(y_valid),
    .y_parity(y_parity),
    .y(y),
    .finish(finish),
    .sum_y(sum_y),
    .cx(cx),
    .busy(busy)
  );

  // CHECKS
  int          passed = 0;
  int          errors = 0;
  logic        held_known = 1'b0;
  logic [31:0] held_sum_y;
  logic        finish_sent = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // EXPECTED BUSY
  // A product is in flight for five cycles, a y word for two and the final sum for three.
  logic [5:1] cx_history = '0;                  // bit n: an input came n cycles ago
  logic [2:1] y_history = '0;
  logic [3:1] finish_history = '0;

  // sum_y must keep the last final sum until a finish has been sent.
  task automatic step();
    logic expected_busy;
    @(negedge clk);
    cx_history = {cx_history[4:1], cx_valid};
    y_history = {y_history[1], y_valid};
    finish_history = {finish_history[2:1], finish};
    expected_busy = (cx_history != '0) || (y_history != '0) || (finish_history != '0);
    if (busy !== expected_busy) begin
      report($sformatf("busy %b, expected %b", busy, expected_busy));
    end
    if (held_known && !finish_sent && sum_y !== held_sum_y) begin
      report($sformatf("sum_y changed to %h without a finish, held %h", sum_y, held_sum_y));
    end
  endtask

  initial begin
    string schedule_path;
    int file;
    int kind;
    logic [31:0] first;
    logic [31:0] second;
    logic flag;
    int blocks;

    blocks = 0;
    if (!$value$plusargs("schedule=%s", schedule_path)) begin
      $fatal(1, "need +schedule=FILE");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    step();

    file = $fopen(schedule_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", schedule_path);
    end
    while ($fscanf(file, "%d %h %h %d", kind, first, second, flag) == 4) begin
      clear = (kind == KIND_CLEAR);
      cx_valid = (kind == KIND_CX);
      y_valid = (kind == KIND_Y);
      finish = (kind == KIND_FINISH);
      c = cx_valid ? first : $urandom;
      x = cx_valid ? second : $urandom;
      y = y_valid ? first : $urandom;
      y_parity = y_valid ? flag : 1'($urandom_range(1));
      if (finish) begin
        finish_sent = 1'b1;
      end
      if (kind == KIND_CHECK) begin
        repeat (DRAIN_CYCLES) begin
          step();
        end
        blocks++;
        if (cx !== first) begin
          report($sformatf("block %0d: cx %h, expected %h", blocks, cx, first));
        end else begin
          passed++;
        end
        if (sum_y !== second) begin
          report($sformatf("block %0d: sum_y %h, expected %h", blocks, sum_y, second));
        end else begin
          passed++;
        end
        held_known = 1'b1;
        held_sum_y = second;
        finish_sent = 1'b0;
      end else begin
        step();
      end
    end
    $fclose(file);

    $display("lane_checksum: %0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $fatal(1, "lane_checksum: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Unit testbench of the row multiply-accumulate against the reference order of additions.
module lane_mac_tb;

  localparam int DRAIN_CYCLES = 8;                 // longest flight of a word
  localparam int SHOWN_ERRORS = 10;

  // SCHEDULE KINDS
  localparam int KIND_IDLE = 0;
  localparam int KIND_WORD = 1;
  localparam int KIND_CLEAR = 2;
  localparam int KIND_CLEAR_WORD = 3;
  localparam int KIND_DRAIN = 4;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] value = '0;
  logic [31:0] x = '0;
  logic        row_end = 1'b0;
  logic        y_write;
  logic [7:0]  y_row;
  logic [31:0] y_value;
  logic        row_overflow;
  logic        busy;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  spmv_lane_mac u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(clear),
    .in_valid(in_valid),
    .value(value),
    .x(x),
    .row_end(row_end),
    .y_write(y_write),
    .y_row(y_row),
    .y_value(y_value),
    .row_overflow(row_overflow),
    .busy(busy)
  );

  // EXPECTED Y WRITES
  logic [7:0]  expected_row [$];
  logic [31:0] expected_value [$];
  int          next_write = 0;
  int          block_writes = 0;
  int          passed = 0;
  int          errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // Outputs are sampled on the falling edge, after the rising edge has settled them.
  // EXPECTED BUSY
  // A taken word is in flight for five cycles, and a row end for two more in the row close.
  logic [5:1] taken_history = '0;               // bit n: a word was taken n cycles ago
  logic [7:1] ended_history = '0;
  int         row_ends_taken = 0;

  task automatic check_outputs();
    logic expected_busy;
    expected_busy = (taken_history[5:1] != '0) || (ended_history[7:6] != '0);
    if (busy !== expected_busy) begin
      report($sformatf("busy %b, expected %b", busy, expected_busy));
    end
    if (y_write === 1'b1) begin
      block_writes++;
      if (next_write >= expected_row.size()) begin
        report($sformatf("unexpected y write of row %0d", y_row));
      end else begin
        if (y_row !== expected_row[next_write] || y_value !== expected_value[next_write]) begin
          report($sformatf("y write %0d: row %0d value %h, expected row %0d value %h", next_write, y_row,
                           y_value, expected_row[next_write], expected_value[next_write]));
        end else begin
          passed++;
        end
        next_write++;
      end
    end else if (y_write !== 1'b0) begin
      report("y_write unknown");
    end
  endtask

  task automatic step();
    logic taken;
    if (clear) begin
      row_ends_taken = 0;
    end
    taken = in_valid && row_ends_taken < 256;
    if (taken && row_end) begin
      row_ends_taken++;
    end
    @(negedge clk);
    taken_history = {taken_history[4:1], taken};
    ended_history = {ended_history[6:1], taken && row_end};
    check_outputs();
  endtask

  initial begin
    string schedule_path;
    string writes_path;
    int file;
    int kind;
    logic [31:0] first;
    logic [31:0] second;
    logic flag;

    if (!$value$plusargs("schedule=%s", schedule_path) || !$value$plusargs("writes=%s", writes_path)) begin
      $fatal(1, "need +schedule=FILE and +writes=FILE");
    end
    file = $fopen(writes_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", writes_path);
    end
    while ($fscanf(file, "%h %h", first, second) == 2) begin
      expected_row.push_back(first[7:0]);
      expected_value.push_back(second);
    end
    $fclose(file);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    step();
    if (row_overflow !== 1'b0) begin
      report("row_overflow not low after reset");
    end

    file = $fopen(schedule_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", schedule_path);
    end
    while ($fscanf(file, "%d %h %h %d", kind, first, second, flag) == 4) begin
      clear = (kind == KIND_CLEAR || kind == KIND_CLEAR_WORD);
      in_valid = (kind == KIND_WORD || kind == KIND_CLEAR_WORD);
      value = in_valid ? first : $urandom;
      x = in_valid ? second : $urandom;
      row_end = in_valid ? flag : 1'($urandom_range(1));
      if (clear) begin
        block_writes = 0;
      end
      if (kind == KIND_DRAIN) begin
        repeat (DRAIN_CYCLES) begin
          step();
        end
        if (block_writes != first) begin
          report($sformatf("%0d y writes in the block, expected %0d", block_writes, first));
        end
        if (row_overflow !== flag) begin
          report($sformatf("row_overflow %b, expected %b", row_overflow, flag));
        end
      end else begin
        step();
      end
    end
    $fclose(file);

    if (next_write != expected_row.size()) begin
      report($sformatf("%0d of %0d y writes seen", next_write, expected_row.size()));
    end
    $display("lane_mac: %0d passed, %0d failed", passed, errors);
    if (errors != 0) begin
      $fatal(1, "lane_mac: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Readback port: returns y words and report words to the hub, four cycles after each command.
module spmv_lane_readback
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,   // holds the assertions off in shift

  // HUB
  input  logic [RB_CMD_W-1:0]   rb_cmd,
  output logic [RB_DATA_W-1:0]  rb_data,
  input  logic                  done,

  // REPORT WORDS
  input  logic [31:0]           sum_y,
  input  logic [31:0]           cx,
  input  logic [31:0]           monitor_word,
  input  logic [31:0]           flags_word,

  // Y-BANK WRITERS
  input  logic                  y_clear,
  input  logic [7:0]            y_clear_address,
  input  logic                  y_write,
  input  logic [7:0]            y_row,
  input  logic [31:0]           y_value
);

  // COMMAND REGISTER AT THE PORT
  logic       command_valid;
  logic [1:0] command_kind;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= rb_cmd[RB_CMD_VALID];
  end

  always_ff @(posedge clk) begin
    command_kind <= rb_cmd[1:0];
  end

  // SECOND COMMAND STAGE
  // This stage only sets the latency to the four cycles that the hub expects.
  logic       access_valid;
  logic [1:0] access_kind;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= command_valid;
  end

  always_ff @(posedge clk) begin
    access_kind <= command_kind;
  end

  // POINTERS
  logic       read_y;
  logic       read_report;
  logic       rewind;
  logic [7:0] y_pointer;
  logic [1:0] report_pointer;

  assign read_y = access_valid && access_kind == 2'(RB_KIND_Y);
  assign read_report = access_valid && access_kind == 2'(RB_KIND_REPORT);
  assign rewind = access_valid && access_kind == 2'(RB_KIND_REWIND);

  always_ff @(posedge clk) begin
    if (!rst_n || rewind)
      y_pointer <= '0;
    else if (read_y)
      y_pointer <= y_pointer + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind)
      report_pointer <= '0;
    else if (read_report)
      report_pointer <= report_pointer + 2'd1;
  end

  // Y-BANK
  // Clear, row writes and readback belong to different phases.
  logic [7:0]  y_address;
  logic [31:0] y_read_data;

  always_comb begin
    if (y_clear)
      y_address = y_clear_address;
    else if (y_write)
      y_address = y_row;
    else
      y_address = y_pointer;
  end

  spmv_sram_256x32 u_y_bank (
    .clk        (clk),
    .enable     (y_clear || y_write || read_y),
    .write      (y_clear || y_write),
    .address    (y_address),
    .write_data (y_clear ? 32'd0 : y_value),
    .read_data  (y_read_data)
  );

  // WORD STAGE
  logic       word_valid;
  logic       word_from_y;
  logic [1:0] word_report;
  logic [31:0] report_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    word_from_y <= read_y;
    word_report <= report_pointer;
  end

  always_comb begin
    case (word_report)
      2'(REPORT_SUM_Y): report_word = sum_y;
      2'(REPORT_CX): report_word = cx;
      2'(REPORT_MONITOR): report_word = monitor_word;
      default: report_word = flags_word;
    endcase
  end

  // READBACK DATA REGISTER
  // Idle cycles send zeros. A rewind returns the current report word.
  logic        data_valid;
  logic [31:0] data_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !word_valid) begin
      data_valid <= 1'b0;
      data_word <= '0;
    end else begin
      data_valid <= 1'b1;
      data_word <= word_from_y ? y_read_data : report_word;
    end
  end

  assign rb_data = {done, data_valid, data_word};

  // ASSERTIONS
`ifndef SYNTHESIS
  // Shift leaves every register in an arbitrary state, so the assertions hold off from the rise of scan_en
  // until the core reset that follows shift.
  logic shift_seen;
  logic assert_off;
  always_latch begin
    if (scan_en !== 1'b0)
      shift_seen = 1'b1;
    else if (rst_n !== 1'b1)
      shift_seen = 1'b0;
  end
  assign assert_off = rst_n !== 1'b1 || scan_en !== 1'b0 || shift_seen;
  assert property (@(posedge clk) disable iff (assert_off) read_y |-> !y_clear && !y_write);
  assert property (@(posedge clk) disable iff (assert_off) y_clear |-> !y_write);
`endif

endmodule

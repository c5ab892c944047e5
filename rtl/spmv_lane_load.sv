// Load port of the lane: taps the broadcast and fills the matrix, c and x banks.
module spmv_lane_load
  import spmv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,   // holds the assertions off in shift
  input  logic [2:0]    lane_id,
  input  logic [BC_W-1:0] bc,

  // COMMANDS
  output logic          start_a,
  output logic          start_x,
  output logic          go,
  output logic          monitor_clear,

  // MATRIX BANKS
  output logic [3:0]    matrix_write,
  output logic [7:0]    matrix_address,
  output logic [127:0]  matrix_data,         // lower word for macros 0 and 2, upper for 1 and 3
  output logic [10:0]   word_count,

  // X-BANK
  output logic          x_write,
  output logic [7:0]    x_address,
  output logic [31:0]   x_data,

  // CHECKSUM
  output logic          cx_valid,
  output logic [31:0]   cx_c,
  output logic [31:0]   cx_x,

  // Y-BANK CLEAR
  output logic          y_clear,
  output logic [7:0]    y_clear_address
);

  // BROADCAST TAP REGISTER
  logic [3:0]   op;
  logic [2:0]   target_lane;
  logic         single;
  logic [127:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      op <= OP_NONE;
    else
      op <= bc[BC_OP_LSB +: 4];
  end

  always_ff @(posedge clk) begin
    target_lane <= bc[BC_LANE_LSB +: 3];
    single <= bc[BC_SINGLE];
    data <= bc[BC_DATA_LSB +: 128];
  end

  // OP DECODE
  logic start_c;
  logic element_lane;
  logic beat_a;
  logic beat_c;
  logic beat_x;
  logic [31:0] element;

  assign start_a = op == OP_START_A;
  assign start_c = op == OP_START_C;
  assign start_x = op == OP_START_X;
  assign go = op == OP_GO;
  assign monitor_clear = op == OP_MON_CLEAR;

  assign element_lane = target_lane[2] == lane_id[2];
  assign beat_a = op == OP_BEAT_A && target_lane == lane_id;
  assign beat_c = op == OP_BEAT_C && element_lane;
  assign beat_x = op == OP_BEAT_X && element_lane;
  assign element = data[32 * lane_id[1:0] +: 32];

  // MATRIX WORDS
  // A lane's words start on a new beat, so the count is even at every beat
  // and the lower word always lands in macro 0 or 2.
  assign matrix_write[0] = beat_a && !word_count[1];
  assign matrix_write[1] = beat_a && !word_count[1] && !single;
  assign matrix_write[2] = beat_a && word_count[1];
  assign matrix_write[3] = beat_a && word_count[1] && !single;
  assign matrix_address = word_count[9:2];
  assign matrix_data = data;

  always_ff @(posedge clk) begin
    if (!rst_n || start_a)
      word_count <= '0;
    else if (beat_a)
      word_count <= word_count + (single ? 11'd1 : 11'd2);
  end

  // C AND X ELEMENTS
  // LOAD_C and LOAD_X never overlap, so one pointer serves both banks.
  logic [7:0]  element_pointer;
  logic [31:0] c_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || start_c || start_x)
      element_pointer <= '0;
    else if (beat_c || beat_x)
      element_pointer <= element_pointer + 8'd1;
  end

  spmv_sram_256x32 u_c_bank (
    .clk        (clk),
    .enable     (beat_c || beat_x),
    .write      (beat_c),
    .address    (element_pointer),
    .write_data (element),
    .read_data  (c_read_data)
  );

  assign x_write = beat_x;
  assign x_address = element_pointer;
  assign x_data = element;

  // CHECKSUM FEED
  // c is registered as it leaves the bank, so the bank read and the checksum
  // multiplier never share a cycle. x waits two cycles to stay beside it.
  logic        c_read_valid;
  logic [31:0] x_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_read_valid <= 1'b0;
      cx_valid <= 1'b0;
    end else begin
      c_read_valid <= beat_x;
      cx_valid <= c_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_held <= element;
    cx_x <= x_held;
    cx_c <= c_read_data;
  end

  // Y-BANK CLEAR
  // The address wraps to zero at the end of a pass, so it needs no restart.
  always_ff @(posedge clk) begin
    if (!rst_n)
      y_clear <= 1'b0;
    else if (start_x)
      y_clear <= 1'b1;
    else if (&y_clear_address)
      y_clear <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      y_clear_address <= '0;
    else if (y_clear)
      y_clear_address <= y_clear_address + 8'd1;
  end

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
  assert property (@(posedge clk) disable iff (assert_off) beat_a |-> !word_count[0]);
  assert property (@(posedge clk) disable iff (assert_off) beat_a |-> word_count < 11'(WORDS_MAX));
`endif

endmodule

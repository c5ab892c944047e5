// Matrix streamer: reads the lane's words in order and issues one gather per word.
module spmv_lane_streamer
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,   // holds the assertions off in shift

  // LOAD PORT
  input  logic [3:0]            matrix_write,
  input  logic [7:0]            matrix_address,
  input  logic [127:0]          matrix_data,
  input  logic [10:0]           word_count,
  input  logic                  start,          // START_A or START_X
  input  logic                  go,

  // HUB
  output logic [GQ_REQ_W-1:0]   gq_req,

  // GATHER QUEUE
  input  logic                  queue_space,
  input  logic                  queue_empty,
  input  logic [TAG_W-1:0]      allocate_tag,
  output logic                  reserve,
  output logic                  allocate,
  output logic [31:0]           allocate_value,
  output logic                  allocate_row_end,

  // COMPLETION
  input  logic                  mac_valid,
  input  logic                  mac_busy,
  input  logic                  checksum_busy,
  output logic                  checksum_finish,
  output logic                  done
);

  logic        streaming;
  logic        finishing;
  logic [10:0] read_pointer;

  // ISSUE
  // The queue entry is taken when the word is read, so a word in the SRAM
  // pipeline always has one when it reaches the request register.
  assign reserve = streaming && read_pointer != word_count && queue_space;

  always_ff @(posedge clk) begin
    if (!rst_n || !streaming)
      read_pointer <= '0;
    else if (reserve)
      read_pointer <= read_pointer + 11'd1;
  end

  // MATRIX BANKS
  // Loads and streaming never overlap, so a write selects the load address.
  logic [7:0]  bank_address;
  logic [3:0]  bank_read;
  logic [63:0] bank_data [4];

  assign bank_address = |matrix_write ? matrix_address : read_pointer[9:2];
  assign bank_read = reserve ? 4'b0001 << read_pointer[1:0] : 4'b0000;

  spmv_sram_256x64 u_matrix0 (
    .clk        (clk),
    .enable     (matrix_write[0] || bank_read[0]),
    .write      (matrix_write[0]),
    .address    (bank_address),
    .write_data (matrix_data[63:0]),
    .read_data  (bank_data[0])
  );

  spmv_sram_256x64 u_matrix1 (
    .clk        (clk),
    .enable     (matrix_write[1] || bank_read[1]),
    .write      (matrix_write[1]),
    .address    (bank_address),
    .write_data (matrix_data[127:64]),
    .read_data  (bank_data[1])
  );

  spmv_sram_256x64 u_matrix2 (
    .clk        (clk),
    .enable     (matrix_write[2] || bank_read[2]),
    .write      (matrix_write[2]),
    .address    (bank_address),
    .write_data (matrix_data[63:0]),
    .read_data  (bank_data[2])
  );

  spmv_sram_256x64 u_matrix3 (
    .clk        (clk),
    .enable     (matrix_write[3] || bank_read[3]),
    .write      (matrix_write[3]),
    .address    (bank_address),
    .write_data (matrix_data[127:64]),
    .read_data  (bank_data[3])
  );

  // WORD SELECT
  logic        read_valid;
  logic [1:0]  read_macro;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= reserve;
  end

  always_ff @(posedge clk) begin
    read_macro <= read_pointer[1:0];
  end

  assign word = bank_data[read_macro];

  assign allocate = read_valid;
  assign allocate_value = word[WORD_VALUE_LSB +: 32];
  assign allocate_row_end = word[WORD_ROW_END];

  // REQUEST REGISTER
  // Fields are zero while no request is valid, so memory read data of an idle
  // cycle never reaches the request bus.
  always_ff @(posedge clk) begin
    if (!rst_n || !read_valid)
      gq_req <= '0;
    else
      gq_req <= {1'b1, word[WORD_COLUMN_LSB +: 3], word[WORD_COLUMN_LSB + 3 +: 8], allocate_tag};
  end

  // COMPLETION
  // The checksum finish waits until the last product has left the mac and the
  // last sum of y has left the checksum adder.
  logic drained;

  assign drained = streaming && read_pointer == word_count && queue_empty && !mac_valid && !mac_busy && !checksum_busy;
  assign checksum_finish = drained;

  always_ff @(posedge clk) begin
    if (!rst_n)
      streaming <= 1'b0;
    else if (go)
      streaming <= 1'b1;
    else if (drained)
      streaming <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      finishing <= 1'b0;
    else
      finishing <= drained || (finishing && checksum_busy);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || go)
      done <= 1'b0;
    else if (finishing && !checksum_busy)
      done <= 1'b1;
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
  assert property (@(posedge clk) disable iff (assert_off) |matrix_write |-> !streaming);
`endif

endmodule

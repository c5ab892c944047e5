// Bank server: answers gathers into the lane's x-bank at a fixed latency.
module spmv_lane_bank_server
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,   // holds the assertions off in shift

  // HUB
  input  logic [BS_REQ_W-1:0]   bs_req,
  output logic [BS_RSP_W-1:0]   bs_rsp,

  // LOAD PORT
  input  logic                  load_write,
  input  logic [7:0]            load_address,
  input  logic [31:0]           load_data
);

  // BANK REQUEST REGISTER (edge 3)
  logic             request_valid;
  logic [2:0]       request_requester;
  logic [7:0]       request_row;
  logic [TAG_W-1:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= bs_req[BS_REQ_VALID];
  end

  always_ff @(posedge clk) begin
    request_requester <= bs_req[BS_REQ_REQUESTER_LSB +: 3];
    request_row <= bs_req[BS_REQ_ROW_LSB +: 8];
    request_tag <= bs_req[BS_REQ_TAG_LSB +: TAG_W];
  end

  // X-BANK (edge 4)
  // BEAT_X writes and gathers belong to different phases.
  logic [31:0] read_data;

  spmv_sram_256x32 u_x_bank (
    .clk        (clk),
    .enable     (load_write || request_valid),
    .write      (load_write),
    .address    (load_write ? load_address : request_row),
    .write_data (load_data),
    .read_data  (read_data)
  );

  logic             read_valid;
  logic [2:0]       read_requester;
  logic [TAG_W-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    read_requester <= request_requester;
    read_tag <= request_tag;
  end

  // BANK RESPONSE REGISTER (edge 5)
  // Idle cycles send zeros, so memory read data of an idle cycle never
  // reaches the response bus.
  always_ff @(posedge clk) begin
    if (!rst_n || !read_valid)
      bs_rsp <= '0;
    else
      bs_rsp <= {1'b1, read_requester, read_tag, read_data};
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
  assert property (@(posedge clk) disable iff (assert_off) !(load_write && request_valid));
`endif

endmodule

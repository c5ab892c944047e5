// Gather queue: entries allocated and retired in order, filled by tag.
module spmv_lane_gather_queue
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // STREAMER
  input  logic                  reserve,
  input  logic                  allocate,
  input  logic [31:0]           allocate_value,
  input  logic                  allocate_row_end,
  output logic                  space,
  output logic                  empty,
  output logic [TAG_W-1:0]      allocate_tag,

  // HUB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GQ_RSP_W-1:0]   gq_rsp,         // the bank field is not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  // MONITOR
  output logic                  fill,
  output logic [TAG_W-1:0]      fill_tag,

  // MAC
  output logic                  mac_valid,
  output logic [31:0]           mac_value,
  output logic [31:0]           mac_x,
  output logic                  mac_row_end
);

  localparam int COUNT_W = TAG_W + 1;

  function automatic logic [TAG_W-1:0] next_tag(input logic [TAG_W-1:0] tag);
    return tag == TAG_W'(GATHER_DEPTH - 1) ? '0 : tag + 1'b1;
  endfunction

  // RESPONSE REGISTER (edge 7)
  logic [31:0] fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= 1'b0;
    else
      fill <= gq_rsp[GQ_RSP_VALID];
  end

  always_ff @(posedge clk) begin
    fill_tag <= gq_rsp[GQ_RSP_TAG_LSB +: TAG_W];
    fill_data <= gq_rsp[GQ_RSP_DATA_LSB +: 32];
  end

  // ENTRY STATE
  logic [GATHER_DEPTH-1:0] waiting;                 // request sent, x not yet written
  logic [GATHER_DEPTH-1:0] present;                 // x written, not yet retired
  logic [TAG_W-1:0]        retire_tag;
  logic                    retire;
  logic [GATHER_DEPTH-1:0] allocate_mask;
  logic [GATHER_DEPTH-1:0] fill_mask;
  logic [GATHER_DEPTH-1:0] retire_mask;

  assign retire = present[retire_tag];
  assign allocate_mask = GATHER_DEPTH'(allocate) << allocate_tag;
  assign fill_mask = GATHER_DEPTH'(fill) << fill_tag;
  assign retire_mask = GATHER_DEPTH'(retire) << retire_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      present <= '0;
    end else begin
      waiting <= (waiting | allocate_mask) & ~fill_mask;
      present <= (present | fill_mask) & ~retire_mask;
    end
  end

  // POINTERS AND OCCUPANCY
  // Occupancy counts reserved entries, including words still in the SRAM read.
  logic [COUNT_W-1:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_tag <= '0;
    else if (allocate)
      allocate_tag <= next_tag(allocate_tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_tag <= '0;
    else if (retire)
      retire_tag <= next_tag(retire_tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy + COUNT_W'(reserve) - COUNT_W'(retire);
  end

  assign space = occupancy != COUNT_W'(GATHER_DEPTH);
  assign empty = occupancy == '0;

  // ENTRY DATA
  logic [31:0] entry_value [GATHER_DEPTH];
  logic        entry_row_end [GATHER_DEPTH];
  logic [31:0] entry_x [GATHER_DEPTH];

  for (genvar entry = 0; entry < GATHER_DEPTH; entry++) begin : gen_entry
    logic value_clk;
    logic x_clk;

    spmv_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (allocate_mask[entry]),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    spmv_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (fill_mask[entry]),
      .test_enable (scan_en),
      .gated_clk   (x_clk)
    );

    logic [31:0] value;
    logic        row_end;
    logic [31:0] x;

    always_ff @(posedge value_clk) begin
      value <= allocate_value;
      row_end <= allocate_row_end;
    end

    always_ff @(posedge x_clk) begin
      x <= fill_data;
    end

    assign entry_value[entry] = value;
    assign entry_row_end[entry] = row_end;
    assign entry_x[entry] = x;
  end

  // RETIRE TO THE MAC
  always_ff @(posedge clk) begin
    if (!rst_n)
      mac_valid <= 1'b0;
    else
      mac_valid <= retire;
  end

  always_ff @(posedge clk) begin
    mac_value <= entry_value[retire_tag];
    mac_x <= entry_x[retire_tag];
    mac_row_end <= entry_row_end[retire_tag];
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
  assert property (@(posedge clk) disable iff (assert_off) fill |-> waiting[fill_tag]);
  assert property (@(posedge clk) disable iff (assert_off) allocate |-> !waiting[allocate_tag] && !present[allocate_tag]);
  assert property (@(posedge clk) disable iff (assert_off) occupancy <= COUNT_W'(GATHER_DEPTH));
`endif
  assert property (@(posedge clk) GATHER_DEPTH >= 12 && GATHER_DEPTH <= 16);

endmodule

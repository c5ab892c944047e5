// Gather response crossbar: bank response registers steered to their requesters.
module spmv_hub_response_xbar
  import spmv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,   // holds the assertions off in shift
  input  logic [LANES*BS_RSP_W-1:0]  bs_rsp,
  output logic [LANES*GQ_RSP_W-1:0]  gq_rsp
);

  localparam int BANK_W = GQ_RSP_TAG_LSB - GQ_RSP_BANK_LSB;
  localparam int DATA_W = GQ_RSP_BANK_LSB - GQ_RSP_DATA_LSB;

  logic [LANES-1:0]  response_valid;
  logic [BANK_W-1:0] requester [LANES];
  logic [TAG_W-1:0]  tag [LANES];
  logic [DATA_W-1:0] data [LANES];
  logic [LANES-1:0]  target [LANES];               // per lane, one bit per bank

  // BANK RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        response_valid[bank] <= bs_rsp[bank*BS_RSP_W + BS_RSP_VALID];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      requester[bank] <= bs_rsp[bank*BS_RSP_W + BS_RSP_REQUESTER_LSB +: BANK_W];
      tag[bank] <= bs_rsp[bank*BS_RSP_W + BS_RSP_TAG_LSB +: TAG_W];
      data[bank] <= bs_rsp[bank*BS_RSP_W + BS_RSP_DATA_LSB +: DATA_W];
    end
  end

  // STEERING
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [TAG_W-1:0]  lane_tag;
    logic [BANK_W-1:0] lane_bank;
    logic [DATA_W-1:0] lane_data;

    for (genvar bank = 0; bank < LANES; bank++) begin : gen_target
      assign target[lane][bank] = response_valid[bank] & (requester[bank] == BANK_W'(lane));
    end

    always_comb begin
      lane_tag = '0;
      lane_bank = '0;
      lane_data = '0;
      for (int bank = 0; bank < LANES; bank++) begin
        lane_tag = lane_tag | (tag[bank] & {TAG_W{target[lane][bank]}});
        lane_bank = lane_bank | (BANK_W'(bank) & {BANK_W{target[lane][bank]}});
        lane_data = lane_data | (data[bank] & {DATA_W{target[lane][bank]}});
      end
    end

    assign gq_rsp[lane*GQ_RSP_W + GQ_RSP_VALID] = |target[lane];
    assign gq_rsp[lane*GQ_RSP_W + GQ_RSP_TAG_LSB +: TAG_W] = lane_tag;
    assign gq_rsp[lane*GQ_RSP_W + GQ_RSP_BANK_LSB +: BANK_W] = lane_bank;
    assign gq_rsp[lane*GQ_RSP_W + GQ_RSP_DATA_LSB +: DATA_W] = lane_data;

    // Every bank answers after the same latency and the request crossbar grants
    // a lane at most once per cycle, so two banks never answer one lane together.
`ifndef SYNTHESIS
    // Shift leaves every register in an arbitrary state, so the assertions hold off from the rise of
    // scan_en until the core reset that follows shift.
    logic shift_seen;
    logic assert_off;
    always_latch begin
      if (scan_en !== 1'b0)
        shift_seen = 1'b1;
      else if (rst_n !== 1'b1)
        shift_seen = 1'b0;
    end
    assign assert_off = rst_n !== 1'b1 || scan_en !== 1'b0 || shift_seen;

    always_ff @(posedge clk) begin
      if (!assert_off) begin
        assert ((target[lane] & (target[lane] - LANES'(1))) == '0);
      end
    end
`endif
  end

endmodule

// Halloysite-SPMV top: eight lane partitions and the hub in strip order, with the edge stations.
module spmv
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // Load stream
  input  logic [127:0]          ld_data,
  input  logic                  ld_valid,
  output logic                  ld_ready,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Result stream and check status
  output logic [127:0]          res_data,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic                  chk_done,
  output logic                  chk_pass,

  // Scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int HALF = LANES / 2;

  // LANE NETS
  // End-of-strip outputs and the feedthrough bits that no one reads are left open.
  // The chained arrays are split per lane for the simulator, which otherwise sees
  // a combinational loop through the feedthroughs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GQ_REQ_W-1:0]          gq_req [LANES];
  logic [GQ_RSP_W-1:0]          gq_rsp [LANES];
  logic [BS_REQ_W-1:0]          bs_req [LANES];
  logic [BS_RSP_W-1:0]          bs_rsp [LANES];
  logic [RB_CMD_W-1:0]          rb_cmd [LANES];
  logic [RB_DATA_W-1:0]         rb_data [LANES];
  logic [UP_W-1:0]              up_own [LANES] /*verilator split_var*/;    // slot 0 of each lane
  logic [DN_W-1:0]              down_own [LANES] /*verilator split_var*/;
  logic [SLOTS*UP_W-1:0]        ftu_far [LANES] /*verilator split_var*/;
  logic [SLOTS*UP_W-1:0]        ftu_hub [LANES] /*verilator split_var*/;
  logic [SLOTS*DN_W-1:0]        ftd_hub [LANES] /*verilator split_var*/;
  logic [SLOTS*DN_W-1:0]        ftd_far [LANES] /*verilator split_var*/;
  logic [BC_W-1:0]              bc_hub [LANES] /*verilator split_var*/;
  logic [BC_W-1:0]              bc_far [LANES] /*verilator split_var*/;
  logic [XU_W-1:0]              xu_far [LANES] /*verilator split_var*/;
  logic [XU_W-1:0]              xu_hub [LANES] /*verilator split_var*/;
  logic [XD_W-1:0]              xd_hub [LANES] /*verilator split_var*/;
  logic [XD_W-1:0]              xd_far [LANES] /*verilator split_var*/;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                   scan_chain [LANES+1];

  // HUB AND STATION NETS
  logic [(SLOTS+1)*UP_W-1:0]    west_up;
  logic [(SLOTS+1)*DN_W-1:0]    west_down;
  logic [(SLOTS+1)*UP_W-1:0]    east_up;
  logic [(SLOTS+1)*DN_W-1:0]    east_down;
  logic [BC_W-1:0]              bc;
  logic [127:0]                 beat_data;
  logic                         beat_valid;
  logic [31:0]                  hub_prdata;
  logic                         hub_pready;
  logic                         hub_pslverr;
  logic [127:0]                 result_data;
  logic                         result_valid;
  logic                         check_done;
  logic                         check_pass;
  logic                         result_credit;

  // OWN SLOTS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_own
    assign up_own[lane][UP_GQ_REQ_LSB +: GQ_REQ_W] = gq_req[lane];
    assign up_own[lane][UP_BS_RSP_LSB +: BS_RSP_W] = bs_rsp[lane];
    assign up_own[lane][UP_RB_DATA_LSB +: RB_DATA_W] = rb_data[lane];
    assign gq_rsp[lane] = down_own[lane][DN_GQ_RSP_LSB +: GQ_RSP_W];
    assign bs_req[lane] = down_own[lane][DN_BS_REQ_LSB +: BS_REQ_W];
    assign rb_cmd[lane] = down_own[lane][DN_RB_CMD_LSB +: RB_CMD_W];
  end

  // NEIGHBOUR WIRING
  // Far-side slot s of a lane meets hub-side slot s of the next lane outward.
  // The outer lane's top hub-side down slot has no source and is tied off.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_neighbour
    if (lane != 0 && lane != LANES - 1) begin : gen_link
      localparam int OUTER = (lane < HALF) ? lane - 1 : lane + 1;

      assign ftu_far[lane] = {ftu_hub[OUTER][0 +: (SLOTS-1)*UP_W], up_own[OUTER]};
      assign down_own[OUTER] = ftd_far[lane][0 +: DN_W];
      assign ftd_hub[OUTER] = {DN_W'(0), ftd_far[lane][DN_W +: (SLOTS-1)*DN_W]};
      assign bc_hub[OUTER] = bc_far[lane];
      assign xu_far[lane] = xu_hub[OUTER];
      assign xd_hub[OUTER] = xd_far[lane];
    end
  end

  // STRIP ENDS
  assign ftu_far[0] = '0;
  assign ftu_far[LANES-1] = '0;
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[LANES];

  always_comb begin
    xu_far[0] = '0;
    xu_far[0][XU_LD_DATA_LSB +: 128] = beat_data;
    xu_far[0][XU_LD_VALID] = beat_valid;
    xu_far[0][XU_APB_PSEL] = apb_psel;
    xu_far[0][XU_APB_PENABLE] = apb_penable;
    xu_far[0][XU_APB_PWRITE] = apb_pwrite;
    xu_far[0][XU_APB_PADDR_LSB +: APB_ADDR_W] = apb_paddr;
    xu_far[0][XU_APB_PWDATA_LSB +: 32] = apb_pwdata;
  end

  assign apb_prdata = xd_far[0][XD_APB_PRDATA_LSB +: 32];
  assign apb_pready = xd_far[0][XD_APB_PREADY];
  assign apb_pslverr = xd_far[0][XD_APB_PSLVERR];

  always_comb begin
    xu_far[LANES-1] = '0;
    xu_far[LANES-1][XU_RES_CREDIT] = result_credit;
  end

  // HUB SIDES
  assign west_up = {ftu_hub[HALF-1], up_own[HALF-1]};
  assign down_own[HALF-1] = west_down[0 +: DN_W];
  assign ftd_hub[HALF-1] = west_down[DN_W +: SLOTS*DN_W];
  assign east_up = {ftu_hub[HALF], up_own[HALF]};
  assign down_own[HALF] = east_down[0 +: DN_W];
  assign ftd_hub[HALF] = east_down[DN_W +: SLOTS*DN_W];
  assign bc_hub[HALF-1] = bc;
  assign bc_hub[HALF] = bc;

  always_comb begin
    xd_hub[HALF-1] = '0;
    xd_hub[HALF-1][XD_APB_PRDATA_LSB +: 32] = hub_prdata;
    xd_hub[HALF-1][XD_APB_PREADY] = hub_pready;
    xd_hub[HALF-1][XD_APB_PSLVERR] = hub_pslverr;
  end

  always_comb begin
    xd_hub[HALF] = '0;
    xd_hub[HALF][XD_RES_DATA_LSB +: 128] = result_data;
    xd_hub[HALF][XD_RES_VALID] = result_valid;
    xd_hub[HALF][XD_CHK_DONE] = check_done;
    xd_hub[HALF][XD_CHK_PASS] = check_pass;
  end

  // WEST STATION
  spmv_west_station u_west (
    .clk(clk),
    .rst_n(rst_n),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .beat_data(beat_data),
    .beat_valid(beat_valid)
  );

  // LANES AND HUB
  spmv_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .lane_id(3'd0),
    .gq_req(gq_req[0]),
    .gq_rsp(gq_rsp[0]),
    .bs_req(bs_req[0]),
    .bs_rsp(bs_rsp[0]),
    .rb_cmd(rb_cmd[0]),
    .rb_data(rb_data[0]),
    .ftu_f(ftu_far[0]),
    .ftu_h(ftu_hub[0]),
    .ftd_h(ftd_hub[0]),
    .ftd_f(ftd_far[0]),
    .bc_h(bc_hub[0]),
    .bc_f(bc_far[0]),
    .xu_f(xu_far[0]),
    .xu_h(xu_hub[0]),
    .xd_h(xd_hub[0]),
    .xd_f(xd_far[0])
  );
  spmv_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .lane_id(3'd1),
    .gq_req(gq_req[1]),
    .gq_rsp(gq_rsp[1]),
    .bs_req(bs_req[1]),
    .bs_rsp(bs_rsp[1]),
    .rb_cmd(rb_cmd[1]),
    .rb_data(rb_data[1]),
    .ftu_f(ftu_far[1]),
    .ftu_h(ftu_hub[1]),
    .ftd_h(ftd_hub[1]),
    .ftd_f(ftd_far[1]),
    .bc_h(bc_hub[1]),
    .bc_f(bc_far[1]),
    .xu_f(xu_far[1]),
    .xu_h(xu_hub[1]),
    .xd_h(xd_hub[1]),
    .xd_f(xd_far[1])
  );
  spmv_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .lane_id(3'd2),
    .gq_req(gq_req[2]),
    .gq_rsp(gq_rsp[2]),
    .bs_req(bs_req[2]),
    .bs_rsp(bs_rsp[2]),
    .rb_cmd(rb_cmd[2]),
    .rb_data(rb_data[2]),
    .ftu_f(ftu_far[2]),
    .ftu_h(ftu_hub[2]),
    .ftd_h(ftd_hub[2]),
    .ftd_f(ftd_far[2]),
    .bc_h(bc_hub[2]),
    .bc_f(bc_far[2]),
    .xu_f(xu_far[2]),
    .xu_h(xu_hub[2]),
    .xd_h(xd_hub[2]),
    .xd_f(xd_far[2])
  );
  spmv_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .lane_id(3'd3),
    .gq_req(gq_req[3]),
    .gq_rsp(gq_rsp[3]),
    .bs_req(bs_req[3]),
    .bs_rsp(bs_rsp[3]),
    .rb_cmd(rb_cmd[3]),
    .rb_data(rb_data[3]),
    .ftu_f(ftu_far[3]),
    .ftu_h(ftu_hub[3]),
    .ftd_h(ftd_hub[3]),
    .ftd_f(ftd_far[3]),
    .bc_h(bc_hub[3]),
    .bc_f(bc_far[3]),
    .xu_f(xu_far[3]),
    .xu_h(xu_hub[3]),
    .xd_h(xd_hub[3]),
    .xd_f(xd_far[3])
  );
  spmv_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .west_up(west_up),
    .west_down(west_down),
    .east_up(east_up),
    .east_down(east_down),
    .bc(bc),
    .ld_data(xu_hub[HALF-1][XU_LD_DATA_LSB +: 128]),
    .ld_valid(xu_hub[HALF-1][XU_LD_VALID]),
    .apb_psel(xu_hub[HALF-1][XU_APB_PSEL]),
    .apb_penable(xu_hub[HALF-1][XU_APB_PENABLE]),
    .apb_pwrite(xu_hub[HALF-1][XU_APB_PWRITE]),
    .apb_paddr(xu_hub[HALF-1][XU_APB_PADDR_LSB +: APB_ADDR_W]),
    .apb_pwdata(xu_hub[HALF-1][XU_APB_PWDATA_LSB +: 32]),
    .apb_prdata(hub_prdata),
    .apb_pready(hub_pready),
    .apb_pslverr(hub_pslverr),
    .res_data(result_data),
    .res_valid(result_valid),
    .chk_done(check_done),
    .chk_pass(check_pass),
    .result_credit(xu_hub[HALF][XU_RES_CREDIT])
  );

  spmv_lane u_lane4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .lane_id(3'd4),
    .gq_req(gq_req[4]),
    .gq_rsp(gq_rsp[4]),
    .bs_req(bs_req[4]),
    .bs_rsp(bs_rsp[4]),
    .rb_cmd(rb_cmd[4]),
    .rb_data(rb_data[4]),
    .ftu_f(ftu_far[4]),
    .ftu_h(ftu_hub[4]),
    .ftd_h(ftd_hub[4]),
    .ftd_f(ftd_far[4]),
    .bc_h(bc_hub[4]),
    .bc_f(bc_far[4]),
    .xu_f(xu_far[4]),
    .xu_h(xu_hub[4]),
    .xd_h(xd_hub[4]),
    .xd_f(xd_far[4])
  );
  spmv_lane u_lane5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .lane_id(3'd5),
    .gq_req(gq_req[5]),
    .gq_rsp(gq_rsp[5]),
    .bs_req(bs_req[5]),
    .bs_rsp(bs_rsp[5]),
    .rb_cmd(rb_cmd[5]),
    .rb_data(rb_data[5]),
    .ftu_f(ftu_far[5]),
    .ftu_h(ftu_hub[5]),
    .ftd_h(ftd_hub[5]),
    .ftd_f(ftd_far[5]),
    .bc_h(bc_hub[5]),
    .bc_f(bc_far[5]),
    .xu_f(xu_far[5]),
    .xu_h(xu_hub[5]),
    .xd_h(xd_hub[5]),
    .xd_f(xd_far[5])
  );
  spmv_lane u_lane6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .lane_id(3'd6),
    .gq_req(gq_req[6]),
    .gq_rsp(gq_rsp[6]),
    .bs_req(bs_req[6]),
    .bs_rsp(bs_rsp[6]),
    .rb_cmd(rb_cmd[6]),
    .rb_data(rb_data[6]),
    .ftu_f(ftu_far[6]),
    .ftu_h(ftu_hub[6]),
    .ftd_h(ftd_hub[6]),
    .ftd_f(ftd_far[6]),
    .bc_h(bc_hub[6]),
    .bc_f(bc_far[6]),
    .xu_f(xu_far[6]),
    .xu_h(xu_hub[6]),
    .xd_h(xd_hub[6]),
    .xd_f(xd_far[6])
  );
  spmv_lane u_lane7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .lane_id(3'd7),
    .gq_req(gq_req[7]),
    .gq_rsp(gq_rsp[7]),
    .bs_req(bs_req[7]),
    .bs_rsp(bs_rsp[7]),
    .rb_cmd(rb_cmd[7]),
    .rb_data(rb_data[7]),
    .ftu_f(ftu_far[7]),
    .ftu_h(ftu_hub[7]),
    .ftd_h(ftd_hub[7]),
    .ftd_f(ftd_far[7]),
    .bc_h(bc_hub[7]),
    .bc_f(bc_far[7]),
    .xu_f(xu_far[7]),
    .xu_h(xu_hub[7]),
    .xd_h(xd_hub[7]),
    .xd_f(xd_far[7])
  );

  // EAST STATION
  spmv_east_station u_east (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_data(xd_far[LANES-1][XD_RES_DATA_LSB +: 128]),
    .beat_valid(xd_far[LANES-1][XD_RES_VALID]),
    .check_done(xd_far[LANES-1][XD_CHK_DONE]),
    .check_pass(xd_far[LANES-1][XD_CHK_PASS]),
    .result_credit(result_credit),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .chk_done(chk_done),
    .chk_pass(chk_pass)
  );

endmodule

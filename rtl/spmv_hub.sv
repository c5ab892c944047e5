// Hub between the two lane halves: crossbars, load broadcast, result merge and control.
module spmv_hub
  import spmv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       scan_en,

  // Lane slots, west slot s carries lane 3 - s and east slot s lane 4 + s
  input  logic [(SLOTS+1)*UP_W-1:0]  west_up,
  output logic [(SLOTS+1)*DN_W-1:0]  west_down,
  input  logic [(SLOTS+1)*UP_W-1:0]  east_up,
  output logic [(SLOTS+1)*DN_W-1:0]  east_down,
  output logic [BC_W-1:0]            bc,

  // West traffic
  input  logic [127:0]               ld_data,
  input  logic                       ld_valid,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_W-1:0]      apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // East traffic
  output logic [127:0]               res_data,
  output logic                       res_valid,
  output logic                       chk_done,
  output logic                       chk_pass,
  input  logic                       result_credit
);

  localparam int HALF = LANES / 2;
  localparam int READBACK_W = RB_DATA_VALID + 1;

  logic                             core_rst_n;

  logic [UP_W-1:0]                  up [LANES];
  logic [DN_W-1:0]                  down [LANES];
  logic [LANES*GQ_REQ_W-1:0]        gq_req;
  logic [LANES*GQ_RSP_W-1:0]        gq_rsp;
  logic [LANES*BS_REQ_W-1:0]        bs_req;
  logic [LANES*BS_RSP_W-1:0]        bs_rsp;
  logic [LANES*RB_CMD_W-1:0]        rb_cmd;
  logic [LANES*READBACK_W-1:0]      readback;
  logic [LANES-1:0]                 lane_done;

  logic                             beat_valid;
  logic [3:0]                       bc_op;
  logic [2:0]                       bc_lane;
  logic                             bc_single;
  logic                             report_start;
  logic                             report_done;
  logic [LANES*32-1:0]              report_sum_y;
  logic [LANES*32-1:0]              report_cx;
  logic [LANES*13-1:0]              report_monitor;
  logic [LANES-1:0]                 report_flags;
  logic                             read_start;
  logic                             read_done;

  spmv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // SLOTS
  for (genvar slot = 0; slot <= SLOTS; slot++) begin : gen_slot
    assign up[HALF-1-slot] = west_up[slot*UP_W +: UP_W];
    assign up[HALF+slot] = east_up[slot*UP_W +: UP_W];
    assign west_down[slot*DN_W +: DN_W] = down[HALF-1-slot];
    assign east_down[slot*DN_W +: DN_W] = down[HALF+slot];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign gq_req[lane*GQ_REQ_W +: GQ_REQ_W] = up[lane][UP_GQ_REQ_LSB +: GQ_REQ_W];
    assign bs_rsp[lane*BS_RSP_W +: BS_RSP_W] = up[lane][UP_BS_RSP_LSB +: BS_RSP_W];
    assign readback[lane*READBACK_W +: READBACK_W] = up[lane][UP_RB_DATA_LSB +: READBACK_W];
    assign lane_done[lane] = up[lane][UP_RB_DATA_LSB + RB_DATA_DONE];
    assign down[lane][DN_GQ_RSP_LSB +: GQ_RSP_W] = gq_rsp[lane*GQ_RSP_W +: GQ_RSP_W];
    assign down[lane][DN_BS_REQ_LSB +: BS_REQ_W] = bs_req[lane*BS_REQ_W +: BS_REQ_W];
    assign down[lane][DN_RB_CMD_LSB +: RB_CMD_W] = rb_cmd[lane*RB_CMD_W +: RB_CMD_W];
  end

  // GATHER CROSSBARS
  spmv_hub_request_xbar u_request_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gq_req(gq_req),
    .bs_req(bs_req)
  );

  spmv_hub_response_xbar u_response_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bs_rsp(bs_rsp),
    .gq_rsp(gq_rsp)
  );

  // LOAD BROADCAST
  spmv_hub_load u_load (
    .clk(clk),
    .rst_n(core_rst_n),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .beat_valid(beat_valid),
    .bc_op(bc_op),
    .bc_lane(bc_lane),
    .bc_single(bc_single),
    .bc(bc)
  );

  // RESULT MERGE
  spmv_hub_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rb_cmd(rb_cmd),
    .readback(readback),
    .report_start(report_start),
    .report_done(report_done),
    .report_sum_y(report_sum_y),
    .report_cx(report_cx),
    .report_monitor(report_monitor),
    .report_flags(report_flags),
    .read_start(read_start),
    .read_done(read_done),
    .res_data(res_data),
    .res_valid(res_valid),
    .result_credit(result_credit)
  );

  // CONTROL
  spmv_hub_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .beat_valid(beat_valid),
    .bc_op(bc_op),
    .bc_lane(bc_lane),
    .bc_single(bc_single),
    .lane_done(lane_done),
    .report_start(report_start),
    .report_done(report_done),
    .report_sum_y(report_sum_y),
    .report_cx(report_cx),
    .report_monitor(report_monitor),
    .report_flags(report_flags),
    .read_start(read_start),
    .read_done(read_done),
    .chk_done(chk_done),
    .chk_pass(chk_pass)
  );

endmodule

// Hub control: APB registers, command sequencer and checksum compare.
module spmv_hub_control
  import spmv_pkg::*;
#(
  localparam int COUNT_W = $clog2(WORDS_MAX + 1),
  localparam int MONITOR_W = 13
) (
  input  logic                       clk,
  input  logic                       rst_n,                 // synchronized in the hub
  input  logic                       pclk,
  input  logic                       presetn,               // raw, synchronized inside
  input  logic                       scan_en,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_W-1:0]      apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // load distribution
  input  logic                       beat_valid,
  output logic [3:0]                 bc_op,
  output logic [2:0]                 bc_lane,
  output logic                       bc_single,

  // lanes
  input  logic [LANES-1:0]           lane_done,

  // report and result readback
  output logic                       report_start,
  input  logic                       report_done,
  input  logic [LANES*32-1:0]        report_sum_y,
  input  logic [LANES*32-1:0]        report_cx,
  input  logic [LANES*MONITOR_W-1:0] report_monitor,
  input  logic [LANES-1:0]           report_flags,
  output logic                       read_start,
  input  logic                       read_done,

  // check status
  output logic                       chk_done,
  output logic                       chk_pass
);

  logic [LANES*COUNT_W-1:0]   count_held;
  logic [31:0]                abs_tolerance_held;
  logic [31:0]                rel_tolerance_held;
  logic                       command_valid;
  logic [2:0]                 command_code;
  logic                       command_dropped;
  logic [3:0]                 status_clear;
  logic [2:0]                 command_last;
  logic [31:0]                status;
  logic [LANES*MONITOR_W-1:0] monitor;
  logic                       tolerance_load;
  logic                       check_done;
  logic                       check_pass;
  logic [31:0]                sum_y;
  logic [31:0]                sum_cx;

  spmv_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .count_held(count_held),
    .abs_tolerance_held(abs_tolerance_held),
    .rel_tolerance_held(rel_tolerance_held),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_dropped(command_dropped),
    .status_clear(status_clear),
    .command_last(command_last),
    .status(status),
    .sum_y(sum_y),
    .sum_cx(sum_cx),
    .monitor(monitor)
  );

  spmv_hub_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_code(command_code),
    .command_dropped(command_dropped),
    .status_clear(status_clear),
    .count_held(count_held),
    .command_last(command_last),
    .status(status),
    .monitor(monitor),
    .tolerance_load(tolerance_load),
    .beat_valid(beat_valid),
    .bc_op(bc_op),
    .bc_lane(bc_lane),
    .bc_single(bc_single),
    .lane_done(lane_done),
    .report_start(report_start),
    .report_monitor(report_monitor),
    .report_flags(report_flags),
    .check_done(check_done),
    .check_pass(check_pass),
    .read_start(read_start),
    .read_done(read_done),
    .chk_done(chk_done),
    .chk_pass(chk_pass)
  );

  // The report words stay held until the next report_start, so the compare
  // starts straight from report_done.
  spmv_hub_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tolerance_load(tolerance_load),
    .abs_tolerance_held(abs_tolerance_held),
    .rel_tolerance_held(rel_tolerance_held),
    .start(report_done),
    .report_sum_y(report_sum_y),
    .report_cx(report_cx),
    .done(check_done),
    .pass(check_pass),
    .sum_y(sum_y),
    .sum_cx(sum_cx)
  );

endmodule

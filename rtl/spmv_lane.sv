// Lane partition: one 256-row block of the matrix, its x, c and y banks, and the feedthroughs.
module spmv_lane
  import spmv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,        // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out,
  input  logic [2:0]                lane_id,

  // OWN BUNDLE
  output logic [GQ_REQ_W-1:0]       gq_req,
  input  logic [GQ_RSP_W-1:0]       gq_rsp,
  input  logic [BS_REQ_W-1:0]       bs_req,
  output logic [BS_RSP_W-1:0]       bs_rsp,
  input  logic [RB_CMD_W-1:0]       rb_cmd,
  output logic [RB_DATA_W-1:0]      rb_data,

  // FEEDTHROUGHS
  input  logic [SLOTS*UP_W-1:0]     ftu_f,
  output logic [SLOTS*UP_W-1:0]     ftu_h,
  input  logic [SLOTS*DN_W-1:0]     ftd_h,
  output logic [SLOTS*DN_W-1:0]     ftd_f,
  input  logic [BC_W-1:0]           bc_h,
  output logic [BC_W-1:0]           bc_f,
  input  logic [XU_W-1:0]           xu_f,
  output logic [XU_W-1:0]           xu_h,
  input  logic [XD_W-1:0]           xd_h,
  output logic [XD_W-1:0]           xd_f
);

  // FEEDTHROUGHS
  assign ftu_h = ftu_f;
  assign ftd_f = ftd_h;
  assign bc_f = bc_h;
  assign xu_h = xu_f;
  assign xd_f = xd_h;

  assign scan_out = '0;

  // RESET
  logic lane_rst_n;

  spmv_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_rst_n)
  );

  // LOAD PORT
  logic         start_a;
  logic         start_x;
  logic         go;
  logic         monitor_clear;
  logic [3:0]   matrix_write;
  logic [7:0]   matrix_address;
  logic [127:0] matrix_data;
  logic [10:0]  word_count;
  logic         x_write;
  logic [7:0]   x_address;
  logic [31:0]  x_data;
  logic         cx_valid;
  logic [31:0]  cx_c;
  logic [31:0]  cx_x;
  logic         y_clear;
  logic [7:0]   y_clear_address;

  spmv_lane_load u_load (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .bc              (bc_h),
    .start_a         (start_a),
    .start_x         (start_x),
    .go              (go),
    .monitor_clear   (monitor_clear),
    .matrix_write    (matrix_write),
    .matrix_address  (matrix_address),
    .matrix_data     (matrix_data),
    .word_count      (word_count),
    .x_write         (x_write),
    .x_address       (x_address),
    .x_data          (x_data),
    .cx_valid        (cx_valid),
    .cx_c            (cx_c),
    .cx_x            (cx_x),
    .y_clear         (y_clear),
    .y_clear_address (y_clear_address)
  );

  // MATRIX STREAMER
  logic             queue_space;
  logic             queue_empty;
  logic [TAG_W-1:0] allocate_tag;
  logic             reserve;
  logic             allocate;
  logic [31:0]      allocate_value;
  logic             allocate_row_end;
  logic             mac_valid;
  logic             mac_busy;
  logic             checksum_busy;
  logic             checksum_finish;
  logic             done;

  spmv_lane_streamer u_streamer (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .matrix_write     (matrix_write),
    .matrix_address   (matrix_address),
    .matrix_data      (matrix_data),
    .word_count       (word_count),
    .start            (start_a || start_x),
    .go               (go),
    .gq_req           (gq_req),
    .queue_space      (queue_space),
    .queue_empty      (queue_empty),
    .allocate_tag     (allocate_tag),
    .reserve          (reserve),
    .allocate         (allocate),
    .allocate_value   (allocate_value),
    .allocate_row_end (allocate_row_end),
    .mac_valid        (mac_valid),
    .mac_busy         (mac_busy),
    .checksum_busy    (checksum_busy),
    .checksum_finish  (checksum_finish),
    .done             (done)
  );

  // GATHER QUEUE
  logic             fill;
  logic [TAG_W-1:0] fill_tag;
  logic [31:0]      mac_value;
  logic [31:0]      mac_x;
  logic             mac_row_end;

  spmv_lane_gather_queue u_gather_queue (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .allocate         (allocate),
    .allocate_value   (allocate_value),
    .allocate_row_end (allocate_row_end),
    .space            (queue_space),
    .empty            (queue_empty),
    .allocate_tag     (allocate_tag),
    .gq_rsp           (gq_rsp),
    .fill             (fill),
    .fill_tag         (fill_tag),
    .mac_valid        (mac_valid),
    .mac_value        (mac_value),
    .mac_x            (mac_x),
    .mac_row_end      (mac_row_end)
  );

  // GATHER MONITOR
  // The request register loads one cycle after the allocation decision, on
  // the same edge as the queue entry, so allocate marks edge 0.
  logic [7:0]       max_latency;
  logic [TAG_W:0]   max_outstanding;

  spmv_lane_monitor u_monitor (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .clear           (monitor_clear),
    .issue           (allocate),
    .issue_tag       (allocate_tag),
    .fill            (fill),
    .fill_tag        (fill_tag),
    .max_latency     (max_latency),
    .max_outstanding (max_outstanding)
  );

  // MULTIPLY AND ACCUMULATE
  logic         y_write;
  logic [7:0]   y_row;
  logic [31:0]  y_value;
  logic         row_overflow;

  spmv_lane_mac u_mac (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .clear        (start_a || start_x || go),
    .in_valid     (mac_valid),
    .value        (mac_value),
    .x            (mac_x),
    .row_end      (mac_row_end),
    .y_write      (y_write),
    .y_row        (y_row),
    .y_value      (y_value),
    .row_overflow (row_overflow),
    .busy         (mac_busy)
  );

  // CHECKSUM
  logic [31:0]  sum_y;
  logic [31:0]  cx;

  spmv_lane_checksum u_checksum (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .scan_en  (scan_en),
    .clear    (start_x),
    .cx_valid (cx_valid),
    .c        (cx_c),
    .x        (cx_x),
    .y_valid  (y_write),
    .y_parity (y_row[0]),
    .y        (y_value),
    .finish   (checksum_finish),
    .sum_y    (sum_y),
    .cx       (cx),
    .busy     (checksum_busy)
  );

  // BANK SERVER
  spmv_lane_bank_server u_bank_server (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .bs_req       (bs_req),
    .bs_rsp       (bs_rsp),
    .load_write   (x_write),
    .load_address (x_address),
    .load_data    (x_data)
  );

  // READBACK
  spmv_lane_readback u_readback (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .rb_cmd          (rb_cmd),
    .rb_data         (rb_data),
    .done            (done),
    .sum_y           (sum_y),
    .cx              (cx),
    .monitor_word    ({19'd0, max_outstanding, max_latency}),
    .flags_word      ({31'd0, row_overflow}),
    .y_clear         (y_clear),
    .y_clear_address (y_clear_address),
    .y_write         (y_write),
    .y_row           (y_row),
    .y_value         (y_value)
  );

endmodule

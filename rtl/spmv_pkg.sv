// Sizes and bundle layouts shared by the top and the lane partition.
package spmv_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int GATHER_DEPTH = 16;                 // allowed 12 to 16
  localparam int TAG_W = 4;
  localparam int HUB_BUFFER_DEPTH = GATHER_DEPTH;     // a lane never has more requests at the hub than queue entries
  localparam int ROWS = 256;                        // rows per lane
  localparam int WORDS_MAX = 1024;                  // matrix words per lane
  localparam int SLOTS = 3;                         // feedthrough slots per lane side

  // MATRIX WORD
  localparam int WORD_VALUE_LSB = 0;                // FP32 value, bits 31:0
  localparam int WORD_COLUMN_LSB = 32;              // column, bits 42:32
  localparam int WORD_ROW_END = 43;

  // GATHER REQUEST, lane to hub: valid, bank, row, tag
  localparam int GQ_REQ_W = 16;
  localparam int GQ_REQ_VALID = 15;
  localparam int GQ_REQ_BANK_LSB = 12;
  localparam int GQ_REQ_ROW_LSB = 4;
  localparam int GQ_REQ_TAG_LSB = 0;

  // GATHER RESPONSE, hub to lane: valid, tag, bank, data
  localparam int GQ_RSP_W = 40;
  localparam int GQ_RSP_VALID = 39;
  localparam int GQ_RSP_TAG_LSB = 35;
  localparam int GQ_RSP_BANK_LSB = 32;
  localparam int GQ_RSP_DATA_LSB = 0;

  // BANK REQUEST, hub to lane: valid, requester, row, tag
  localparam int BS_REQ_W = 16;
  localparam int BS_REQ_VALID = 15;
  localparam int BS_REQ_REQUESTER_LSB = 12;
  localparam int BS_REQ_ROW_LSB = 4;
  localparam int BS_REQ_TAG_LSB = 0;

  // BANK RESPONSE, lane to hub: valid, requester, tag, data
  localparam int BS_RSP_W = 40;
  localparam int BS_RSP_VALID = 39;
  localparam int BS_RSP_REQUESTER_LSB = 36;
  localparam int BS_RSP_TAG_LSB = 32;
  localparam int BS_RSP_DATA_LSB = 0;

  // READBACK
  localparam int RB_CMD_W = 3;                      // valid, kind
  localparam int RB_CMD_VALID = 2;
  localparam int RB_KIND_Y = 0;                     // next y word
  localparam int RB_KIND_REPORT = 1;                // next report word
  localparam int RB_KIND_REWIND = 2;                // both pointers back to 0
  localparam int RB_DATA_W = 34;                    // done, valid, data
  localparam int RB_DATA_DONE = 33;
  localparam int RB_DATA_VALID = 32;

  // REPORT WORDS, in readback order
  localparam int REPORT_SUM_Y = 0;
  localparam int REPORT_CX = 1;
  localparam int REPORT_MONITOR = 2;                // latency 7:0, outstanding 12:8
  localparam int REPORT_FLAGS = 3;                  // bit 0: words after the last row
  localparam int REPORT_WORDS = 4;

  // FEEDTHROUGH SLOTS
  // Up (toward the hub): gather request, bank response, readback data.
  localparam int UP_W = GQ_REQ_W + BS_RSP_W + RB_DATA_W;
  localparam int UP_GQ_REQ_LSB = BS_RSP_W + RB_DATA_W;
  localparam int UP_BS_RSP_LSB = RB_DATA_W;
  localparam int UP_RB_DATA_LSB = 0;

  // Down (away from the hub): gather response, bank request, readback command.
  localparam int DN_W = GQ_RSP_W + BS_REQ_W + RB_CMD_W;
  localparam int DN_GQ_RSP_LSB = BS_REQ_W + RB_CMD_W;
  localparam int DN_BS_REQ_LSB = RB_CMD_W;
  localparam int DN_RB_CMD_LSB = 0;

  // LOAD BROADCAST, hub to every lane
  localparam int BC_W = 136;
  localparam int BC_DATA_LSB = 0;                   // 127:0
  localparam int BC_OP_LSB = 128;                   // 131:128
  localparam int BC_LANE_LSB = 132;                 // 134:132
  localparam int BC_SINGLE = 135;                   // last beat of a lane with an odd count

  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_START_A = 4'd1;
  localparam logic [3:0] OP_START_C = 4'd2;
  localparam logic [3:0] OP_START_X = 4'd3;
  localparam logic [3:0] OP_BEAT_A = 4'd4;
  localparam logic [3:0] OP_BEAT_C = 4'd5;
  localparam logic [3:0] OP_BEAT_X = 4'd6;
  localparam logic [3:0] OP_GO = 4'd7;
  localparam logic [3:0] OP_MON_CLEAR = 4'd8;

  // EXTERNAL TRAFFIC FEEDTHROUGHS
  // West half up: load stream and APB requests. East half up: result credit.
  localparam int XU_W = 176;
  localparam int XU_LD_DATA_LSB = 0;                // 127:0
  localparam int XU_LD_VALID = 128;
  localparam int XU_APB_PSEL = 129;
  localparam int XU_APB_PENABLE = 130;
  localparam int XU_APB_PWRITE = 131;
  localparam int XU_APB_PADDR_LSB = 132;            // 143:132
  localparam int XU_APB_PWDATA_LSB = 144;           // 175:144
  localparam int XU_RES_CREDIT = 0;

  // West half down: APB responses. East half down: result stream and check status.
  localparam int XD_W = 131;
  localparam int XD_APB_PRDATA_LSB = 0;             // 31:0
  localparam int XD_APB_PREADY = 32;
  localparam int XD_APB_PSLVERR = 33;
  localparam int XD_RES_DATA_LSB = 0;               // 127:0
  localparam int XD_RES_VALID = 128;
  localparam int XD_CHK_DONE = 129;
  localparam int XD_CHK_PASS = 130;

  // RESULT STATION
  localparam int RES_STATION_DEPTH = 4;

  // APB
  localparam int APB_ADDR_W = 12;

endpackage

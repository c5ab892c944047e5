// Command sequencer: phases, load distribution and the STATUS flags.
module spmv_hub_sequencer
  import spmv_pkg::*;
#(
  localparam int COUNT_W = $clog2(WORDS_MAX + 1),
  localparam int MONITOR_W = 13
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // register crossing
  input  logic                       command_valid,
  input  logic [2:0]                 command_code,
  input  logic                       command_dropped,
  input  logic [3:0]                 status_clear,          // STATUS bits 19:16
  input  logic [LANES*COUNT_W-1:0]   count_held,            // pclk registers, stable while a command is offered
  output logic [2:0]                 command_last,
  output logic [31:0]                status,
  output logic [LANES*MONITOR_W-1:0] monitor,
  output logic                       tolerance_load,

  // load distribution
  input  logic                       beat_valid,
  output logic [3:0]                 bc_op,
  output logic [2:0]                 bc_lane,
  output logic                       bc_single,

  // lanes, report and result readback
  input  logic [LANES-1:0]           lane_done,
  output logic                       report_start,
  input  logic [LANES*MONITOR_W-1:0] report_monitor,
  input  logic [LANES-1:0]           report_flags,
  input  logic                       check_done,
  input  logic                       check_pass,
  output logic                       read_start,
  input  logic                       read_done,
  output logic                       chk_done,
  output logic                       chk_pass
);

  // COMMAND AND PHASE CODES
  localparam logic [2:0] COMMAND_LOAD_A = 3'd1;
  localparam logic [2:0] COMMAND_LOAD_C = 3'd2;
  localparam logic [2:0] COMMAND_LOAD_X = 3'd3;
  localparam logic [2:0] COMMAND_READ_Y = 3'd4;
  localparam logic [2:0] COMMAND_MON_CLEAR = 3'd5;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD_A = 3'd1;
  localparam logic [2:0] PHASE_LOAD_C = 3'd2;
  localparam logic [2:0] PHASE_LOAD_X = 3'd3;
  localparam logic [2:0] PHASE_COMPUTE = 3'd4;
  localparam logic [2:0] PHASE_CHECK = 3'd5;
  localparam logic [2:0] PHASE_READ_Y = 3'd6;

  // A vector load counts two per beat, as a matrix lane counts its words.
  localparam logic [COUNT_W-1:0] VECTOR_WORDS = COUNT_W'(2 * (ROWS * LANES / 4));

  logic [2:0]         phase;
  logic [3:0]         op;                           // command op broadcast in this cycle
  logic               a_valid;
  logic               c_valid;
  logic               y_valid;
  logic               flag_count;
  logic               flag_phase_error;
  logic               flag_rows;
  logic               flag_dropped;
  logic               done_low_seen;
  logic [LANES-1:1]   lanes_left;                   // LOAD_A lanes still to start, never lane 0
  logic [2:0]         beat_lane;
  logic [COUNT_W-1:0] words_left;                   // of the lane, or of a vector load

  // COMMAND ACCEPTANCE
  logic in_load;
  logic accept;
  logic command_accept;

  assign in_load = (phase != PHASE_IDLE) & !phase[2];

  always_comb begin
    case (command_code)
      COMMAND_LOAD_A, COMMAND_LOAD_C: accept = !phase[2];
      COMMAND_LOAD_X: accept = !phase[2] & a_valid & c_valid;
      COMMAND_READ_Y: accept = (phase == PHASE_IDLE) & y_valid;
      COMMAND_MON_CLEAR: accept = 1'b1;
      default: accept = 1'b0;
    endcase
  end

  assign command_accept = command_valid & accept;
  assign tolerance_load = command_accept & (command_code == COMMAND_LOAD_X);

  // WORD COUNTS
  logic                          count_clock;
  logic [LANES-1:0][COUNT_W-1:0] count;

  spmv_clock_gate u_count_gate (
    .clk(clk),
    .enable(command_accept & (command_code == COMMAND_LOAD_A)),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    count <= count_held;
  end

  // BEATS AND LANE ORDER
  // LOAD_A picks its first lane in the START_A cycle, in which no beat is taken.
  logic             beat_taken;
  logic             segment_last;                   // last beat of a lane or of a vector load
  logic [LANES-1:0] lanes_nonzero;
  logic [LANES-1:0] lanes_pending;
  logic [2:0]       lane_next;
  logic             advance;

  assign beat_taken = beat_valid & in_load & (op == OP_NONE);
  assign segment_last = (words_left <= COUNT_W'(2));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_nonzero[lane] = (count[lane] != '0);
    end
  end

  assign lanes_pending = (op == OP_START_A) ? lanes_nonzero : {lanes_left, 1'b0};

  always_comb begin
    lane_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes_pending[lane]) begin
        lane_next = 3'(lane);
      end
    end
  end

  assign advance = (op == OP_START_A) | (beat_taken & (phase == PHASE_LOAD_A) & segment_last);

  // BROADCAST
  // The BEAT ops are the codes of their load phases plus 3.
  always_comb begin
    bc_op = op;
    if (beat_taken) begin
      bc_op = {1'b0, phase} + 4'd3;
    end
  end

  assign bc_lane = (phase == PHASE_LOAD_A) ? beat_lane : {words_left[1], 2'b00};
  assign bc_single = (words_left == COUNT_W'(1));

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      op <= OP_NONE;
      a_valid <= 1'b0;
      c_valid <= 1'b0;
      y_valid <= 1'b0;
      chk_done <= 1'b0;
      chk_pass <= 1'b0;
      command_last <= '0;
      report_start <= 1'b0;
      read_start <= 1'b0;
      done_low_seen <= 1'b0;
      lanes_left <= '0;
      beat_lane <= '0;
      words_left <= '0;
    end else begin
      op <= OP_NONE;
      report_start <= 1'b0;
      read_start <= 1'b0;

      // loads
      if (beat_taken) begin
        words_left <= words_left - COUNT_W'(2);
      end
      if (advance) begin
        for (int lane = 1; lane < LANES; lane++) begin
          lanes_left[lane] <= lanes_pending[lane] & (lane_next != 3'(lane));
        end
        beat_lane <= lane_next;
        words_left <= count[lane_next];
      end
      if (advance & (lanes_pending == '0)) begin
        phase <= PHASE_IDLE;
        a_valid <= 1'b1;
      end
      if (beat_taken & segment_last & (phase == PHASE_LOAD_C)) begin
        phase <= PHASE_IDLE;
        c_valid <= 1'b1;
      end
      if (beat_taken & segment_last & (phase == PHASE_LOAD_X)) begin
        phase <= PHASE_COMPUTE;
        op <= OP_GO;
        done_low_seen <= 1'b0;
      end

      // compute and check
      if (phase == PHASE_COMPUTE) begin
        if (!(&lane_done)) begin
          done_low_seen <= 1'b1;
        end else if (done_low_seen) begin
          phase <= PHASE_CHECK;
          report_start <= 1'b1;
        end
      end
      if (check_done) begin
        phase <= PHASE_IDLE;
        y_valid <= 1'b1;
        chk_done <= 1'b1;
        chk_pass <= check_pass;
      end
      if (read_done) begin
        phase <= PHASE_IDLE;
      end

      // commands, after the beat so that an accepted command ends the load
      if (command_accept) begin
        command_last <= command_code;
        if (in_load) begin
          phase <= PHASE_IDLE;
        end
        if (phase == PHASE_LOAD_A) begin
          a_valid <= 1'b0;
        end
        if (phase == PHASE_LOAD_C) begin
          c_valid <= 1'b0;
        end
        case (command_code)
          COMMAND_LOAD_A: begin
            phase <= PHASE_LOAD_A;
            op <= OP_START_A;
            a_valid <= 1'b0;
            y_valid <= 1'b0;
            chk_done <= 1'b0;
          end
          COMMAND_LOAD_C: begin
            phase <= PHASE_LOAD_C;
            op <= OP_START_C;
            c_valid <= 1'b0;
            chk_done <= 1'b0;
            words_left <= VECTOR_WORDS;
          end
          COMMAND_LOAD_X: begin
            phase <= PHASE_LOAD_X;
            op <= OP_START_X;
            y_valid <= 1'b0;
            chk_done <= 1'b0;
            words_left <= VECTOR_WORDS;
          end
          COMMAND_READ_Y: begin
            phase <= PHASE_READ_Y;
            read_start <= 1'b1;
          end
          default: begin
            op <= OP_MON_CLEAR;
          end
        endcase
      end
    end
  end

  // STATUS FLAGS
  // A set wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_count <= 1'b0;
      flag_phase_error <= 1'b0;
      flag_rows <= 1'b0;
      flag_dropped <= 1'b0;
    end else begin
      flag_count <= (flag_count & !status_clear[0]) | (beat_valid & !beat_taken) | (command_accept & in_load);
      flag_phase_error <= (flag_phase_error & !status_clear[1]) | (command_valid & !accept);
      flag_rows <= (flag_rows & !status_clear[2]) | (check_done & (|report_flags));
      flag_dropped <= (flag_dropped & !status_clear[3]) | command_dropped;
    end
  end

  assign status = {12'd0, flag_dropped, flag_rows, flag_phase_error, flag_count,
                   6'd0, chk_pass, chk_done, 1'b0, y_valid, c_valid, a_valid, 1'b0, phase};

  // MONITOR COPIES
  logic monitor_clock;

  spmv_clock_gate u_monitor_gate (
    .clk(clk),
    .enable(check_done | !rst_n),
    .test_enable(scan_en),
    .gated_clk(monitor_clock)
  );

  always_ff @(posedge monitor_clock) begin
    if (!rst_n) begin
      monitor <= '0;
    end else begin
      monitor <= report_monitor;
    end
  end

endmodule

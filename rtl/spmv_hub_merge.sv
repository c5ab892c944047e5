// Readback sequencing for the lane reports and the merged result stream.
module spmv_hub_merge
  import spmv_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  output logic [LANES*RB_CMD_W-1:0]            rb_cmd,
  input  logic [LANES*(RB_DATA_VALID+1)-1:0]   readback,       // per lane: valid, word
  input  logic                                 report_start,
  output logic                                 report_done,
  output logic [LANES*32-1:0]                  report_sum_y,
  output logic [LANES*32-1:0]                  report_cx,
  output logic [LANES*13-1:0]                  report_monitor,
  output logic [LANES-1:0]                     report_flags,
  input  logic                                 read_start,
  output logic                                 read_done,
  output logic [127:0]                         res_data,
  output logic                                 res_valid,
  input  logic                                 result_credit
);

  localparam int WORD_W = RB_DATA_VALID;
  localparam int READBACK_W = RB_DATA_VALID + 1;
  localparam int BEAT_WORDS = 128 / WORD_W;
  localparam int RETURN_DEPTH = 2 * BEAT_WORDS;    // two beats per lane, one filling while one waits
  localparam int INDEX_W = $clog2(RETURN_DEPTH);
  localparam int RESERVE_W = $clog2(RETURN_DEPTH + 1);
  localparam int ISSUE_W = $clog2(ROWS + 1);
  localparam int BEATS = LANES * ROWS / BEAT_WORDS;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int CREDIT_W = $clog2(RES_STATION_DEPTH + 1);
  localparam int MONITOR_W = 13;                   // outstanding 12:8, latency 7:0

  logic                    reporting;
  logic                    reading;
  logic                    start;
  logic [LANES-1:0]        beat_ready;             // per lane, the next beat is held
  logic [LANES-1:0]        report_ready;           // per lane, all report words are held
  logic [127:0]            lane_beat [LANES];
  logic [LANES-1:0]        pop;
  logic                    capture;
  logic [BEAT_W-1:0]       beat;
  logic [$clog2(LANES)-1:0] beat_lane;
  logic                    last_beat;
  logic                    send;
  logic [CREDIT_W-1:0]     credits;

  assign start = report_start | read_start;

  // SEQUENCE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reporting <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (report_start) begin
        reporting <= 1'b1;
      end else if (capture) begin
        reporting <= 1'b0;
      end
      if (read_start) begin
        reading <= 1'b1;
      end else if (send && last_beat) begin
        reading <= 1'b0;
      end
    end
  end

  // PER-LANE COMMANDS AND RETURN FIFO
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                word_valid;
    logic [WORD_W-1:0]   word;
    logic                skip;                     // the rewind answer is still to come
    logic                accept;
    logic [INDEX_W-1:0]  write_index;
    logic [WORD_W-1:0]   words [RETURN_DEPTH];
    logic [1:0]          slot_full;
    logic                read_slot;
    logic [RESERVE_W-1:0] reserved;                // issued and not yet sent
    logic [ISSUE_W-1:0]  issued;
    logic                issue;
    logic                command_valid;
    logic [RB_CMD_VALID-1:0] command_kind;

    assign word_valid = readback[lane*READBACK_W + RB_DATA_VALID];
    assign word = readback[lane*READBACK_W +: WORD_W];
    assign accept = word_valid & ~skip;

    // Issue
    always_comb begin
      if (reporting) begin
        issue = issued < ISSUE_W'(REPORT_WORDS);
      end else begin
        issue = reading & (issued < ISSUE_W'(ROWS)) & (reserved < RESERVE_W'(RETURN_DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_valid <= 1'b0;
      end else begin
        command_valid <= start | issue;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        command_kind <= RB_CMD_VALID'(RB_KIND_REWIND);
      end else begin
        command_kind <= reporting ? RB_CMD_VALID'(RB_KIND_REPORT) : RB_CMD_VALID'(RB_KIND_Y);
      end
    end

    assign rb_cmd[lane*RB_CMD_W + RB_CMD_VALID] = command_valid;
    assign rb_cmd[lane*RB_CMD_W +: RB_CMD_VALID] = command_kind;

    // Counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skip <= 1'b0;
        write_index <= '0;
        slot_full <= '0;
        read_slot <= 1'b0;
        reserved <= '0;
        issued <= '0;
      end else if (start) begin
        skip <= 1'b1;
        write_index <= '0;
        slot_full <= '0;
        reserved <= '0;
        issued <= '0;
      end else begin
        if (word_valid) begin
          skip <= 1'b0;
        end
        if (accept) begin
          write_index <= write_index + INDEX_W'(1);
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (accept && write_index == INDEX_W'(slot * BEAT_WORDS + BEAT_WORDS - 1)) begin
            slot_full[slot] <= 1'b1;
          end else if (pop[lane] && read_slot == slot[0]) begin
            slot_full[slot] <= 1'b0;
          end
        end
        if (pop[lane]) begin
          read_slot <= ~read_slot;
        end
        reserved <= reserved + RESERVE_W'(issue) - (pop[lane] ? RESERVE_W'(BEAT_WORDS) : '0);
        issued <= issued + ISSUE_W'(issue);
      end
    end

    // Words
    for (genvar index = 0; index < RETURN_DEPTH; index++) begin : gen_word
      logic              word_clk;
      logic [WORD_W-1:0] stored;

      spmv_clock_gate u_clock_gate (
        .clk(clk),
        .enable(accept & (write_index == INDEX_W'(index))),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= word;
      end

      assign words[index] = stored;
    end

    assign beat_ready[lane] = slot_full[read_slot];
    assign report_ready[lane] = slot_full[0];

    always_comb begin
      for (int index = 0; index < BEAT_WORDS; index++) begin
        lane_beat[lane][index*WORD_W +: WORD_W] = read_slot ? words[BEAT_WORDS + index] : words[index];
      end
    end

    // The report words stay in slot 0 until the next start, which the control never
    // issues before it has read them.
    assign report_sum_y[lane*32 +: 32] = words[REPORT_SUM_Y];
    assign report_cx[lane*32 +: 32] = words[REPORT_CX];
    assign report_monitor[lane*MONITOR_W +: MONITOR_W] = words[REPORT_MONITOR][MONITOR_W-1:0];
    assign report_flags[lane] = words[REPORT_FLAGS][0];

    // A word in flight always has a free place, because issue counts it in reserved.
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
        assert (!(accept && slot_full[write_index[INDEX_W-1]]));
      end
    end
`endif
  end

  // REPORT COMPLETION
  assign capture = reporting & (&report_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_done <= 1'b0;
    end else begin
      report_done <= capture;
    end
  end

  // RESULT STREAM
  assign beat_lane = beat[$clog2(LANES)-1:0];
  assign last_beat = beat == BEAT_W'(BEATS - 1);
  assign send = reading & beat_ready[beat_lane] & (credits != '0);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pop
    assign pop[lane] = send & (beat_lane == lane[$clog2(LANES)-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      res_valid <= 1'b0;
      read_done <= 1'b0;
      credits <= CREDIT_W'(RES_STATION_DEPTH);
    end else begin
      beat <= beat + BEAT_W'(send);
      res_valid <= send;
      read_done <= send & last_beat;
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(result_credit);
    end
  end

  always_ff @(posedge clk) begin
    res_data <= lane_beat[beat_lane];
  end

  // Sequences never overlap, and the station never returns more credits than it holds.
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
      assert (!(start && (reporting || reading)));
      assert (!(report_start && read_start));
      assert (credits <= CREDIT_W'(RES_STATION_DEPTH));
    end
  end
`endif

endmodule

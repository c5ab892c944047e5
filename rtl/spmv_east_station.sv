// Result port FIFO and check status registers at the east edge, beyond the last lane.
module spmv_east_station
  import spmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] beat_data,          // from the hub over the lane feedthroughs
  input  logic         beat_valid,
  input  logic         check_done,
  input  logic         check_pass,
  output logic         result_credit,      // one pulse per beat taken by the receiver
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         chk_done,
  output logic         chk_pass
);

  logic                         core_rst_n;
  logic [127:0]                 selected [RES_STATION_DEPTH];
  logic [RES_STATION_DEPTH-1:0] occupied;
  logic [RES_STATION_DEPTH-1:0] write_slot;      // one-hot
  logic [RES_STATION_DEPTH-1:0] read_slot;       // one-hot
  logic                         taken;
  logic                         done;

  spmv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // FIFO STORAGE
  for (genvar slot = 0; slot < RES_STATION_DEPTH; slot++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] entry;

    spmv_clock_gate u_clock_gate (
      .clk(clk),
      .enable(beat_valid & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign selected[slot] = entry & {128{read_slot[slot]}};
  end

  // FIFO POINTERS
  assign taken = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= RES_STATION_DEPTH'(1);
      read_slot <= RES_STATION_DEPTH'(1);
      occupied <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= {write_slot[RES_STATION_DEPTH-2:0], write_slot[RES_STATION_DEPTH-1]};
      end
      if (taken) begin
        read_slot <= {read_slot[RES_STATION_DEPTH-2:0], read_slot[RES_STATION_DEPTH-1]};
      end
      occupied <= (occupied & ~(read_slot & {RES_STATION_DEPTH{taken}}))
                | (write_slot & {RES_STATION_DEPTH{beat_valid}});
    end
  end

  // HEAD
  always_comb begin
    res_data = '0;
    for (int slot = 0; slot < RES_STATION_DEPTH; slot++) begin
      res_data = res_data | selected[slot];
    end
  end

  assign res_valid = |(occupied & read_slot) & core_rst_n;

  // CREDIT AND CHECK STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_credit <= 1'b0;
      done <= 1'b0;
      chk_pass <= 1'b0;
    end else begin
      result_credit <= taken;
      done <= check_done;
      chk_pass <= check_pass;
    end
  end

  assign chk_done = done & core_rst_n;

  // The hub sends only against credits, so a full FIFO never sees a beat.
`ifndef SYNTHESIS
  // Shift leaves every register in an arbitrary state, so the assertions hold off from the rise of
  // scan_en until the core reset that follows shift.
  logic shift_seen;
  logic assert_off;
  always_latch begin
    if (scan_en !== 1'b0)
      shift_seen = 1'b1;
    else if (core_rst_n !== 1'b1)
      shift_seen = 1'b0;
  end
  assign assert_off = core_rst_n !== 1'b1 || scan_en !== 1'b0 || shift_seen;

  always_ff @(posedge clk) begin
    if (!assert_off) begin
      assert (!(beat_valid && |(occupied & write_slot)));
    end
  end
`endif

endmodule

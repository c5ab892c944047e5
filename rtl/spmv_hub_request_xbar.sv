// Gather request crossbar: ingress buffers per lane, round-robin arbiter per bank.
module spmv_hub_request_xbar
  import spmv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANES*GQ_REQ_W-1:0]  gq_req,
  output logic [LANES*BS_REQ_W-1:0]  bs_req
);

  localparam int ENTRY_W = GQ_REQ_W - 1;           // bank, row, tag
  localparam int ROW_W = GQ_REQ_BANK_LSB - GQ_REQ_ROW_LSB;
  localparam int BANK_W = GQ_REQ_VALID - GQ_REQ_BANK_LSB;
  localparam int FIFO_DEPTH = HUB_BUFFER_DEPTH - 1;  // behind the head register

  logic [LANES-1:0]     head_valid;
  logic [BANK_W-1:0]    head_bank [LANES];
  logic [ROW_W-1:0]     head_row [LANES];
  logic [TAG_W-1:0]     head_tag [LANES];
  logic [LANES-1:0]     request [LANES];           // per bank, one bit per lane
  logic [LANES-1:0]     grant [LANES];             // per bank, one-hot over lanes
  logic [LANES-1:0]     granted;                   // per lane

  // INGRESS BUFFERS
  // Each buffer is a head register in front of a FIFO, so that arbitration starts
  // from flops. The FIFO slot under the write pointer is written on every push, and
  // only counts as filled when the request does not go straight to the head.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_ingress
    logic [GQ_REQ_W-1:0]   incoming;
    logic                  push;
    logic                  head_free;
    logic [ENTRY_W-1:0]    head;
    logic [ENTRY_W-1:0]    fifo_head;
    logic                  fifo_valid;
    logic                  fifo_push;
    logic                  fifo_pop;
    logic [ENTRY_W-1:0]    selected [FIFO_DEPTH];
    logic [FIFO_DEPTH-1:0] write_slot;           // one-hot
    logic [FIFO_DEPTH-1:0] read_slot;            // one-hot
    logic [FIFO_DEPTH-1:0] occupied;

    assign incoming = gq_req[lane*GQ_REQ_W +: GQ_REQ_W];
    assign push = incoming[GQ_REQ_VALID];

    // FIFO storage
    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : gen_entry
      logic               entry_clk;
      logic [ENTRY_W-1:0] entry;

      spmv_clock_gate u_clock_gate (
        .clk(clk),
        .enable(push & write_slot[slot]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= incoming[ENTRY_W-1:0];
      end

      assign selected[slot] = entry & {ENTRY_W{read_slot[slot]}};
    end

    always_comb begin
      fifo_head = '0;
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        fifo_head = fifo_head | selected[slot];
      end
    end

    assign fifo_valid = |occupied;

    // Head
    assign head_free = ~head_valid[lane] | granted[lane];
    assign fifo_pop = head_free & fifo_valid;
    assign fifo_push = push & (fifo_valid | ~head_free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[lane] <= 1'b0;
      end else if (head_free) begin
        head_valid[lane] <= fifo_valid | push;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free) begin
        head <= fifo_valid ? fifo_head : incoming[ENTRY_W-1:0];
      end
    end

    assign head_bank[lane] = head[GQ_REQ_BANK_LSB +: BANK_W];
    assign head_row[lane] = head[GQ_REQ_ROW_LSB +: ROW_W];
    assign head_tag[lane] = head[GQ_REQ_TAG_LSB +: TAG_W];

    // FIFO pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= FIFO_DEPTH'(1);
        read_slot <= FIFO_DEPTH'(1);
        occupied <= '0;
      end else begin
        if (fifo_push) begin
          write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
        end
        if (fifo_pop) begin
          read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
        end
        occupied <= (occupied & ~(read_slot & {FIFO_DEPTH{fifo_pop}}))
                  | (write_slot & {FIFO_DEPTH{fifo_push}});
      end
    end

    // A lane sends only while it holds a free queue entry, so a full buffer never sees a push.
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
        assert (!(fifo_push && |(occupied & write_slot)));
      end
    end
`endif
  end

  // GRANTS PER LANE
  always_comb begin
    granted = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      granted = granted | grant[bank];
    end
  end

  // BANK ARBITERS
  for (genvar bank = 0; bank < LANES; bank++) begin : gen_arbiter
    logic [LANES-1:0]  priority_mask;              // lanes after the last grant
    logic [LANES-1:0]  masked;
    logic [LANES-1:0]  candidates;
    logic [BANK_W-1:0] requester;
    logic [ROW_W-1:0]  row;
    logic [TAG_W-1:0]  tag;
    logic              egress_valid;
    logic [BANK_W-1:0] egress_requester;
    logic [ROW_W-1:0]  egress_row;
    logic [TAG_W-1:0]  egress_tag;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
      assign request[bank][lane] = head_valid[lane] & (head_bank[lane] == BANK_W'(bank));
    end

    assign masked = request[bank] & priority_mask;
    assign candidates = (|masked) ? masked : request[bank];
    assign grant[bank] = candidates & (~candidates + LANES'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (|request[bank]) begin
        priority_mask <= ~((grant[bank] << 1) - LANES'(1));
      end
    end

    // Egress register
    always_comb begin
      requester = '0;
      row = '0;
      tag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        requester = requester | (BANK_W'(lane) & {BANK_W{grant[bank][lane]}});
        row = row | (head_row[lane] & {ROW_W{grant[bank][lane]}});
        tag = tag | (head_tag[lane] & {TAG_W{grant[bank][lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_valid <= 1'b0;
      end else begin
        egress_valid <= |request[bank];
      end
    end

    always_ff @(posedge clk) begin
      egress_requester <= requester;
      egress_row <= row;
      egress_tag <= tag;
    end

    assign bs_req[bank*BS_REQ_W + BS_REQ_VALID] = egress_valid;
    assign bs_req[bank*BS_REQ_W + BS_REQ_REQUESTER_LSB +: BANK_W] = egress_requester;
    assign bs_req[bank*BS_REQ_W + BS_REQ_ROW_LSB +: ROW_W] = egress_row;
    assign bs_req[bank*BS_REQ_W + BS_REQ_TAG_LSB +: TAG_W] = egress_tag;
  end

endmodule

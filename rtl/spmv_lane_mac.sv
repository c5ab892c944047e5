// Row multiply-accumulate: two partial sums per row, closed into a y write.
module spmv_lane_mac
  import spmv_pkg::ROWS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,   // holds the assertions off in shift
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] value,
  input  logic [31:0] x,
  input  logic        row_end,
  output logic        y_write,
  output logic [7:0]  y_row,
  output logic [31:0] y_value,
  output logic        row_overflow,
  output logic        busy
);

  localparam int ROW_W = $clog2(ROWS);

  // ROW COUNT AT THE INPUT
  // A word in the same cycle as clear already belongs to the new block.
  logic [ROW_W:0] row_ends;                     // top bit set once every row has ended
  logic [ROW_W:0] row_ends_base;
  logic           accept;

  assign row_ends_base = clear ? '0 : row_ends;
  assign accept = in_valid & !row_ends_base[ROW_W];

  always_ff @(posedge clk) begin
    row_ends <= row_ends_base + {{ROW_W{1'b0}}, accept & row_end};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_overflow <= 1'b0;
    end else begin
      row_overflow <= (row_overflow & !clear) | (in_valid & row_ends_base[ROW_W]);
    end
  end

  // MULTIPLY
  logic        product_valid;
  logic [31:0] product;
  logic [1:0]  product_pending;                 // words in the first two multiplier stages
  logic [2:0]  product_row_end;

  spmv_fp_mul u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(accept),
    .a(value),
    .b(x),
    .out_valid(product_valid),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pending <= '0;
    end else begin
      product_pending <= {product_pending[0], accept};
    end
  end

  always_ff @(posedge clk) begin
    product_row_end <= {product_row_end[1:0], row_end};
  end

  // POSITION IN ROW
  logic position_odd;                           // next product goes to partial 1
  logic position_later;                         // both partials of the row have started

  always_ff @(posedge clk) begin
    if (clear | (product_valid & product_row_end[2])) begin
      position_odd <= 1'b0;
      position_later <= 1'b0;
    end else if (product_valid) begin
      position_odd <= !position_odd;
      position_later <= position_later | position_odd;
    end
  end

  // ACCUMULATE
  // The adder result of two cycles ago is forwarded when it is the latest value of the
  // partial, because the partial register only takes it at the end of this cycle.
  logic        sum_valid;
  logic [31:0] sum;
  logic        sum_pending;                     // product in the first adder stage
  logic [1:0]  sum_odd;
  logic [1:0]  sum_row_end;
  logic [1:0]  sum_single;                      // row of one word
  logic [31:0] partial [2];
  logic [31:0] latest;
  logic [31:0] addend;                          // +0.0 for the first product of each partial

  assign latest = (sum_valid & (sum_odd[1] == position_odd)) ? sum : partial[position_odd];
  assign addend = latest & {32{position_later}};

  spmv_fp_add u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(product_valid),
    .a(product),
    .b(addend),
    .out_valid(sum_valid),
    .sum(sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_odd <= {sum_odd[0], position_odd};
    sum_row_end <= {sum_row_end[0], product_row_end[2]};
    sum_single <= {sum_single[0], !position_odd & !position_later};
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      partial[sum_odd[1]] <= sum;
    end
  end

  // ROW CLOSE
  // The other partial finished at least one cycle before the last product's sum.
  logic        close_valid;
  logic [31:0] close_other;
  logic        close_pending;                   // row in the first close stage

  assign close_valid = sum_valid & sum_row_end[1];
  assign close_other = partial[!sum_odd[1]] & {32{!sum_single[1]}};

  spmv_fp_add u_row_close (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(close_valid),
    .a(sum),
    .b(close_other),
    .out_valid(y_write),
    .sum(y_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      y_row <= 8'd0;
    end else if (y_write) begin
      y_row <= y_row + 8'd1;
    end
  end

  assign busy = (product_pending != 2'd0) | product_valid | sum_pending | sum_valid | close_pending | y_write;

  // A new block must not start over rows still in flight.
  // ASSERTIONS
`ifndef SYNTHESIS
  // Shift leaves every register in an arbitrary state, so the assertions hold off from the rise of scan_en
  // until the core reset that follows shift.
  logic shift_seen;
  logic assert_off;
  always_latch begin
    if (scan_en !== 1'b0)
      shift_seen = 1'b1;
    else if (rst_n !== 1'b1)
      shift_seen = 1'b0;
  end
  assign assert_off = rst_n !== 1'b1 || scan_en !== 1'b0 || shift_seen;
  assert property (@(posedge clk) disable iff (assert_off) clear |-> !busy);
`endif

endmodule

// Lane checksum: c.x while x loads, and the sum of y in two partials by row parity.
module spmv_lane_checksum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,   // holds the assertions off in shift
  input  logic        clear,
  input  logic        cx_valid,
  input  logic [31:0] c,
  input  logic [31:0] x,
  input  logic        y_valid,
  input  logic        y_parity,
  input  logic [31:0] y,
  input  logic        finish,
  output logic [31:0] sum_y,
  output logic [31:0] cx,
  output logic        busy
);

  // C.X PRODUCTS
  logic        product_valid;
  logic [31:0] product;
  logic [1:0]  product_pending;                 // products in the first two multiplier stages

  spmv_fp_mul u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cx_valid),
    .a(c),
    .b(x),
    .out_valid(product_valid),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pending <= '0;
    end else begin
      product_pending <= {product_pending[0], cx_valid};
    end
  end

  // FINISH
  // The final sum waits one cycle, so that the last y is at the adder output or done.
  logic finish_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_issue <= 1'b0;
    end else begin
      finish_issue <= finish;
    end
  end

  // ADDER OPERANDS
  // Products, y words and the final sum share one adder and never meet in a cycle.
  // A result at the adder output is forwarded while its register is still being written.
  logic        sum_valid;
  logic [31:0] sum;
  logic        sum_pending;                     // operation in the first adder stage
  logic [1:0]  sum_is_y;
  logic [1:0]  sum_is_finish;
  logic [1:0]  sum_odd;
  logic [31:0] partial [2];
  logic [31:0] latest_cx;
  logic [31:0] latest_even;
  logic [31:0] latest_odd;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign latest_cx = (sum_valid & !sum_is_y[1] & !sum_is_finish[1]) ? sum : cx;
  assign latest_even = (sum_valid & sum_is_y[1] & !sum_odd[1]) ? sum : partial[0];
  assign latest_odd = (sum_valid & sum_is_y[1] & sum_odd[1]) ? sum : partial[1];

  always_comb begin
    if (product_valid) begin
      operand_a = product;
      operand_b = latest_cx;
    end else if (y_valid) begin
      operand_a = y;
      operand_b = y_parity ? latest_odd : latest_even;
    end else begin
      operand_a = latest_even;
      operand_b = latest_odd;
    end
  end

  spmv_fp_add u_adder (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(product_valid | y_valid | finish_issue),
    .a(operand_a),
    .b(operand_b),
    .out_valid(sum_valid),
    .sum(sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= product_valid | y_valid | finish_issue;
    end
  end

  always_ff @(posedge clk) begin
    sum_is_y <= {sum_is_y[0], y_valid};
    sum_is_finish <= {sum_is_finish[0], finish_issue};
    sum_odd <= {sum_odd[0], y_parity};
  end

  // RESULTS
  logic [31:0] result;                          // +0.0 while clear

  assign result = sum & {32{!clear}};

  always_ff @(posedge clk) begin
    if (clear | (sum_valid & sum_is_y[1] & !sum_odd[1])) begin
      partial[0] <= result;
    end
    if (clear | (sum_valid & sum_is_y[1] & sum_odd[1])) begin
      partial[1] <= result;
    end
    if (clear | (sum_valid & !sum_is_y[1] & !sum_is_finish[1])) begin
      cx <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid & sum_is_finish[1]) begin
      sum_y <= sum;
    end
  end

  assign busy = (product_pending != 2'd0) | product_valid | finish_issue | sum_pending | sum_valid;

  // INPUT RULES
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
  assert property (@(posedge clk) disable iff (assert_off) cx_valid |=> !cx_valid);
  assert property (@(posedge clk) disable iff (assert_off) finish |-> !y_valid);
  assert property (@(posedge clk) disable iff (assert_off) !(product_valid & (y_valid | finish_issue)));
  assert property (@(posedge clk) disable iff (assert_off) !(y_valid & finish_issue));
`endif

endmodule

// Checksum compare: lane totals added in lane order, then the tolerance test.
module spmv_hub_check
  import spmv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                tolerance_load,
  input  logic [31:0]         abs_tolerance_held,   // pclk registers, stable at tolerance_load
  input  logic [31:0]         rel_tolerance_held,
  input  logic                start,
  input  logic [LANES*32-1:0] report_sum_y,
  input  logic [LANES*32-1:0] report_cx,
  output logic                done,
  output logic                pass,
  output logic [31:0]         sum_y,
  output logic [31:0]         sum_cx
);

  // STEPS
  // The adder takes a new operand pair every cycle and returns its sum two
  // cycles later, so the sum of y and c.x chains are interleaved in it.
  //   0 to 15  operand of a chain addition (step / 2 is the lane, odd steps c.x)
  //   17, 18   SUM_Y and SUM_CX out of the adder
  //   19       SUM_Y - SUM_CX into the adder, REL_TOL * |SUM_CX| into the multiplier
  //   21       difference out
  //   22       product out, into the adder with ABS_TOL at 23
  //   25       tolerance out, verdict
  localparam logic [4:0] STEP_IDLE = 5'd31;
  localparam logic [4:0] STEP_SUM_Y = 5'd17;
  localparam logic [4:0] STEP_SUM_CX = 5'd18;
  localparam logic [4:0] STEP_DIFFERENCE = 5'd21;
  localparam logic [4:0] STEP_PRODUCT = 5'd22;
  localparam logic [4:0] STEP_VERDICT = 5'd25;

  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (start) begin
      step <= '0;
    end else if (step != STEP_IDLE) begin
      step <= step + 5'd1;
    end
  end

  // TOLERANCE COPIES
  logic        tolerance_clock;
  logic [31:0] abs_tolerance;
  logic [31:0] rel_tolerance;

  spmv_clock_gate u_tolerance_gate (
    .clk(clk),
    .enable(tolerance_load),
    .test_enable(scan_en),
    .gated_clk(tolerance_clock)
  );

  always_ff @(posedge tolerance_clock) begin
    abs_tolerance <= abs_tolerance_held;
    rel_tolerance <= rel_tolerance_held;
  end

  // ADDER OPERANDS
  // Operand b and the choice of operand a are registered, which keeps the
  // report select out of the adder's first stage.
  logic [LANES-1:0][31:0] lane_sum_y;
  logic [LANES-1:0][31:0] lane_cx;
  logic                   chain_step;
  logic                   operand_load;
  logic                   operand_clock;
  logic [31:0]            operand;
  logic                   select_sum;
  logic                   select_sum_y;
  logic                   select_abs;
  logic [31:0]            adder_a;
  logic [31:0]            sum;
  logic [31:0]            product;

  assign lane_sum_y = report_sum_y;
  assign lane_cx = report_cx;
  assign chain_step = !step[4];
  assign operand_load = chain_step | (step == STEP_SUM_CX) | (step == STEP_PRODUCT);

  spmv_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (chain_step) begin
      operand <= step[0] ? lane_cx[step[3:1]] : lane_sum_y[step[3:1]];
    end else if (step == STEP_SUM_CX) begin
      operand <= {!sum[31], sum[30:0]};
    end else begin
      operand <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_sum <= 1'b0;
      select_sum_y <= 1'b0;
      select_abs <= 1'b0;
    end else begin
      select_sum <= chain_step & (step[3:1] != 3'd0);
      select_sum_y <= (step == STEP_SUM_CX);
      select_abs <= (step == STEP_PRODUCT);
    end
  end

  // The first addition of each chain gets a = +0.0, as the sums start from it.
  assign adder_a = ({32{select_sum}} & sum) | ({32{select_sum_y}} & sum_y) | ({32{select_abs}} & abs_tolerance);

  // ARITHMETIC
  // Both units are scheduled by step, so their valid outputs are not used.
  // The multiplier takes SUM_CX from its register rather than from the adder
  // output, which already drives most of this block.
  logic add_valid_unused;
  logic multiply_valid_unused;

  spmv_fp_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b1),
    .a(adder_a),
    .b(operand),
    .out_valid(add_valid_unused),
    .sum(sum)
  );

  spmv_fp_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b1),
    .a(rel_tolerance),
    .b({1'b0, sum_cx[30:0]}),
    .out_valid(multiply_valid_unused),
    .product(product)
  );

  // TOTALS
  logic sum_y_clock;
  logic sum_cx_clock;

  spmv_clock_gate u_sum_y_gate (
    .clk(clk),
    .enable((step == STEP_SUM_Y) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_y_clock)
  );

  spmv_clock_gate u_sum_cx_gate (
    .clk(clk),
    .enable((step == STEP_SUM_CX) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_cx_clock)
  );

  always_ff @(posedge sum_y_clock) begin
    if (!rst_n) begin
      sum_y <= '0;
    end else begin
      sum_y <= sum;
    end
  end

  always_ff @(posedge sum_cx_clock) begin
    if (!rst_n) begin
      sum_cx <= '0;
    end else begin
      sum_cx <= sum;
    end
  end

  // VERDICT
  // An infinite or NaN total makes the difference or the tolerance infinite
  // or NaN, so testing the tolerance and |D| <= T covers every such case.
  // A negative tolerance passes only as -0.0 against a zero difference.
  logic        difference_clock;
  logic [30:0] difference;                          // |D|

  spmv_clock_gate u_difference_gate (
    .clk(clk),
    .enable(step == STEP_DIFFERENCE),
    .test_enable(scan_en),
    .gated_clk(difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= sum[30:0];
  end

  assign done = (step == STEP_VERDICT);
  assign pass = (sum[30:23] != 8'hFF) & (!sum[31] | (sum[30:0] == 31'd0)) & (difference <= sum[30:0]);

endmodule

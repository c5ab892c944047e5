// FP32 adder in two stages, round to nearest even with subnormals flushed.
module spmv_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] sum
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_special;                              // infinity or NaN
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic result_nan;

  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_special = (a[30:23] == 8'hFF);
  assign b_special = (b[30:23] == 8'hFF);
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);
  assign result_nan = a_nan | b_nan | (a_special & b_special & (a[31] ^ b[31]));

  // MAGNITUDE ORDER
  // Subnormal significands are cleared here, so that two zero operands give a zero sum.
  logic        a_larger;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;

  assign a_larger = (a[30:0] >= b[30:0]);
  assign significand_a = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];

  logic        sign_large;
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic [23:0] significand_small;
  logic [7:0]  difference;

  assign sign_large = a_larger ? a[31] : b[31];
  assign exponent_large = a_larger ? a[30:23] : b[30:23];
  assign significand_large = a_larger ? significand_a : significand_b;
  assign significand_small = a_larger ? significand_b : significand_a;
  assign difference = a_larger ? difference_ab : difference_ba;

  // ALIGNMENT
  logic [4:0]  shift;
  logic [56:0] shifted;
  logic [25:0] aligned;                         // significand, guard, round
  logic        aligned_sticky;

  assign shift = difference[4:0] | {5{difference[7:5] != 3'd0}};
  assign shifted = {significand_small, 33'd0} >> shift;
  assign aligned = shifted[56:31];
  assign aligned_sticky = (shifted[30:0] != 31'd0);

  // ADD OR SUBTRACT
  // The smaller magnitude is subtracted, so the result is never negative.
  logic        subtract;
  logic [27:0] operand_large;
  logic [27:0] operand_small;
  logic [27:0] raw_sum;

  assign subtract = a[31] ^ b[31];
  assign operand_large = {1'b0, significand_large, 3'd0};
  assign operand_small = {1'b0, aligned, aligned_sticky} ^ {28{subtract}};
  assign raw_sum = operand_large + operand_small + {27'd0, subtract};

  logic        stage1_valid;
  logic        stage1_sign;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_special;
  logic [7:0]  stage1_exponent;
  logic [27:0] stage1_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sign <= sign_large;
    stage1_zero_sign <= a[31] & b[31];
    stage1_nan <= result_nan;
    stage1_special <= a_special | b_special;
    stage1_exponent <= exponent_large;
    stage1_sum <= raw_sum;
  end

  // NORMALIZE
  function automatic logic [4:0] leading_zeros(input logic [27:0] bits);
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (bits[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  endfunction

  logic [4:0]  zeros;
  logic [26:0] normalized;                      // leading one dropped
  logic        sum_zero;

  assign zeros = leading_zeros(stage1_sum);
  assign normalized = stage1_sum[26:0] << zeros;
  assign sum_zero = (stage1_sum == 28'd0);

  // ROUND
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded_fraction;                // carry out in bit 23
  logic [9:0]  rounded_exponent;                // signed
  logic        overflow;
  logic        underflow;

  assign guard = normalized[3];
  assign sticky = (normalized[2:0] != 3'd0);
  assign round_up = guard & (sticky | normalized[4]);
  assign rounded_fraction = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign rounded_exponent = {2'b00, stage1_exponent} + 10'd1 - {5'd0, zeros} + {9'd0, rounded_fraction[23]};
  assign overflow = !rounded_exponent[9] & (rounded_exponent[8:0] >= 9'd255);
  assign underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_nan) begin
      sum <= 32'h7FC0_0000;
    end else if (stage1_special) begin
      sum <= {stage1_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      sum <= {stage1_zero_sign, 31'd0};
    end else if (overflow) begin
      sum <= {stage1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum <= {stage1_sign, 31'd0};
    end else begin
      sum <= {stage1_sign, rounded_exponent[7:0], rounded_fraction[22:0]};
    end
  end

endmodule

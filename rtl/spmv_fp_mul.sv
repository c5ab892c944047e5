// FP32 multiplier in three stages, round to nearest even with subnormals flushed.
module spmv_fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_special;                              // infinity or NaN
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic result_nan;
  logic result_infinite;
  logic result_zero;

  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_special = (a[30:23] == 8'hFF);
  assign b_special = (b[30:23] == 8'hFF);
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);

  assign result_nan = a_nan | b_nan | (a_special & b_zero) | (b_special & a_zero);
  assign result_infinite = a_special | b_special;
  assign result_zero = a_zero | b_zero;

  // PRODUCT AND NORMALIZE
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [47:0] full_product;
  logic        product_top;                     // product in [2, 4)

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign full_product = significand_a * significand_b;
  assign product_top = full_product[47];

  logic        stage1_valid;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_zero;
  logic [9:0]  stage1_exponent;                 // biased, before normalizing, signed
  logic        stage1_top;
  logic [22:0] stage1_fraction;
  logic        stage1_guard;
  logic        stage1_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_sign <= a[31] ^ b[31];
    stage1_nan <= result_nan;
    stage1_infinite <= result_infinite;
    stage1_zero <= result_zero;
    stage1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    stage1_top <= product_top;
    if (product_top) begin
      stage1_fraction <= full_product[46:24];
      stage1_guard <= full_product[23];
      stage1_sticky <= (full_product[22:0] != 23'd0);
    end else begin
      stage1_fraction <= full_product[45:23];
      stage1_guard <= full_product[22];
      stage1_sticky <= (full_product[21:0] != 22'd0);
    end
  end

  // ROUND
  logic        round_up;
  logic [23:0] rounded_fraction;                // carry out in bit 23

  assign round_up = stage1_guard & (stage1_sticky | stage1_fraction[0]);
  assign rounded_fraction = {1'b0, stage1_fraction} + {23'd0, round_up};

  logic        stage2_valid;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_zero;
  logic [9:0]  stage2_exponent;                 // biased, after rounding, signed
  logic [22:0] stage2_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_zero <= stage1_zero;
    stage2_exponent <= stage1_exponent + {9'd0, stage1_top} + {9'd0, rounded_fraction[23]};
    stage2_fraction <= rounded_fraction[22:0];
  end

  // PACK
  logic overflow;
  logic underflow;

  assign overflow = !stage2_exponent[9] & (stage2_exponent[8:0] >= 9'd255);
  assign underflow = stage2_exponent[9] | (stage2_exponent == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_nan) begin
      product <= 32'h7FC0_0000;
    end else if (stage2_infinite | overflow) begin
      product <= {stage2_sign, 8'hFF, 23'd0};
    end else if (stage2_zero | underflow) begin
      product <= {stage2_sign, 31'd0};
    end else begin
      product <= {stage2_sign, stage2_exponent[7:0], stage2_fraction};
    end
  end

endmodule

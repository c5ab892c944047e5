// Unit testbench of the FP32 multiplier or adder against vectors from the reference model.
module fp_unit_tb #(
  parameter bit MULTIPLY = 1'b1
);

  localparam int LATENCY = MULTIPLY ? 3 : 2;
  localparam int SHOWN_ERRORS = 10;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        out_valid;
  logic [31:0] result;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // DEVICE UNDER TEST
  if (MULTIPLY) begin : g_multiplier
    spmv_fp_mul u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid),
      .a(a),
      .b(b),
      .out_valid(out_valid),
      .product(result)
    );
  end else begin : g_adder
    spmv_fp_add u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid),
      .a(a),
      .b(b),
      .out_valid(out_valid),
      .sum(result)
    );
  end

  // VECTORS
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] expected [$];

  task automatic read_vectors(input string path);
    int file;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_result;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", word_a, word_b, word_result) == 3) begin
      operand_a.push_back(word_a);
      operand_b.push_back(word_b);
      expected.push_back(word_result);
    end
    $fclose(file);
  endtask

  // EXPECTED PIPELINE
  // Entry 0 holds what was driven one cycle ago, entry LATENCY-1 what must leave now.
  logic pipe_valid [LATENCY];
  int   pipe_index [LATENCY];
  int   passed = 0;
  int   errors = 0;

  task automatic check_output();
    if (out_valid !== pipe_valid[LATENCY-1]) begin
      errors++;
      if (errors <= SHOWN_ERRORS) begin
        $display("out_valid %b, expected %b at %0t", out_valid, pipe_valid[LATENCY-1], $time);
      end
    end else if (pipe_valid[LATENCY-1]) begin
      int index = pipe_index[LATENCY-1];
      if (result === expected[index]) begin
        passed++;
      end else begin
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $display("vector %0d: %h %h gave %h, expected %h", index, operand_a[index], operand_b[index],
                   result, expected[index]);
        end
      end
    end
  endtask

  // STIMULUS
  initial begin
    string path;
    string name;
    int next;
    int seed;
    int valid_percent;
    int resets;

    next = 0;
    seed = 1;
    resets = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_vectors(path);
    name = MULTIPLY ? "fp_mul" : "fp_add";
    for (int i = 0; i < LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_index[i] = 0;
    end

    // Inputs offered in reset must not come out.
    in_valid = 1'b1;
    repeat (4) @(negedge clk);
    in_valid = 1'b0;

    while (next < expected.size()) begin
      @(negedge clk);
      rst_n = 1'b1;
      check_output();
      for (int i = LATENCY - 1; i > 0; i--) begin
        pipe_valid[i] = pipe_valid[i-1];
        pipe_index[i] = pipe_index[i-1];
      end

      valid_percent = (next / 20000) % 2 == 0 ? 100 : 70;
      in_valid = ($urandom_range(99) < valid_percent);
      if (in_valid) begin
        a = operand_a[next];
        b = operand_b[next];
        pipe_index[0] = next;
        next++;
      end else begin
        a = $urandom;
        b = $urandom;
      end
      pipe_valid[0] = in_valid;

      // A reset in mid-stream drops what is in flight, which is then offered again.
      if (next > 0 && next % 50000 == 0 && in_valid && resets < next / 50000) begin
        rst_n = 1'b0;
        resets++;
        for (int i = 0; i < LATENCY; i++) begin
          if (pipe_valid[i]) begin
            next = pipe_index[i];
          end
          pipe_valid[i] = 1'b0;
        end
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      check_output();
      for (int i = LATENCY - 1; i > 0; i--) begin
        pipe_valid[i] = pipe_valid[i-1];
        pipe_index[i] = pipe_index[i-1];
      end
      in_valid = 1'b0;
      pipe_valid[0] = 1'b0;
    end

    $display("%s: %0d passed, %0d failed", name, passed, errors);
    if (errors != 0) begin
      $fatal(1, "%s: %0d errors", name, errors);
    end
    $finish;
  end

endmodule

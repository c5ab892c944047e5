// Load port registers at the west edge, ahead of the first lane.
module spmv_west_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] ld_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  output logic [127:0] beat_data,
  output logic         beat_valid
);

  logic core_rst_n;
  logic ready;

  spmv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // READY
  // The synchronized reset asserts asynchronously, so the AND drops ld_ready
  // in the same cycle as rst_n rather than at the next edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign ld_ready = ready & core_rst_n;

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid & ld_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ld_data;
  end

endmodule

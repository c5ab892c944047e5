// Hub beat register and the load broadcast register toward both lane halves.
module spmv_hub_load
  import spmv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [127:0]    ld_data,                 // from the west station over the lanes
  input  logic            ld_valid,
  output logic            beat_valid,
  input  logic [3:0]      bc_op,
  input  logic [2:0]      bc_lane,
  input  logic            bc_single,
  output logic [BC_W-1:0] bc
);

  logic [127:0] beat_data;
  logic [3:0]   op;
  logic [2:0]   lane;
  logic         single;
  logic [127:0] data;

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ld_data;
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_NONE;
    end else begin
      op <= bc_op;
    end
  end

  always_ff @(posedge clk) begin
    lane <= bc_lane;
    single <= bc_single;
    data <= beat_data;
  end

  assign bc[BC_SINGLE] = single;
  assign bc[BC_LANE_LSB +: 3] = lane;
  assign bc[BC_OP_LSB +: 4] = op;
  assign bc[BC_DATA_LSB +: 128] = data;

endmodule

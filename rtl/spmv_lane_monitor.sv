// Gather monitor: largest round trip and largest number of gathers in flight.
module spmv_lane_monitor
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              issue,          // request register loaded (edge 0)
  input  logic [TAG_W-1:0]  issue_tag,
  input  logic              fill,           // queue entry written (edge 8)
  input  logic [TAG_W-1:0]  fill_tag,
  output logic [7:0]        max_latency,
  output logic [TAG_W:0]    max_outstanding
);

  localparam int COUNT_W = TAG_W + 1;

  // AGE OF EACH ENTRY
  // An age starts at 1 on the request edge and saturates at 255, so at the
  // queue write it reads the edge count of the round trip.
  logic [7:0] age [GATHER_DEPTH];

  for (genvar entry = 0; entry < GATHER_DEPTH; entry++) begin : gen_age
    always_ff @(posedge clk) begin
      if (issue && issue_tag == TAG_W'(entry))
        age[entry] <= 8'd1;
      else
        age[entry] <= age[entry] + {7'd0, ~&age[entry]};
    end
  end

  // LARGEST LATENCY
  logic [7:0] latency;

  assign latency = age[fill_tag];

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      max_latency <= '0;
    else if (fill && latency > max_latency)
      max_latency <= latency;
  end

  // LARGEST OUTSTANDING COUNT
  logic [COUNT_W-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + COUNT_W'(issue) - COUNT_W'(fill);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      max_outstanding <= '0;
    else if (outstanding > max_outstanding)
      max_outstanding <= outstanding;
  end

endmodule

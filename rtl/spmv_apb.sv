// APB slave with the APB-domain registers and the request crossing into the core clock.
module spmv_apb
  import spmv_pkg::*;
#(
  localparam int COUNT_W = $clog2(WORDS_MAX + 1),
  localparam int MONITOR_W = 13
) (
  // APB
  input  logic                       pclk,
  input  logic                       presetn,               // raw, synchronized here
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [APB_ADDR_W-1:0]      apb_paddr,             // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // APB registers, held for the core while a request is open
  output logic [LANES*COUNT_W-1:0]   count_held,
  output logic [31:0]                abs_tolerance_held,
  output logic [31:0]                rel_tolerance_held,

  // core side
  input  logic                       clk,
  input  logic                       rst_n,                 // synchronized core reset
  input  logic                       scan_en,
  output logic                       command_valid,
  output logic [2:0]                 command_code,
  output logic                       command_dropped,
  output logic [3:0]                 status_clear,          // STATUS bits 19:16
  input  logic [2:0]                 command_last,
  input  logic [31:0]                status,
  input  logic [31:0]                sum_y,
  input  logic [31:0]                sum_cx,
  input  logic [LANES*MONITOR_W-1:0] monitor
);

  // APB RESET
  logic apb_rst_n;

  spmv_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  // CROSSING, PCLK SIDE
  logic request;                                    // toggles once per core access
  logic acknowledge;                                // clk side, toggles when the access is done
  logic acknowledge_seen;
  logic core_alive;                                 // rst_n released, as seen from pclk
  logic core_alive_before;
  logic core_lost;

  // The synchronizer leaves reset showing the core alive, so that the first
  // transfer after presetn is served. A core that is in fact in reset still
  // answers it with PSLVERR.
  spmv_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_alive_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(rst_n),
    .q(core_alive)
  );

  spmv_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic       select_core;
  logic       select_abs;
  logic       select_rel;
  logic       select_count;

  assign word = apb_paddr[APB_ADDR_W-1:2];
  assign select_core = (word == 10'd0) | (word == 10'd1) | (word == 10'd16) | (word == 10'd17)
                     | (word[9:3] == 7'd4);
  assign select_abs = (word == 10'd2);
  assign select_rel = (word == 10'd3);
  assign select_count = (word[9:3] == 7'd1);

  // TRANSFER
  logic ready;
  logic waiting;                                    // a core access is in the crossing
  logic access;
  logic issue;
  logic count_invalid;

  assign access = apb_psel & apb_penable & !ready & !waiting;
  assign core_lost = !core_alive & !core_alive_before;
  assign issue = access & select_core & core_alive & (acknowledge_seen == request);
  assign count_invalid = select_count & (apb_pwdata > 32'(WORDS_MAX));

  // APB REGISTERS
  logic [31:0]                   abs_tolerance;
  logic [31:0]                   rel_tolerance;
  logic [LANES-1:0][COUNT_W-1:0] count;
  logic [31:0]                   local_data;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      abs_tolerance <= '0;
      rel_tolerance <= '0;
      count <= '0;
    end else if (access & apb_pwrite) begin
      if (select_abs) begin
        abs_tolerance <= apb_pwdata;
      end
      if (select_rel) begin
        rel_tolerance <= apb_pwdata;
      end
      if (select_count & !count_invalid) begin
        count[word[2:0]] <= apb_pwdata[COUNT_W-1:0];
      end
    end
  end

  always_comb begin
    local_data = '0;
    if (select_abs) begin
      local_data = abs_tolerance;
    end
    if (select_rel) begin
      local_data = rel_tolerance;
    end
    if (select_count) begin
      local_data = 32'(count[word[2:0]]);
    end
  end

  assign count_held = count;
  assign abs_tolerance_held = abs_tolerance;
  assign rel_tolerance_held = rel_tolerance;

  // RESPONSE AND REQUEST
  // A core access starts only once acknowledge_seen equals request, because a
  // core reset leaves the acknowledge behind for a few cycles.
  // A waiting access gives up after two samples of the core in reset. Its
  // request then left while rst_n was asserted, and the core drops it. After
  // one sample the reset may have ended before the request, so the core's
  // own answer is awaited.
  logic        held_write;
  logic [5:0]  held_word;
  logic [6:0]  held_data;                           // write data bits 19:16 and 2:0
  logic        error;
  logic [31:0] read_data;
  logic        response_error;                      // clk side
  logic [31:0] response_data;                       // clk side

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
      waiting <= 1'b0;
      core_alive_before <= 1'b1;
      request <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      held_write <= 1'b0;
      held_word <= '0;
    end else begin
      ready <= 1'b0;
      core_alive_before <= core_alive;
      if (waiting) begin
        if (core_lost | (acknowledge_seen == request)) begin
          waiting <= 1'b0;
          ready <= 1'b1;
          error <= core_lost | response_error;
          read_data <= response_data;
        end
      end else if (access) begin
        if (!select_core) begin
          ready <= 1'b1;
          error <= count_invalid & apb_pwrite;
          read_data <= local_data;
        end else if (!core_alive) begin
          ready <= 1'b1;
          error <= 1'b1;
        end else if (issue) begin
          waiting <= 1'b1;
          request <= !request;
          held_write <= apb_pwrite;
          held_word <= word[5:0];
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (issue) begin
      held_data <= {apb_pwdata[19:16], apb_pwdata[2:0]};
    end
  end

  // The synchronized reset asserts asynchronously, so pready falls with presetn.
  assign apb_pready = ready & apb_rst_n;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

  // CROSSING, CLK SIDE
  // Each request is captured and then served or dropped in the next cycle.
  // It is served only while presetn is seen released, and not in the first
  // cycle after that. Both synchronizers leave a core reset together, and
  // the extra cycle drops a request that was left from before the reset.
  logic       apb_alive;                            // presetn released, as seen from clk
  logic       apb_alive_before;
  logic       request_seen;
  logic       request_new;
  logic       access_valid;
  logic       access_serve;
  logic       access_apb_reset;                     // dropped because of presetn
  logic       access_write;
  logic [5:0] access_word;
  logic [6:0] access_data;
  logic       access_done;

  spmv_sync u_apb_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_rst_n),
    .q(apb_alive)
  );

  spmv_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign request_new = (request_seen != acknowledge) & !access_valid;
  assign access_done = access_valid & access_serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_alive_before <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b1;
    end else begin
      apb_alive_before <= apb_alive;
      access_valid <= request_new;
      if (access_valid) begin
        acknowledge <= !acknowledge;
        response_error <= !access_serve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      access_serve <= apb_alive & apb_alive_before;
      access_apb_reset <= !apb_alive;
      access_write <= held_write;
      access_word <= held_word;
      access_data <= held_data;
    end
  end

  // CORE REGISTER ACCESS
  logic [LANES-1:0][MONITOR_W-1:0] monitor_word;
  logic [31:0]                     core_data;
  logic                            response_clock;

  assign monitor_word = monitor;
  assign command_valid = access_done & access_write & (access_word == 6'd0);
  assign command_code = access_data[2:0];
  assign command_dropped = access_valid & access_apb_reset & access_write & (access_word == 6'd0);
  assign status_clear = {4{access_done & access_write & (access_word == 6'd1)}} & access_data[6:3];

  always_comb begin
    case (access_word)
      6'd0: core_data = 32'(command_last);
      6'd1: core_data = status;
      6'd16: core_data = sum_y;
      6'd17: core_data = sum_cx;
      default: core_data = 32'(monitor_word[access_word[2:0]]);
    endcase
  end

  spmv_clock_gate u_response_gate (
    .clk(clk),
    .enable(access_done | !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= core_data;
    end
  end

endmodule

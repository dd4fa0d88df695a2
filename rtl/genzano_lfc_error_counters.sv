// Error counters in the clk domain, with the clear pulses made from the register set's requests.
// A clear request is an axi_clk flop that stays high for one axi_clk cycle, so two clk edges see it. We
// keep the request of the previous clk edge and clear on the first edge only, which makes a pulse of
// exactly one clk cycle. An error in the pulse's cycle is counted in the cleared value.

module genzano_lfc_error_counters
  import genzano_lfc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [ERROR_KINDS-1:0]           error_event,
  input  logic [ERROR_KINDS-1:0]           clear_request,
  output logic [ERROR_KINDS-1:0][15:0]     error_count
);

  logic [ERROR_KINDS-1:0] clear_seen;
  logic [ERROR_KINDS-1:0] clear_pulse;

  // Clear pulse
  always_ff @(posedge clk) begin
    if (rst) clear_seen <= '0;
    else clear_seen <= clear_request;
  end

  assign clear_pulse = clear_request & ~clear_seen;

  // Saturating counters
  for (genvar k = 0; k < ERROR_KINDS; k++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    genzano_lfc_clock_gate u_counter_gate (
      .clk(clk),
      .enable(error_event[k] | clear_pulse[k]),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) count <= 16'd0;
      else if (clear_pulse[k]) count <= {15'd0, error_event[k]};
      else if (error_event[k] && ~&count) count <= count + 16'd1;
    end

    assign error_count[k] = count;
  end

endmodule

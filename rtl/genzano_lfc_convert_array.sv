// Sixteen conversion lanes and the phase sideband that travels beside them

module genzano_lfc_convert_array
  import genzano_lfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // Lane operands
  input  logic                                    phase_valid,
  input  logic [3:0]                              phase_slot,
  input  logic                                    phase_half,
  input  logic [MACROS-1:0][1:0]                  macro_component,
  input  logic [LANES-1:0]                        lane_valid,
  input  logic [LANES-1:0][$bits(lane_kind_t)-1:0] lane_kind,
  input  logic [LANES-1:0][31:0]                  lane_operand,

  // Results
  output logic                                    result_phase_valid,
  output logic [3:0]                              result_slot,
  output logic                                    result_half,
  output logic [MACROS-1:0][1:0]                  result_component,
  output logic [LANES-1:0]                        result_valid,
  output logic [LANES-1:0][31:0]                  result
);

  localparam int STAGES = 3;
  localparam int SIDEBAND_BITS = 4 + 1 + 2 * MACROS;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : converter
    logic        valid;
    logic [31:0] value;

    genzano_lfc_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(lane_valid[lane]),
      .in_kind(lane_kind[lane]),
      .in_operand(lane_operand[lane]),
      .out_valid(valid),
      .out_result(value)
    );

    assign result_valid[lane] = valid;
    assign result[lane] = value;
  end

  // Sideband, one bank for each lane stage
  logic [STAGES:0]                    stage_valid;
  logic [STAGES:0][SIDEBAND_BITS-1:0] stage_sideband;

  assign stage_valid[0] = phase_valid;
  assign stage_sideband[0] = {phase_slot, phase_half, macro_component};

  for (genvar stage = 0; stage < STAGES; stage++) begin : sideband
    logic                     bank_clk;
    logic                     valid;
    logic [SIDEBAND_BITS-1:0] fields;

    genzano_lfc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage]),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) valid <= 1'b0;
      else valid <= stage_valid[stage];
    end

    always_ff @(posedge bank_clk) begin
      fields <= stage_sideband[stage];
    end

    assign stage_valid[stage + 1] = valid;
    assign stage_sideband[stage + 1] = fields;
  end

  assign result_phase_valid = stage_valid[STAGES];
  assign {result_slot, result_half, result_component} = stage_sideband[STAGES];

endmodule

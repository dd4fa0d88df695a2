// Lane pairs into slot memory words, registered at the macro pins

module genzano_lfc_merge
  import genzano_lfc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Lane results
  input  logic                                      result_phase_valid,
  input  logic [3:0]                                result_slot,
  input  logic                                      result_half,
  input  logic [MACROS-1:0][1:0]                    result_component,
  input  logic [LANES-1:0]                          result_valid,
  input  logic [LANES-1:0][31:0]                    result,

  // Macro write pins
  output logic [MACROS-1:0]                         ram_write_enable,
  output logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0]   ram_write_address,
  output logic [MACROS-1:0][RAM_WORD_BITS-1:0]      ram_write_data,
  output logic [MACROS-1:0][RAM_WORD_BITS-1:0]      ram_write_mask,

  // Phase written, back to the slot table
  output logic                                      phase_done_valid,
  output logic [3:0]                                phase_done_slot
);

  logic             address_clk;
  logic [LANES-1:0] thread_mask;

  genzano_lfc_clock_gate u_address_gate (
    .clk(clk),
    .enable(result_phase_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  // Phase done and the slot it belongs to
  always_ff @(posedge clk) begin
    if (rst) phase_done_valid <= 1'b0;
    else phase_done_valid <= result_phase_valid;
  end

  always_ff @(posedge address_clk) begin
    phase_done_slot <= result_slot;
  end

  // One mask flop per thread drives the 32 mask pins of its word, to keep the flop count at the macros low
  always_ff @(posedge clk) begin
    if (rst) thread_mask <= '0;
    else thread_mask <= result_valid;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : macro_port
    logic                        enable;
    logic [RAM_ADDRESS_BITS-1:0] address;

    always_ff @(posedge clk) begin
      if (rst) enable <= 1'b0;
      else enable <= result_phase_valid & (result_valid[2*macro] | result_valid[2*macro+1]);
    end

    always_ff @(posedge address_clk) begin
      address <= {result_slot, result_component[macro], result_half};
    end

    assign ram_write_enable[macro] = enable;
    assign ram_write_address[macro] = address;
    assign ram_write_mask[macro] = {{32{thread_mask[2*macro+1]}}, {32{thread_mask[2*macro]}}};

    // Even thread in the low word
    for (genvar odd = 0; odd < 2; odd++) begin : word
      logic        word_clk;
      logic [31:0] value;

      genzano_lfc_clock_gate u_gate (
        .clk(clk),
        .enable(result_valid[2*macro+odd]),
        .reset(rst),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= result[2*macro+odd];
      end

      assign ram_write_data[macro][32*odd +: 32] = value;
    end
  end

endmodule

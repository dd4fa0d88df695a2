// Two-flop reset synchronizer

module genzano_lfc_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic meta;
  logic held;

  // Assertion and release both wait for two edges, because the scan flops
  // of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~reset_n_pin;
    held <= meta;
  end

  assign reset = held;

endmodule

// Clock gate wrapper around the kit's integrated clock gate

module genzano_lfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens while the domain is in reset, so that gated registers
  // take their synchronous reset too.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule

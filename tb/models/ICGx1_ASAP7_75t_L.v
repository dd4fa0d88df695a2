// Behavioural model of the kit's ICGx1_ASAP7_75t_L for our own unit simulations

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) latched <= ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule

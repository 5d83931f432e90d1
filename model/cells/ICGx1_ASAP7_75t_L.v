// Behavioural model of the kit's integrated clock gate

// Used by the project's own simulations. The enable is captured by a latch
// that is open while the clock is low, so a change of enable during the high
// phase takes effect at the next rising edge.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Simulation model of the clock-gate cell
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // Transparent while CLK is low, so the enable can't change inside a high phase
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Clock gate cell model for unit simulations

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  // latch the enables while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

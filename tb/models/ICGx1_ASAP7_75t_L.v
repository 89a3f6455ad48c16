module ICGx1_ASAP7_75t_L (
  output GCLK,
  input CLK,
  input ENA,
  input SE
);

  reg enable_latch;

  // blocking update: with a nonblocking one the simulator can miss a gated edge when another clock's event falls in the high phase
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

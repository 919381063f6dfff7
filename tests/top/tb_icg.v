// ============================================================================
// tb_icg.v  Simulation model of the kit clock-gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(*)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule

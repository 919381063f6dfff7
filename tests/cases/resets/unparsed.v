// ============================================================================
// unparsed.v  Instance connected by position
// ============================================================================

module unparsed (clk, rst_n, scan_en, test_mode, d, q);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  d;
  output q;

  INVx1_ASAP7_75t_R u_inv (d, q);
endmodule

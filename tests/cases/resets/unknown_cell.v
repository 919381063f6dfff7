// ============================================================================
// unknown_cell.v  Instance of a cell that no Liberty file has
// ============================================================================

module unknown_cell (clk, rst_n, scan_en, test_mode, d, q);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  d;
  output q;

  SPAREx1_ASAP7_75t_R u_spare (.A(d), .Y(q));
endmodule

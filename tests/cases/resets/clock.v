// ============================================================================
// clock.v  Synchronizer output gating a clock pin
// ============================================================================

module clock (clk, rst_n, scan_en, test_mode, d, q);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  d;
  output q;

  wire one, meta, sync_n, gated;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R u_meta (.CLK(clk), .D(one), .QN(meta), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(meta), .QN(sync_n), .RESETN(rst_n), .SETN(one));
  AND2x2_ASAP7_75t_R u_and (.A(clk), .B(sync_n), .Y(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated), .D(d), .QN(q));
endmodule

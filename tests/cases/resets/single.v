// ============================================================================
// single.v  Synchronizer output into one register only
// ============================================================================

module single (clk, rst_n, scan_en, test_mode, d, q, ready);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  d;
  output q;
  output ready;

  wire one, meta, sync_n, test_n, own_d, own_q, sync_inv, dead_d, dead_q, scan_q;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R u_meta (.CLK(clk), .D(one), .QN(meta), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(meta), .QN(sync_n), .RESETN(rst_n), .SETN(one));

  // test mode hands the port to the register
  INVx1_ASAP7_75t_R u_test_n (.A(test_mode), .Y(test_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(test_mode), .A2(rst_n), .B1(test_n), .B2(sync_n), .Y(own_d));
  DFFHQNx1_ASAP7_75t_R u_own (.CLK(clk), .D(own_d), .QN(own_q));

  // a value that the source cannot change
  INVx1_ASAP7_75t_R u_inv (.A(sync_n), .Y(sync_inv));
  AND2x2_ASAP7_75t_R u_dead_and (.A(sync_n), .B(sync_inv), .Y(dead_d));
  DFFHQNx1_ASAP7_75t_R u_dead (.CLK(clk), .D(dead_d), .QN(dead_q));

  // scan input, unused while scan_en is 0
  SDFHx1_ASAP7_75t_R u_scan (.CLK(clk), .D(d), .SE(scan_en), .SI(sync_n), .QN(scan_q));

  BUFx2_ASAP7_75t_R u_ready (.A(sync_n), .Y(ready));
  BUFx2_ASAP7_75t_R u_out (.A(own_q), .Y(q));
endmodule

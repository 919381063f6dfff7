// ============================================================================
// fanout.v  Synchronizer output into four synchronous pins
// ============================================================================

module fanout (clk, rst_n, scan_en, test_mode, d, q);
  input  clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  input  d;
  output q;

  wire one, meta, sync_n, sync_buf, take, gclk, held;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R u_meta (.CLK(clk), .D(one), .QN(meta), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(meta), .QN(sync_n), .RESETN(rst_n), .SETN(one));
  BUFx2_ASAP7_75t_R u_buf (.A(sync_n), .Y(sync_buf));

  AND2x2_ASAP7_75t_R u_take (.A(sync_buf), .B(d), .Y(take));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(take), .QN(q));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(sync_buf), .QN(held));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(sync_buf), .SE(scan_en), .GCLK(gclk));
  fakeregfile_64x64 u_ring (.rclk(clk), .wclk(gclk), .wen_in(sync_buf), .ren_in(d),
    .rdata_out());
endmodule

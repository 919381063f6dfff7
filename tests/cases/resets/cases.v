// ============================================================================
// cases.v  Small netlists for the reset fan-out check
// ============================================================================

// Synchronizer into four synchronous pins
module fanout (clk, rst_n, scan_en, test_mode, d, q);
  input  clk, rst_n, scan_en, test_mode, d;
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

// Synchronizer into one register
module single (clk, rst_n, scan_en, test_mode, d, q, ready);
  input  clk, rst_n, scan_en, test_mode, d;
  output q, ready;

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

// Synchronizer gating a clock pin
module clock (clk, rst_n, scan_en, test_mode, d, q);
  input  clk, rst_n, scan_en, test_mode, d;
  output q;

  wire one, meta, sync_n, gated;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R u_meta (.CLK(clk), .D(one), .QN(meta), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(meta), .QN(sync_n), .RESETN(rst_n), .SETN(one));
  AND2x2_ASAP7_75t_R u_and (.A(clk), .B(sync_n), .Y(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated), .D(d), .QN(q));
endmodule

// Cell that no Liberty file has
module unknown_cell (clk, rst_n, scan_en, test_mode, d, q);
  input  clk, rst_n, scan_en, test_mode, d;
  output q;

  SPAREx1_ASAP7_75t_R u_spare (.A(d), .Y(q));
endmodule

// Instance connected by position
module unparsed (clk, rst_n, scan_en, test_mode, d, q);
  input  clk, rst_n, scan_en, test_mode, d;
  output q;

  INVx1_ASAP7_75t_R u_inv (d, q);
endmodule

// Pin that the cell lacks
module bad_pin (clk, rst_n, scan_en, test_mode, d, q);
  input  clk, rst_n, scan_en, test_mode, d;
  output q;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Z(q));
endmodule

// ============================================================================
// sova_rf128x64.v  Wrapper for the 128x64 two-port register file
// ============================================================================

module sova_rf128x64 (
  input         wclk,
  input         we,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         rclk,
  input         re,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule

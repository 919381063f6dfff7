// ============================================================================
// sova_sync2.v  Two-stage synchronizer
// ============================================================================

module sova_sync2 (
  input  clk,
  input  d,
  output q
);

  reg meta;
  reg stable;

  always @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule

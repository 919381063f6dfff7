// ============================================================================
// sova_rst_sync.v  Reset synchronizer, asynchronous assert
// ============================================================================

module sova_rst_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // test mode hands the reset port straight to the logic
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule

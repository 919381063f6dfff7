// ============================================================================
// sova_rst_tree.v  Core reset synchronizer and pipelined tree
// ============================================================================

module sova_rst_tree (
  input            clk,
  input            rst_n_in,
  input            test_mode,
  output           rst_n_sync,
  output reg [3:0] rst_chan,
  output reg [3:0] rst_top
);

  reg       stage1;
  reg [1:0] stage2;

  sova_rst_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // Three register stages, equal for every leaf, so that the partitions and
  // the top leave reset in the same cycle.
  always @(posedge clk) begin
    stage1 <= ~rst_n_sync;
    stage2 <= {2{stage1}};
    rst_chan <= {4{stage2[1]}};
    rst_top <= {4{stage2[0]}};
  end

endmodule

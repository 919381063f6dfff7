// ============================================================================
// sova_best.v  Pipelined best-state tree and soft estimate
// ============================================================================

module sova_best (
  input          clk,
  input  [159:0] pm,
  input  [63:0]  oldest,
  output [3:0]   best,
  output         est_bit,
  output [2:0]   est_rel
);

  // ==========================================================================
  // Level 1
  // ==========================================================================

  reg [79:0] level1_pm;
  reg [31:0] level1_index;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_level1
      wire [9:0] a;
      wire [9:0] b;
      wire [9:0] diff;

      assign a    = pm[20*k +: 10];
      assign b    = pm[20*k + 10 +: 10];
      assign diff = b - a;

      // a wins unless b is below it in the modulo sense
      always @(posedge clk) begin
        level1_pm[10*k +: 10]  <= diff[9] ? b : a;
        level1_index[4*k +: 4] <= diff[9] ? 2*k + 1 : 2*k;
      end
    end
  endgenerate

  // ==========================================================================
  // Levels 2 and 3
  // ==========================================================================

  reg  [39:0] level2_pm;
  reg  [15:0] level2_index;
  reg  [19:0] level3_pm;
  reg  [7:0]  level3_index;
  reg  [63:0] oldest_early;
  reg  [63:0] oldest_delayed;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_level2
      wire [9:0] a;
      wire [9:0] b;
      wire [9:0] diff;

      assign a    = level1_pm[20*k +: 10];
      assign b    = level1_pm[20*k + 10 +: 10];
      assign diff = b - a;

      always @(posedge clk) begin
        level2_pm[10*k +: 10]  <= diff[9] ? b : a;
        level2_index[4*k +: 4] <= diff[9] ? level1_index[8*k + 4 +: 4] : level1_index[8*k +: 4];
      end
    end

    for (k = 0; k < 2; k = k + 1) begin : g_level3
      wire [9:0] a;
      wire [9:0] b;
      wire [9:0] diff;

      assign a    = level2_pm[20*k +: 10];
      assign b    = level2_pm[20*k + 10 +: 10];
      assign diff = b - a;

      always @(posedge clk) begin
        level3_pm[10*k +: 10]  <= diff[9] ? b : a;
        level3_index[4*k +: 4] <= diff[9] ? level2_index[8*k + 4 +: 4] : level2_index[8*k +: 4];
      end
    end
  endgenerate

  // the column of oldest positions waits for the tree
  always @(posedge clk) begin
    oldest_early   <= oldest;
    oldest_delayed <= oldest_early;
  end

  // ==========================================================================
  // Level 4 and soft estimate
  // ==========================================================================

  wire [9:0] final_diff;
  wire [3:0] best_index;
  reg  [3:0] estimate;

  assign final_diff = level3_pm[19:10] - level3_pm[9:0];
  assign best_index = final_diff[9] ? level3_index[7:4] : level3_index[3:0];

  always @(posedge clk) begin
    estimate <= oldest_delayed[4*best_index +: 4];
  end

  assign best    = best_index;
  assign est_bit = estimate[3];
  assign est_rel = estimate[2:0];

endmodule

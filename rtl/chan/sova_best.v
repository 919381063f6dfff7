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
  reg [7:0]  level1_index;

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
        level1_pm[10*k +: 10] <= diff[9] ? b : a;
        level1_index[k]       <= diff[9];
      end
    end
  endgenerate

  // ==========================================================================
  // Levels 2 and 3
  // ==========================================================================

  // The window column of a step is ready one cycle after its metrics, so
  // the oldest position of each winner joins the tree at level 2. Each level
  // keeps only the index bits below its own node.

  reg  [39:0] level2_pm;
  reg  [7:0]  level2_index;
  reg  [15:0] level2_oldest;
  reg  [19:0] level3_pm;
  reg  [5:0]  level3_index;
  reg  [7:0]  level3_oldest;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_level2
      wire [9:0] a;
      wire [9:0] b;
      wire [9:0] diff;
      wire [3:0] oldest_a;
      wire [3:0] oldest_b;

      assign a    = level1_pm[20*k +: 10];
      assign b    = level1_pm[20*k + 10 +: 10];
      assign diff = b - a;

      assign oldest_a = level1_index[2*k]     ? oldest[16*k + 4 +: 4]  : oldest[16*k +: 4];
      assign oldest_b = level1_index[2*k + 1] ? oldest[16*k + 12 +: 4] : oldest[16*k + 8 +: 4];

      always @(posedge clk) begin
        level2_pm[10*k +: 10]    <= diff[9] ? b : a;
        level2_index[2*k +: 2]   <= diff[9] ? {1'b1, level1_index[2*k + 1]} : {1'b0, level1_index[2*k]};
        level2_oldest[4*k +: 4]  <= diff[9] ? oldest_b : oldest_a;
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
        level3_pm[10*k +: 10]   <= diff[9] ? b : a;
        level3_index[3*k +: 3]  <= diff[9] ? {1'b1, level2_index[4*k + 2 +: 2]} : {1'b0, level2_index[4*k +: 2]};
        level3_oldest[4*k +: 4] <= diff[9] ? level2_oldest[8*k + 4 +: 4] : level2_oldest[8*k +: 4];
      end
    end
  endgenerate

  // ==========================================================================
  // Level 4 and soft estimate
  // ==========================================================================

  wire [9:0] final_diff;
  wire [3:0] best_index;
  reg  [3:0] estimate;

  assign final_diff = level3_pm[19:10] - level3_pm[9:0];
  assign best_index = final_diff[9] ? {1'b1, level3_index[5:3]} : {1'b0, level3_index[2:0]};

  always @(posedge clk) begin
    estimate <= final_diff[9] ? level3_oldest[7:4] : level3_oldest[3:0];
  end

  assign best    = best_index;
  assign est_bit = estimate[3];
  assign est_rel = estimate[2:0];

endmodule

// ============================================================================
// sova_bmu.v  Branch metric unit with expected-sample table
// ============================================================================

module sova_bmu (
  input              clk,
  input              table_load,
  input      [29:0]  target,
  input      [1:0]   metric_shift,
  input      [7:0]   sample,
  output     [191:0] bm
);

  // ==========================================================================
  // Expected-sample table
  // ==========================================================================

  reg  [255:0] expected;
  reg  [1:0]   shift;
  reg  [63:0]  upper;
  reg  [31:0]  lower;
  reg          table_write;

  // A negative tap is its inverse plus one, and the ones are added as a
  // constant so that each partial sum is a single carry-save tree.
  function automatic [8:0] flipped_tap;
    input [5:0] tap;
    input       positive;
    begin
      flipped_tap = positive ? {{3{tap[5]}}, tap} : ~{{3{tap[5]}}, tap};
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_upper
      localparam [8:0] ONES = !i[2] + !i[1] + !i[0];

      wire [8:0] sum;

      assign sum = flipped_tap(target[5:0], i[2]) + flipped_tap(target[11:6], i[1]) + flipped_tap(target[17:12], i[0]) + ONES;

      always @(posedge clk) begin
        upper[8*i +: 8] <= sum[7:0];
      end
    end

    for (i = 0; i < 4; i = i + 1) begin : g_lower
      localparam [8:0] ONES = !i[1] + !i[0];

      wire [8:0] sum;

      assign sum = flipped_tap(target[23:18], i[1]) + flipped_tap(target[29:24], i[0]) + ONES;

      always @(posedge clk) begin
        lower[8*i +: 8] <= sum[7:0];
      end
    end
  endgenerate

  always @(posedge clk) begin
    table_write <= table_load;
  end

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_table
      wire signed [8:0] sum;

      assign sum = {upper[8*(i/4)+7], upper[8*(i/4) +: 8]} + {lower[8*(i%4)+7], lower[8*(i%4) +: 8]};

      always @(posedge clk) begin
        if (table_write) begin
          expected[8*i +: 8] <= (sum > 9'sd127)  ? 8'h7f :
                                (sum < -9'sd128) ? 8'h80 :
                                sum[7:0];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (table_write) begin
      shift <= metric_shift;
    end
  end

  // ==========================================================================
  // Metrics
  // ==========================================================================

  // The difference is registered before its magnitude is taken, so the
  // metric is two cycles behind the sample.
  reg [287:0] difference;
  reg [191:0] metric;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_metric
      wire [8:0] magnitude;
      wire [8:0] scaled;

      always @(posedge clk) begin
        difference[9*i +: 9] <= {sample[7], sample} - {expected[8*i+7], expected[8*i +: 8]};
      end

      assign magnitude = difference[9*i+8] ? -difference[9*i +: 9] : difference[9*i +: 9];
      assign scaled    = magnitude >> shift;

      always @(posedge clk) begin
        metric[6*i +: 6] <= (scaled[8:6] != 3'd0) ? 6'd63 : scaled[5:0];
      end
    end
  endgenerate

  assign bm = metric;

endmodule

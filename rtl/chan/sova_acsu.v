// ============================================================================
// sova_acsu.v  Sixteen add-compare-select cells on modulo metrics
// ============================================================================

module sova_acsu (
  input              clk,
  input              scan_en,
  input              step,
  input      [191:0] bm,
  input              load,
  input              load_zero,
  input      [159:0] pm_restore,
  output     [159:0] pm,
  output     [15:0]  dec,
  output     [127:0] delta
);

  reg [159:0] metric;
  reg [15:0]  decision;
  reg [127:0] difference;
  wire        metric_clk;

  sova_clkgate u_gate (
    .clk     (clk),
    .en      (step | load),
    .test_en (scan_en),
    .gclk    (metric_clk)
  );

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_cell
      localparam P0 = (s % 8) * 2;
      localparam P1 = P0 + 1;
      localparam I0 = (s / 8) * 16 + P0;
      localparam I1 = I0 + 1;

      wire [9:0] m0;
      wire [9:0] m1;
      wire [9:0] d10;
      wire       pick;
      wire [9:0] restore;
      wire [9:0] next0;
      wire [9:0] next1;

      assign m0  = metric[10*P0 +: 10] + {4'd0, bm[6*I0 +: 6]};
      assign m1  = metric[10*P1 +: 10] + {4'd0, bm[6*I1 +: 6]};
      assign d10 = metric[10*P1 +: 10] + {4'd0, bm[6*I1 +: 6]} - metric[10*P0 +: 10] - {4'd0, bm[6*I0 +: 6]};

      // sign of the modulo difference, a tie keeps p0
      assign pick = d10[9];

      // the decision steers only the last mux level
      assign restore = load_zero ? 10'd0 : pm_restore[10*s +: 10];
      assign next0   = load ? restore : m0;
      assign next1   = load ? restore : m1;

      always @(posedge metric_clk) begin
        metric[10*s +: 10] <= pick ? next1 : next0;
      end

      // The magnitude is taken after the register from the low six bits and
      // two flags on the upper four.
      always @(posedge clk) begin
        decision[s]          <= pick;
        difference[8*s +: 8] <= {d10[9:6] == 4'hf, d10[9:6] == 4'h0, d10[5:0]};
      end
    end
  endgenerate

  assign pm    = metric;
  assign dec   = decision;
  assign delta = difference;

endmodule

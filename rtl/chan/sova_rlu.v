// ============================================================================
// sova_rlu.v  Register-exchange reliability window, 16 states
// ============================================================================

// Positions 0 to 3 of every window are the state bits themselves with
// reliability 7 once four steps of the segment have passed, so only
// positions 4 to 15 are held in flops and the age counter stands for the rest.

module sova_rlu (
  input              clk,
  input              scan_en,
  input              step,
  input      [15:0]  dec,
  input      [127:0] delta,
  input      [1:0]   rel_shift,
  input              load,
  input              load_zero,
  input      [770:0] restore,
  output     [770:0] window,
  output     [63:0]  oldest
);

  localparam HELD = 12;

  reg  [767:0] position;
  reg  [2:0]   age;
  wire         warm;
  wire         window_clk;

  assign warm = age[2];

  // ==========================================================================
  // Window bank clock
  // ==========================================================================

  sova_clkgate u_gate (
    .clk     (clk),
    .en      (step | load),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  // ==========================================================================
  // Update
  // ==========================================================================

  genvar s;
  genvar j;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_state
      localparam PRED0 = (s % 8) * 2;
      localparam PRED1 = PRED0 + 1;

      wire       d;
      wire       in_range;
      wire [5:0] low;
      wire [5:0] magnitude;
      wire [5:0] scaled;
      wire [2:0] q;

      assign d         = dec[s];
      assign in_range  = delta[8*s+6] | (delta[8*s+7] & (delta[8*s +: 6] != 6'd0));
      assign low       = d ? -delta[8*s +: 6] : delta[8*s +: 6];
      assign magnitude = in_range ? low : 6'd63;
      assign scaled    = magnitude >> rel_shift;
      assign q         = (scaled[5:3] != 3'd0) ? 3'd7 : scaled[2:0];

      // position 4 of the survivor always differs from the competitor's
      always @(posedge window_clk) begin
        if (load) begin
          position[4*HELD*s +: 4] <= load_zero ? 4'd0 : restore[4*HELD*s +: 4];
        end else begin
          position[4*HELD*s +: 4] <= warm ? {d, q} : 4'd0;
        end
      end

      for (j = 1; j < HELD; j = j + 1) begin : g_position
        wire [3:0] from0;
        wire [3:0] from1;
        wire [3:0] survivor;
        wire       rival;
        wire [2:0] capped;

        assign from0    = position[4*(HELD*PRED0 + j - 1) +: 4];
        assign from1    = position[4*(HELD*PRED1 + j - 1) +: 4];
        assign survivor = d ? from1 : from0;
        assign rival    = d ? from0[3] : from1[3];
        assign capped   = (survivor[2:0] > q) ? q : survivor[2:0];

        always @(posedge window_clk) begin
          if (load) begin
            position[4*(HELD*s + j) +: 4] <= load_zero ? 4'd0 : restore[4*(HELD*s + j) +: 4];
          end else if (survivor[3] != rival) begin
            position[4*(HELD*s + j) +: 4] <= {survivor[3], capped};
          end else begin
            position[4*(HELD*s + j) +: 4] <= survivor;
          end
        end
      end

      assign oldest[4*s +: 4] = position[4*(HELD*s + HELD - 1) +: 4];
    end
  endgenerate

  // ==========================================================================
  // Age since the segment start
  // ==========================================================================

  always @(posedge window_clk) begin
    if (load) begin
      age <= load_zero ? 3'd0 : restore[770:768];
    end else if (!warm) begin
      age <= age + 3'd1;
    end
  end

  assign window = {age, position};

endmodule

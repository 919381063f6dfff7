// ============================================================================
// sova_ctx.v  Context store of the engine's other tracks
// ============================================================================

// Contexts rotate by one place at each pass, because the rounds visit an
// engine's tracks in a fixed cyclic order. With one track the active
// registers keep their own values.

module sova_ctx #(
  parameter TRACKS = 2
) (
  input          clk,
  input          scan_en,
  input          pm_swap,
  input  [159:0] pm_active,
  output [159:0] pm_stored,
  input          win_swap,
  input  [770:0] win_active,
  output [770:0] win_stored
);

  generate
    if (TRACKS == 1) begin : g_single
      assign pm_stored  = pm_active;
      assign win_stored = win_active;
    end else begin : g_queue
      localparam DEPTH = TRACKS - 1;

      wire pm_clk;
      wire win_clk;

      reg [159:0] pm_queue  [0:DEPTH-1];
      reg [770:0] win_queue [0:DEPTH-1];

      // ======================================================================
      // Bank clocks
      // ======================================================================

      sova_clkgate u_pm_gate (
        .clk     (clk),
        .en      (pm_swap),
        .test_en (scan_en),
        .gclk    (pm_clk)
      );

      sova_clkgate u_win_gate (
        .clk     (clk),
        .en      (win_swap),
        .test_en (scan_en),
        .gclk    (win_clk)
      );

      // ======================================================================
      // Rotation
      // ======================================================================

      genvar k;
      for (k = 0; k < DEPTH; k = k + 1) begin : g_slot
        always @(posedge pm_clk) begin
          pm_queue[k] <= (k == DEPTH - 1) ? pm_active : pm_queue[(k + 1) % DEPTH];
        end

        always @(posedge win_clk) begin
          win_queue[k] <= (k == DEPTH - 1) ? win_active : win_queue[(k + 1) % DEPTH];
        end
      end

      assign pm_stored  = pm_queue[0];
      assign win_stored = win_queue[0];
    end
  endgenerate

endmodule

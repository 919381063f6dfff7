// ============================================================================
// sova_xing_core.v  Crossing read side, unit offer and return
// ============================================================================

module sova_xing_core #(
  parameter ENGINES = 4
) (
  input              core_clk,
  input              core_hold,
  input      [3:0]   full_toggle,
  input      [127:0] tag_block,
  input      [11:0]  tag_slot,
  input      [3:0]   tag_first,
  input      [2:0]   drop_gray,
  output reg [3:0]   free_toggle,
  output reg         unit_valid,
  output reg [31:0]  unit_block,
  output reg [2:0]   unit_slot,
  output reg         unit_first,
  input              rd_en,
  input      [6:0]   rd_word,
  input              unit_done,
  output reg         drop_pulse,
  output             mem_re0,
  output             mem_re1,
  output     [6:0]   mem_raddr,
  output             mem_sel1
);

  localparam WIDE      = (ENGINES >= 4) ? 1 : 0;
  localparam LAST_UNIT = WIDE ? 1 : 3;

  // ==========================================================================
  // synchronizers
  // ==========================================================================

  wire [3:0] full_core;
  wire [2:0] drop_gray_core;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_full_sync
      sova_sync2 u_full_sync (
        .clk (core_clk),
        .d   (full_toggle[bit_index]),
        .q   (full_core[bit_index])
      );
    end
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_drop_sync
      sova_sync2 u_drop_sync (
        .clk (core_clk),
        .d   (drop_gray[bit_index]),
        .q   (drop_gray_core[bit_index])
      );
    end
  endgenerate

  // ==========================================================================
  // unit offer
  // ==========================================================================

  reg  [1:0] rd_ptr;
  wire       head_full = (full_core[rd_ptr] != free_toggle[rd_ptr]);
  wire       release_unit = unit_valid & unit_done;

  always @(posedge core_clk) begin
    if (core_hold) begin
      rd_ptr <= 2'd0;
    end else if (release_unit) begin
      rd_ptr <= (rd_ptr == LAST_UNIT) ? 2'd0 : rd_ptr + 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_hold) begin
      free_toggle <= 4'd0;
    end else if (release_unit) begin
      free_toggle[rd_ptr] <= ~free_toggle[rd_ptr];
    end
  end

  always @(posedge core_clk) begin
    if (core_hold) begin
      unit_valid <= 1'b0;
    end else if (release_unit) begin
      unit_valid <= 1'b0;
    end else if (head_full) begin
      unit_valid <= 1'b1;
    end
  end

  // tag capture, stable on the rx side while the unit is full
  always @(posedge core_clk) begin
    if (~unit_valid & head_full) begin
      unit_block <= tag_block[32*rd_ptr +: 32];
      unit_slot  <= tag_slot[3*rd_ptr +: 3];
      unit_first <= tag_first[rd_ptr];
    end
  end

  // ==========================================================================
  // macro read port
  // ==========================================================================

  reg read_sel;

  assign mem_re0   = rd_en & (WIDE ? (rd_ptr == 2'd0) : ~rd_ptr[1]);
  assign mem_re1   = rd_en & (WIDE ? (rd_ptr == 2'd1) : rd_ptr[1]);
  assign mem_raddr = WIDE ? rd_word : {rd_ptr[0], rd_word[5:0]};

  always @(posedge core_clk) begin
    if (rd_en) begin
      read_sel <= mem_re1;
    end
  end

  assign mem_sel1 = read_sel;

  // ==========================================================================
  // drop pulses
  // ==========================================================================

  reg  [2:0] drop_seen;
  wire [2:0] drop_count_core;

  assign drop_count_core[2] = drop_gray_core[2];
  assign drop_count_core[1] = drop_gray_core[2] ^ drop_gray_core[1];
  assign drop_count_core[0] = drop_gray_core[2] ^ drop_gray_core[1] ^ drop_gray_core[0];

  always @(posedge core_clk) begin
    if (core_hold) begin
      drop_seen <= 3'd0;
    end else if (drop_count_core != drop_seen) begin
      drop_seen <= drop_seen + 3'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_hold) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= (drop_count_core != drop_seen);
    end
  end

endmodule

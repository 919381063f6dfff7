// ============================================================================
// sova_xing_core.v  Crossing read side, unit offer and return
// ============================================================================

module sova_xing_core #(
  parameter ENGINES = 4
) (
  input              core_clk,
  input              core_hold,
  input              core_wait,
  input              core_rst,
  input              run_echo,
  input              rx_beat,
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
  output             unit_held,
  output reg         in_reset,
  output reg         hold_status,
  output             rx_running,
  output             rx_clock_idle,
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

  // An offered unit outlives an rx reset until it is returned, so the
  // scheduler never reads a ring that the reset has remapped. The reset
  // handshake waits for it, and the rx half stays in reset meanwhile. The
  // core_rst pin arrives late in the cycle, so the ring clears on it one
  // cycle later, with the scheduler.
  reg reset_seen;

  always @(posedge core_clk) begin
    reset_seen <= core_rst;
  end

  wire ring_clear = reset_seen | (core_wait & ~unit_valid);

  assign unit_held = unit_valid & ~reset_seen;

  always @(posedge core_clk) begin
    if (ring_clear) begin
      rd_ptr <= 2'd0;
    end else if (release_unit) begin
      rd_ptr <= (rd_ptr == LAST_UNIT) ? 2'd0 : rd_ptr + 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (ring_clear) begin
      free_toggle <= 4'd0;
    end else if (release_unit) begin
      free_toggle[rd_ptr] <= ~free_toggle[rd_ptr];
    end
  end

  always @(posedge core_clk) begin
    if (ring_clear) begin
      unit_valid <= 1'b0;
    end else if (release_unit) begin
      unit_valid <= 1'b0;
    end else if (head_full) begin
      unit_valid <= 1'b1;
    end
  end

  // rises with the fall of unit_valid
  always @(posedge core_clk) begin
    in_reset <= reset_seen | (core_wait & (~unit_valid | unit_done));
  end

  // either half in reset, whether or not a unit is still held
  always @(posedge core_clk) begin
    hold_status <= core_hold;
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
  // run echo
  // ==========================================================================

  // Two more stages put the echo behind the full flag synchronizers, so when
  // rx_running falls every unit that the rx side finished is already offered
  // or queued behind the unit offered.
  wire       echo_core;
  reg  [1:0] echo_delay;

  sova_sync2 u_echo_sync (
    .clk (core_clk),
    .d   (run_echo),
    .q   (echo_core)
  );

  always @(posedge core_clk) begin
    if (core_rst) begin
      echo_delay <= 2'b00;
    end else begin
      echo_delay <= {echo_delay[0], echo_core};
    end
  end

  assign rx_running = echo_delay[1];

  // ==========================================================================
  // rx clock watch
  // ==========================================================================

  // An rx side that has shown no edge for 1024 core cycles (an rx clock
  // slower than about 1 MHz) is taken as stopped, so that a run stop does not
  // wait for an echo that cannot come. It is also quiet while in reset.
  wire       beat_core;
  reg        beat_seen;
  reg  [9:0] quiet_count;
  reg        quiet;

  sova_sync2 u_beat_sync (
    .clk (core_clk),
    .d   (rx_beat),
    .q   (beat_core)
  );

  always @(posedge core_clk) begin
    beat_seen <= beat_core;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      quiet_count <= 10'd0;
      quiet       <= 1'b0;
    end else if (beat_core != beat_seen) begin
      quiet_count <= 10'd0;
      quiet       <= 1'b0;
    end else if (quiet_count == 10'd1023) begin
      quiet       <= 1'b1;
    end else begin
      quiet_count <= quiet_count + 10'd1;
    end
  end

  assign rx_clock_idle = quiet;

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

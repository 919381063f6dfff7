// ============================================================================
// sova_xing_rx.v  Crossing write side, sample counting and tags
// ============================================================================

module sova_xing_rx #(
  parameter ENGINES = 4
) (
  input              rx_clk,
  input              rx_hold,
  input              run,
  input      [63:0]  smp_data,
  input              smp_valid,
  input              smp_sync,
  input      [31:0]  smp_block,
  input              smp_ready,
  input      [3:0]   free_toggle,
  output reg [3:0]   full_toggle,
  output reg [127:0] tag_block,
  output reg [11:0]  tag_slot,
  output reg [3:0]   tag_first,
  output reg [2:0]   drop_gray,
  output reg         run_echo,
  output reg         rx_beat,
  output             mem_we0,
  output             mem_we1,
  output     [6:0]   mem_waddr,
  output     [63:0]  mem_wdata
);

  localparam       WIDE      = (ENGINES >= 4) ? 1 : 0;
  localparam       LAST_UNIT = WIDE ? 1 : 3;
  localparam [6:0] LAST_WORD = WIDE ? 7'd127 : 7'd63;

  // ==========================================================================
  // synchronizers
  // ==========================================================================

  wire       run_rx;
  wire [3:0] free_rx;

  sova_sync2 u_run_sync (
    .clk (rx_clk),
    .d   (run),
    .q   (run_rx)
  );

  genvar unit;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_free_sync
      sova_sync2 u_free_sync (
        .clk (rx_clk),
        .d   (free_toggle[unit]),
        .q   (free_rx[unit])
      );
    end
  endgenerate

  // ==========================================================================
  // counting state
  // ==========================================================================

  reg        active;
  reg [8:0]  count;
  reg [31:0] block;
  reg [1:0]  wr_ptr;
  reg        writing;
  reg        first_pending;
  reg [2:0]  drop_count;

  wire take = smp_valid & smp_ready & ~rx_hold;

  // sync decisions
  wire on_spacing = (count == 9'd0);
  wire next_block = (smp_block == block + 32'd1);
  wire resync     = take & smp_sync & active & ~(on_spacing & next_block);
  wire start      = take & smp_sync & ~active & run_rx;
  wire stop       = active & ~run_rx;

  // position of the word taken this cycle
  wire       restart    = start | resync;
  wire [8:0] word_count = restart ? 9'd0 : count;
  wire [6:0] unit_word  = WIDE ? word_count[6:0] : {1'b0, word_count[5:0]};
  wire [2:0] slot_index = WIDE ? {word_count[8:7], 1'b0} : word_count[8:6];
  wire       unit_begin = (unit_word == 7'd0);
  wire       unit_end   = (unit_word == LAST_WORD);

  // a counted word this cycle
  wire counted = take & run_rx & (active | start);

  // block number of the word taken this cycle
  wire [31:0] word_block = smp_sync ? smp_block : (on_spacing ? block + 32'd1 : block);

  // a started unit always holds at least one word, so ending the segment
  // while writing leaves a partial unit
  wire abandon = (resync | stop) & writing;

  // ring slot decisions
  wire unit_free   = (full_toggle[wr_ptr] == free_rx[wr_ptr]);
  wire begin_unit  = counted & unit_begin;
  wire refuse      = begin_unit & ~unit_free;
  wire accept      = begin_unit & unit_free;
  wire finish      = counted & unit_end & (accept | writing);
  wire block_first = first_pending | restart;

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      active <= 1'b0;
    end else if (stop) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  // sample count and block number
  always @(posedge rx_clk) begin
    if (rx_hold) begin
      count <= 9'd0;
    end else if (stop) begin
      count <= 9'd0;
    end else if (counted) begin
      count <= word_count + 9'd1;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      block <= 32'd0;
    end else if (counted) begin
      block <= word_block;
    end
  end

  // segment start flag for the next unit handed over
  always @(posedge rx_clk) begin
    if (rx_hold) begin
      first_pending <= 1'b1;
    end else if (stop) begin
      first_pending <= 1'b1;
    end else if (finish) begin
      first_pending <= 1'b0;
    end else if (restart) begin
      first_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // ring
  // ==========================================================================

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      writing <= 1'b0;
    end else if (finish) begin
      writing <= 1'b0;
    end else if (stop) begin
      writing <= 1'b0;
    end else if (begin_unit) begin
      writing <= unit_free;
    end else if (resync) begin
      writing <= 1'b0;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      wr_ptr <= 2'd0;
    end else if (finish) begin
      wr_ptr <= (wr_ptr == LAST_UNIT) ? 2'd0 : wr_ptr + 2'd1;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      full_toggle <= 4'd0;
    end else if (finish) begin
      full_toggle[wr_ptr] <= ~full_toggle[wr_ptr];
    end
  end

  // The tag is loaded when a free unit is started, so it has been stable for
  // a whole unit before the full toggle crosses. Each unit is selected with a
  // constant part-select, because a netlist writer turns a variable one on
  // the left into a read at a negative offset, which some simulators return
  // as zero.
  integer tag_unit;

  always @(posedge rx_clk) begin
    for (tag_unit = 0; tag_unit < 4; tag_unit = tag_unit + 1) begin
      if (accept && wr_ptr == tag_unit) begin
        tag_block[32*tag_unit +: 32] <= word_block;
        tag_slot[3*tag_unit +: 3]    <= slot_index;
        tag_first[tag_unit]          <= block_first;
      end
    end
  end

  // ==========================================================================
  // drops
  // ==========================================================================

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      drop_count <= 3'd0;
    end else if (refuse | abandon) begin
      drop_count <= drop_count + 3'd1;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      drop_gray <= 3'd0;
    end else begin
      drop_gray <= drop_count ^ (drop_count >> 1);
    end
  end

  // ==========================================================================
  // run echo
  // ==========================================================================

  // The echo falls one rx cycle after the edge that ends counting, so the
  // full toggle of the last unit always leads it by at least two rx cycles.
  reg counting;

  always @(posedge rx_clk) begin
    if (rx_hold) begin
      counting <= 1'b0;
      run_echo <= 1'b0;
    end else begin
      counting <= run_rx;
      run_echo <= counting;
    end
  end

  // toggles on every rx edge out of reset, so the core can tell a stopped clock
  always @(posedge rx_clk) begin
    if (rx_hold) begin
      rx_beat <= 1'b0;
    end else begin
      rx_beat <= ~rx_beat;
    end
  end

  // ==========================================================================
  // macro write port
  // ==========================================================================

  wire write = counted & (accept | writing);

  assign mem_we0   = write & (WIDE ? (wr_ptr == 2'd0) : ~wr_ptr[1]);
  assign mem_we1   = write & (WIDE ? (wr_ptr == 2'd1) : wr_ptr[1]);
  assign mem_waddr = WIDE ? unit_word : {wr_ptr[0], unit_word[5:0]};
  assign mem_wdata = smp_data;

endmodule

// ============================================================================
// sova_outarb.v  Window arbiter and det port registers
// ============================================================================

module sova_outarb #(
  parameter ENGINES = 4
) (
  input                     clk,
  input                     rst,
  input                     scan_en,

  // engine windows, packed by engine
  input  [ENGINES-1:0]      win_valid,
  output [ENGINES-1:0]      win_ready,
  input  [3*ENGINES-1:0]    win_track,
  input  [32*ENGINES-1:0]   win_block,
  input  [2*ENGINES-1:0]    win_window,
  input  [ENGINES-1:0]      win_lost,
  input  [ENGINES-1:0]      win_last,
  input  [16*ENGINES-1:0]   win_bits,
  input  [48*ENGINES-1:0]   win_rel,

  // lost windows from the scheduler
  input                     lost_valid,
  output                    lost_ready,
  input  [2:0]              lost_track,
  input  [31:0]             lost_block,
  input  [1:0]              lost_window,
  input                     lost_last,

  // det port
  output                    det_valid,
  input                     det_ready,
  output [2:0]              det_track,
  output [31:0]             det_block,
  output [1:0]              det_window,
  output                    det_lost,
  output                    det_last,
  output [15:0]             det_bits,
  output [47:0]             det_rel,

  output                    idle
);

  localparam WIDTH = 3 + 32 + 2 + 1 + 1 + 16 + 48;

  // ==========================================================================
  // Grant
  // ==========================================================================

  // lost_select is a copy of grant_lost for the data multiplexer, so that
  // the flop behind win_ready keeps a small fanout
  reg                active;
  reg                grant_lost;
  reg                lost_select;
  reg  [ENGINES-1:0] grant;
  reg  [2:0]         beat;
  reg  [ENGINES-1:0] last_grant;
  reg  [ENGINES-1:0] after_last;
  integer            index;

  // engines above the last grant come first, then the rest from engine 0
  always @(*) begin
    after_last[0] = 1'b0;
    for (index = 1; index < ENGINES; index = index + 1) begin
      after_last[index] = after_last[index - 1] | last_grant[index - 1];
    end
  end

  function automatic [ENGINES-1:0] lowest;
    input [ENGINES-1:0] request;
    reg   [ENGINES-1:0] taken;
    integer             bit_index;
    begin
      taken  = {ENGINES{1'b0}};
      lowest = {ENGINES{1'b0}};
      for (bit_index = 0; bit_index < ENGINES; bit_index = bit_index + 1) begin
        lowest[bit_index] = request[bit_index] && !(|taken);
        taken[bit_index]  = request[bit_index];
      end
    end
  endfunction

  wire [ENGINES-1:0] late_request = win_valid & after_last;
  wire [ENGINES-1:0] pick         = (|late_request) ? lowest(late_request) : lowest(win_valid);
  wire               found        = |win_valid;

  // ==========================================================================
  // Skid and port registers
  // ==========================================================================

  reg              out_valid;
  reg [WIDTH-1:0]  out_data;
  reg              skid_valid;
  reg [WIDTH-1:0]  skid_data;

  wire             take_ready = active && !skid_valid;
  wire             source_valid = grant_lost ? lost_valid : |(grant & win_valid);
  wire             fire = take_ready && source_valid;

  // ==========================================================================
  // Source select
  // ==========================================================================

  reg  [WIDTH-1:0] engine_data;
  wire [WIDTH-1:0] lost_fields = {lost_track, lost_block, lost_window, 1'b1, lost_last, 16'd0, 48'd0};
  wire [WIDTH-1:0] lost_data   = lost_fields & {WIDTH{lost_select}};
  integer          source;

  always @(*) begin
    engine_data = {WIDTH{1'b0}};
    for (source = 0; source < ENGINES; source = source + 1) begin
      if (grant[source]) begin
        engine_data = engine_data | {win_track[3*source +: 3],
                                     win_block[32*source +: 32],
                                     win_window[2*source +: 2],
                                     win_lost[source],
                                     win_last[source],
                                     win_bits[16*source +: 16],
                                     win_rel[48*source +: 48]};
      end
    end
  end

  // no engine is granted while the lost source is
  wire [WIDTH-1:0] in_data = engine_data | lost_data;

  // ==========================================================================
  // Window lock
  // ==========================================================================

  // The lost source wins over the engines. The scheduler loads it only while
  // every engine is idle, so a lost window never passes an older engine
  // window of its track, and it drains before the first window of the new
  // segment.
  always @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      grant_lost  <= 1'b0;
      lost_select <= 1'b0;
      grant       <= {ENGINES{1'b0}};
      last_grant  <= {{(ENGINES-1){1'b0}}, 1'b1} << (ENGINES - 1);
      beat        <= 3'd0;
    end else if (!active) begin
      beat <= 3'd0;
      if (lost_valid) begin
        active      <= 1'b1;
        grant_lost  <= 1'b1;
        lost_select <= 1'b1;
        grant       <= {ENGINES{1'b0}};
      end else if (found) begin
        active      <= 1'b1;
        grant_lost  <= 1'b0;
        lost_select <= 1'b0;
        grant       <= pick;
        last_grant  <= pick;
      end
    end else if (fire) begin
      beat <= beat + 3'd1;
      if (beat == 3'd7) begin
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  wire out_free = !out_valid || det_ready;

  always @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || fire;
      skid_valid <= 1'b0;
    end else if (fire) begin
      skid_valid <= 1'b1;
    end
  end

  // The port and skid banks sit behind clock gates, so det_ready, which
  // arrives late in the cycle, drives one gate enable instead of a hold
  // multiplexer at every flop.
  wire port_clk;
  wire skid_clk;

  sova_clkgate u_port_gate (
    .clk     (clk),
    .en      (out_free || rst),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  sova_clkgate u_skid_gate (
    .clk     (clk),
    .en      (fire),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge port_clk) begin
    if (rst) begin
      out_data <= {WIDTH{1'b0}};
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign win_ready  = grant & {ENGINES{take_ready && !grant_lost}};
  assign lost_ready = take_ready && grant_lost;

  assign det_valid  = out_valid;
  assign det_track  = out_data[WIDTH-1 -: 3];
  assign det_block  = out_data[WIDTH-4 -: 32];
  assign det_window = out_data[WIDTH-36 -: 2];
  assign det_lost   = out_data[WIDTH-38];
  assign det_last   = out_data[WIDTH-39];
  assign det_bits   = out_data[63:48];
  assign det_rel    = out_data[47:0];

  assign idle = !active && !out_valid && !skid_valid;

endmodule

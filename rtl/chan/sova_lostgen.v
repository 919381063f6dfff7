// ============================================================================
// sova_lostgen.v  Lost window beats for dropped sample times
// ============================================================================

module sova_lostgen (
  input             clk,
  input             rst,

  // ranges of windows, first to end - 1
  input             load,
  input             range0_valid,
  input      [31:0] range0_block,
  input      [2:0]  range0_first,
  input      [2:0]  range0_end,
  input             range1_valid,
  input      [31:0] range1_block,
  input      [2:0]  range1_first,
  input      [2:0]  range1_end,

  // beats, window by window and track by track
  output            lost_valid,
  input             lost_ready,
  output     [2:0]  lost_track,
  output     [31:0] lost_block,
  output     [1:0]  lost_window,
  output            lost_last,
  output            empty
);

  reg         active;
  reg  [31:0] block;
  reg  [2:0]  window;
  reg  [2:0]  window_end;
  reg  [2:0]  track;
  reg  [2:0]  beat;

  reg         next_valid;
  reg  [31:0] next_block;
  reg  [2:0]  next_first;
  reg  [2:0]  next_end;

  wire take0     = range0_valid && (range0_first < range0_end);
  wire take1     = range1_valid && (range1_first < range1_end);
  wire fire      = active && lost_ready;
  wire beat_last = (beat == 3'd7);
  wire track_end = beat_last && (track == 3'd7);
  wire range_end = track_end && (window + 3'd1 == window_end);

  always @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      block      <= 32'd0;
      window     <= 3'd0;
      window_end <= 3'd0;
      track      <= 3'd0;
      beat       <= 3'd0;
      next_valid <= 1'b0;
      next_block <= 32'd0;
      next_first <= 3'd0;
      next_end   <= 3'd0;
    end else if (load) begin
      // loaded only while empty
      active     <= take0 || take1;
      block      <= take0 ? range0_block : range1_block;
      window     <= take0 ? range0_first : range1_first;
      window_end <= take0 ? range0_end : range1_end;
      track      <= 3'd0;
      beat       <= 3'd0;
      next_valid <= take0 && take1;
      next_block <= range1_block;
      next_first <= range1_first;
      next_end   <= range1_end;
    end else if (fire) begin
      beat <= beat + 3'd1;
      if (beat_last) begin
        track <= track + 3'd1;
      end
      if (track_end) begin
        window <= window + 3'd1;
      end
      if (range_end) begin
        active     <= next_valid;
        block      <= next_block;
        window     <= next_first;
        window_end <= next_end;
        next_valid <= 1'b0;
      end
    end
  end

  assign lost_valid  = active;
  assign lost_track  = track;
  assign lost_block  = block;
  assign lost_window = window[1:0];
  assign lost_last   = beat_last;
  assign empty       = !active;

endmodule

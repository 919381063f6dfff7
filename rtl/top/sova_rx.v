// ============================================================================
// sova_rx.v  Receive unit, window gather and erasure flags
// ============================================================================

module sova_rx (
  input              clk,
  input              rst,
  input              scan_en,

  input              det_valid,
  output reg         det_ready,
  input      [2:0]   det_track,
  input      [31:0]  det_block,
  input      [1:0]   det_window,
  input              det_lost,
  input              det_last,
  input      [15:0]  det_bits,
  input      [47:0]  det_rel,

  input      [2:0]   erase_thresh,
  input      [7:0]   track_en,

  output reg         claim_req,
  output reg [31:0]  claim_block,
  input              claim_ack,
  input              claim_take,
  input      [3:0]   claim_slot,
  output reg         claim_done,

  output reg [1:0]   mem_req,
  output reg         mem_we,
  output reg [7:0]   mem_addr,
  output     [127:0] mem_wdata,
  input      [1:0]   mem_gnt,
  input      [255:0] mem_rdata,

  output             idle
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam BEAT_BITS = 103;

  localparam ST_HEAD   = 3'd0;
  localparam ST_CLAIM  = 3'd1;
  localparam ST_BEATS  = 3'd2;
  localparam ST_FLUSH  = 3'd3;
  localparam ST_DATA   = 3'd4;
  localparam ST_FREAD  = 3'd5;
  localparam ST_FWAIT  = 3'd6;
  localparam ST_FWRITE = 3'd7;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  reg [BEAT_BITS-1:0] entry [0:1];
  reg                 write_ptr;
  reg                 read_ptr;
  reg [1:0]           count;
  wire                push = det_valid && det_ready;
  wire                pop;
  wire [1:0]          count_next = count + {1'b0, push} - {1'b0, pop};

  wire entry_clk;

  sova_clkgate u_entry_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always @(posedge entry_clk)
    entry[write_ptr] <= {det_track, det_block, det_window, det_lost, det_last, det_bits, det_rel};

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      det_ready <= 1'b0;
    end else begin
      if (push)
        write_ptr <= ~write_ptr;
      if (pop)
        read_ptr <= ~read_ptr;
      count <= count_next;
      det_ready <= (count_next != 2'd2);
    end
  end

  wire [BEAT_BITS-1:0] head = entry[read_ptr];
  wire [2:0]           head_track = head[102:100];
  wire [31:0]          head_block = head[99:68];
  wire [1:0]           head_window = head[67:66];
  wire                 head_lost = head[65];
  wire                 head_last = head[64];
  wire [15:0]          head_bits = head[63:48];
  wire [47:0]          head_rel = head[47:0];

  // --------------------------------------------------------------------------
  // Window sequencing
  // --------------------------------------------------------------------------

  reg [2:0]   state;
  reg         keep;
  reg [3:0]   slot;
  reg [2:0]   track;
  reg [1:0]   window;
  reg [2:0]   thresh;
  reg         track_on;
  reg         beat_valid;
  reg [15:0]  beat_bits;
  reg [47:0]  beat_rel;
  reg         beat_lost;
  reg [127:0] data_word;
  reg [15:0]  flags;

  assign pop = (state == ST_BEATS) && (count != 2'd0);
  assign idle = (state == ST_HEAD) && (count == 2'd0) && !det_valid;

  // Slot base 18s, data word 18s + 4u + w, flag word 18s + 16 + u[1]
  wire [7:0]  base = {slot, 4'd0} + {3'd0, slot, 1'b0};
  wire [7:0]  data_addr = base + {4'd0, track[1:0], window};
  wire [7:0]  flag_addr = base + 8'd16 + {7'd0, track[1]};
  wire [2:0]  field = {track[0], window};
  wire        half = track[2];

  // Flag word update for this window's 16 bits
  wire [127:0] flag_old = half ? mem_rdata[255:128] : mem_rdata[127:0];
  reg  [127:0] flag_new;
  integer f;

  always @(*) begin
    flag_new = flag_old;
    for (f = 0; f < 8; f = f + 1)
      if (field == f[2:0])
        flag_new[16*f +: 16] = flags;
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= ST_HEAD;
      keep <= 1'b0;
      slot <= 4'd0;
      track <= 3'd0;
      window <= 2'd0;
      thresh <= 3'd0;
      track_on <= 1'b0;
      claim_req <= 1'b0;
      claim_block <= 32'd0;
      claim_done <= 1'b0;
      mem_req <= 2'd0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
    end else begin
      claim_done <= 1'b0;
      case (state)
        ST_HEAD: begin
          if (count != 2'd0) begin
            track <= head_track;
            window <= head_window;
            claim_block <= head_block;
            claim_req <= 1'b1;
            thresh <= erase_thresh;
            track_on <= track_en[head_track];
            state <= ST_CLAIM;
          end
        end
        ST_CLAIM: begin
          if (claim_ack) begin
            claim_req <= 1'b0;
            keep <= claim_take;
            slot <= claim_slot;
            state <= ST_BEATS;
          end
        end
        ST_BEATS: begin
          if (pop && head_last)
            state <= ST_FLUSH;
        end
        ST_FLUSH: begin
          if (beat_valid) begin
            state <= ST_FLUSH;
          end else if (keep) begin
            mem_req <= half ? 2'b10 : 2'b01;
            mem_we <= 1'b1;
            mem_addr <= data_addr;
            state <= ST_DATA;
          end else begin
            state <= ST_HEAD;
          end
        end
        ST_DATA: begin
          if (|(mem_req & mem_gnt)) begin
            mem_we <= 1'b0;
            mem_addr <= flag_addr;
            state <= ST_FREAD;
          end
        end
        ST_FREAD: begin
          if (|(mem_req & mem_gnt)) begin
            mem_req <= 2'b00;
            state <= ST_FWAIT;
          end
        end
        ST_FWAIT: begin
          mem_req <= half ? 2'b10 : 2'b01;
          mem_we <= 1'b1;
          state <= ST_FWRITE;
        end
        default: begin
          if (|(mem_req & mem_gnt)) begin
            mem_req <= 2'b00;
            mem_we <= 1'b0;
            claim_done <= 1'b1;
            state <= ST_HEAD;
          end
        end
      endcase
    end
  end

  // The window word is written first, so its register then holds the
  // updated flag word for the second write.
  assign mem_wdata = data_word;

  // --------------------------------------------------------------------------
  // Beat to bytes and flags
  // --------------------------------------------------------------------------

  // Symbol 16k+j is det_bits[j], and the first symbol of a byte is its
  // most significant bit, so each byte is bit-reversed into the word.
  reg [15:0] chunk;
  reg [1:0]  chunk_flags;
  integer    b;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      chunk[7 - b] = beat_bits[b];
      chunk[15 - b] = beat_bits[8 + b];
    end
    chunk_flags[0] = beat_lost || !track_on;
    chunk_flags[1] = beat_lost || !track_on;
    for (b = 0; b < 8; b = b + 1) begin
      if (beat_rel[3*b +: 3] < thresh)
        chunk_flags[0] = 1'b1;
      if (beat_rel[3*(8 + b) +: 3] < thresh)
        chunk_flags[1] = 1'b1;
    end
  end

  wire beat_clk;
  wire word_clk;

  sova_clkgate u_beat_gate (
    .clk     (clk),
    .en      (pop || rst),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  sova_clkgate u_word_gate (
    .clk     (clk),
    .en      (beat_valid || state == ST_FWAIT || rst),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= pop;
  end

  always @(posedge beat_clk) begin
    if (rst) begin
      beat_bits <= 16'd0;
      beat_rel <= 48'd0;
      beat_lost <= 1'b0;
    end else begin
      beat_bits <= head_bits;
      beat_rel <= head_rel;
      beat_lost <= head_lost;
    end
  end

  always @(posedge word_clk) begin
    if (rst) begin
      data_word <= 128'd0;
      flags <= 16'd0;
    end else if (beat_valid) begin
      data_word <= {chunk, data_word[127:16]};
      flags <= {chunk_flags, flags[15:2]};
    end else begin
      data_word <= flag_new;
    end
  end

endmodule

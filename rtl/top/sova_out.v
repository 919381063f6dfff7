// ============================================================================
// sova_out.v  Output unit, track-order reads and bm port
// ============================================================================

module sova_out (
  input               clk,
  input               rst,
  input               scan_en,

  input               start,
  input       [3:0]   slot,
  input               lost,
  input               error,
  output              idle,
  output reg          free,

  output reg  [7:0]   mem_req,
  output reg  [7:0]   mem_addr,
  input       [7:0]   mem_gnt,
  input       [1023:0] mem_rdata,

  input               bm_ready,
  output reg  [127:0] bm_data,
  output reg          bm_valid,
  output reg          bm_last,
  output reg          bm_error,

  output reg          block_out,
  output reg          block_error
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam DEPTH     = 3'd4;
  localparam LAST_WORD = 7'd104;
  localparam LAST_READ = 5'd29;

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  reg         busy;
  reg         reading;
  reg         zeros;
  reg         block_err;
  reg [3:0]   block_slot;
  reg [4:0]   track;
  reg [1:0]   window;
  reg [6:0]   words;
  reg [2:0]   inflight;
  reg [2:0]   fifo_count;

  wire [7:0]  base = {block_slot, 4'd0} + {3'd0, block_slot, 1'b0};
  wire        granted = |(mem_req & mem_gnt);
  wire        room = ({1'b0, fifo_count} + {1'b0, inflight}) < {1'b0, DEPTH};
  wire        read_more = reading && !(track == LAST_READ && window == 2'd3);

  // Pipeline of granted reads
  reg         grant_valid;
  reg [2:0]   grant_macro;
  reg [2:0]   grant_step;
  reg         read_valid;
  reg [2:0]   read_step;
  reg [127:0] read_data;
  reg [63:0]  held;

  wire        zero_push = zeros && room && !read_valid;
  wire        word_push = (read_valid && read_step != 3'd3) || zero_push;
  wire        last_push = word_push && words == LAST_WORD;
  wire        fifo_pop;

  assign idle = !busy;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      zeros <= 1'b0;
      block_err <= 1'b0;
      block_slot <= 4'd0;
      track <= 5'd0;
      window <= 2'd0;
      words <= 7'd0;
      inflight <= 3'd0;
      free <= 1'b0;
      mem_req <= 8'd0;
      mem_addr <= 8'd0;
      grant_valid <= 1'b0;
      grant_macro <= 3'd0;
      grant_step <= 3'd0;
    end else begin
      free <= 1'b0;

      if (start && !busy) begin
        busy <= 1'b1;
        block_slot <= slot;
        block_err <= error;
        track <= 5'd0;
        window <= 2'd0;
        words <= 7'd0;
        zeros <= lost;
        reading <= !lost;
        free <= lost;
      end

      // Requests: one outstanding, a FIFO entry held for every read
      if (granted) begin
        mem_req <= 8'd0;
        window <= window + 2'd1;
        if (window == 2'd3)
          track <= track + 5'd1;
        if (!read_more)
          reading <= 1'b0;
      end else if (reading && mem_req == 8'd0 && room) begin
        mem_req <= 8'd1 << track[4:2];
        mem_addr <= base + {4'd0, track[1:0], window};
      end

      grant_valid <= granted;
      grant_macro <= track[4:2];
      grant_step <= {track[0], window};

      inflight <= inflight + {2'd0, granted} - {2'd0, read_valid};

      if (grant_valid && !reading)
        free <= 1'b1;

      if (word_push) begin
        words <= words + 7'd1;
        if (last_push) begin
          busy <= 1'b0;
          zeros <= 1'b0;
        end
      end
    end
  end

  // Track pairs fill seven words from eight reads: three whole windows of
  // the even track, then halves that straddle the word boundaries.
  reg [127:0] assembled;

  always @(*) begin
    if (read_step[2])
      assembled = {read_data[63:0], held};
    else
      assembled = read_data;
  end

  wire read_clk;
  wire held_clk;
  wire held_load = read_valid && (read_step == 3'd3 || read_step[2]);

  sova_clkgate u_read_gate (
    .clk     (clk),
    .en      (grant_valid || rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  sova_clkgate u_held_gate (
    .clk     (clk),
    .en      (held_load || rst),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_step <= 3'd0;
    end else begin
      read_valid <= grant_valid;
      read_step <= grant_step;
    end
  end

  always @(posedge read_clk) begin
    if (rst)
      read_data <= 128'd0;
    else
      read_data <= mem_rdata[128 * grant_macro +: 128];
  end

  always @(posedge held_clk) begin
    if (rst)
      held <= 64'd0;
    else if (read_step == 3'd3)
      held <= read_data[63:0];
    else
      held <= read_data[127:64];
  end

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------

  reg [129:0] fifo [0:3];
  reg [1:0]   fifo_wr;
  reg [1:0]   fifo_rd;
  wire [129:0] fifo_in = {last_push, block_err, zero_push ? 128'd0 : assembled};
  wire [129:0] fifo_head = fifo[fifo_rd];

  wire fifo_clk;

  sova_clkgate u_fifo_gate (
    .clk     (clk),
    .en      (word_push),
    .test_en (scan_en),
    .gclk    (fifo_clk)
  );

  always @(posedge fifo_clk)
    fifo[fifo_wr] <= fifo_in;

  always @(posedge clk) begin
    if (rst) begin
      fifo_wr <= 2'd0;
      fifo_rd <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (word_push)
        fifo_wr <= fifo_wr + 2'd1;
      if (fifo_pop)
        fifo_rd <= fifo_rd + 2'd1;
      fifo_count <= fifo_count + {2'd0, word_push} - {2'd0, fifo_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Port flops and skid entry
  // --------------------------------------------------------------------------

  // bm_ready reaches only the load enables, so the port can take a word at
  // every edge while the FIFO side sees a registered ready.
  reg [129:0] skid;
  reg         skid_valid;
  wire        load = bm_ready || !bm_valid;

  assign fifo_pop = (fifo_count != 3'd0) && !skid_valid;

  wire port_clk;
  wire skid_clk;
  wire port_load = load && (skid_valid || fifo_pop);
  wire skid_load = !load && fifo_pop;

  sova_clkgate u_port_gate (
    .clk     (clk),
    .en      (port_load || rst),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  sova_clkgate u_skid_gate (
    .clk     (clk),
    .en      (skid_load || rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      bm_valid <= 1'b0;
      skid_valid <= 1'b0;
      block_out <= 1'b0;
      block_error <= 1'b0;
    end else begin
      block_out <= bm_valid && bm_ready && bm_last;
      block_error <= bm_valid && bm_ready && bm_last && bm_error;
      if (load)
        bm_valid <= skid_valid || fifo_pop;
      if (load && skid_valid)
        skid_valid <= 1'b0;
      else if (skid_load)
        skid_valid <= 1'b1;
    end
  end

  always @(posedge port_clk) begin
    if (rst)
      {bm_last, bm_error, bm_data} <= 130'd0;
    else if (skid_valid)
      {bm_last, bm_error, bm_data} <= skid;
    else
      {bm_last, bm_error, bm_data} <= fifo_head;
  end

  always @(posedge skid_clk) begin
    if (rst)
      skid <= 130'd0;
    else
      skid <= fifo_head;
  end

endmodule

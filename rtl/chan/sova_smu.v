// ============================================================================
// sova_smu.v  Survivor memory and look-ahead traceback
// ============================================================================

module sova_smu #(
  parameter P = 128
) (
  input         clk,
  input         rst,

  input         wr_step,
  input  [6:0]  wr_index,
  input  [1:0]  wr_track,
  input         wr_bank,
  input  [15:0] dec,

  input         job_start,
  input         job_final,
  input  [1:0]  job_track,
  input  [3:0]  job_state,
  input         job_bank_merge,
  input         job_bank_decode,
  output        busy,

  output        group_valid,
  output [15:0] group_bits,
  output [2:0]  group_word,
  output        group_last
);

  localparam WORDS       = P / 4;
  localparam WORD_BITS   = (P == 128) ? 5 : 4;
  localparam TRACK_BITS  = 6 - WORD_BITS;

  // ==========================================================================
  // Write side, four steps a word
  // ==========================================================================

  reg  [47:0] pack;
  wire        write_enable;
  wire [6:0]  write_address;

  always @(posedge clk) begin
    if (wr_step) begin
      pack <= {dec, pack[47:16]};
    end
  end

  assign write_enable  = wr_step & (wr_index[1:0] == 2'd3);
  assign write_address = {wr_track[TRACK_BITS-1:0], wr_bank, wr_index[WORD_BITS+1:2]};

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  reg                 run;
  reg                 decoding;
  reg [WORD_BITS-1:0] word;
  reg [1:0]           track;
  reg                 bank_merge;
  reg                 bank_decode;
  reg                 data_valid;
  reg                 data_decoding;
  reg [WORD_BITS-1:0] data_word;
  reg                 data_last;

  wire [63:0] read_data;
  wire [6:0]  read_address;

  assign read_address = {track[TRACK_BITS-1:0], decoding ? bank_decode : bank_merge, word};

  always @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (job_start) begin
      run <= 1'b1;
    end else if (run && decoding && word == 0) begin
      run <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      decoding    <= job_final;
      word        <= WORDS - 1;
      track       <= job_track;
      bank_merge  <= job_bank_merge;
      bank_decode <= job_bank_decode;
    end else if (run) begin
      word <= word - 1'b1;
      if (word == 0) begin
        decoding <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= run;
    end
  end

  always @(posedge clk) begin
    data_decoding <= decoding;
    data_word     <= word;
    data_last     <= decoding & (word == 0);
  end

  sova_rf128x64 u_ram (
    .wclk  (clk),
    .we    (write_enable),
    .waddr (write_address),
    .wdata ({dec, pack}),
    .rclk  (clk),
    .re    (run),
    .raddr (read_address),
    .rdata (read_data)
  );

  // ==========================================================================
  // State loop
  // ==========================================================================

  // Word layout is step 4j+t in bits [16t+15:16t]. The one-hot forms of the
  // state are decoded from its register while the macro is being read, so
  // the first selection is an AND-OR and each later decision steers only the
  // last 2:1 level of the next one.

  reg  [3:0]  state;
  wire [15:0] hot4;
  wire [7:0]  hot3;
  wire [3:0]  hot2;
  wire [1:0]  hot1;
  wire [15:0] step3;
  wire [15:0] step2;
  wire [15:0] step1;
  wire [15:0] step0;

  assign hot4 = 16'd1 << state;
  assign hot3 = 8'd1 << state[2:0];
  assign hot2 = 4'd1 << state[1:0];
  assign hot1 = 2'd1 << state[0];

  assign step3 = read_data[63:48];
  assign step2 = read_data[47:32];
  assign step1 = read_data[31:16];
  assign step0 = read_data[15:0];

  wire       d3;
  wire [1:0] c2;
  wire       d2;
  wire [3:0] c1;
  wire [1:0] e1;
  wire       d1;
  wire [7:0] c0;
  wire [3:0] e0;
  wire [1:0] f0;
  wire       d0;

  // first selection
  assign d3 = |(step3 & hot4);

  // candidates from the known state bits
  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_c2
      assign c2[k] = |({step2[14+k], step2[12+k], step2[10+k], step2[8+k],
                        step2[6+k],  step2[4+k],  step2[2+k],  step2[k]} & hot3);
    end

    for (k = 0; k < 4; k = k + 1) begin : g_c1
      assign c1[k] = |({step1[12+k], step1[8+k], step1[4+k], step1[k]} & hot2);
    end

    for (k = 0; k < 8; k = k + 1) begin : g_c0
      assign c0[k] = |({step0[8+k], step0[k]} & hot1);
    end
  endgenerate

  // chained decisions
  assign d2 = d3 ? c2[1] : c2[0];

  assign e1[0] = d3 ? c1[2] : c1[0];
  assign e1[1] = d3 ? c1[3] : c1[1];
  assign d1    = d2 ? e1[1] : e1[0];

  assign e0[0] = d3 ? c0[4] : c0[0];
  assign e0[1] = d3 ? c0[5] : c0[1];
  assign e0[2] = d3 ? c0[6] : c0[2];
  assign e0[3] = d3 ? c0[7] : c0[3];
  assign f0[0] = d2 ? e0[2] : e0[0];
  assign f0[1] = d2 ? e0[3] : e0[1];
  assign d0    = d1 ? f0[1] : f0[0];

  always @(posedge clk) begin
    if (job_start) begin
      state <= job_state;
    end else if (data_valid) begin
      state <= {d3, d2, d1, d0};
    end
  end

  // ==========================================================================
  // Decoded bits, sixteen a group
  // ==========================================================================

  // The registered state holds the bits of steps 4j+3 down to 4j while the
  // word of steps 4j to 4j+3 is on the read data.

  reg [11:0] gather;
  reg        out_valid;
  reg [15:0] out_bits;
  reg [2:0]  out_word;
  reg        out_last;
  wire       nibble_last;

  assign nibble_last = data_valid & data_decoding & (data_word[1:0] == 2'd0);

  always @(posedge clk) begin
    if (data_valid && data_decoding) begin
      case (data_word[1:0])
        2'd3:    gather[11:8] <= state;
        2'd2:    gather[7:4]  <= state;
        default: gather[3:0]  <= state;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= nibble_last;
    end
  end

  always @(posedge clk) begin
    if (nibble_last) begin
      out_bits <= {gather[11:8], gather[7:4], gather[3:0], state};
      out_word <= data_word[WORD_BITS-1:2];
      out_last <= data_last;
    end
  end

  assign busy        = run | data_valid;
  assign group_valid = out_valid;
  assign group_bits  = out_bits;
  assign group_word  = out_word;
  assign group_last  = out_last;

endmodule

// ============================================================================
// sova_sou.v  Soft-output memory, merge and window read-out
// ============================================================================

module sova_sou #(
  parameter P       = 128,
  parameter TRACKS  = 2,
  parameter ENGINES = 4,
  parameter INDEX   = 0
) (
  input         clk,
  input         rst,

  input         est_valid,
  input  [6:0]  est_index,
  input         est_bit,
  input  [2:0]  est_rel,
  input  [1:0]  est_track,
  input  [1:0]  est_bank,
  input  [1:0]  est_prev_bank,
  input         est_first,
  input         part_swap,

  input         group_valid,
  input  [15:0] group_bits,
  input  [2:0]  group_word,
  input         group_last,
  input  [1:0]  job_track,
  input  [1:0]  job_bank,
  input         job_force_first,
  input         job_force_last,
  output        merge_done,

  input         tag_write,
  input  [1:0]  tag_track,
  input  [1:0]  tag_bank,
  input  [31:0] tag_block,
  input  [1:0]  tag_window,

  input         push_valid,
  input  [1:0]  push_track,
  input  [1:0]  push_first_bank,
  input  [1:0]  push_second_bank,
  input         push_first_lost,
  input         push_second_lost,

  output        release_valid,
  output [1:0]  release_track,
  output [1:0]  release_first_bank,
  output [1:0]  release_second_bank,
  output        release_first_lost,
  output        release_second_lost,
  output        readout_idle,

  output        win_valid,
  input         win_ready,
  output [2:0]  win_track,
  output [31:0] win_block,
  output [1:0]  win_window,
  output        win_lost,
  output        win_last,
  output [15:0] win_bits,
  output [47:0] win_rel
);

  localparam GROUPS     = P / 16;
  localparam NBANK      = (P == 128) ? 2 : 3;
  localparam WORD_BITS  = (P == 128) ? 3 : 2;
  localparam BANK_BITS  = (P == 128) ? 1 : 2;
  localparam TRACK_BITS = (P == 128) ? 1 : 2;
  localparam SLOTS      = TRACKS * NBANK;
  localparam QUEUE_BITS = (SLOTS <= 2) ? 1 : (SLOTS <= 4) ? 2 : (SLOTS <= 8) ? 3 : 4;
  localparam QUEUE      = 1 << QUEUE_BITS;
  localparam ENTRY      = (P == 128) ? 3 : 8;

  wire [63:0] read_data;
  reg         read_enable;
  reg  [5:0]  read_address;
  reg         write_enable;
  reg  [5:0]  write_address;
  reg  [63:0] write_data;

  function automatic [5:0] address;
    input [1:0] track;
    input [1:0] bank;
    input [2:0] word;
    begin
      address = {track[TRACK_BITS-1:0], bank[BANK_BITS-1:0], word[WORD_BITS-1:0]};
    end
  endfunction

  // ==========================================================================
  // Soft estimates, sixteen a word
  // ==========================================================================

  reg  [15:0] shift_bits;
  reg  [47:0] shift_rel;
  reg  [3:0]  partial [0:TRACKS-1];
  reg  [1:0]  partial_track;
  reg         soft_pending;
  reg  [5:0]  soft_address;
  reg  [63:0] soft_data;
  wire        soft_word_done;
  wire        soft_keep;
  wire        soft_written;

  assign soft_word_done = est_valid & (est_index[3:0] == 4'd14);
  assign soft_keep      = (est_index[6:4] != 3'd0) | !est_first;

  // the pending symbol of each track waits here between its passes
  always @(posedge clk) begin
    if (part_swap) begin
      // Indices past the last track or slot never occur. The guards keep
      // such a write dropped for every reader of the RTL.
      if (partial_track < TRACKS) begin
        partial[partial_track] <= {shift_bits[15], shift_rel[47:45]};
      end
      partial_track          <= est_track;
      if (est_track != partial_track) begin
        shift_bits[15]   <= partial[est_track][3];
        shift_rel[47:45] <= partial[est_track][2:0];
      end
    end else if (est_valid) begin
      shift_bits <= {est_bit, shift_bits[15:1]};
      shift_rel  <= {est_rel, shift_rel[47:3]};
    end
  end

  always @(posedge clk) begin
    if (soft_word_done) begin
      soft_data <= {est_rel, shift_rel[47:3], est_bit, shift_bits[15:1]};
      if (est_index[6:4] == 3'd0) begin
        soft_address <= address(est_track, est_prev_bank, GROUPS - 1);
      end else begin
        soft_address <= address(est_track, est_bank, est_index[6:4] - 3'd1);
      end
    end
  end

  assign soft_written = soft_pending & !merge3_valid;

  always @(posedge clk) begin
    if (rst) begin
      soft_pending <= 1'b0;
    end else if (soft_word_done && soft_keep) begin
      soft_pending <= 1'b1;
    end else if (soft_written) begin
      soft_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Merge with the traceback bits
  // ==========================================================================

  reg         merge2_valid;
  reg  [15:0] merge2_bits;
  reg         merge2_force;
  reg         merge2_last;
  reg  [5:0]  merge2_address;
  reg         merge3_valid;
  reg         merge3_last;
  reg  [5:0]  merge3_address;
  reg  [63:0] merge3_data;
  reg         merge_finished;
  wire [47:0] merged_rel;

  always @(posedge clk) begin
    if (rst) begin
      merge2_valid   <= 1'b0;
      merge3_valid   <= 1'b0;
      merge_finished <= 1'b0;
    end else begin
      merge2_valid   <= group_valid;
      merge3_valid   <= merge2_valid;
      merge_finished <= merge3_valid & merge3_last;
    end
  end

  always @(posedge clk) begin
    merge2_bits    <= group_bits;
    merge2_last    <= group_last;
    merge2_address <= address(job_track, job_bank, group_word);
    merge2_force   <= (job_force_first & (group_word == 3'd0)) |
                      (job_force_last & (group_word == GROUPS - 1));
  end

  // a reliability survives only where the estimate agrees with the decision
  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : g_merge
      assign merged_rel[3*j +: 3] = (merge2_force || read_data[j] != merge2_bits[j]) ? 3'd0 : read_data[16 + 3*j +: 3];
    end
  endgenerate

  always @(posedge clk) begin
    merge3_last    <= merge2_last;
    merge3_address <= merge2_address;
    merge3_data    <= {merged_rel, merge2_bits};
  end

  assign merge_done = merge_finished;

  // ==========================================================================
  // Window tags
  // ==========================================================================

  reg [31:0] slot_block  [0:SLOTS-1];
  reg [1:0]  slot_window [0:SLOTS-1];

  always @(posedge clk) begin
    if (tag_write && tag_track * NBANK + tag_bank < SLOTS) begin
      slot_block[tag_track * NBANK + tag_bank]  <= tag_block;
      slot_window[tag_track * NBANK + tag_bank] <= tag_window;
    end
  end

  // ==========================================================================
  // Window queue
  // ==========================================================================

  // A window of P = 128 is one bank and is never half lost, so its entry
  // holds the track and bank alone.
  reg  [ENTRY-1:0]     queue [0:QUEUE-1];
  reg  [QUEUE_BITS:0]  queue_head;
  reg  [QUEUE_BITS:0]  queue_tail;
  wire                 queue_empty;
  wire [ENTRY-1:0]     queue_head_entry;
  wire [ENTRY-1:0]     queue_push_entry;
  wire [7:0]           queue_entry;
  wire                 start;

  assign queue_empty      = (queue_head == queue_tail);
  assign queue_head_entry = queue[queue_head[QUEUE_BITS-1:0]];

  generate
    if (P == 128) begin : g_entry_window
      assign queue_push_entry = {push_track, push_second_bank[0]};
      assign queue_entry      = {queue_head_entry[2:1], 1'b0, queue_head_entry[0],
                                 1'b0, queue_head_entry[0], 2'b00};
    end else begin : g_entry_slot
      assign queue_push_entry = {push_track, push_first_bank, push_second_bank,
                                 push_first_lost, push_second_lost};
      assign queue_entry      = queue_head_entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (push_valid) begin
      queue[queue_tail[QUEUE_BITS-1:0]] <= queue_push_entry;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_head <= 0;
      queue_tail <= 0;
    end else begin
      if (push_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (start) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read-out
  // ==========================================================================

  reg                 active;
  reg [3:0]           issued;
  reg [1:0]           out_track;
  reg [BANK_BITS-1:0] held_first_bank;
  reg [BANK_BITS-1:0] held_second_bank;
  reg                 held_first_lost;
  reg                 held_second_lost;
  wire [1:0]          first_bank;
  wire [1:0]          second_bank;
  wire                first_lost;
  wire                second_lost;
  reg [31:0] block;
  reg [1:0]  window;
  reg        fetch_valid;
  reg        fetch_lost;
  reg        fetch_last;
  reg [1:0]  held;
  reg        head;
  reg [65:0] beat [0:1];
  wire       issue;
  wire       issue_lost;
  wire [1:0] issue_bank;
  wire       pop;
  wire       pop_last;
  wire [1:0] tag_slot;

  assign first_bank  = (P == 64) ? held_first_bank : held_second_bank;
  assign second_bank = held_second_bank;
  assign first_lost  = (P == 64) & held_first_lost;
  assign second_lost = (P == 64) & held_second_lost;

  // The second bank always belongs to the pass that closed the window, so
  // its tag is right also when the first half was lost.
  assign start      = !active & !queue_empty;
  assign tag_slot   = queue_entry[3:2];
  assign issue      = active & !issued[3] & !group_valid & (({1'b0, held} + {2'b00, fetch_valid}) < 3'd2);
  assign issue_lost = (P == 64) & (issued[2] ? second_lost : first_lost);
  assign issue_bank = (P == 64 && issued[2]) ? second_bank : first_bank;
  assign pop        = win_valid & win_ready;
  assign pop_last   = pop & beat[head][64];

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (pop_last) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      out_track        <= queue_entry[7:6];
      held_first_bank  <= queue_entry[4 +: BANK_BITS];
      held_second_bank <= queue_entry[2 +: BANK_BITS];
      held_first_lost  <= queue_entry[1];
      held_second_lost <= queue_entry[0];
      block            <= slot_block[queue_entry[7:6] * NBANK + tag_slot];
      window           <= slot_window[queue_entry[7:6] * NBANK + tag_slot];
      issued           <= 4'd0;
    end else if (issue) begin
      issued <= issued + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always @(posedge clk) begin
    fetch_lost <= issue_lost;
    fetch_last <= (issued[2:0] == 3'd7);
  end

  // two-entry beat buffer
  always @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
      head <= 1'b0;
    end else begin
      held <= held + fetch_valid - pop;
      if (pop) begin
        head <= !head;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch_valid) begin
      beat[head ^ held[0]] <= {fetch_lost, fetch_last, fetch_lost ? 64'd0 : read_data};
    end
  end

  assign release_valid       = pop_last;
  assign release_track       = out_track;
  assign release_first_bank  = first_bank;
  assign release_second_bank = second_bank;
  assign release_first_lost  = first_lost;
  assign release_second_lost = second_lost;
  assign readout_idle        = !active & queue_empty;

  assign win_valid  = (held != 2'd0);
  assign win_track  = out_track * ENGINES + INDEX;
  assign win_block  = block;
  assign win_window = window;
  assign win_lost   = beat[head][65];
  assign win_last   = beat[head][64];
  assign win_bits   = beat[head][15:0];
  assign win_rel    = beat[head][63:16];

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // merge reads take the port first, the read-out waits a cycle
  always @(*) begin
    read_enable  = group_valid | (issue & !issue_lost);
    read_address = group_valid ? address(job_track, job_bank, group_word) :
                   address(out_track, issue_bank, (P == 64) ? {1'b0, issued[1:0]} : issued[2:0]);
  end

  always @(*) begin
    write_enable  = merge3_valid | soft_pending;
    write_address = merge3_valid ? merge3_address : soft_address;
    write_data    = merge3_valid ? merge3_data : soft_data;
  end

  sova_rf64x64 u_ram (
    .wclk  (clk),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable),
    .raddr (read_address),
    .rdata (read_data)
  );

endmodule

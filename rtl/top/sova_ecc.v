// ============================================================================
// sova_ecc.v  Product-code erasure decoder
// ============================================================================

module sova_ecc (
  input               clk,
  input               rst,
  input               start,
  input      [3:0]    slot,
  output              busy,
  output reg          done,
  output reg          error,
  output     [7:0]    mem_req,
  output     [7:0]    mem_we,
  output     [63:0]   mem_addr,
  output     [1023:0] mem_wdata,
  input      [7:0]    mem_gnt,
  input      [1023:0] mem_rdata
);

  // ==========================================================================
  // Phases
  // ==========================================================================

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] ROWS1    = 3'd1;
  localparam [2:0] FORNEY1  = 3'd2;
  localparam [2:0] COLUMNS  = 3'd3;
  localparam [2:0] ROWS3    = 3'd4;
  localparam [2:0] FORNEY3  = 3'd5;
  localparam [2:0] FINAL    = 3'd6;

  // Stream operations on one column: the flag word, the four window words
  // with their write-backs, and the flag word write-back.
  localparam [3:0] OP_FLAG   = 4'd0;
  localparam [3:0] OP_READ0  = 4'd1;
  localparam [3:0] OP_READ1  = 4'd2;
  localparam [3:0] OP_WRITE0 = 4'd3;
  localparam [3:0] OP_READ2  = 4'd4;
  localparam [3:0] OP_WRITE1 = 4'd5;
  localparam [3:0] OP_READ3  = 4'd6;
  localparam [3:0] OP_WRITE2 = 4'd7;
  localparam [3:0] OP_WRITE3 = 4'd8;
  localparam [3:0] OP_FLAGW  = 4'd9;

  localparam [1:0] FIX_READ  = 2'd1;
  localparam [1:0] FIX_DATA  = 2'd2;
  localparam [1:0] FIX_WRITE = 2'd3;

  reg  [2:0]   phase;
  reg  [7:0]   base;
  reg  [31:0]  column_fixed;
  reg          final_error;
  reg          launch;

  wire accumulate = phase == ROWS1 || phase == ROWS3;
  wire pass3 = phase == FORNEY3 || phase == FINAL;

  // ==========================================================================
  // Stream position
  // ==========================================================================

  reg          stream_on;
  reg  [4:0]   column;
  reg  [3:0]   op;

  // The column pass runs the tracks macro by macro so that a correction
  // write-back and the next column's reads use different macros.
  wire [4:0]   track = phase == COLUMNS ? {column[2:0], column[4:3]} : column;
  wire [2:0]   stream_macro = track[4:2];
  wire [1:0]   track_in_macro = track[1:0];

  reg  [1:0]   op_window;

  always @* begin
    case (op)
      OP_READ1:  op_window = 2'd1;
      OP_WRITE1: op_window = 2'd1;
      OP_READ2:  op_window = 2'd2;
      OP_WRITE2: op_window = 2'd2;
      OP_READ3:  op_window = 2'd3;
      OP_WRITE3: op_window = 2'd3;
      default:   op_window = 2'd0;
    endcase
  end

  wire op_read_flag  = op == OP_FLAG;
  wire op_read_data  = op == OP_READ0 || op == OP_READ1 || op == OP_READ2 || op == OP_READ3;
  wire op_write_data = op == OP_WRITE0 || op == OP_WRITE1 || op == OP_WRITE2 || op == OP_WRITE3;
  wire op_write_flag = op == OP_FLAGW;

  // Outside the column pass the tracks run in order, so the two tracks of a
  // flag word follow each other and share one read and one write-back.
  wire pair_second = phase != COLUMNS && track[0];

  reg  [3:0]   op_next;
  reg          op_last;

  always @* begin
    op_last = 1'b0;
    op_next = op + 4'd1;
    if (accumulate) begin
      case (op)
        OP_FLAG:  op_next = OP_READ0;
        OP_READ0: op_next = OP_READ1;
        OP_READ1: op_next = OP_READ2;
        OP_READ2: op_next = OP_READ3;
        default:  op_last = 1'b1;
      endcase
    end else if (phase == COLUMNS || !pair_second) begin
      op_last = op == OP_WRITE3;
    end else begin
      op_last = op == OP_FLAGW;
    end
  end

  // ==========================================================================
  // Column buffers
  // ==========================================================================

  reg  [127:0] flag_word;
  reg          flag_changed;
  reg  [127:0] window_word [0:1];
  reg  [1:0]   window_full;
  reg  [1:0]   window_changed;
  reg  [63:0]  column_erased;

  reg          stream_pending;
  reg          stream_pending_flag;
  reg  [1:0]   stream_pending_window;
  reg  [2:0]   stream_pending_macro;
  reg  [4:0]   stream_pending_track;
  reg          stream_pending_first;
  reg          stream_pending_fixed;
  reg          stream_hold;

  reg  [1:0]   syn_todo;
  reg  [3:0]   syn_pick;
  reg  [1:0]   syn_window;
  reg          syn_valid;
  reg          syn_first;
  reg          syn_last;
  reg  [4:0]   syn_track;
  reg  [63:0]  syn_input;
  reg  [4:0]   window_track [0:1];
  reg          column_ready;
  reg  [4:0]   column_track;

  wire [63:0]  column_syndromes;
  wire         build_busy;

  wire         buffer = op_window[0];

  // ==========================================================================
  // Stream requests
  // ==========================================================================

  reg          stream_want;
  reg          stream_write;
  reg          op_skip;
  reg  [7:0]   stream_addr;

  always @* begin
    stream_want  = 1'b0;
    stream_write = 1'b0;
    op_skip      = 1'b0;
    stream_addr  = base + {4'd0, track_in_macro, op_window};
    if (stream_on) begin
      if (op_read_flag) begin
        stream_want = accumulate || !(column_ready || syn_valid || syn_todo != 2'b00);
        stream_addr = base + 8'd16 + {7'd0, track_in_macro[1]};
      end else if (op_read_data) begin
        stream_want = accumulate || !(window_full[buffer] || syn_todo[buffer]);
      end else if (op_write_data) begin
        stream_want  = window_full[buffer] && window_changed[buffer];
        stream_write = 1'b1;
        op_skip      = window_full[buffer] && !window_changed[buffer];
      end else if (op_write_flag) begin
        stream_want  = flag_changed;
        stream_write = 1'b1;
        stream_addr  = base + 8'd16 + {7'd0, track_in_macro[1]};
        op_skip      = !flag_changed;
      end
    end
  end

  wire [127:0] stream_wdata = op_write_flag ? flag_word : window_word[buffer];

  // ==========================================================================
  // Correction requests
  // ==========================================================================

  reg  [4:0]   collect_track;
  reg  [1:0]   collect_window;
  reg  [127:0] collect_errors;
  reg          collect_have;
  reg          collect_flush;
  reg  [1:0]   fix_state;
  reg          fix_valid;
  reg  [4:0]   fix_track;
  reg  [1:0]   fix_window;
  reg  [127:0] fix_errors;

  // The read waits until the stream has written back the row corrections of
  // the same column, which a long refusal of its grants could delay.
  wire         fix_blocked = fix_state == FIX_READ && stream_on && track == fix_track;
  wire         fix_want    = fix_valid && fix_state != FIX_DATA && !fix_blocked;
  wire         fix_write   = fix_state == FIX_WRITE;
  wire [2:0]   fix_macro   = fix_track[4:2];
  wire [7:0]   fix_addr    = base + {4'd0, fix_track[1:0], fix_window};

  // A request once raised is held until granted, so a new request yields to
  // one that is already waiting. The two channels never write together
  // because they share the write data bus.
  wire same_macro = stream_macro == fix_macro;
  wire conflict   = stream_want && fix_want && (same_macro || (stream_write && fix_write));
  wire stream_req = stream_want && !(conflict && !stream_hold);
  wire fix_req    = fix_want && !(conflict && stream_hold);
  wire stream_gnt = stream_req && mem_gnt[stream_macro];
  wire fix_gnt    = fix_req && mem_gnt[fix_macro];

  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : g_port
      wire stream_here = stream_req && stream_macro == m;
      wire fix_here    = fix_req && fix_macro == m;

      assign mem_req[m] = stream_here || fix_here;
      assign mem_we[m] = (stream_here && stream_write) || (fix_here && fix_write);
      assign mem_addr[8*m+7:8*m] = fix_here ? fix_addr : stream_addr;
      assign mem_wdata[128*m+127:128*m] = (fix_req && fix_write) ? fix_errors : stream_wdata;
    end
  endgenerate

  wire [127:0] stream_rdata = mem_rdata[128*stream_pending_macro +: 128];
  wire [127:0] fix_rdata    = mem_rdata[128*fix_macro +: 128];

  always @(posedge clk) begin
    if (rst) begin
      stream_hold    <= 1'b0;
      stream_pending <= 1'b0;
    end else begin
      stream_hold    <= stream_req && !stream_gnt;
      stream_pending <= stream_gnt && !stream_write;
    end
    stream_pending_flag   <= op_read_flag;
    stream_pending_window <= op_window;
    stream_pending_macro  <= stream_macro;
    stream_pending_track  <= track;
    stream_pending_first  <= column == 5'd0;
    stream_pending_fixed  <= column_fixed[track];
  end

  // ==========================================================================
  // Window visits
  // ==========================================================================

  wire         visit = stream_pending && !stream_pending_flag;
  wire [2:0]   flag_field = {stream_pending_track[0], stream_pending_window};
  wire [15:0]  flags_raw = flag_word[16*flag_field +: 16];
  wire [15:0]  rc1_bits;
  wire [15:0]  rc3_bits;
  wire [15:0]  column_mask = {16{stream_pending_fixed}};
  wire [15:0]  flags_final = flags_raw & ~rc1_bits & ~rc3_bits & ~column_mask;
  wire [15:0]  flags_rows = phase == ROWS3 ? (flags_raw & ~rc1_bits & ~column_mask) : flags_raw;
  wire [127:0] corrected;
  wire         word_changed;
  wire         row_error;
  wire         forney_busy;

  wire         stream_step = stream_on && (stream_gnt || op_skip);
  wire         stream_quiet = !stream_on && !stream_pending && syn_todo == 2'b00 && !syn_valid
                            && !column_ready;
  wire         forney_start = accumulate && stream_quiet;

  sova_ecc_rows u_rows (
    .clk          (clk),
    .rst          (rst),
    .visit        (visit),
    .accumulate   (accumulate),
    .first        (accumulate && stream_pending_first),
    .clear_rc1    (phase == ROWS1 && stream_pending_first),
    .pass3        (pass3),
    .track        (stream_pending_track),
    .erased       (flags_rows),
    .data_in      (stream_rdata),
    .data_out     (corrected),
    .data_changed (word_changed),
    .rc1_bits     (rc1_bits),
    .rc3_bits     (rc3_bits),
    .forney_start (forney_start),
    .forney_busy  (forney_busy),
    .row_error    (row_error)
  );

  always @(posedge clk) begin
    if (rst) begin
      window_full <= 2'b00;
    end else begin
      if (visit && !accumulate)
        window_full[stream_pending_window[0]] <= 1'b1;
      if (stream_on && op_write_data && (stream_gnt || op_skip))
        window_full[buffer] <= 1'b0;
    end
    if (visit && !accumulate) begin
      window_word[stream_pending_window[0]]    <= corrected;
      window_changed[stream_pending_window[0]] <= word_changed;
      window_track[stream_pending_window[0]]   <= stream_pending_track;
    end
  end

  // Each window word goes to the syndromes in two halves, and its buffer is
  // read again only after both its write-back and its syndromes are done.
  // syn_pick is one-hot over buffer 0 low and high half, buffer 1 low and
  // high half, and the selected half is registered before the syndromes
  wire         syn_buffer = syn_pick[2] || syn_pick[3];
  wire         syn_half   = syn_pick[1] || syn_pick[3];
  wire         syn_step   = syn_todo[syn_buffer];
  wire         syn_done   = syn_step && syn_half;
  wire [63:0]  syn_rows   = ({64{syn_pick[0]}} & window_word[0][63:0])
                          | ({64{syn_pick[1]}} & window_word[0][127:64])
                          | ({64{syn_pick[2]}} & window_word[1][63:0])
                          | ({64{syn_pick[3]}} & window_word[1][127:64]);

  always @(posedge clk) begin
    if (rst) begin
      syn_todo   <= 2'b00;
      syn_pick   <= 4'b0001;
      syn_window <= 2'd0;
      syn_valid  <= 1'b0;
    end else begin
      syn_valid <= syn_step;
      if (visit && !accumulate)
        syn_todo[stream_pending_window[0]] <= 1'b1;
      if (syn_done)
        syn_todo[syn_buffer] <= 1'b0;
      if (syn_step)
        syn_pick <= {syn_pick[2:0], syn_pick[3]};
      if (syn_done)
        syn_window <= syn_window + 2'd1;
    end
    syn_first <= syn_step && syn_window == 2'd0 && !syn_half;
    syn_last  <= syn_done && syn_window == 2'd3;
    syn_track <= window_track[syn_buffer];
    syn_input <= syn_rows;
  end

  // The syndromes of a column are complete the cycle after its last window
  // word, and stay until the next column's first word reaches them.
  always @(posedge clk) begin
    if (rst) begin
      column_ready <= 1'b0;
    end else if (syn_valid && syn_last) begin
      column_ready <= 1'b1;
      column_track <= syn_track;
    end else if (phase != COLUMNS || !build_busy) begin
      column_ready <= 1'b0;
    end
  end

  // flag word and erased rows of the column
  // Each field is written through a constant part-select, because a netlist
  // writer turns a variable one on the left into a read at a negative offset,
  // which some simulators return as zero.
  integer field;

  always @(posedge clk) begin
    if (stream_pending && stream_pending_flag) begin
      flag_word    <= stream_rdata;
      flag_changed <= 1'b0;
    end else if (visit && phase == FINAL) begin
      for (field = 0; field < 8; field = field + 1) begin
        if (flag_field == field)
          flag_word[16*field +: 16] <= flags_final;
      end
      flag_changed <= flag_changed || flags_final != flags_raw;
    end
    if (visit && phase == COLUMNS) begin
      for (field = 0; field < 4; field = field + 1) begin
        if (stream_pending_window == field)
          column_erased[16*field +: 16] <= flags_raw & ~rc1_bits;
      end
    end
  end

  sova_ecc_colsyn u_colsyn (
    .clk       (clk),
    .valid     (syn_valid),
    .first     (syn_first),
    .rows      (syn_input),
    .syndromes (column_syndromes)
  );

  // ==========================================================================
  // Column decoding
  // ==========================================================================

  wire         build_valid;
  wire [31:0]  build_lambda;
  wire [63:0]  build_omega;
  wire [47:0]  build_rows;
  wire [3:0]   build_count;
  wire [4:0]   build_track;
  wire         eval_ready;
  wire         eval_idle;
  wire         eval_take = build_valid && eval_ready;

  wire         value_valid;
  wire [4:0]   value_track;
  wire [5:0]   value_row;
  wire [7:0]   value_byte;
  wire         value_last;

  // A finished window moves to the write-back slot while the next window
  // collects its values, and the evaluation stalls only when both are taken.
  wire         value_same    = collect_track == value_track && collect_window == value_row[5:4];
  wire         fix_free      = !fix_valid || (fix_state == FIX_WRITE && fix_gnt);
  wire         collect_due   = collect_have && (collect_flush || (value_valid && !value_same));
  wire         collect_move  = collect_due && fix_free;
  wire         collect_stall = value_valid && collect_due && !fix_free;
  wire         collect_take  = value_valid && !collect_stall;
  wire         eval_enable   = !collect_stall;
  wire         build_load    = column_ready && phase == COLUMNS && !build_busy;

  sova_ecc_build u_build (
    .clk          (clk),
    .rst          (rst),
    .load         (build_load),
    .syndromes    (column_syndromes),
    .erased       (column_erased),
    .track_in     (column_track),
    .busy         (build_busy),
    .result_valid (build_valid),
    .result_take  (eval_take),
    .lambda_odd   (build_lambda),
    .omega        (build_omega),
    .rows         (build_rows),
    .count        (build_count),
    .track        (build_track)
  );

  sova_ecc_eval u_eval (
    .clk        (clk),
    .rst        (rst),
    .enable     (eval_enable),
    .load       (eval_take),
    .lambda_odd (build_lambda),
    .omega      (build_omega),
    .rows       (build_rows),
    .count      (build_count),
    .track_in   (build_track),
    .ready      (eval_ready),
    .idle       (eval_idle),
    .out_valid  (value_valid),
    .out_track  (value_track),
    .out_row    (value_row),
    .out_value  (value_byte),
    .out_last   (value_last)
  );

  // values of the column in row order
  wire [127:0] value_placed = {120'd0, value_byte} << {value_row[3:0], 3'd0};

  always @(posedge clk) begin
    if (rst) begin
      collect_have  <= 1'b0;
      collect_flush <= 1'b0;
    end else begin
      collect_have  <= collect_take || (collect_have && !collect_move);
      collect_flush <= collect_take ? value_last : (collect_flush && !collect_move);
    end
    // a window's first value replaces the word, later ones add to it
    if (collect_move || (collect_take && !collect_have))
      collect_errors <= collect_take ? value_placed : 128'd0;
    else if (collect_take)
      collect_errors <= collect_errors ^ value_placed;
    if (collect_take) begin
      collect_track  <= value_track;
      collect_window <= value_row[5:4];
    end
  end

  // read-modify-write of one window word
  always @(posedge clk) begin
    if (rst) begin
      fix_valid <= 1'b0;
      fix_state <= FIX_READ;
    end else if (collect_move) begin
      fix_valid <= 1'b1;
      fix_state <= FIX_READ;
    end else if (fix_valid) begin
      case (fix_state)
        FIX_READ: begin
          if (fix_gnt)
            fix_state <= FIX_DATA;
        end
        FIX_DATA: begin
          fix_state <= FIX_WRITE;
        end
        default: begin
          if (fix_gnt)
            fix_valid <= 1'b0;
        end
      endcase
    end
    if (collect_move) begin
      fix_track  <= collect_track;
      fix_window <= collect_window;
      fix_errors <= collect_errors;
    end else if (fix_state == FIX_DATA) begin
      fix_errors <= fix_rdata ^ fix_errors;
    end
  end

  wire columns_idle = !build_busy && eval_idle && !collect_have && !fix_valid;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  wire syndrome_bad = column_syndromes != 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      phase        <= IDLE;
      base         <= 8'd0;
      stream_on    <= 1'b0;
      column       <= 5'd0;
      op           <= OP_FLAG;
      done         <= 1'b0;
      launch       <= 1'b0;
      error        <= 1'b0;
      final_error  <= 1'b0;
      column_fixed <= 32'd0;
    end else begin
      done   <= 1'b0;
      launch <= start && phase == IDLE && !launch;

      // stream steps
      if (stream_step && op_last) begin
        op     <= (phase != COLUMNS && !track[0]) ? OP_READ0 : OP_FLAG;
        column <= column + 5'd1;
        if (column == 5'd31)
          stream_on <= 1'b0;
      end else if (stream_step) begin
        op <= op_next;
      end

      if (column_ready && phase == FINAL && syndrome_bad)
        final_error <= 1'b1;

      if (eval_take)
        column_fixed[build_track] <= 1'b1;

      // phase steps
      case (phase)
        IDLE: begin
          if (start && !launch)
            base <= {slot, 4'd0} + {3'd0, slot, 1'b0};
          if (launch) begin
            phase        <= ROWS1;
            stream_on    <= 1'b1;
            column       <= 5'd0;
            op           <= OP_FLAG;
            final_error  <= 1'b0;
            column_fixed <= 32'd0;
          end
        end
        ROWS1: begin
          if (stream_quiet)
            phase <= FORNEY1;
        end
        FORNEY1: begin
          if (!forney_busy) begin
            phase     <= COLUMNS;
            stream_on <= 1'b1;
          end
        end
        COLUMNS: begin
          if (stream_quiet && columns_idle) begin
            phase     <= ROWS3;
            stream_on <= 1'b1;
          end
        end
        ROWS3: begin
          if (stream_quiet)
            phase <= FORNEY3;
        end
        FORNEY3: begin
          if (!forney_busy) begin
            phase     <= FINAL;
            stream_on <= 1'b1;
          end
        end
        default: begin
          if (stream_quiet) begin
            phase <= IDLE;
            done  <= 1'b1;
            error <= row_error || final_error;
          end
        end
      endcase
    end
  end

  assign busy = phase != IDLE || launch || done;

endmodule

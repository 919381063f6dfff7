// ============================================================================
// sova_chan.v  Channel partition of eight tracks
// ============================================================================

module sova_chan #(
  parameter ENGINES = 4
) (
  input         core_clk,
  input         core_rst,
  input         rx_clk,
  input         rx_rst_n,

  // samples
  input  [63:0] smp_data,
  input         smp_valid,
  input         smp_sync,
  input  [31:0] smp_block,
  output        smp_ready,

  // settings
  input         ctl_run,
  input  [29:0] ctl_target,
  input  [1:0]  ctl_metric_shift,
  input  [1:0]  ctl_rel_shift,

  // detected windows
  output        det_valid,
  input         det_ready,
  output [2:0]  det_track,
  output [31:0] det_block,
  output [1:0]  det_window,
  output        det_lost,
  output        det_last,
  output [15:0] det_bits,
  output [47:0] det_rel,

  // status
  output        sts_rx_rst,
  output        sts_drop,
  output        sts_idle,

  // test
  input         scan_en,
  input         test_mode,
  input  [9:0]  scan_in,
  output [9:0]  scan_out
);

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  // core_rst reaches the pin late in the cycle, so it is registered here and
  // copied once an engine to keep each copy's fanout within a cycle. The
  // crossing takes the pin itself, because its reset handshake must see the
  // reset as soon as it is asserted.
  reg               logic_reset;
  reg [ENGINES-1:0] engine_reset;

  always @(posedge core_clk) begin
    logic_reset  <= core_rst;
    engine_reset <= {ENGINES{core_rst}};
  end

  // ==========================================================================
  // Settings registers
  // ==========================================================================

  reg        run;
  reg [29:0] target;
  reg [1:0]  metric_shift;
  reg [1:0]  rel_shift;

  always @(posedge core_clk) begin
    if (logic_reset) begin
      run          <= 1'b0;
      target       <= 30'd0;
      metric_shift <= 2'd0;
      rel_shift    <= 2'd0;
    end else begin
      run          <= ctl_run;
      target       <= ctl_target;
      metric_shift <= ctl_metric_shift;
      rel_shift    <= ctl_rel_shift;
    end
  end

  // ==========================================================================
  // Sample crossing
  // ==========================================================================

  wire        unit_valid;
  wire [31:0] unit_block;
  wire [2:0]  unit_slot;
  wire        unit_first;
  wire        rd_en;
  wire [6:0]  rd_word;
  wire [63:0] rd_data;
  wire        unit_done;
  wire        rx_in_reset;
  wire        xing_reset;
  wire        rx_running;
  wire        rx_clock_idle;
  wire        drop_pulse;
  wire        xing_run;

  sova_xing #(
    .ENGINES (ENGINES)
  ) u_xing (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_sync        (smp_sync),
    .smp_block       (smp_block),
    .smp_ready       (smp_ready),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .run             (xing_run),
    .unit_valid      (unit_valid),
    .unit_block      (unit_block),
    .unit_slot       (unit_slot),
    .unit_first      (unit_first),
    .rd_en           (rd_en),
    .rd_word         (rd_word),
    .rd_data         (rd_data),
    .unit_done       (unit_done),
    .rx_in_reset     (rx_in_reset),
    .rx_reset_status (xing_reset),
    .rx_running      (rx_running),
    .rx_clock_idle   (rx_clock_idle),
    .drop_pulse      (drop_pulse)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  wire [ENGINES-1:0] eng_ready;
  wire [ENGINES-1:0] eng_idle;
  wire               pass_start;
  wire [2:0]         pass_round;
  wire [ENGINES-1:0] pass_take;
  wire               pass_first;
  wire [31:0]        pass_block;
  wire [2:0]         pass_slot;
  wire               bcast_valid;
  wire [63:0]        bcast_word;
  wire               seg_end;

  wire               lost_valid;
  wire               lost_ready;
  wire [2:0]         lost_track;
  wire [31:0]        lost_block;
  wire [1:0]         lost_window;
  wire               lost_last;
  wire               sched_idle;

  sova_sched #(
    .ENGINES (ENGINES)
  ) u_sched (
    .clk           (core_clk),
    .rst           (logic_reset),
    .scan_en       (scan_en),
    .run           (run),
    .xing_run      (xing_run),
    .unit_valid    (unit_valid),
    .unit_block    (unit_block),
    .unit_slot     (unit_slot),
    .unit_first    (unit_first),
    .rd_en         (rd_en),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .unit_done     (unit_done),
    .rx_in_reset   (rx_in_reset),
    .rx_running    (rx_running),
    .rx_clock_idle (rx_clock_idle),
    .eng_ready     (eng_ready),
    .eng_idle      (eng_idle),
    .pass_start    (pass_start),
    .pass_round    (pass_round),
    .pass_take     (pass_take),
    .pass_first    (pass_first),
    .pass_block    (pass_block),
    .pass_slot     (pass_slot),
    .smp_valid     (bcast_valid),
    .smp_word      (bcast_word),
    .seg_end       (seg_end),
    .lost_valid    (lost_valid),
    .lost_ready    (lost_ready),
    .lost_track    (lost_track),
    .lost_block    (lost_block),
    .lost_window   (lost_window),
    .lost_last     (lost_last),
    .idle          (sched_idle)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  wire [ENGINES-1:0]    win_valid;
  wire [ENGINES-1:0]    win_ready;
  wire [3*ENGINES-1:0]  win_track;
  wire [32*ENGINES-1:0] win_block;
  wire [2*ENGINES-1:0]  win_window;
  wire [ENGINES-1:0]    win_lost;
  wire [ENGINES-1:0]    win_last;
  wire [16*ENGINES-1:0] win_bits;
  wire [48*ENGINES-1:0] win_rel;

  genvar engine;

  generate
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
      sova_engine #(
        .ENGINES (ENGINES),
        .INDEX   (engine)
      ) u_engine (
        .clk              (core_clk),
        .rst              (engine_reset[engine]),
        .scan_en          (scan_en),
        .cfg_target       (target),
        .cfg_metric_shift (metric_shift),
        .cfg_rel_shift    (rel_shift),
        .eng_ready        (eng_ready[engine]),
        .eng_idle         (eng_idle[engine]),
        .pass_start       (pass_start),
        .pass_round       (pass_round),
        .pass_take        (pass_take[engine]),
        .pass_first       (pass_first),
        .pass_block       (pass_block),
        .pass_slot        (pass_slot),
        .smp_valid        (bcast_valid),
        .smp_word         (bcast_word),
        .seg_end          (seg_end),
        .win_valid        (win_valid[engine]),
        .win_ready        (win_ready[engine]),
        .win_track        (win_track[3*engine +: 3]),
        .win_block        (win_block[32*engine +: 32]),
        .win_window       (win_window[2*engine +: 2]),
        .win_lost         (win_lost[engine]),
        .win_last         (win_last[engine]),
        .win_bits         (win_bits[16*engine +: 16]),
        .win_rel          (win_rel[48*engine +: 48])
      );
    end
  endgenerate

  // ==========================================================================
  // Output arbiter
  // ==========================================================================

  wire arb_idle;

  sova_outarb #(
    .ENGINES (ENGINES)
  ) u_outarb (
    .clk         (core_clk),
    .rst         (logic_reset),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_track   (win_track),
    .win_block   (win_block),
    .win_window  (win_window),
    .win_lost    (win_lost),
    .win_last    (win_last),
    .win_bits    (win_bits),
    .win_rel     (win_rel),
    .lost_valid  (lost_valid),
    .lost_ready  (lost_ready),
    .lost_track  (lost_track),
    .lost_block  (lost_block),
    .lost_window (lost_window),
    .lost_last   (lost_last),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_track   (det_track),
    .det_block   (det_block),
    .det_window  (det_window),
    .det_lost    (det_lost),
    .det_last    (det_last),
    .det_bits    (det_bits),
    .det_rel     (det_rel),
    .idle        (arb_idle)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  reg rx_reset_status;
  reg drop_status;
  reg idle_status;

  // A run stop at the port clears idle at once, so the top never reads idle
  // before the scheduler has queued the rest of the block as lost.
  wire idle_now = sched_idle && arb_idle && (&eng_idle) && (run == ctl_run);

  always @(posedge core_clk) begin
    if (logic_reset) begin
      rx_reset_status <= 1'b1;
      drop_status     <= 1'b0;
      idle_status     <= 1'b0;
    end else begin
      rx_reset_status <= xing_reset;
      drop_status     <= drop_pulse;
      idle_status     <= idle_now;
    end
  end

  assign sts_rx_rst = rx_reset_status;
  assign sts_drop   = drop_status;
  assign sts_idle   = idle_status;

  assign scan_out   = 10'd0;

endmodule

// ============================================================================
// engine_harness.svh  Engine bench clock, nets, instance and shared steps
// ============================================================================

  parameter ENGINES = 4;
  parameter INDEX   = 0;

  localparam P      = (ENGINES >= 4) ? 128 : 64;
  localparam ROUNDS = (8 + ENGINES - 1) / ENGINES;
  localparam MAXW   = 1 << 15;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         pass_start = 1'b0;
  reg  [2:0]  pass_round = 3'd0;
  reg         pass_take = 1'b0;
  reg         pass_first = 1'b0;
  reg  [31:0] pass_block = 32'd0;
  reg  [2:0]  pass_slot = 3'd0;
  reg         smp_valid = 1'b0;
  reg  [63:0] smp_word = 64'd0;
  reg         seg_end = 1'b0;
  reg         win_ready = 1'b0;
  reg  [29:0] cfg_target;
  reg  [1:0]  cfg_metric_shift;
  reg  [1:0]  cfg_rel_shift;
  wire        eng_ready;
  wire        eng_idle;
  wire        win_valid;
  wire [2:0]  win_track;
  wire [31:0] win_block;
  wire [1:0]  win_window;
  wire        win_lost;
  wire        win_last;
  wire [15:0] win_bits;
  wire [47:0] win_rel;

  always #1 clk = !clk;

  sova_engine #(
    .ENGINES (ENGINES),
    .INDEX   (INDEX)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cfg_target       (cfg_target),
    .cfg_metric_shift (cfg_metric_shift),
    .cfg_rel_shift    (cfg_rel_shift),
    .eng_ready        (eng_ready),
    .eng_idle         (eng_idle),
    .pass_start       (pass_start),
    .pass_round       (pass_round),
    .pass_take        (pass_take),
    .pass_first       (pass_first),
    .pass_block       (pass_block),
    .pass_slot        (pass_slot),
    .smp_valid        (smp_valid),
    .smp_word         (smp_word),
    .seg_end          (seg_end),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_track        (win_track),
    .win_block        (win_block),
    .win_window       (win_window),
    .win_lost         (win_lost),
    .win_last         (win_last),
    .win_bits         (win_bits),
    .win_rel          (win_rel)
  );

  // ==========================================================================
  // Case and scheduler state
  // ==========================================================================

  reg [31:0] meta [0:6];
  reg [63:0] samples [0:MAXW-1];
  string     case_dir;
  integer    part;
  integer    stall;
  integer    tight;
  integer    first_block;
  integer    units;

  integer cycle = 0;
  integer since = 1000;
  integer base = 0;
  integer unit = 0;
  integer round = 0;

  integer compared = 0;
  integer mismatched = 0;
  integer protocol = 0;
  integer next_beat [0:7];
  integer missing;
  integer track;

  task automatic read_settings();
    first_block      = meta[1];
    cfg_target       = meta[2][29:0];
    cfg_metric_shift = meta[3][1:0];
    cfg_rel_shift    = meta[4][1:0];
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  // strobes last one cycle
  task automatic clear_strobes();
    cycle      = cycle + 1;
    pass_start = 1'b0;
    seg_end    = 1'b0;
    smp_valid  = 1'b0;
  endtask

  // one sample a cycle from the cycle after a pass starts
  task automatic drive_samples();
    if (since >= 1 && since < P + 1) begin
      smp_valid = 1'b1;
      smp_word  = samples[base + since - 1];
    end
    since = since + 1;
  endtask

  task automatic release_reset();
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic finish_run(bit passed);
    if (passed) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endtask

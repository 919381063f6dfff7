// ============================================================================
// tb_chan.sv  Stand-in partition that plays det beats from a case
// ============================================================================

module sova_chan (
  input             core_clk,
  input             core_rst,
  input             rx_clk,
  input             rx_rst_n,
  input      [63:0] smp_data,
  input             smp_valid,
  input             smp_sync,
  input      [31:0] smp_block,
  output            smp_ready,
  input             ctl_run,
  input      [29:0] ctl_target,
  input      [1:0]  ctl_metric_shift,
  input      [1:0]  ctl_rel_shift,
  output reg        det_valid,
  input             det_ready,
  output reg [2:0]  det_track,
  output reg [31:0] det_block,
  output reg [1:0]  det_window,
  output reg        det_lost,
  output reg        det_last,
  output reg [15:0] det_bits,
  output reg [47:0] det_rel,
  output reg        sts_rx_rst,
  output reg        sts_drop,
  output            sts_idle,
  input             scan_en,
  input             test_mode,
  input      [9:0]  scan_in,
  output     [9:0]  scan_out
);

  localparam MAX_WINDOWS = 4096;

  reg [31:0] win_block [0:MAX_WINDOWS-1];
  reg [1:0]  win_window [0:MAX_WINDOWS-1];
  reg [2:0]  win_track [0:MAX_WINDOWS-1];
  reg        win_lost [0:MAX_WINDOWS-1];
  reg [1:0]  win_run [0:MAX_WINDOWS-1];
  reg [63:0] beat [0:8*MAX_WINDOWS-1];
  integer    windows;
  integer    next;
  integer    part;
  integer    beat_index;
  integer    gap;
  integer    gap_max;
  integer    seed;
  reg        playing;
  reg        run_before;
  reg [3:0]  run_count;

  reg    ready;

  // A window of a later run waits until ctl_run has risen again.
  wire [4:0] runs_begun = run_count + (ctl_run && !run_before);
  wire       run_ended  = next < windows && win_run[next] >= runs_begun;

  assign smp_ready = ready;
  assign scan_out = 10'd0;
  assign sts_idle = !playing && (next >= windows || !ctl_run || run_ended);

  // the partition number is the digit after the instance name u_chan
  function integer part_index(input string path);
    integer i;
    part_index = 0;
    for (i = 0; i + 6 < path.len(); i = i + 1)
      if (path.substr(i, i + 5) == "u_chan")
        part_index = path[i + 6] - "0";
  endfunction

  initial begin
    string folder;
    string name;
    integer fd;
    integer count;
    integer code;
    integer i;
    reg [31:0] block;
    integer window;
    integer track;
    integer lost;
    integer run;
    part = part_index($sformatf("%m"));
    windows = 0;
    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    if (!$value$plusargs("gap=%d", gap_max))
      gap_max = 6;
    seed = 17 + part;
    name = $sformatf("%s/win_p%0d.hex", folder, part);
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    code = $fscanf(fd, "%d", count);
    for (i = 0; i < count; i = i + 1) begin
      code = $fscanf(fd, "%h %h %h %h %h", block, window, track, lost, run);
      win_block[i] = block;
      win_window[i] = window[1:0];
      win_track[i] = track[2:0];
      win_lost[i] = lost[0];
      win_run[i] = run[1:0];
    end
    $fclose(fd);
    windows = count;
    name = $sformatf("%s/det_p%0d.hex", folder, part);
    if (count != 0)
      $readmemh(name, beat, 0, 8 * count - 1);
  end

  always @(posedge core_clk) begin
    ready <= !core_rst;
    sts_rx_rst <= !rx_rst_n;
    sts_drop <= 1'b0;
    run_before <= ctl_run && !core_rst;
    if (core_rst)
      run_count <= 4'd0;
    else if (ctl_run && !run_before)
      run_count <= run_count + 4'd1;
    if (core_rst) begin
      next <= 0;
      playing <= 1'b0;
      det_valid <= 1'b0;
      beat_index <= 0;
      gap <= 0;
    end else if (!playing) begin
      det_valid <= 1'b0;
      if (gap != 0) begin
        gap <= gap - 1;
      end else if (ctl_run && rx_rst_n && next < windows && !run_ended) begin
        playing <= 1'b1;
        beat_index <= 0;
        det_valid <= 1'b1;
        det_block <= win_block[next];
        det_window <= win_window[next];
        det_track <= win_track[next];
        det_lost <= win_lost[next];
        det_last <= 1'b0;
        {det_rel, det_bits} <= beat[8 * next];
        sts_drop <= win_lost[next];
      end
    end else if (det_valid && det_ready) begin
      if (beat_index == 7) begin
        det_valid <= 1'b0;
        playing <= 1'b0;
        next <= next + 1;
        gap <= $urandom(seed + next) % (gap_max + 1);
      end else begin
        beat_index <= beat_index + 1;
        det_last <= (beat_index == 6);
        {det_rel, det_bits} <= beat[8 * next + beat_index + 1];
      end
    end
  end

endmodule

// ============================================================================
// sova_top.v  Caliban-SOVA top level
// ============================================================================

module sova_top (
  input            core_clk,
  input            core_rst_n,

  input            rx_clk0,
  input            rx_clk1,
  input            rx_clk2,
  input            rx_clk3,
  input            rx_rst_n0,
  input            rx_rst_n1,
  input            rx_rst_n2,
  input            rx_rst_n3,

  input  [63:0]    smp0_data,
  input            smp0_valid,
  input            smp0_sync,
  input  [31:0]    smp0_block,
  output           smp0_ready,
  input  [63:0]    smp1_data,
  input            smp1_valid,
  input            smp1_sync,
  input  [31:0]    smp1_block,
  output           smp1_ready,
  input  [63:0]    smp2_data,
  input            smp2_valid,
  input            smp2_sync,
  input  [31:0]    smp2_block,
  output           smp2_ready,
  input  [63:0]    smp3_data,
  input            smp3_valid,
  input            smp3_sync,
  input  [31:0]    smp3_block,
  output           smp3_ready,

  output [127:0]   bm_data,
  output           bm_valid,
  output           bm_last,
  output           bm_error,
  input            bm_ready,

  input            reg_clk,
  input            reg_rst_n,
  input            cfg_req,
  input            cfg_we,
  input  [7:0]     cfg_addr,
  input  [31:0]    cfg_wdata,
  output           cfg_ack,
  output [31:0]    cfg_rdata,

  input            scan_en,
  input            test_mode,
  input  [47:0]    scan_in,
  output [47:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire       core_rst_n_sync;
  wire [3:0] rst_chan;
  wire [3:0] rst_top;
  wire       reg_rst_n_sync;
  wire       reg_rst = ~reg_rst_n_sync;

  sova_rst_tree u_rst_tree (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync),
    .rst_chan   (rst_chan),
    .rst_top    (rst_top)
  );

  // The register port also drops its acknowledge during a core reset.
  sova_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  wire        req_level;
  wire        req_sync;
  wire        hold_we;
  wire [7:0]  hold_addr;
  wire [31:0] hold_wdata;
  wire        core_ack;
  wire        ack_sync;
  wire [31:0] core_rdata;

  sova_reg_port u_reg_port (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .rst_n_async (reg_rst_n_sync),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .req_level   (req_level),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_sync    (ack_sync),
    .core_rdata  (core_rdata)
  );

  sova_sync2 u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_sync)
  );

  sova_sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  wire        reg_run;
  wire [31:0] reg_track_en;
  wire [29:0] reg_target;
  wire [1:0]  reg_metric_shift;
  wire [1:0]  reg_rel_shift;
  wire [2:0]  reg_erase_thresh;
  wire        closing;
  wire        active;
  wire [3:0]  excuse_set;
  wire        block_out;
  wire        block_error;
  wire        block_lost;
  wire [3:0]  sts_drop;

  sova_regfile u_regfile (
    .clk          (core_clk),
    .rst          (rst_top[0]),
    .req_sync     (req_sync),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .ack          (core_ack),
    .rdata        (core_rdata),
    .closing      (closing),
    .active       (active),
    .excuse_set   (excuse_set),
    .block_out    (block_out),
    .block_error  (block_error),
    .block_lost   (block_lost),
    .drop         (sts_drop),
    .run          (reg_run),
    .track_en     (reg_track_en),
    .target       (reg_target),
    .metric_shift (reg_metric_shift),
    .rel_shift    (reg_rel_shift),
    .erase_thresh (reg_erase_thresh)
  );

  // --------------------------------------------------------------------------
  // Partitions and receive units
  // --------------------------------------------------------------------------

  wire [3:0]   rx_clk_all = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  wire [3:0]   rx_rst_n_all = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  wire [255:0] smp_data_all = {smp3_data, smp2_data, smp1_data, smp0_data};
  wire [3:0]   smp_valid_all = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  wire [3:0]   smp_sync_all = {smp3_sync, smp2_sync, smp1_sync, smp0_sync};
  wire [127:0] smp_block_all = {smp3_block, smp2_block, smp1_block, smp0_block};
  wire [3:0]   smp_ready_all;

  // The partitions see core_rst only after the reset tree, which can be
  // later than the next rx edge, so the synchronizer output also clears
  // smp_ready at the pins as soon as core_rst_n is asserted.
  assign smp0_ready = smp_ready_all[0] & core_rst_n_sync;
  assign smp1_ready = smp_ready_all[1] & core_rst_n_sync;
  assign smp2_ready = smp_ready_all[2] & core_rst_n_sync;
  assign smp3_ready = smp_ready_all[3] & core_rst_n_sync;

  wire         ctl_run_next;
  wire [3:0]   sts_rx_rst;
  wire [3:0]   sts_idle;
  wire [3:0]   rx_idle;
  wire [3:0]   claim_req;
  wire [127:0] claim_block;
  wire [3:0]   claim_ack;
  wire         claim_take;
  wire [3:0]   claim_slot;
  wire [3:0]   claim_done;
  wire [7:0]   rx_mem_req;
  wire [3:0]   rx_mem_we;
  wire [31:0]  rx_mem_addr;
  wire [511:0] rx_mem_wdata;
  wire [7:0]   rx_mem_gnt;
  wire [1023:0] ram_rdata;

  wire [3:0]   ctl_run_all;
  wire [119:0] ctl_target_all;
  wire [7:0]   ctl_metric_shift_all;
  wire [7:0]   ctl_rel_shift_all;
  wire [3:0]   det_valid_all;
  wire [3:0]   det_ready_all;
  wire [11:0]  det_track_all;
  wire [127:0] det_block_all;
  wire [7:0]   det_window_all;
  wire [3:0]   det_lost_all;
  wire [3:0]   det_last_all;
  wire [63:0]  det_bits_all;
  wire [191:0] det_rel_all;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part

      // Settings, one registered copy a partition
      reg        ctl_run;
      reg [29:0] ctl_target;
      reg [1:0]  ctl_metric_shift;
      reg [1:0]  ctl_rel_shift;
      reg [2:0]  erase_thresh;
      reg [7:0]  track_en;

      always @(posedge core_clk) begin
        if (rst_top[p]) begin
          ctl_run <= 1'b0;
          ctl_target <= 30'h38C00408;
          ctl_metric_shift <= 2'd1;
          ctl_rel_shift <= 2'd2;
          erase_thresh <= 3'd2;
          track_en <= 8'hFF;
        end else begin
          ctl_run <= ctl_run_next;
          ctl_target <= reg_target;
          ctl_metric_shift <= reg_metric_shift;
          ctl_rel_shift <= reg_rel_shift;
          erase_thresh <= reg_erase_thresh;
          track_en <= reg_track_en[8*p +: 8];
        end
      end

      wire        det_valid;
      wire        det_ready;
      wire [2:0]  det_track;
      wire [31:0] det_block;
      wire [1:0]  det_window;
      wire        det_lost;
      wire        det_last;
      wire [15:0] det_bits;
      wire [47:0] det_rel;

      assign ctl_run_all[p]               = ctl_run;
      assign ctl_target_all[30*p +: 30]   = ctl_target;
      assign ctl_metric_shift_all[2*p +: 2] = ctl_metric_shift;
      assign ctl_rel_shift_all[2*p +: 2]  = ctl_rel_shift;
      assign det_valid                    = det_valid_all[p];
      assign det_ready_all[p]             = det_ready;
      assign det_track                    = det_track_all[3*p +: 3];
      assign det_block                    = det_block_all[32*p +: 32];
      assign det_window                   = det_window_all[2*p +: 2];
      assign det_lost                     = det_lost_all[p];
      assign det_last                     = det_last_all[p];
      assign det_bits                     = det_bits_all[16*p +: 16];
      assign det_rel                      = det_rel_all[48*p +: 48];

      sova_rx u_rx (
        .clk          (core_clk),
        .rst          (rst_top[p]),
        .scan_en      (scan_en),
        .det_valid    (det_valid),
        .det_ready    (det_ready),
        .det_track    (det_track),
        .det_block    (det_block),
        .det_window   (det_window),
        .det_lost     (det_lost),
        .det_last     (det_last),
        .det_bits     (det_bits),
        .det_rel      (det_rel),
        .erase_thresh (erase_thresh),
        .track_en     (track_en),
        .claim_req    (claim_req[p]),
        .claim_block  (claim_block[32*p +: 32]),
        .claim_ack    (claim_ack[p]),
        .claim_take   (claim_take),
        .claim_slot   (claim_slot),
        .claim_done   (claim_done[p]),
        .mem_req      (rx_mem_req[2*p +: 2]),
        .mem_we       (rx_mem_we[p]),
        .mem_addr     (rx_mem_addr[8*p +: 8]),
        .mem_wdata    (rx_mem_wdata[128*p +: 128]),
        .mem_gnt      (rx_mem_gnt[2*p +: 2]),
        .mem_rdata    (ram_rdata[256*p +: 256]),
        .idle         (rx_idle[p])
      );
    end
  endgenerate

  // Channel partitions

  sova_chan u_chan0 (
    .core_clk         (core_clk),
    .core_rst         (rst_chan[0]),
    .rx_clk           (rx_clk_all[0]),
    .rx_rst_n         (rx_rst_n_all[0]),
    .smp_data         (smp_data_all[0 +: 64]),
    .smp_valid        (smp_valid_all[0]),
    .smp_sync         (smp_sync_all[0]),
    .smp_block        (smp_block_all[0 +: 32]),
    .smp_ready        (smp_ready_all[0]),
    .ctl_run          (ctl_run_all[0]),
    .ctl_target       (ctl_target_all[0 +: 30]),
    .ctl_metric_shift (ctl_metric_shift_all[0 +: 2]),
    .ctl_rel_shift    (ctl_rel_shift_all[0 +: 2]),
    .det_valid        (det_valid_all[0]),
    .det_ready        (det_ready_all[0]),
    .det_track        (det_track_all[0 +: 3]),
    .det_block        (det_block_all[0 +: 32]),
    .det_window       (det_window_all[0 +: 2]),
    .det_lost         (det_lost_all[0]),
    .det_last         (det_last_all[0]),
    .det_bits         (det_bits_all[0 +: 16]),
    .det_rel          (det_rel_all[0 +: 48]),
    .sts_rx_rst       (sts_rx_rst[0]),
    .sts_drop         (sts_drop[0]),
    .sts_idle         (sts_idle[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 +: 10]),
    .scan_out         (scan_out[0 +: 10])
  );

  sova_chan u_chan1 (
    .core_clk         (core_clk),
    .core_rst         (rst_chan[1]),
    .rx_clk           (rx_clk_all[1]),
    .rx_rst_n         (rx_rst_n_all[1]),
    .smp_data         (smp_data_all[64 +: 64]),
    .smp_valid        (smp_valid_all[1]),
    .smp_sync         (smp_sync_all[1]),
    .smp_block        (smp_block_all[32 +: 32]),
    .smp_ready        (smp_ready_all[1]),
    .ctl_run          (ctl_run_all[1]),
    .ctl_target       (ctl_target_all[30 +: 30]),
    .ctl_metric_shift (ctl_metric_shift_all[2 +: 2]),
    .ctl_rel_shift    (ctl_rel_shift_all[2 +: 2]),
    .det_valid        (det_valid_all[1]),
    .det_ready        (det_ready_all[1]),
    .det_track        (det_track_all[3 +: 3]),
    .det_block        (det_block_all[32 +: 32]),
    .det_window       (det_window_all[2 +: 2]),
    .det_lost         (det_lost_all[1]),
    .det_last         (det_last_all[1]),
    .det_bits         (det_bits_all[16 +: 16]),
    .det_rel          (det_rel_all[48 +: 48]),
    .sts_rx_rst       (sts_rx_rst[1]),
    .sts_drop         (sts_drop[1]),
    .sts_idle         (sts_idle[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[10 +: 10]),
    .scan_out         (scan_out[10 +: 10])
  );

  sova_chan u_chan2 (
    .core_clk         (core_clk),
    .core_rst         (rst_chan[2]),
    .rx_clk           (rx_clk_all[2]),
    .rx_rst_n         (rx_rst_n_all[2]),
    .smp_data         (smp_data_all[128 +: 64]),
    .smp_valid        (smp_valid_all[2]),
    .smp_sync         (smp_sync_all[2]),
    .smp_block        (smp_block_all[64 +: 32]),
    .smp_ready        (smp_ready_all[2]),
    .ctl_run          (ctl_run_all[2]),
    .ctl_target       (ctl_target_all[60 +: 30]),
    .ctl_metric_shift (ctl_metric_shift_all[4 +: 2]),
    .ctl_rel_shift    (ctl_rel_shift_all[4 +: 2]),
    .det_valid        (det_valid_all[2]),
    .det_ready        (det_ready_all[2]),
    .det_track        (det_track_all[6 +: 3]),
    .det_block        (det_block_all[64 +: 32]),
    .det_window       (det_window_all[4 +: 2]),
    .det_lost         (det_lost_all[2]),
    .det_last         (det_last_all[2]),
    .det_bits         (det_bits_all[32 +: 16]),
    .det_rel          (det_rel_all[96 +: 48]),
    .sts_rx_rst       (sts_rx_rst[2]),
    .sts_drop         (sts_drop[2]),
    .sts_idle         (sts_idle[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[20 +: 10]),
    .scan_out         (scan_out[20 +: 10])
  );

  sova_chan u_chan3 (
    .core_clk         (core_clk),
    .core_rst         (rst_chan[3]),
    .rx_clk           (rx_clk_all[3]),
    .rx_rst_n         (rx_rst_n_all[3]),
    .smp_data         (smp_data_all[192 +: 64]),
    .smp_valid        (smp_valid_all[3]),
    .smp_sync         (smp_sync_all[3]),
    .smp_block        (smp_block_all[96 +: 32]),
    .smp_ready        (smp_ready_all[3]),
    .ctl_run          (ctl_run_all[3]),
    .ctl_target       (ctl_target_all[90 +: 30]),
    .ctl_metric_shift (ctl_metric_shift_all[6 +: 2]),
    .ctl_rel_shift    (ctl_rel_shift_all[6 +: 2]),
    .det_valid        (det_valid_all[3]),
    .det_ready        (det_ready_all[3]),
    .det_track        (det_track_all[9 +: 3]),
    .det_block        (det_block_all[96 +: 32]),
    .det_window       (det_window_all[6 +: 2]),
    .det_lost         (det_lost_all[3]),
    .det_last         (det_last_all[3]),
    .det_bits         (det_bits_all[48 +: 16]),
    .det_rel          (det_rel_all[144 +: 48]),
    .sts_rx_rst       (sts_rx_rst[3]),
    .sts_drop         (sts_drop[3]),
    .sts_idle         (sts_idle[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[30 +: 10]),
    .scan_out         (scan_out[30 +: 10])
  );

  assign scan_out[47:40] = 8'd0;

  // --------------------------------------------------------------------------
  // Block control
  // --------------------------------------------------------------------------

  wire [7:0] init_req;
  wire [7:0] init_addr;
  wire [7:0] init_gnt;
  wire       dec_start;
  wire [3:0] dec_slot;
  wire       dec_busy;
  wire       dec_done;
  wire       dec_error;
  wire       out_start;
  wire [3:0] out_slot;
  wire       out_lost;
  wire       out_error;
  wire       out_idle;
  wire       out_free;

  sova_blkctl u_blkctl (
    .clk         (core_clk),
    .rst         (rst_top[1]),
    .run_en      (reg_run),
    .track_en    (reg_track_en),
    .rx_reset    (sts_rx_rst),
    .chan_idle   (sts_idle),
    .rx_idle     (rx_idle),
    .claim_req   (claim_req),
    .claim_block (claim_block),
    .claim_ack   (claim_ack),
    .claim_take  (claim_take),
    .claim_slot  (claim_slot),
    .claim_done  (claim_done),
    .init_req    (init_req),
    .init_addr   (init_addr),
    .init_gnt    (init_gnt),
    .dec_start   (dec_start),
    .dec_slot    (dec_slot),
    .dec_done    (dec_done),
    .dec_error   (dec_error),
    .out_start   (out_start),
    .out_slot    (out_slot),
    .out_lost    (out_lost),
    .out_error   (out_error),
    .out_idle    (out_idle),
    .out_free    (out_free),
    .ctl_run     (ctl_run_next),
    .closing     (closing),
    .active      (active),
    .excuse_set  (excuse_set),
    .lost_pulse  (block_lost)
  );

  // --------------------------------------------------------------------------
  // Erasure decoder
  // --------------------------------------------------------------------------

  wire [7:0]    ecc_req;
  wire [7:0]    ecc_we;
  wire [63:0]   ecc_addr;
  wire [1023:0] ecc_wdata;
  wire [7:0]    ecc_gnt;

  sova_ecc u_ecc (
    .clk       (core_clk),
    .rst       (rst_top[2]),
    .start     (dec_start),
    .slot      (dec_slot),
    .busy      (dec_busy),
    .done      (dec_done),
    .error     (dec_error),
    .mem_req   (ecc_req),
    .mem_we    (ecc_we),
    .mem_addr  (ecc_addr),
    .mem_wdata (ecc_wdata),
    .mem_gnt   (ecc_gnt),
    .mem_rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Interleave buffer
  // --------------------------------------------------------------------------

  wire [7:0] out_req;
  wire [7:0] out_addr;
  wire [7:0] out_gnt;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_bank
      sova_ilv_bank u_bank (
        .clk       (core_clk),
        .rst       (rst_top[3]),
        .rx_req    (rx_mem_req[m]),
        .rx_we     (rx_mem_we[m / 2]),
        .rx_addr   (rx_mem_addr[8 * (m / 2) +: 8]),
        .rx_wdata  (rx_mem_wdata[128 * (m / 2) +: 128]),
        .rx_gnt    (rx_mem_gnt[m]),
        .dec_req   (ecc_req[m]),
        .dec_we    (ecc_we[m]),
        .dec_addr  (ecc_addr[8*m +: 8]),
        .dec_wdata (ecc_wdata[128*m +: 128]),
        .dec_gnt   (ecc_gnt[m]),
        .init_req  (init_req[m]),
        .init_addr (init_addr),
        .init_gnt  (init_gnt[m]),
        .out_req   (out_req[m]),
        .out_addr  (out_addr),
        .out_gnt   (out_gnt[m]),
        .rdata     (ram_rdata[128*m +: 128])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  wire         bm_valid_q;

  sova_out u_out (
    .clk         (core_clk),
    .rst         (rst_top[3]),
    .scan_en     (scan_en),
    .start       (out_start),
    .slot        (out_slot),
    .lost        (out_lost),
    .error       (out_error),
    .idle        (out_idle),
    .free        (out_free),
    .mem_req     (out_req),
    .mem_addr    (out_addr),
    .mem_gnt     (out_gnt),
    .mem_rdata   (ram_rdata),
    .bm_ready    (bm_ready),
    .bm_data     (bm_data),
    .bm_valid    (bm_valid_q),
    .bm_last     (bm_last),
    .bm_error    (bm_error),
    .block_out   (block_out),
    .block_error (block_error)
  );

  // bm_valid falls as soon as core_rst_n is asserted, ahead of the tree.
  assign bm_valid = bm_valid_q & core_rst_n_sync;

endmodule

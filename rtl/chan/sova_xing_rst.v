// ============================================================================
// sova_xing_rst.v  Crossing reset handshake and sample ready
// ============================================================================

module sova_xing_rst (
  input  rx_clk,
  input  rx_rst_n,
  input  core_clk,
  input  core_rst,
  input  test_mode,
  input  core_busy,
  output rx_hold,
  output smp_ready,
  output core_hold,
  output core_wait
);

  // ==========================================================================
  // rx side
  // ==========================================================================

  wire rx_own_rst_n;
  wire core_seen_rst_n;
  wire core_ack_rx;
  wire rx_ack_core;
  wire rx_req_core;
  reg  rx_req_echo;
  reg  core_req;
  reg  rx_req;
  reg  rx_ack;
  reg  ready;

  sova_rst_sync u_rx_rst_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_own_rst_n)
  );

  // Each core source gets its own synchronizer, so no gate combines two
  // flops in front of an asynchronous reset. core_rst clears smp_ready at
  // once and core_req holds the rx half until the core has seen the
  // acknowledge. Test mode leaves the rx half to the rx reset port alone.
  wire core_rst_seen_n;
  wire core_req_seen_n;

  sova_rst_sync u_core_rst_sync (
    .clk       (rx_clk),
    .rst_n_in  (test_mode | ~core_rst),
    .test_mode (test_mode),
    .rst_n_out (core_rst_seen_n)
  );

  sova_rst_sync u_core_req_sync (
    .clk       (rx_clk),
    .rst_n_in  (test_mode | ~core_req),
    .test_mode (test_mode),
    .rst_n_out (core_req_seen_n)
  );

  assign core_seen_rst_n = core_rst_seen_n & core_req_seen_n;

  wire rx_rst = ~rx_own_rst_n | ~core_seen_rst_n;

  // own reset request, held until the core side echoes it
  always @(posedge rx_clk) begin
    if (~rx_own_rst_n) begin
      rx_req <= 1'b1;
    end else if (core_ack_rx) begin
      rx_req <= 1'b0;
    end
  end

  // acknowledge of the core request, raised only after an rx edge in reset
  always @(posedge rx_clk) begin
    rx_ack <= ~core_seen_rst_n;
  end

  sova_sync2 u_core_ack_sync (
    .clk (rx_clk),
    .d   (rx_req_echo),
    .q   (core_ack_rx)
  );

  assign rx_hold = rx_rst | rx_req | core_ack_rx;

  // sample ready, cleared by either reset without waiting for an rx edge
  wire ready_clear_n = rx_rst_n & core_seen_rst_n;

  always @(posedge rx_clk or negedge ready_clear_n) begin
    if (~ready_clear_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~rx_hold;
    end
  end

  assign smp_ready = ready;

  // ==========================================================================
  // core side
  // ==========================================================================

  sova_sync2 u_rx_req_sync (
    .clk (core_clk),
    .d   (rx_req),
    .q   (rx_req_core)
  );

  sova_sync2 u_rx_ack_sync (
    .clk (core_clk),
    .d   (rx_ack),
    .q   (rx_ack_core)
  );

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_req <= 1'b1;
    end else if (rx_ack_core) begin
      core_req <= 1'b0;
    end
  end

  // The rx request is echoed only once the unit offered to the scheduler has
  // been returned, so the rx half cannot write the ring while it is read.
  always @(posedge core_clk) begin
    rx_req_echo <= rx_req_core & (rx_req_echo | ~core_busy);
  end

  assign core_wait = core_req | rx_ack_core | rx_req_core;
  assign core_hold = core_rst | core_wait;

endmodule

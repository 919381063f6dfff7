// ============================================================================
// tb_xing_bench.svh  Clocks, crossing and checks of the crossing benches
// ============================================================================

  localparam UNIT = (ENGINES >= 4) ? 128 : 64;

  // ==========================================================================
  // clocks
  // ==========================================================================

  // Periods are even and the rx phase is odd, so rx and core edges never
  // coincide. rx_stretch lengthens one low phase of rx_clk, so that the next
  // rx edge lands on the wanted point of the core period.
  integer rx_period   = RX_PERIOD;
  integer core_period = 952;
  integer rx_phase    = 1237;
  integer rx_stretch  = 0;

  reg  rx_clk    = 1'b0;
  reg  core_clk  = 1'b0;
  time core_edge = 0;

  // The plusargs are read in an initial block with no delay, because the
  // simulator runs such blocks before it starts the clock processes, and the
  // first half period of core_clk is taken at time 0.
  initial begin
    if ($value$plusargs("rx_period=%d", rx_period)) begin
    end
    if ($value$plusargs("core_period=%d", core_period)) begin
    end
    if ($value$plusargs("rx_phase=%d", rx_phase) && (rx_phase % 2 == 0)) begin
      $fatal(1, "rx_phase %0d must be odd", rx_phase);
    end
  end

  initial begin
    #(rx_phase);
    forever begin
      #(rx_period / 2);
      if (!rx_clk && (rx_stretch > 0)) begin
        #(rx_stretch);
        rx_stretch = 0;
      end
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    forever begin
      #(core_period / 2) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edge = $time;
  end

  task automatic rx_cycles(input integer count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // device under test
  // ==========================================================================

  reg         rx_rst_n        = 1'b0;
  reg         core_rst        = 1'b1;
  reg         test_mode       = 1'b0;
  reg         scan_en         = 1'b0;
  reg         run             = 1'b0;
  reg  [63:0] smp_data        = 64'd0;
  reg         smp_valid       = 1'b0;
  reg         smp_sync        = 1'b0;
  reg  [31:0] smp_block       = 32'd0;
  wire        smp_ready;
  wire        unit_valid;
  wire [31:0] unit_block;
  wire [2:0]  unit_slot;
  wire        unit_first;
  reg         rd_en           = 1'b0;
  reg  [6:0]  rd_word         = 7'd0;
  wire [63:0] rd_data;
  reg         unit_done       = 1'b0;
  wire        rx_in_reset;
  wire        rx_reset_status;
  wire        rx_running;
  wire        rx_clock_idle;
  wire        drop_pulse;

  sova_xing #(
    .ENGINES (ENGINES)
  ) dut (.*);

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  task automatic report_result();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // power-up reset of both sides
  task automatic power_up();
    rx_cycles(3);
    rx_rst_n = 1'b1;
    core_cycles(5);
    core_rst <= 1'b0;
  endtask

  // ==========================================================================
  // late first stage of the rx_req synchronizer
  // ==========================================================================

  // Once force_rx_req_stage is called, the first stage of u_rx_req_sync
  // holds rx_req_copy as sampled at the last core edge. The second stage is
  // compared with a copy, because a read of a forced variable from the bench
  // does not show the forced value in Verilator.
  reg rx_req_forced = 1'b0;
  reg rx_req_copy   = 1'b0;
  reg rx_req_first  = 1'b0;
  reg rx_req_second = 1'b0;

  task automatic force_rx_req_stage();
    rx_req_forced = 1'b1;
    force dut.u_rst.u_rx_req_sync.meta = rx_req_first;
  endtask

  always @(posedge core_clk) begin
    if (rx_req_forced && (dut.u_rst.rx_req_core !== rx_req_second)) begin
      fail("u_rx_req_sync does not follow the late rx_req");
    end
    rx_req_first  <= rx_req_copy;
    rx_req_second <= rx_req_first;
  end

  // ==========================================================================
  // read port
  // ==========================================================================

  // Each word is taken from rd_data one core edge after its rd_en is seen.
  integer    word_issue   = 0;
  integer    word_seen    = 0;
  reg        read_pending = 1'b0;
  reg [6:0]  read_word    = 7'd0;
  reg [63:0] words [0:UNIT-1];

  task automatic read_port();
    if (read_pending) begin
      words[read_word] = rd_data;
      word_seen = word_seen + 1;
    end
    read_pending = rd_en;
    read_word    = rd_word;
    rd_en     <= 1'b0;
    unit_done <= 1'b0;

    if (!core_rst && $isunknown({unit_valid, rx_in_reset, rx_running, drop_pulse})) begin
      fail("unknown core control output after reset");
    end
  endtask

  task automatic read_start();
    word_issue = 0;
    word_seen  = 0;
  endtask

  task automatic read_issue();
    if (word_issue < UNIT) begin
      rd_en      <= 1'b1;
      rd_word    <= word_issue[6:0];
      word_issue = word_issue + 1;
    end
  endtask

  // ==========================================================================
  // rise of smp_ready
  // ==========================================================================

  // Once every reset is released and a unit read at the reset is returned,
  // smp_ready must rise within 12 rx cycles and 10 core cycles.
  time ready_from  = 0;
  time ready_worst = 0;
  time ready_bound = 0;
  reg  ready_late  = 1'b0;

  always @(posedge rx_rst_n) begin
    ready_from = $time;
  end

  always @(negedge core_rst) begin
    ready_from = $time;
  end

  always @(posedge core_clk) begin
    if (unit_valid && unit_done && !smp_ready) begin
      ready_from = $time;
    end
  end

  always @(posedge smp_ready) begin
    ready_bound = 12 * rx_period + 10 * core_period;
    if ($time - ready_from > ready_worst) begin
      ready_worst = $time - ready_from;
    end
    if ($time - ready_from > ready_bound) begin
      fail($sformatf("smp_ready rose %0d ps after the last release or return, bound %0d ps", $time - ready_from, ready_bound));
    end
    ready_late = 1'b0;
  end

  always @(posedge rx_clk) begin
    ready_bound = 12 * rx_period + 10 * core_period;
    if (!smp_ready && rx_rst_n && !core_rst && !unit_valid && !ready_late && ($time - ready_from > ready_bound)) begin
      fail($sformatf("smp_ready still 0 %0d ps after the last release or return", $time - ready_from));
      ready_late = 1'b1;
    end
  end

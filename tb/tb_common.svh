// ============================================================================
// tb_common.svh  Check accounting, core clock and common plusargs
// ============================================================================

  // ==========================================================================
  // Check accounting
  // ==========================================================================

  int           checks   = 0;
  int           failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic abort_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // a run passes only with checks made and traffic seen
  task automatic close_run(bit traffic);
    if (failures == 0 && checks > 0 && traffic)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Core clock
  // ==========================================================================

  real          core_period_ns;
  bit           clocks_go = 1'b0;

  initial begin : core_clock
    wait (clocks_go);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Common plusargs
  // ==========================================================================

  string        case_name;
  int           opt_seed;
  int           opt_ready_pct = 0;

  // Plusargs consume no random numbers, so the seed may be set before the
  // bench reads its own.
  function automatic void read_common_options();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "clean";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.952;
    if (!$value$plusargs("seed=%d", opt_seed))
      opt_seed = 1;
    if (!$value$plusargs("ready_pct=%d", opt_ready_pct))
      opt_ready_pct = 0;
    void'($urandom(opt_seed));
  endfunction

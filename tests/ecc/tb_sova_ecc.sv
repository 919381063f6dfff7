// ============================================================================
// tb_sova_ecc.sv  Erasure decoder testbench against the reference model
// ============================================================================

`timescale 1ns / 1ps

module tb_sova_ecc;

  localparam SLOT_WORDS = 18;
  localparam CASE_WORDS = 1 + 2 * 8 * SLOT_WORDS;
  localparam MAX_CASES  = 200;
  localparam TIMEOUT    = 20000;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg start = 1'b0;
  reg [3:0] slot = 4'd0;

  wire          busy;
  wire          done;
  wire          error;
  wire [7:0]    mem_req;
  wire [7:0]    mem_we;
  wire [63:0]   mem_addr;
  wire [1023:0] mem_wdata;
  reg  [7:0]    mem_gnt;
  reg  [1023:0] mem_rdata;

  always #0.476 clk = ~clk;

  sova_ecc dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .slot      (slot),
    .busy      (busy),
    .done      (done),
    .error     (error),
    .mem_req   (mem_req),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_gnt   (mem_gnt),
    .mem_rdata (mem_rdata)
  );

  // ==========================================================================
  // Buffer of eight macros and grant generator
  // ==========================================================================

  reg [127:0] buffer [0:7][0:255];
  reg [127:0] shadow [0:7][0:255];
  integer     delay_percent = 0;
  integer     burst_percent = 0;
  integer     burst [0:7];
  reg [7:0]   burst_reads = 8'd0;
  integer     protocol_errors = 0;
  reg [7:0]   held_req;
  reg [63:0]  held_addr;
  reg [7:0]   held_we;

  // Grants are refused at random while delays are on, and in bursts of 12
  // cycles a macro while bursts are on, for writes alone in every other burst.
  // A refused request must stay up with the same address and direction until
  // it is granted.
  always @* begin
    integer m;
    for (m = 0; m < 8; m = m + 1)
      mem_gnt[m] = mem_req[m] && (burst[m] == 0 || (burst_reads[m] && !mem_we[m]))
                   && ($urandom_range(99) >= delay_percent);
  end

  always @(posedge clk) begin
    integer m;
    for (m = 0; m < 8; m = m + 1)
      if (burst[m] != 0)
        burst[m] <= burst[m] - 1;
      else if ($urandom_range(99) < burst_percent) begin
        burst[m] <= 12;
        burst_reads[m] <= $urandom_range(1);
      end
  end

  always @(posedge clk) begin
    integer m;
    for (m = 0; m < 8; m = m + 1) begin
      if (held_req[m] && (!mem_req[m] || mem_addr[8*m +: 8] != held_addr[8*m +: 8]
                          || mem_we[m] != held_we[m]))
        protocol_errors = protocol_errors + 1;
      if (mem_req[m] && mem_gnt[m] && mem_we[m])
        buffer[m][mem_addr[8*m +: 8]] <= mem_wdata[128*m +: 128];
      if (mem_req[m] && mem_gnt[m] && !mem_we[m])
        mem_rdata[128*m +: 128] <= buffer[m][mem_addr[8*m +: 8]];
      else
        mem_rdata[128*m +: 128] <= {$urandom, $urandom, $urandom, $urandom};
    end
    held_req  <= mem_req & ~mem_gnt;
    held_addr <= mem_addr;
    held_we   <= mem_we;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  reg [127:0] cases [0:MAX_CASES*CASE_WORDS];
  integer     case_count;
  integer     passed = 0;
  integer     failed = 0;
  integer     worst_cycles = 0;
  integer     worst_delayed = 0;
  integer     worst_burst = 0;
  integer     fail_data = 0;
  integer     fail_flags = 0;
  integer     fail_error = 0;
  integer     fail_other = 0;
  integer     fail_protocol = 0;

  task automatic check(input bit ok, input string what, input integer index,
                       inout integer tally);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      tally = tally + 1;
      $display("FAIL case %0d: %s", index, what);
    end
  endtask

  task automatic run_case(input integer index, input integer delays, input integer bursts);
    integer base;
    integer m;
    integer a;
    integer w;
    integer cycles;
    integer bad_data;
    integer bad_flags;
    integer bad_other;
    integer busy_gaps;
    reg [127:0] header;
    reg expect_error;

    base = 1 + index * CASE_WORDS;
    header = cases[base];
    slot = header[3:0];
    expect_error = header[8];

    // background in every slot, then the block in its own slot
    for (m = 0; m < 8; m = m + 1)
      for (a = 0; a < 256; a = a + 1) begin
        buffer[m][a] = {$urandom, $urandom, $urandom, $urandom};
        shadow[m][a] = buffer[m][a];
      end
    for (m = 0; m < 8; m = m + 1)
      for (w = 0; w < SLOT_WORDS; w = w + 1) begin
        buffer[m][18 * slot + w] = cases[base + 1 + m * SLOT_WORDS + w];
        shadow[m][18 * slot + w] = cases[base + 1 + 8 * SLOT_WORDS + m * SLOT_WORDS + w];
      end

    delay_percent = delays;
    burst_percent = bursts;
    protocol_errors = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    busy_gaps = 0;
    while (!done && cycles < TIMEOUT) begin
      if (!busy)
        busy_gaps = busy_gaps + 1;
      @(negedge clk);
      cycles = cycles + 1;
    end

    check(done, "done within the time-out", index, fail_other);
    check(error === expect_error, $sformatf("error %b, model %b", error, expect_error),
          index, fail_error);
    check(busy_gaps == 0 && busy, "busy from start to done", index, fail_other);
    @(negedge clk);
    check(!busy && !done, "busy and done fall after done", index, fail_other);

    bad_data = 0;
    bad_flags = 0;
    bad_other = 0;
    for (m = 0; m < 8; m = m + 1)
      for (a = 0; a < 256; a = a + 1)
        if (buffer[m][a] !== shadow[m][a]) begin
          if (a < 18 * slot || a >= 18 * slot + SLOT_WORDS)
            bad_other = bad_other + 1;
          else if (a - 18 * slot >= 16)
            bad_flags = bad_flags + 1;
          else
            bad_data = bad_data + 1;
        end
    check(bad_data == 0, $sformatf("%0d data words differ", bad_data), index, fail_data);
    check(bad_flags == 0, $sformatf("%0d flag words differ", bad_flags), index, fail_flags);
    check(bad_other == 0, $sformatf("%0d words of other slots changed", bad_other), index,
          fail_other);
    check(protocol_errors == 0, $sformatf("%0d requests dropped before their grant",
          protocol_errors), index, fail_protocol);

    if (delays == 0 && bursts == 0 && cycles > worst_cycles)
      worst_cycles = cycles;
    if (delays != 0 && cycles > worst_delayed)
      worst_delayed = cycles;
    if (bursts != 0 && cycles > worst_burst)
      worst_burst = cycles;
  endtask

  initial begin
    string path;
    integer index;
    if (!$value$plusargs("cases=%s", path))
      path = "build/ecc/cases.hex";
    $readmemh(path, cases);
    case_count = cases[0];
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("no cases in %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    held_req = 8'd0;
    for (index = 0; index < 8; index = index + 1)
      burst[index] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // every case with immediate grants, with a quarter refused, and with
    // refusal bursts
    for (index = 0; index < case_count; index = index + 1)
      run_case(index, 0, 0);
    for (index = 0; index < case_count; index = index + 1)
      run_case(index, 25, 0);
    for (index = 0; index < case_count; index = index + 1)
      run_case(index, 0, 3);

    $display("cases %0d, failures: data %0d, flags %0d, error %0d, other %0d, protocol %0d",
             case_count, fail_data, fail_flags, fail_error, fail_other, fail_protocol);
    $display("worst case cycles, start to done: %0d with immediate grants, %0d with delays, %0d with bursts",
             worst_cycles, worst_delayed, worst_burst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

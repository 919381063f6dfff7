// ============================================================================
// tb_lib.sv  Testbench for the macro models and library cells
// ============================================================================

`timescale 1ps/1ps

module tb_lib;

  reg clk = 1'b0;

  always #500 clk = ~clk;

  integer errors = 0;
  integer checks = 0;

  task automatic check(input bit ok, input string message);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("%0t ERROR %s", $time, message);
      end
    end
  endtask

  // ==========================================================================
  // register files against a reference array
  // ==========================================================================

  reg         rf_we    = 1'b0;
  reg  [6:0]  rf_waddr = 7'd0;
  reg  [63:0] rf_wdata = 64'd0;
  reg  [63:0] rf_wmask = 64'd0;
  reg         rf_re    = 1'b0;
  reg  [6:0]  rf_raddr = 7'd0;
  wire [63:0] rf128_rdata;
  wire [63:0] rf64_rdata;
  wire [63:0] macro_rdata;

  sova_rf128x64 u_rf128 (
    .wclk  (clk),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr),
    .rdata (rf128_rdata)
  );

  sova_rf64x64 u_rf64 (
    .wclk  (clk),
    .we    (rf_we),
    .waddr (rf_waddr[5:0]),
    .wdata (rf_wdata),
    .rclk  (clk),
    .re    (rf_re),
    .raddr (rf_raddr[5:0]),
    .rdata (rf64_rdata)
  );

  // the macro model alone, to check the write mask
  fakeregfile_128x64 u_masked (
    .rclk      (clk),
    .ren_in    (rf_re),
    .raddr_in  (rf_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (rf_we),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask)
  );

  reg [63:0] ref128 [0:127];
  reg [63:0] ref64 [0:63];
  reg [63:0] refmask [0:127];

  // ==========================================================================
  // single-port RAM
  // ==========================================================================

  reg          ram_ce    = 1'b0;
  reg          ram_we    = 1'b0;
  reg  [7:0]   ram_addr  = 8'd0;
  reg  [127:0] ram_wdata = 128'd0;
  wire [127:0] ram_rdata;
  reg  [127:0] ref256 [0:255];

  sova_ram256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // clock gate, synchronizer, reset synchronizer
  // ==========================================================================

  reg        gate_en   = 1'b0;
  reg        gate_test = 1'b0;
  wire       gclk;
  reg  [7:0] gate_d    = 8'd0;
  reg  [7:0] gated_q   = 8'd0;
  reg  [7:0] plain_q   = 8'd0;
  integer    gated_edges = 0;
  integer    plain_edges = 0;

  sova_clkgate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gated_q     <= gate_d;
    gated_edges = gated_edges + 1;
  end

  always @(posedge clk) begin
    if (gate_en || gate_test) begin
      plain_q     <= gate_d;
      plain_edges = plain_edges + 1;
    end
  end

  reg  sync_d = 1'b0;
  wire sync_q;

  sova_sync2 u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  reg  rst_in_n  = 1'b1;
  reg  rst_test  = 1'b0;
  wire rst_out_n;

  sova_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_in_n),
    .test_mode (rst_test),
    .rst_n_out (rst_out_n)
  );

  // ==========================================================================
  // sequence
  // ==========================================================================

  initial begin
    reg [63:0] expect128;
    reg [63:0] expect64;
    reg [63:0] expectmask;
    reg [127:0] expect256;
    reg        pending;
    reg [6:0]  pending_addr;

    // fill every word through the write port
    @(negedge clk);
    for (integer address = 0; address < 128; address = address + 1) begin
      rf_we    = 1'b1;
      rf_waddr = address[6:0];
      rf_wdata = {$urandom, $urandom};
      rf_wmask = {64{1'b1}};
      ref128[address] = rf_wdata;
      refmask[address] = rf_wdata;
      if (address >= 64) begin
        ref64[address - 64] = rf_wdata;
      end
      @(negedge clk);
    end
    rf_we = 1'b0;

    // random reads and masked writes, a read of the written word returns the old word
    pending = 1'b0;
    for (integer cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      if (pending) begin
        check(rf128_rdata === expect128, $sformatf("rf128 read %0d got %h expected %h", pending_addr, rf128_rdata, expect128));
        check(rf64_rdata === expect64, $sformatf("rf64 read %0d got %h expected %h", pending_addr, rf64_rdata, expect64));
        check(macro_rdata === expectmask, $sformatf("masked read %0d got %h expected %h", pending_addr, macro_rdata, expectmask));
      end
      rf_re    = $urandom_range(3) != 0;
      rf_raddr = $urandom;
      rf_we    = $urandom_range(1);
      rf_waddr = ($urandom_range(3) == 0) ? rf_raddr : $urandom;
      rf_wdata = {$urandom, $urandom};
      rf_wmask = {$urandom, $urandom};
      if (rf_re) begin
        expect128    = ref128[rf_raddr];
        expect64     = ref64[rf_raddr[5:0]];
        expectmask   = refmask[rf_raddr];
        pending      = 1'b1;
        pending_addr = rf_raddr;
      end else if (cycle > 0) begin
        // output holds while the read enable is low
        expect128  = rf128_rdata;
        expect64   = rf64_rdata;
        expectmask = macro_rdata;
      end
      if (rf_we) begin
        ref128[rf_waddr] = rf_wdata;
        ref64[rf_waddr[5:0]] = rf_wdata;
        refmask[rf_waddr] = (refmask[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
      end
      @(negedge clk);
    end
    rf_we = 1'b0;
    rf_re = 1'b0;

    // single-port RAM, a write cycle returns the old word
    for (integer address = 0; address < 256; address = address + 1) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = address[7:0];
      ram_wdata = {$urandom, $urandom, $urandom, $urandom};
      ref256[address] = ram_wdata;
      @(negedge clk);
    end
    pending = 1'b0;
    for (integer cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      if (pending) begin
        check(ram_rdata === expect256, $sformatf("ram read got %h expected %h", ram_rdata, expect256));
      end
      ram_ce    = $urandom_range(3) != 0;
      ram_we    = $urandom_range(1);
      ram_addr  = $urandom;
      ram_wdata = {$urandom, $urandom, $urandom, $urandom};
      if (ram_ce) begin
        expect256 = ref256[ram_addr];
        pending   = 1'b1;
        if (ram_we) begin
          ref256[ram_addr] = ram_wdata;
        end
      end else begin
        expect256 = ram_rdata;
      end
      @(negedge clk);
    end
    ram_ce = 1'b0;

    // Enable changes just after the rising edge, while the clock is high,
    // which a plain AND gate would pass as an extra edge.
    for (integer cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(posedge clk);
      #100;
      check(gated_q === plain_q, $sformatf("gated register %h plain %h", gated_q, plain_q));
      gate_en   = $urandom_range(1);
      gate_test = (cycle > 1500) ? $urandom_range(1) : 1'b0;
      gate_d    = $urandom;
    end
    @(negedge clk);
    check(gated_edges == plain_edges, $sformatf("gated clock %0d edges for %0d enabled cycles", gated_edges, plain_edges));
    check(gated_edges > 500, "gated clock hardly ran");

    // two-stage synchronizer latency
    @(negedge clk);
    sync_d = 1'b1;
    @(posedge clk);
    #1;
    check(sync_q === 1'b0, "sync2 passed a change after one edge");
    @(posedge clk);
    #1;
    check(sync_q === 1'b1, "sync2 did not pass a change after two edges");

    // reset synchronizer: asserts without a clock, releases after two edges
    @(negedge clk);
    #100;
    rst_in_n = 1'b0;
    #1;
    check(rst_out_n === 1'b0, "reset did not assert asynchronously");
    @(negedge clk);
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_out_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_out_n === 1'b1, "reset not released after two edges");
    rst_test = 1'b1;
    rst_in_n = 1'b0;
    #1;
    check(rst_out_n === 1'b0, "test mode bypass did not assert");
    rst_in_n = 1'b1;
    #1;
    check(rst_out_n === 1'b1, "test mode bypass did not release at once");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

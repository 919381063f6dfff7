// ============================================================================
// sova_top_inputs.svh  Sample, register and scan inputs at rest
// ============================================================================

  logic [63:0]  smp_data  [4] = '{default: 64'h0};
  logic [3:0]   smp_valid = 4'b0;
  logic [3:0]   smp_sync  = 4'b0;
  logic [31:0]  smp_block [4] = '{default: 32'h0};
  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [7:0]   cfg_addr  = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in   = 48'h0;

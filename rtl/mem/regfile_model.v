// ============================================================================
// regfile_model.v  Behavioural two-port register file, any size
// ============================================================================

// The read address is registered at rclk and the word appears after that
// edge. A read and a write of one address at one time return the old word,
// because the write lands through a nonblocking update.

module regfile_model #(
  parameter WORDS     = 128,
  parameter ADDR_BITS = 7,
  parameter WIDTH     = 64
) (
  input                      rclk,
  input                      ren_in,
  input      [ADDR_BITS-1:0] raddr_in,
  output reg [WIDTH-1:0]     rdata_out,
  input                      wclk,
  input                      wen_in,
  input      [ADDR_BITS-1:0] waddr_in,
  input      [WIDTH-1:0]     wdata_in,
  input      [WIDTH-1:0]     wmask_in
);

  reg [WIDTH-1:0] memory [0:WORDS-1];

  // write port, mask bit 1 writes
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, output holds while ren_in is 0
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule

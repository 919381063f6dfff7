// ============================================================================
// fakeram_256x128.v  Behavioural model of the 256x128 single-port RAM
// ============================================================================

// Every enabled cycle reads the addressed word, a write cycle included, so
// a write returns the old word on rd_out after the edge.

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule

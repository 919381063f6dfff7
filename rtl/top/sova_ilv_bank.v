// ============================================================================
// sova_ilv_bank.v  Interleave macro with its round-robin arbiter
// ============================================================================

module sova_ilv_bank (
  input          clk,
  input          rst,

  input          rx_req,
  input          rx_we,
  input  [7:0]   rx_addr,
  input  [127:0] rx_wdata,
  output         rx_gnt,

  input          dec_req,
  input          dec_we,
  input  [7:0]   dec_addr,
  input  [127:0] dec_wdata,
  output         dec_gnt,

  input          init_req,
  input  [7:0]   init_addr,
  output         init_gnt,

  input          out_req,
  input  [7:0]   out_addr,
  output         out_gnt,

  output [127:0] rdata
);

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // Requesters in order: receive, decoder, initialisation, output. The
  // decoder's request comes from deep logic, so the choice among requesters
  // uses its registered copy and the live request only gates the access.
  // The decoder also takes a macro that no one else has asked for at once.
  reg        dec_req_q;
  wire [3:0] request = {out_req, init_req, dec_req_q, rx_req};
  reg  [3:0] last;
  reg  [3:0] select;
  reg  [3:0] mask;
  integer    i;

  always @(*) begin
    mask = 4'd0;
    for (i = 0; i < 4; i = i + 1)
      if (last[i])
        mask = ~((4'd2 << i) - 4'd1);
    select = 4'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (request[i])
        select = 4'd1 << i;
    for (i = 3; i >= 0; i = i - 1)
      if (request[i] && mask[i])
        select = 4'd1 << i;
  end

  wire       dec_pick = select[1] || select == 4'd0;
  wire [3:0] port = {select[3], select[2], dec_pick, select[0]};
  wire [3:0] grant = {select[3], select[2], dec_pick && dec_req, select[0]};

  always @(posedge clk) begin
    if (rst) begin
      dec_req_q <= 1'b0;
      last <= 4'b1000;
    end else begin
      dec_req_q <= dec_req;
      if (|grant)
        last <= grant;
    end
  end

  assign rx_gnt   = grant[0];
  assign dec_gnt  = grant[1];
  assign init_gnt = grant[2];
  assign out_gnt  = grant[3];

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  wire         ram_ce = |grant;
  wire         ram_we = (grant[0] && rx_we) || (grant[1] && dec_we) || grant[2];
  wire [7:0]   ram_addr = ({8{port[0]}} & rx_addr) |
                          ({8{port[1]}} & dec_addr) |
                          ({8{port[2]}} & init_addr) |
                          ({8{port[3]}} & out_addr);
  wire [127:0] ram_wdata = ({128{port[0]}} & rx_wdata) |
                           ({128{port[1]}} & dec_wdata) |
                           {128{port[2]}};

  sova_ram256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

endmodule

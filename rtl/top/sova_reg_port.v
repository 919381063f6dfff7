// ============================================================================
// sova_reg_port.v  Register port handshake on reg_clk
// ============================================================================

module sova_reg_port (
  input             clk,
  input             rst,
  input             rst_n_async,

  input             cfg_req,
  input             cfg_we,
  input      [7:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output            cfg_ack,
  output     [31:0] cfg_rdata,

  output reg        req_level,
  output reg        hold_we,
  output reg [7:0]  hold_addr,
  output reg [31:0] hold_wdata,
  input             ack_sync,
  input      [31:0] core_rdata
);

  localparam ST_IDLE = 2'd0;
  localparam ST_WAIT = 2'd1;
  localparam ST_ACK  = 2'd2;
  localparam ST_DROP = 2'd3;

  reg [1:0]  state;
  reg [1:0]  settle;
  reg        ack_q;
  reg [31:0] rdata_q;

  // An acknowledge of an access abandoned by a reset can still be on its way
  // through the synchronizer, so a new request waits until the acknowledge
  // has been seen low for three cycles.
  always @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      settle <= 2'd3;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      req_level <= 1'b0;
      hold_we <= 1'b0;
      hold_addr <= 8'd0;
      hold_wdata <= 32'd0;
    end else begin
      if (ack_sync)
        settle <= 2'd3;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;

      case (state)
        ST_IDLE: begin
          if (cfg_req && !ack_sync && settle == 2'd0) begin
            hold_we <= cfg_we;
            hold_addr <= cfg_addr;
            hold_wdata <= cfg_wdata;
            req_level <= 1'b1;
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (ack_sync) begin
            ack_q <= 1'b1;
            rdata_q <= core_rdata;
            state <= ST_ACK;
          end
        end
        ST_ACK: begin
          if (!cfg_req) begin
            req_level <= 1'b0;
            state <= ST_DROP;
          end
        end
        default: begin
          if (!ack_sync) begin
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // The port clears at once when either reset is asserted.
  assign cfg_ack = ack_q && rst_n_async;
  assign cfg_rdata = rdata_q & {32{rst_n_async}};

endmodule

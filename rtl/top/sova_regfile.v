// ============================================================================
// sova_regfile.v  Register file and counters on core_clk
// ============================================================================

module sova_regfile (
  input             clk,
  input             rst,

  input             req_sync,
  input             hold_we,
  input      [7:0]  hold_addr,
  input      [31:0] hold_wdata,
  output reg        ack,
  output reg [31:0] rdata,

  input             closing,
  input             active,
  input      [3:0]  excuse_set,
  input             block_out,
  input             block_error,
  input             block_lost,
  input      [3:0]  drop,

  output reg        run,
  output reg [31:0] track_en,
  output reg [29:0] target,
  output reg [1:0]  metric_shift,
  output reg [1:0]  rel_shift,
  output reg [2:0]  erase_thresh
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam ADDR_CTRL          = 8'h00;
  localparam ADDR_TRACK_EN      = 8'h01;
  localparam ADDR_TARGET        = 8'h02;
  localparam ADDR_METRIC_SHIFT  = 8'h03;
  localparam ADDR_REL_SHIFT     = 8'h04;
  localparam ADDR_ERASE_THRESH  = 8'h05;
  localparam ADDR_STATUS        = 8'h06;
  localparam ADDR_BLOCKS_OUT    = 8'h07;
  localparam ADDR_BLOCKS_ERROR  = 8'h08;
  localparam ADDR_BLOCKS_LOST   = 8'h09;
  localparam ADDR_SLOTS_DROPPED = 8'h0A;

  reg [3:0]  excused;
  reg [31:0] blocks_out;
  reg [31:0] blocks_error;
  reg [31:0] blocks_lost;
  reg [31:0] slots_dropped;
  reg [3:0]  drop_q;
  reg [2:0]  drop_sum;

  wire       access = req_sync && !ack;
  wire       write = access && hold_we;
  wire       clear_excused = write && hold_addr == ADDR_STATUS;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    case (hold_addr)
      ADDR_CTRL:          read_value = {31'd0, run};
      ADDR_TRACK_EN:      read_value = track_en;
      ADDR_TARGET:        read_value = {2'd0, target};
      ADDR_METRIC_SHIFT:  read_value = {30'd0, metric_shift};
      ADDR_REL_SHIFT:     read_value = {30'd0, rel_shift};
      ADDR_ERASE_THRESH:  read_value = {29'd0, erase_thresh};
      ADDR_STATUS:        read_value = {22'd0, active, closing, 4'd0, excused};
      ADDR_BLOCKS_OUT:    read_value = blocks_out;
      ADDR_BLOCKS_ERROR:  read_value = blocks_error;
      ADDR_BLOCKS_LOST:   read_value = blocks_lost;
      ADDR_SLOTS_DROPPED: read_value = slots_dropped;
      default:            read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake and writes
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      rdata <= 32'd0;
      run <= 1'b0;
      track_en <= 32'hFFFFFFFF;
      target <= 30'h38C00408;
      metric_shift <= 2'd1;
      rel_shift <= 2'd2;
      erase_thresh <= 3'd2;
    end else begin
      if (access) begin
        ack <= 1'b1;
        rdata <= hold_we ? 32'd0 : read_value;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end

      if (write) begin
        case (hold_addr)
          ADDR_CTRL:         run <= hold_wdata[0];
          ADDR_TRACK_EN:     track_en <= hold_wdata;
          ADDR_TARGET:       target <= hold_wdata[29:0];
          ADDR_METRIC_SHIFT: metric_shift <= hold_wdata[1:0];
          ADDR_REL_SHIFT:    rel_shift <= hold_wdata[1:0];
          ADDR_ERASE_THRESH: erase_thresh <= hold_wdata[2:0];
          default:           ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      excused <= 4'd0;
      blocks_out <= 32'd0;
      blocks_error <= 32'd0;
      blocks_lost <= 32'd0;
      slots_dropped <= 32'd0;
      drop_q <= 4'd0;
      drop_sum <= 3'd0;
    end else begin
      if (clear_excused)
        excused <= (excused & ~hold_wdata[3:0]) | excuse_set;
      else
        excused <= excused | excuse_set;

      if (block_out)
        blocks_out <= blocks_out + 32'd1;
      if (block_error)
        blocks_error <= blocks_error + 32'd1;
      if (block_lost)
        blocks_lost <= blocks_lost + 32'd1;

      drop_q <= drop;
      drop_sum <= {2'd0, drop_q[0]} + {2'd0, drop_q[1]} + {2'd0, drop_q[2]} + {2'd0, drop_q[3]};
      slots_dropped <= slots_dropped + {29'd0, drop_sum};
    end
  end

endmodule

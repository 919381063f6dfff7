// ============================================================================
// tb_ecc.sv  Stand-in decoder that checks the flag words
// ============================================================================

module sova_ecc (
  input              clk,
  input              rst,
  input              start,
  input      [3:0]   slot,
  output             busy,
  output reg         done,
  output reg         error,
  output reg [7:0]   mem_req,
  output     [7:0]   mem_we,
  output reg [63:0]  mem_addr,
  output     [1023:0] mem_wdata,
  input      [7:0]   mem_gnt,
  input      [1023:0] mem_rdata
);

  localparam MAX_WORDS = 16 * 64;

  reg [127:0] expect_flags [0:MAX_WORDS-1];
  integer     blocks;
  integer     flag_errors;
  integer     decoded;
  reg         running;
  reg [1:0]   phase;
  reg [7:0]   captured;
  reg [7:0]   waiting;
  reg [127:0] flag_word [0:15];
  reg [7:0]   base;
  integer     m;

  assign busy = running;
  assign mem_we = 8'd0;
  assign mem_wdata = 1024'd0;

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    $readmemh({folder, "/flags.hex"}, expect_flags);
    flag_errors = 0;
    decoded = 0;
  end

  always @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      decoded = 0;
      running <= 1'b0;
      mem_req <= 8'd0;
      waiting <= 8'd0;
      phase <= 2'd0;
    end else if (start && !running) begin
      running <= 1'b1;
      phase <= 2'd0;
      base = {slot, 4'd0} + {3'd0, slot, 1'b0};
      for (m = 0; m < 8; m = m + 1)
        mem_addr[8*m +: 8] <= base + 8'd16;
      mem_req <= 8'hFF;
      waiting <= 8'd0;
      captured <= 8'd0;
    end else if (running) begin
      for (m = 0; m < 8; m = m + 1) begin
        if (mem_req[m] && mem_gnt[m]) begin
          mem_req[m] <= 1'b0;
          waiting[m] <= 1'b1;
        end
        if (waiting[m]) begin
          waiting[m] <= 1'b0;
          captured[m] <= 1'b1;
          flag_word[2 * m + phase] <= mem_rdata[128*m +: 128];
        end
      end
      if (captured == 8'hFF) begin
        if (phase == 2'd0) begin
          phase <= 2'd1;
          captured <= 8'd0;
          for (m = 0; m < 8; m = m + 1)
            mem_addr[8*m +: 8] <= mem_addr[8*m +: 8] + 8'd1;
          mem_req <= 8'hFF;
        end else begin
          running <= 1'b0;
          done <= 1'b1;
          error <= 1'b0;
          for (m = 0; m < 16; m = m + 1) begin
            if (|flag_word[m])
              error <= 1'b1;
            if (flag_word[m] !== expect_flags[16 * decoded + m]) begin
              flag_errors = flag_errors + 1;
              $display("flag word %0d of decode %0d: %h, expected %h", m, decoded,
                       flag_word[m], expect_flags[16 * decoded + m]);
            end
          end
          decoded = decoded + 1;
        end
      end
    end
  end

endmodule

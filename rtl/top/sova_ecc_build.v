// ============================================================================
// sova_ecc_build.v  Column erasure locator and evaluator
// ============================================================================

module sova_ecc_build (
  input              clk,
  input              rst,

  // syndromes and erased rows of one column
  input              load,
  input      [63:0]  syndromes,
  input      [63:0]  erased,
  input      [4:0]   track_in,
  output             busy,

  // hand-over to the evaluation
  output             result_valid,
  input              result_take,
  output     [31:0]  lambda_odd,
  output     [63:0]  omega,
  output     [47:0]  rows,
  output     [3:0]   count,
  output     [4:0]   track
);

  reg        loaded;
  reg [63:0] pending;
  reg [4:0]  track_q;
  reg [3:0]  issued;
  reg        overflow;
  reg [7:0]  lambda [1:7];
  reg [7:0]  omega_q [0:7];
  reg [5:0]  row_list [0:7];

  // ==========================================================================
  // Lowest erased row
  // ==========================================================================

  // prefix OR in six levels, below[i] is set when a lower bit is set
  wire [63:0] prefix [0:6];

  assign prefix[0] = {pending[62:0], 1'b0};

  genvar level;
  genvar bit_index;

  generate
    for (level = 0; level < 6; level = level + 1) begin : g_prefix
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= (1 << level)) begin : g_or
          assign prefix[level+1][bit_index] = prefix[level][bit_index]
                                            | prefix[level][bit_index - (1 << level)];
        end else begin : g_copy
          assign prefix[level+1][bit_index] = prefix[level][bit_index];
        end
      end
    end
  endgenerate

  wire [63:0] below = prefix[6];
  wire [63:0] lowest = pending & ~below;
  wire        found = |pending;
  reg  [5:0]  row;

  integer b;

  always @* begin
    row = 6'd0;
    for (b = 0; b < 64; b = b + 1)
      row = row | (lowest[b] ? b[5:0] : 6'd0);
  end

  reg        row_valid;
  reg [5:0]  row_q;
  reg        x_valid;
  reg [7:0]  x_value;
  wire [7:0] locator;

  sova_gf_pow #(.LAST(63), .POWER(1)) u_locator (
    .position (row_q),
    .value    (locator)
  );

  wire scan = loaded && found && !overflow;
  wire done_scan = !row_valid && !x_valid && (!found || overflow);
  wire good = !overflow && issued != 4'd0;

  // scan, locator and update are one stage each
  always @(posedge clk) begin
    if (rst) begin
      loaded    <= 1'b0;
      row_valid <= 1'b0;
      x_valid   <= 1'b0;
      overflow  <= 1'b0;
      issued    <= 4'd0;
    end else if (load) begin
      loaded    <= 1'b1;
      pending   <= erased;
      track_q   <= track_in;
      issued    <= 4'd0;
      overflow  <= 1'b0;
      row_valid <= 1'b0;
      x_valid   <= 1'b0;
    end else if (result_take || (loaded && done_scan && !good)) begin
      loaded <= 1'b0;
    end else begin
      row_valid <= scan && issued != 4'd8;
      x_valid   <= row_valid;
      if (scan && issued == 4'd8) begin
        overflow <= 1'b1;
      end else if (scan) begin
        pending <= pending & below;
        row_list[issued[2:0]] <= row;
        issued <= issued + 4'd1;
      end
    end
    row_q   <= row;
    x_value <= locator;
  end

  // ==========================================================================
  // Lambda(x) and Omega(x) times (1 + X x)
  // ==========================================================================

  // Lambda_0 stays 1 and Lambda_8 is never needed, because the derivative
  // keeps only the odd coefficients. Omega is cut at x^8.
  wire [7:0] lambda_step [1:7];
  wire [7:0] omega_step  [1:7];

  genvar i;

  generate
    for (i = 2; i < 8; i = i + 1) begin : g_lambda
      sova_gf_mul u_lambda (
        .a       (lambda[i-1]),
        .b       (x_value),
        .product (lambda_step[i])
      );
    end
    for (i = 1; i < 8; i = i + 1) begin : g_omega
      sova_gf_mul u_omega (
        .a       (omega_q[i-1]),
        .b       (x_value),
        .product (omega_step[i])
      );
    end
  endgenerate

  assign lambda_step[1] = x_value;

  integer k;

  always @(posedge clk) begin
    if (load) begin
      for (k = 1; k < 8; k = k + 1)
        lambda[k] <= 8'h00;
      for (k = 0; k < 8; k = k + 1)
        omega_q[k] <= syndromes[8*k +: 8];
    end else if (x_valid) begin
      for (k = 1; k < 8; k = k + 1) begin
        lambda[k]  <= lambda[k] ^ lambda_step[k];
        omega_q[k] <= omega_q[k] ^ omega_step[k];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign busy = loaded;
  assign result_valid = loaded && done_scan && good;
  assign lambda_odd = {lambda[7], lambda[5], lambda[3], lambda[1]};
  assign count = issued;
  assign track = track_q;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_out
      assign omega[8*i+7:8*i] = omega_q[i];
      assign rows[6*i+5:6*i] = row_list[i];
    end
  endgenerate

endmodule

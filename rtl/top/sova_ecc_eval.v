// ============================================================================
// sova_ecc_eval.v  Forney values of the column erasures
// ============================================================================

module sova_ecc_eval (
  input              clk,
  input              rst,
  input              enable,

  // one column from the locator build
  input              load,
  input      [31:0]  lambda_odd,
  input      [63:0]  omega,
  input      [47:0]  rows,
  input      [3:0]   count,
  input      [4:0]   track_in,
  output             ready,
  output             idle,

  // erasure values in row order
  output reg         out_valid,
  output reg [4:0]   out_track,
  output reg [5:0]   out_row,
  output reg [7:0]   out_value,
  output reg         out_last
);

  reg [7:0] lambda [0:3];
  reg [7:0] omega_q [0:7];
  reg [5:0] row_list [0:7];
  reg [3:0] total;
  reg [3:0] next;
  reg [4:0] track_q;

  integer k;

  wire issue = enable && next != total;

  // the row list shifts down as erasures issue, so the next one is entry 0
  always @(posedge clk) begin
    if (rst) begin
      total <= 4'd0;
    end else if (load) begin
      for (k = 0; k < 4; k = k + 1)
        lambda[k] <= lambda_odd[8*k +: 8];
      for (k = 0; k < 8; k = k + 1) begin
        omega_q[k]  <= omega[8*k +: 8];
        row_list[k] <= rows[6*k +: 6];
      end
      total   <= count;
      track_q <= track_in;
    end else if (issue) begin
      for (k = 0; k < 7; k = k + 1)
        row_list[k] <= row_list[k+1];
    end
  end

  always @(posedge clk) begin
    if (rst || load)
      next <= 4'd0;
    else if (issue)
      next <= next + 4'd1;
  end

  // ==========================================================================
  // Stage 0, powers X^i of the locator X = alpha^(63-r)
  // ==========================================================================

  wire [5:0] row = row_list[0];
  wire [7:0] power [1:7];

  genvar i;

  generate
    for (i = 1; i < 8; i = i + 1) begin : g_power
      sova_gf_pow #(.LAST(63), .POWER(i)) u_power (
        .position (row),
        .value    (power[i])
      );
    end
  endgenerate

  reg        v0;
  reg        last0;
  reg [5:0]  row0;
  reg [4:0]  track0;
  reg [7:0]  power0 [1:7];

  always @(posedge clk) begin
    if (rst) begin
      v0 <= 1'b0;
    end else if (enable) begin
      v0     <= issue;
      last0  <= next + 4'd1 == total;
      row0   <= row;
      track0 <= track_q;
      for (k = 1; k < 8; k = k + 1)
        power0[k] <= power[k];
    end
  end

  // ==========================================================================
  // Stage 1, Omega and Lambda' at 1/X, both scaled by powers of X
  // ==========================================================================

  // X^7 Omega(1/X) = sum of Omega_i X^(7-i), and X^6 Lambda'(1/X) = Lambda_1
  // X^6 + Lambda_3 X^4 + Lambda_5 X^2 + Lambda_7. Their quotient is the
  // Forney value X Omega(1/X) / Lambda'(1/X).
  wire [7:0] omega_term [0:6];
  wire [7:0] lambda_term [0:2];

  generate
    for (i = 0; i < 7; i = i + 1) begin : g_omega
      sova_gf_mul u_omega (
        .a       (omega_q[i]),
        .b       (power0[7-i]),
        .product (omega_term[i])
      );
    end
    for (i = 0; i < 3; i = i + 1) begin : g_lambda
      sova_gf_mul u_lambda (
        .a       (lambda[i]),
        .b       (power0[6-2*i]),
        .product (lambda_term[i])
      );
    end
  endgenerate

  wire [7:0] omega_sum = omega_term[0] ^ omega_term[1] ^ omega_term[2] ^ omega_term[3]
                       ^ omega_term[4] ^ omega_term[5] ^ omega_term[6] ^ omega_q[7];
  wire [7:0] slope_sum = lambda_term[0] ^ lambda_term[1] ^ lambda_term[2] ^ lambda[3];

  reg        v1;
  reg        last1;
  reg [5:0]  row1;
  reg [4:0]  track1;
  reg [7:0]  omega1;
  reg [7:0]  slope1;

  always @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else if (enable) begin
      v1     <= v0;
      last1  <= last0;
      row1   <= row0;
      track1 <= track0;
      omega1 <= omega_sum;
      slope1 <= slope_sum;
    end
  end

  // ==========================================================================
  // Stages 2 and 3, the quotient
  // ==========================================================================

  wire [7:0] slope_inverse;

  sova_gf_inv u_inverse (
    .value   (slope1),
    .inverse (slope_inverse)
  );

  reg        v2;
  reg        last2;
  reg [5:0]  row2;
  reg [4:0]  track2;
  reg [7:0]  omega2;
  reg [7:0]  inverse2;

  always @(posedge clk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else if (enable) begin
      v2       <= v1;
      last2    <= last1;
      row2     <= row1;
      track2   <= track1;
      omega2   <= omega1;
      inverse2 <= slope_inverse;
    end
  end

  wire [7:0] value;

  sova_gf_mul u_value (
    .a       (omega2),
    .b       (inverse2),
    .product (value)
  );

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= v2;
      out_track <= track2;
      out_row   <= row2;
      out_value <= value;
      out_last  <= last2;
    end
  end

  // The loaded column stays until its last erasure has left stage 0, the
  // last stage that reads Omega and Lambda.
  assign ready = next == total && !v0;
  assign idle = ready && !v1 && !v2 && !out_valid;

endmodule

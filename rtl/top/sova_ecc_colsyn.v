// ============================================================================
// sova_ecc_colsyn.v  Column syndromes, eight rows a cycle
// ============================================================================

module sova_ecc_colsyn (
  input              clk,
  input              valid,
  input              first,
  input      [63:0]  rows,
  output     [63:0]  syndromes
);

  function automatic [7:0] alpha_power;
    input integer exponent;
    integer step;
    reg [7:0] value;
    begin
      value = 8'h01;
      for (step = 0; step < exponent % 255; step = step + 1)
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
      alpha_power = value;
    end
  endfunction

  reg [7:0] accum [0:7];

  genvar j;
  genvar i;

  // S_j = sum of row r times alpha^(j(63-r)), Horner over eight-row groups
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_syn
      wire [7:0] term [0:7];
      wire [7:0] partial [0:8];
      wire [7:0] shifted;

      assign partial[0] = 8'h00;

      for (i = 0; i < 8; i = i + 1) begin : g_byte
        sova_gf_mul u_term (
          .a       (rows[8*i+7:8*i]),
          .b       (alpha_power(j * (7 - i))),
          .product (term[i])
        );
        assign partial[i+1] = partial[i] ^ term[i];
      end

      sova_gf_mul u_shift (
        .a       (accum[j]),
        .b       (alpha_power(8 * j)),
        .product (shifted)
      );

      always @(posedge clk) begin
        if (valid)
          accum[j] <= (first ? 8'h00 : shifted) ^ partial[8];
      end

      assign syndromes[8*j+7:8*j] = accum[j];
    end
  endgenerate

endmodule

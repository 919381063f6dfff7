// ============================================================================
// sova_gf_pow.v  Locator powers of a codeword position
// ============================================================================

module sova_gf_pow #(
  parameter LAST  = 63,
  parameter POWER = 1
) (
  input      [5:0] position,
  output     [7:0] value
);

  // value = alpha^(POWER (LAST - position)), a table of 64 constants
  function automatic [511:0] build_table;
    input integer last;
    input integer power;
    integer index;
    integer step;
    integer exponent;
    reg [7:0] element;
    begin
      build_table = 512'd0;
      for (index = 0; index < 64; index = index + 1) begin
        exponent = (power * (last - index + 255)) % 255;
        element = 8'h01;
        for (step = 0; step < exponent; step = step + 1)
          element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
        build_table[8*index +: 8] = element;
      end
    end
  endfunction

  localparam [511:0] TABLE = build_table(LAST, POWER);

  assign value = TABLE[8*position +: 8];

endmodule

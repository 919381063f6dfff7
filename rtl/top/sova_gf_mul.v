// ============================================================================
// sova_gf_mul.v  GF(2^8) multiplier, polynomial 0x11D
// ============================================================================

module sova_gf_mul (
  input  [7:0] a,
  input  [7:0] b,
  output [7:0] product
);

  wire [14:0] wide;

  // partial products
  assign wide = ({7'd0, a}       & {15{b[0]}})
              ^ ({6'd0, a, 1'd0} & {15{b[1]}})
              ^ ({5'd0, a, 2'd0} & {15{b[2]}})
              ^ ({4'd0, a, 3'd0} & {15{b[3]}})
              ^ ({3'd0, a, 4'd0} & {15{b[4]}})
              ^ ({2'd0, a, 5'd0} & {15{b[5]}})
              ^ ({1'd0, a, 6'd0} & {15{b[6]}})
              ^ ({a, 7'd0}       & {15{b[7]}});

  // reduction, x^8 to x^14 folded in
  assign product = wide[7:0]
                 ^ (8'h1d & {8{wide[8]}})
                 ^ (8'h3a & {8{wide[9]}})
                 ^ (8'h74 & {8{wide[10]}})
                 ^ (8'he8 & {8{wide[11]}})
                 ^ (8'hcd & {8{wide[12]}})
                 ^ (8'h87 & {8{wide[13]}})
                 ^ (8'h13 & {8{wide[14]}});

endmodule

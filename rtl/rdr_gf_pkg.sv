// GF(2^8) arithmetic
package rdr_gf_pkg;

  // Multiply over x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Raise alpha to a power
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (exponent % 255); i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

endpackage

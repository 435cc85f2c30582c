// GF(2^10) arithmetic for the BCH stages, field polynomial x^10 + x^3 + 1, alpha = x
package fecrx_gf1024_pkg;

  localparam logic [10:0] GF1024_POLYNOMIAL = 11'h409;
  localparam int GF1024_ORDER = 1023;

  // fixed cycles from a bch_solver request to its sigma result
  localparam int BCH_SOLVER_LATENCY = 6;

  function automatic logic [9:0] gf1024_multiply(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int k = 18; k >= 10; k--) begin
      if (product[k]) begin
        product = product ^ (19'(GF1024_POLYNOMIAL) << (k - 10));
      end
    end
    return product[9:0];
  endfunction

  // Squaring is linear: spread the bits, then reduce
  function automatic logic [9:0] gf1024_square(input logic [9:0] a);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      product[2 * i] = a[i];
    end
    for (int k = 18; k >= 10; k--) begin
      if (product[k]) begin
        product = product ^ (19'(GF1024_POLYNOMIAL) << (k - 10));
      end
    end
    return product[9:0];
  endfunction

  // a^(2^k), linear in a
  function automatic logic [9:0] gf1024_square_times(input logic [9:0] a, input int k);
    logic [9:0] value;
    value = a;
    for (int i = 0; i < k; i++) begin
      value = gf1024_square(value);
    end
    return value;
  endfunction

  function automatic logic [9:0] gf1024_multiply_alpha(input logic [9:0] a);
    logic [9:0] value;
    value = {a[8:0], 1'b0};
    if (a[9]) begin
      value = value ^ GF1024_POLYNOMIAL[9:0];
    end
    return value;
  endfunction

  // alpha^e for any integer e, meant for constants
  function automatic logic [9:0] gf1024_alpha_power(input int e);
    int exponent;
    logic [9:0] value;
    exponent = e % GF1024_ORDER;
    if (exponent < 0) begin
      exponent = exponent + GF1024_ORDER;
    end
    // square and multiply keeps the elaboration loops short
    value = 10'h001;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      value = gf1024_square(value);
      if (exponent[bit_index]) begin
        value = gf1024_multiply_alpha(value);
      end
    end
    return value;
  endfunction

  // a * alpha^e with e a constant, folds to an XOR network
  function automatic logic [9:0] gf1024_multiply_alpha_power(input logic [9:0] a, input int e);
    return gf1024_multiply(a, gf1024_alpha_power(e));
  endfunction

  // a^-1 = a^1022 (zero maps to zero). Four multiplies deep, so timed paths split the chain
  // over pipeline stages instead of calling this.
  function automatic logic [9:0] gf1024_inverse(input logic [9:0] a);
    logic [9:0] power3;
    logic [9:0] power15;
    logic [9:0] power255;
    power3 = gf1024_multiply(gf1024_square(a), a);
    power15 = gf1024_multiply(gf1024_square_times(power3, 2), power3);
    power255 = gf1024_multiply(gf1024_square_times(power15, 4), power15);
    return gf1024_multiply(gf1024_square_times(power255, 2), gf1024_square(a));
  endfunction

endpackage

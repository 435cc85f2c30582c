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

  // Powers of alpha, and the stage-two weights alpha^base, alpha^(3 base), alpha^(5 base) by word
  // position: position 0 is a parity word (base 0), position p >= 1 a pair half with base 32 p - 2
  function automatic logic [1022:0][9:0] gf1024_power_table();
    logic [1022:0][9:0] powers;
    logic [9:0] value;
    value = 10'h001;
    for (int e = 0; e < GF1024_ORDER; e++) begin
      powers[e] = value;
      value = gf1024_multiply_alpha(value);
    end
    return powers;
  endfunction

  localparam logic [1022:0][9:0] ALPHA = gf1024_power_table();

  function automatic logic [31:0][29:0] stage_two_base_table();
    logic [31:0][29:0] powers;
    int base;
    for (int p = 0; p < 32; p++) begin
      base = p == 0 ? 0 : 32 * p - 2;
      powers[p] = {ALPHA[(5 * base) % GF1024_ORDER], ALPHA[(3 * base) % GF1024_ORDER], ALPHA[base % GF1024_ORDER]};
    end
    return powers;
  endfunction

  localparam logic [31:0][29:0] STAGE_TWO_BASE_POWERS = stage_two_base_table();

endpackage

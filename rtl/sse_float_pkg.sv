// Internal floating point

package sse_float_pkg;

  typedef logic signed [7:0] float_exp_t;

  // Exponent before range limiting
  typedef logic signed [10:0] wide_exp_t;

  typedef struct packed {
    float_exp_t  exp;
    logic [10:0] man;
  } float_t;

  // Aligned sum of up to four terms, before normalising
  typedef struct packed {
    float_exp_t  exp;
    logic [12:0] total;
  } float_sum_t;

  localparam float_t FLOAT_ZERO = '{exp: 8'sd0, man: 11'd0};
  localparam float_t FLOAT_ONE = '{exp: 8'sd0, man: 11'd1024};
  localparam float_t FLOAT_TWO = '{exp: 8'sd1, man: 11'd1024};
  localparam float_t FLOAT_MAX = '{exp: 8'sd127, man: 11'd2047};

  // Widest unsigned integer that to_float takes
  localparam int UINT_BITS = 40;

  // Reciprocal seeds, floor(2^21 / (1040 + 32 i))
  localparam logic [10:0] RECIP_SEED [32] = '{
    11'd2016, 11'd1956, 11'd1899, 11'd1846, 11'd1795, 11'd1747, 11'd1702, 11'd1659,
    11'd1618, 11'd1579, 11'd1542, 11'd1506, 11'd1472, 11'd1440, 11'd1409, 11'd1379,
    11'd1351, 11'd1323, 11'd1297, 11'd1272, 11'd1248, 11'd1224, 11'd1202, 11'd1180,
    11'd1159, 11'd1139, 11'd1120, 11'd1101, 11'd1083, 11'd1065, 11'd1048, 11'd1032
  };

  function automatic logic is_zero(input logic [10:0] man);
    return man == 11'd0;
  endfunction

  function automatic float_t fix(input wide_exp_t exp, input logic [10:0] man);
    if (man == 11'd0) begin
      return FLOAT_ZERO;
    end
    if (exp > 11'sd127) begin
      return FLOAT_MAX;
    end
    if (exp < -11'sd128) begin
      return FLOAT_ZERO;
    end
    return '{exp: exp[7:0], man: man};
  endfunction

  function automatic float_t to_float(input logic [UINT_BITS-1:0] u);
    logic [5:0]  top;
    logic [10:0] man;
    top = 6'd0;
    for (int i = 1; i < UINT_BITS; i++) begin
      if (u[i]) begin
        top = 6'(i);
      end
    end
    man = 11'((u << (6'(UINT_BITS - 1) - top)) >> (UINT_BITS - 11));
    return fix(wide_exp_t'(top), man);
  endfunction

  function automatic float_t scale(input float_t x, input logic signed [9:0] k);
    return fix(wide_exp_t'(x.exp) + wide_exp_t'(k), x.man);
  endfunction

  // Both exponent outcomes are formed beside the multiplier, so only the final
  // select waits for the product's top bit.
  function automatic float_t mul(input float_t x, input float_t y);
    logic [11:0] q;
    wide_exp_t   exp;
    float_t      high;
    float_t      low;
    q = 12'((22'(x.man) * 22'(y.man)) >> 10);
    exp = wide_exp_t'(x.exp) + wide_exp_t'(y.exp);
    high = fix(exp + 11'sd1, q[11:1]);
    low = fix(exp, q[10:0]);
    if (is_zero(x.man) || is_zero(y.man)) begin
      return FLOAT_ZERO;
    end
    return q[11] ? high : low;
  endfunction

  // Sort key of the exponent, with zero below every non-zero value
  function automatic logic [8:0] exp_key(input float_t x);
    return {!is_zero(x.man), !x.exp[7], x.exp[6:0]};
  endfunction

  // Exponent of a sort key, 0 for the key of zero
  function automatic float_exp_t key_exp(input logic [8:0] key);
    return key[8] ? {!key[7], key[6:0]} : 8'sd0;
  endfunction

  function automatic logic [8:0] max_key(input logic [8:0] a, input logic [8:0] b);
    return (a > b) ? a : b;
  endfunction

  // Mantissa shifted right by its distance below the largest exponent
  function automatic logic [10:0] align(input float_t x, input float_exp_t top);
    logic [8:0] gap;
    gap = 9'(wide_exp_t'(top) - wide_exp_t'(x.exp));
    if (gap > 9'd10) begin
      return 11'd0;
    end
    return x.man >> gap[3:0];
  endfunction

  // Largest exponent among the non-zero terms
  function automatic float_exp_t sum_top(input float_t [3:0] x);
    return key_exp(max_key(max_key(exp_key(x[0]), exp_key(x[1])), max_key(exp_key(x[2]), exp_key(x[3]))));
  endfunction

  function automatic float_sum_t sum_align(input float_t [3:0] x, input float_exp_t top);
    float_sum_t s;
    s.exp = top;
    s.total = 13'(align(x[0], top)) + 13'(align(x[1], top)) + 13'(align(x[2], top)) + 13'(align(x[3], top));
    return s;
  endfunction

  // A sum of non-zero terms is at least 1024, so its leading one is bit 10, 11 or 12
  function automatic float_t sum_norm(input float_sum_t s);
    float_t by_four;
    float_t by_two;
    float_t by_one;
    by_four = fix(wide_exp_t'(s.exp) + 11'sd2, s.total[12:2]);
    by_two = fix(wide_exp_t'(s.exp) + 11'sd1, s.total[11:1]);
    by_one = fix(wide_exp_t'(s.exp), s.total[10:0]);
    if (s.total[12]) begin
      return by_four;
    end
    if (s.total[11]) begin
      return by_two;
    end
    return by_one;
  endfunction

  function automatic float_t sum4(input float_t [3:0] x);
    return sum_norm(sum_align(x, sum_top(x)));
  endfunction

  function automatic float_t sum2(input float_t x, input float_t y);
    float_sum_t s;
    s.exp = key_exp(max_key(exp_key(x), exp_key(y)));
    s.total = 13'(align(x, s.exp)) + 13'(align(y, s.exp));
    return sum_norm(s);
  endfunction

  // The seed is indexed by mantissa bits 9:5
  function automatic logic [10:0] recip_seed(input logic [4:0] index);
    return RECIP_SEED[index];
  endfunction

  // First Newton-Raphson half, V = (2^22 - m Y0) >> 10
  function automatic logic [11:0] recip_step(input logic [10:0] man, input logic [10:0] seed);
    logic [22:0] t;
    t = 23'(man) * 23'(seed);
    return 12'((23'h400000 - t) >> 10);
  endfunction

  // Second Newton-Raphson half, Y1 = (Y0 V) >> 11, with the exponent -e-1 or -e-2
  function automatic float_t recip_finish(input float_exp_t exp, input logic [10:0] seed, input logic [11:0] step);
    logic [11:0] y1;
    float_t      high;
    float_t      low;
    y1 = 12'((23'(seed) * 23'(step)) >> 11);
    high = fix(~wide_exp_t'(exp), y1[11] ? 11'd2047 : y1[10:0]);
    low = fix(~wide_exp_t'(exp) - 11'sd1, {y1[9:0], 1'b0});
    return (y1[11] || y1[10]) ? high : low;
  endfunction

  // Undefined for zero, which callers must mask
  function automatic float_t recip(input float_t x);
    logic [10:0] seed;
    seed = recip_seed(x.man[9:5]);
    return recip_finish(x.exp, seed, recip_step(x.man, seed));
  endfunction

  function automatic logic gt(input float_t x, input float_t y);
    if (is_zero(x.man)) begin
      return 1'b0;
    end
    if (is_zero(y.man)) begin
      return 1'b1;
    end
    if (x.exp != y.exp) begin
      return x.exp > y.exp;
    end
    return x.man > y.man;
  endfunction

  // Report value with a 5-bit exponent and a 10-bit mantissa
  function automatic logic [14:0] store(input float_t x);
    if (is_zero(x.man) || x.exp < 8'sd0) begin
      return 15'd0;
    end
    if (x.exp > 8'sd31) begin
      return {5'd31, 10'd1023};
    end
    return {x.exp[4:0], x.man[10:1]};
  endfunction

endpackage

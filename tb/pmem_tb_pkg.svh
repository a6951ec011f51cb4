// Reference arithmetic for the PMEM testbench

package pmem_tb_pkg;

  localparam int N = 4096;
  localparam int HALF = 2048;
  localparam int BEATS = 256;
  localparam int FILL_BEATS = 512;
  localparam int MAX_BF_LATENCY = 24;

  // Two NTT-friendly primes (q = 1 mod 8192) with a primitive 8192nd root of unity each
  localparam int unsigned Q0 = 32'd4294828033;
  localparam int unsigned PSI0 = 32'd567303915;
  localparam int unsigned Q1 = 32'd2147565569;
  localparam int unsigned PSI1 = 32'd101573657;

  // Command opcodes
  localparam logic [3:0] OP_FORWARD = 4'd1;
  localparam logic [3:0] OP_INVERSE = 4'd2;
  localparam logic [3:0] OP_AUTO = 4'd3;
  localparam logic [3:0] OP_FILL = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;

  // Register offsets
  localparam logic [11:0] REG_MOD0 = 12'h000;
  localparam logic [11:0] REG_MOD1 = 12'h004;
  localparam logic [11:0] REG_LAYOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_ERROR_CMD = 12'h014;

  // ERROR and STATUS bits
  localparam int ERR_BAD_COMMAND = 0;
  localparam int ERR_STRAY_WRITEBACK = 1;
  localparam int ERR_LAYOUT_REFUSED = 2;
  localparam int ERR_PAIR_OVERFLOW = 3;
  localparam int ERR_ACCESS_ERROR = 4;
  localparam int STATUS_COMPUTE = 0;
  localparam int STATUS_FILL = 1;
  localparam int STATUS_DRAIN = 2;
  localparam int STATUS_WAITING = 3;

  typedef int unsigned coeff_t;
  typedef coeff_t poly_t [N];

  function automatic coeff_t prime(int poly);
    return poly == 0 ? Q0 : Q1;
  endfunction

  function automatic coeff_t root(int poly);
    return poly == 0 ? PSI0 : PSI1;
  endfunction

  // Modular arithmetic, valid for any 32-bit operands
  function automatic coeff_t mul_mod(coeff_t a, coeff_t b, coeff_t q);
    longint unsigned product;
    product = 64'(a) * 64'(b);
    return coeff_t'(product % 64'(q));
  endfunction

  function automatic coeff_t add_mod(coeff_t a, coeff_t b, coeff_t q);
    return coeff_t'((64'(a) + 64'(b)) % 64'(q));
  endfunction

  function automatic coeff_t sub_mod(coeff_t a, coeff_t b, coeff_t q);
    return coeff_t'((64'(a) % 64'(q) + 64'(q) - 64'(b) % 64'(q)) % 64'(q));
  endfunction

  function automatic coeff_t pow_mod(coeff_t base, int exponent, coeff_t q);
    coeff_t result;
    coeff_t square;
    result = 1;
    square = base % q;
    for (int e = exponent; e > 0; e = e >> 1) begin
      if (e[0])
        result = mul_mod(result, square, q);
      square = mul_mod(square, square, q);
    end
    return result;
  endfunction

  // Negation of a wrapped automorphism coefficient, with zero kept
  function automatic coeff_t negate(coeff_t x, coeff_t q);
    return x == 0 ? 0 : q - x;
  endfunction

  function automatic int bit_reverse12(int x);
    int result;
    result = 0;
    for (int i = 0; i < 12; i++)
      result[11 - i] = x[i];
    return result;
  endfunction

  // Power of psi used by butterfly k of stage s (1 to 12)
  function automatic int twiddle_exponent(int stage, int k);
    int span;
    span = 1 << (stage - 1);
    return bit_reverse12(span + k % span);
  endfunction

  function automatic int inverse_mod8192(int h);
    int x;
    x = h;
    repeat (4)
      x = (x * ((2 - ((h * x) & 8191)) & 8191)) & 8191;
    return x;
  endfunction

  // Constant-geometry forward stage: x[k], x[k+2048] -> y[2k], y[2k+1]
  function automatic void forward_stage(input poly_t x, input int stage, input coeff_t q, input coeff_t psi,
                                        output poly_t y);
    coeff_t w;
    coeff_t t;
    for (int k = 0; k < HALF; k++) begin
      w = pow_mod(psi, twiddle_exponent(stage, k), q);
      t = mul_mod(w, x[k + HALF], q);
      y[2 * k] = add_mod(x[k], t, q);
      y[2 * k + 1] = sub_mod(x[k], t, q);
    end
  endfunction

  // Inverse stage: y[2k], y[2k+1] -> x[k], x[k+2048]
  function automatic void inverse_stage(input poly_t y, input int stage, input coeff_t q, input coeff_t psi,
                                        output poly_t x);
    coeff_t half_inverse;
    coeff_t w_inverse;
    half_inverse = (q + 1) / 2;
    for (int k = 0; k < HALF; k++) begin
      w_inverse = pow_mod(psi, 8192 - twiddle_exponent(stage, k), q);
      x[k] = mul_mod(add_mod(y[2 * k], y[2 * k + 1], q), half_inverse, q);
      x[k + HALF] = mul_mod(mul_mod(sub_mod(y[2 * k], y[2 * k + 1], q), half_inverse, q), w_inverse, q);
    end
  endfunction

  // X_i = sum_j x_j psi^((2 brv(i) + 1) j), by Horner's rule for every i
  function automatic void direct_ntt(input poly_t x, input coeff_t q, input coeff_t psi, output poly_t y);
    coeff_t r;
    coeff_t sum;
    for (int i = 0; i < N; i++) begin
      r = pow_mod(psi, 2 * bit_reverse12(i) + 1, q);
      sum = 0;
      for (int j = N - 1; j >= 0; j--)
        sum = add_mod(mul_mod(sum, r, q), x[j], q);
      y[i] = sum;
    end
  endfunction

  // x(X^g) mod X^4096 + 1
  function automatic void automorphism(input poly_t x, input int g, input coeff_t q, output poly_t y);
    int t;
    for (int i = 0; i < N; i++) begin
      t = (i * g) % 8192;
      if (t < N)
        y[t] = x[i];
      else
        y[t - N] = negate(x[i], q);
    end
  endfunction

  function automatic logic [63:0] command_word(logic [3:0] op, int poly, int stage = 0, int galois = 0);
    logic [63:0] word;
    word = '0;
    word[3:0] = op;
    word[4] = poly[0];
    word[11:8] = stage[3:0];
    word[28:16] = galois[12:0];
    return word;
  endfunction

endpackage

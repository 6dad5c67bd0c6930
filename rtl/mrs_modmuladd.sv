module mrs_modmuladd #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  in_valid,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic [31:0]           a,
  input  logic [30:0]           s,
  input  logic [30:0]           b,
  input  logic [31:0]           c,
  input  logic [30:0]           m,
  input  logic [33:0]           mu,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [31:0]           r
);

  // Every multiply is cut into 6-bit digits of one operand, so that a stage holds one digit
  // product with its adder. Wider digits miss the stage budget at the slow corner.
  localparam int SLICE = 6;
  localparam int SLICES = (34 + SLICE - 1) / SLICE;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [31:0]           a;
    logic [30:0]           s;
    logic [30:0]           b;
    logic [31:0]           c;
    logic [30:0]           m;
    logic [33:0]           mu;
  } operands_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [32:0]           difference;
    logic [31:0]           f;
    logic [4:0]            shift;
    logic [30:0]           b;
    logic [31:0]           c;
    logic [30:0]           m;
    logic [33:0]           mu;
  } normalized_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [32:0]           d;
    logic [4:0]            shift;
    logic [30:0]           b;
    logic [31:0]           c;
    logic [30:0]           m;
    logic [33:0]           mu;
  } offset_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0]              side;
    logic [SLICES-1:0][32+SLICE:0]      product;
    logic [60:0]                        c;
    logic [4:0]                         shift;
    logic [30:0]                        m;
    logic [33:0]                        mu;
  } product_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [63:0]           z;
    logic [4:0]            shift;
    logic [30:0]           m;
    logic [33:0]           mu;
  } sum_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0]              side;
    logic [SLICES-1:0][33+SLICE:0]      product;
    logic [32:0]                        z_low;
    logic [30:0]                        m;
  } estimate_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [32:0]           q;
    logic [32:0]           z_low;
    logic [30:0]           m;
  } quotient_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0]         side;
    logic [SLICES-1:0][32:0]       product;
    logic [32:0]                   z_low;
    logic [30:0]                   m;
  } multiple_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [32:0]           remainder;
    logic [30:0]           m;
  } remainder_t;

  typedef struct packed {
    logic [SIDE_WIDTH-1:0] side;
    logic [30:0]           result;
  } result_t;

  operands_t   operands_next;
  operands_t   operands;
  normalized_t normalized_next;
  normalized_t normalized;
  offset_t     offset_next;
  offset_t     offset;
  product_t    product_next;
  product_t    product;
  sum_t        sum_next;
  sum_t        sum;
  estimate_t   estimate_next;
  estimate_t   estimate;
  quotient_t   quotient_next;
  quotient_t   quotient;
  multiple_t   multiple_next;
  multiple_t   multiple;
  remainder_t  remainder_next;
  remainder_t  remainder;
  result_t     result_next;
  result_t     result;

  logic operands_valid;
  logic normalized_valid;
  logic offset_valid;
  logic product_valid;
  logic sum_valid;
  logic estimate_valid;
  logic quotient_valid;
  logic multiple_valid;
  logic remainder_valid;
  logic result_valid;

  // input registers
  always_comb begin
    operands_next.side = in_side;
    operands_next.a = a;
    operands_next.s = s;
    operands_next.b = b;
    operands_next.c = c;
    operands_next.m = m;
    operands_next.mu = mu;
  end

  mrs_madd_stage #(.WIDTH($bits(operands_t))) u_operands (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (in_valid),
    .in_data    (operands_next),
    .out_valid  (operands_valid),
    .out_data   (operands)
  );

  // leading zeros of m, F and A - S
  logic [4:0]  leading_zeros;
  logic [30:0] modulus;

  assign modulus = operands.m;

  always_comb begin
    leading_zeros = '0;
    for (int i = 0; i < 31; i++) begin
      if (modulus[i]) begin
        leading_zeros = 5'(30 - i);
      end
    end

    normalized_next.side = operands.side;
    normalized_next.difference = {1'b0, operands.a} - {2'b0, operands.s};
    normalized_next.f = {operands.m << leading_zeros, 1'b0};
    normalized_next.shift = leading_zeros;
    normalized_next.b = operands.b;
    normalized_next.c = operands.c;
    normalized_next.m = operands.m;
    normalized_next.mu = operands.mu;
  end

  mrs_madd_stage #(.WIDTH($bits(normalized_t))) u_normalized (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (operands_valid),
    .in_data    (normalized_next),
    .out_valid  (normalized_valid),
    .out_data   (normalized)
  );

  // D = A + F - S, and B shifted with m
  // D is positive, so the 33-bit wrap of A - S cancels. B and C are scaled by 2^(31-n) so that
  // z >> (n - 1) becomes a fixed tap at bit 30 of the scaled sum. B stays below 2^31 because it
  // is below m.
  always_comb begin
    offset_next.side = normalized.side;
    offset_next.d = normalized.difference + {1'b0, normalized.f};
    offset_next.shift = normalized.shift;
    offset_next.b = normalized.b << normalized.shift;
    offset_next.c = normalized.c;
    offset_next.m = normalized.m;
    offset_next.mu = normalized.mu;
  end

  mrs_madd_stage #(.WIDTH($bits(offset_t))) u_offset (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (normalized_valid),
    .in_data    (offset_next),
    .out_valid  (offset_valid),
    .out_data   (offset)
  );

  // operand multiply, one product per digit of B
  logic [SLICES*SLICE-1:0]         b_digits;
  logic [SLICES-1:0][32+SLICE:0]   b_products;

  always_comb begin
    b_digits = (SLICES * SLICE)'(offset.b);
    for (int k = 0; k < SLICES; k++) begin
      b_products[k] = offset.d * b_digits[k*SLICE +: SLICE];
    end

    product_next.product = b_products;

    product_next.side = offset.side;
    product_next.c = 61'(offset.c) << offset.shift;
    product_next.shift = offset.shift;
    product_next.m = offset.m;
    product_next.mu = offset.mu;
  end

  mrs_madd_stage #(.WIDTH($bits(product_t))) u_product (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (offset_valid),
    .in_data    (product_next),
    .out_valid  (product_valid),
    .out_data   (product)
  );

  // scaled z = (D * B + C) * 2^(31-n)
  logic [63:0]                   z;
  logic [SLICES-1:0][32+SLICE:0] z_products;

  assign z_products = product.product;

  always_comb begin
    z = 64'(product.c);
    for (int k = 0; k < SLICES; k++) begin
      z = z + (64'(z_products[k]) << (k * SLICE));
    end

    sum_next.side = product.side;
    sum_next.z = z;
    sum_next.shift = product.shift;
    sum_next.m = product.m;
    sum_next.mu = product.mu;
  end

  mrs_madd_stage #(.WIDTH($bits(sum_t))) u_sum (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (product_valid),
    .in_data    (sum_next),
    .out_valid  (sum_valid),
    .out_data   (sum)
  );

  // quotient multiply, (z >> (n - 1)) times each digit of mu
  logic [SLICES*SLICE-1:0]       mu_digits;
  logic [SLICES-1:0][33+SLICE:0] mu_products;

  always_comb begin
    mu_digits = (SLICES * SLICE)'(sum.mu);
    for (int k = 0; k < SLICES; k++) begin
      mu_products[k] = sum.z[63:30] * mu_digits[k*SLICE +: SLICE];
    end

    estimate_next.product = mu_products;

    estimate_next.side = sum.side;
    estimate_next.z_low = 33'(sum.z >> sum.shift);
    estimate_next.m = sum.m;
  end

  mrs_madd_stage #(.WIDTH($bits(estimate_t))) u_estimate (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (sum_valid),
    .in_data    (estimate_next),
    .out_valid  (estimate_valid),
    .out_data   (estimate)
  );

  // q, bits 66:34 of the quotient product
  logic [67:0]                   estimate_sum;
  logic [SLICES-1:0][33+SLICE:0] estimate_products;

  assign estimate_products = estimate.product;

  always_comb begin
    estimate_sum = '0;
    for (int k = 0; k < SLICES; k++) begin
      estimate_sum = estimate_sum + (68'(estimate_products[k]) << (k * SLICE));
    end

    quotient_next.side = estimate.side;
    quotient_next.q = estimate_sum[66:34];
    quotient_next.z_low = estimate.z_low;
    quotient_next.m = estimate.m;
  end

  mrs_madd_stage #(.WIDTH($bits(quotient_t))) u_quotient (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (estimate_valid),
    .in_data    (quotient_next),
    .out_valid  (quotient_valid),
    .out_data   (quotient)
  );

  // q * m modulo 2^33, one product per digit of m
  logic [SLICES*SLICE-1:0] m_digits;
  logic [SLICES-1:0][32:0] m_products;

  always_comb begin
    m_digits = (SLICES * SLICE)'(quotient.m);
    for (int k = 0; k < SLICES; k++) begin
      m_products[k] = (quotient.q * m_digits[k*SLICE +: SLICE]) << (k * SLICE);
    end

    multiple_next.product = m_products;

    multiple_next.side = quotient.side;
    multiple_next.z_low = quotient.z_low;
    multiple_next.m = quotient.m;
  end

  mrs_madd_stage #(.WIDTH($bits(multiple_t))) u_multiple (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (quotient_valid),
    .in_data    (multiple_next),
    .out_valid  (multiple_valid),
    .out_data   (multiple)
  );

  // remainder below 3m
  logic [32:0]             difference;
  logic [SLICES-1:0][32:0] multiples;

  assign multiples = multiple.product;

  always_comb begin
    difference = multiple.z_low;
    for (int k = 0; k < SLICES; k++) begin
      difference = difference - multiples[k];
    end

    remainder_next.side = multiple.side;
    remainder_next.remainder = difference;
    remainder_next.m = multiple.m;
  end

  mrs_madd_stage #(.WIDTH($bits(remainder_t))) u_remainder (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (multiple_valid),
    .in_data    (remainder_next),
    .out_valid  (remainder_valid),
    .out_data   (remainder)
  );

  // corrections
  // Both differences are taken modulo 2^33. Because the remainder is below 3m and m is below
  // 2^31, bit 32 of a difference is set exactly when the difference is negative.
  logic [32:0] minus_m;
  logic [32:0] minus_2m;

  always_comb begin
    minus_m = remainder.remainder - 33'(remainder.m);
    minus_2m = remainder.remainder - {1'b0, remainder.m, 1'b0};

    result_next.side = remainder.side;
    if (!minus_2m[32]) begin
      result_next.result = minus_2m[30:0];
    end else if (!minus_m[32]) begin
      result_next.result = minus_m[30:0];
    end else begin
      result_next.result = remainder.remainder[30:0];
    end
  end

  mrs_madd_stage #(.WIDTH($bits(result_t))) u_result (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (remainder_valid),
    .in_data    (result_next),
    .out_valid  (result_valid),
    .out_data   (result)
  );

  assign out_valid = result_valid;
  assign out_side = result.side;
  assign r = {1'b0, result.result};

endmodule

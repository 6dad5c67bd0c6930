module madd_miter (
  input        clk,
  input        rst,
  input        in_valid,
  input  [2:0] in_side,
  input [31:0] a,
  input [30:0] s,
  input [30:0] b,
  input [31:0] c,
  input [30:0] m,
  input [33:0] mu
);

  wire        original_valid;
  wire  [2:0] original_side;
  wire [31:0] original_r;
  wire        mutated_valid;
  wire  [2:0] mutated_side;
  wire [31:0] mutated_r;
  wire          original_normalized_valid;
  wire [200:0]  original_normalized;
  wire          mutated_normalized_valid;
  wire [200:0]  mutated_normalized;

  gold original (
    .clk(clk), .rst(rst), .test_enable(1'b0), .in_valid(in_valid), .in_side(in_side),
    .a(a), .s(s), .b(b), .c(c), .m(m), .mu(mu),
    .out_valid(original_valid), .out_side(original_side), .r(original_r),
    .normalized_valid(original_normalized_valid), .normalized(original_normalized)
  );

  gate mutated (
    .clk(clk), .rst(rst), .test_enable(1'b0), .in_valid(in_valid), .in_side(in_side),
    .a(a), .s(s), .b(b), .c(c), .m(m), .mu(mu),
    .out_valid(mutated_valid), .out_side(mutated_side), .r(mutated_r),
    .normalized_valid(mutated_normalized_valid), .normalized(mutated_normalized)
  );

  // the clock starts low, so that both clock gate latches open on the same enable
  initial assume (!clk);

  // every modulus that arrives with a valid word is one of the specification's, from 3 to 2^31 - 1
  always @* begin
`ifndef ANY_MODULUS
    if (in_valid) assume (m >= 31'd3);
`endif
    assert (original_normalized_valid == mutated_normalized_valid && original_normalized == mutated_normalized);
  end

endmodule

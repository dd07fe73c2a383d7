// =============================================================================
// dfm_bcd_csa_digit.sv : one digit of a BCD-4221 3:2 carry-save adder
// =============================================================================

module dfm_bcd_csa_digit (
  input  logic [3:0] first,
  input  logic [3:0] second,
  input  logic [3:0] third,
  input  logic       carry_in,
  output logic [3:0] sum,
  output logic [3:0] carry,
  output logic       carry_out
);

  logic [3:0] majority;
  logic [3:0] majority_5211;

  assign sum      = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // doubled majority digit: 5211 code shifted left by one bit
  dfm_bcd_to_5211 u_to_5211 (
    .code_4221 (majority),
    .code_5211 (majority_5211)
  );

  assign carry     = {majority_5211[2:0], carry_in};
  assign carry_out = majority_5211[3];

endmodule

// =============================================================================
// dfm_bcd_from_8421.sv : BCD-8421 digit to BCD-4221 digit
// =============================================================================

// Digits 0 to 3 keep their code, 4 to 7 become 1000 to 1011, 8 and 9 become
// 1110 and 1111. Codes above 9 do not occur.
module dfm_bcd_from_8421 (
  input  logic [3:0] code_8421,
  output logic [3:0] code_4221
);

  assign code_4221[3] = code_8421[3] | code_8421[2];
  assign code_4221[2] = code_8421[3];
  assign code_4221[1] = code_8421[3] | code_8421[1];
  assign code_4221[0] = code_8421[0];

endmodule

// =============================================================================
// dfm_bcd_to_5211.sv : BCD-4221 digit to BCD-5211 digit
// =============================================================================

// Every 4221 code is mapped, redundant ones included, because carry-save words
// hold any of the sixteen codes. The table is the one of model/array_model.py.
module dfm_bcd_to_5211 (
  input  logic [3:0] code_4221,
  output logic [3:0] code_5211
);

  always_comb begin
    case (code_4221)
      4'h0:    code_5211 = 4'h0;
      4'h1:    code_5211 = 4'h1;
      4'h2:    code_5211 = 4'h3;
      4'h3:    code_5211 = 4'h5;
      4'h4:    code_5211 = 4'h4;
      4'h5:    code_5211 = 4'h5;
      4'h6:    code_5211 = 4'h7;
      4'h7:    code_5211 = 4'h8;
      4'h8:    code_5211 = 4'h7;
      4'h9:    code_5211 = 4'h8;
      4'hA:    code_5211 = 4'h9;
      4'hB:    code_5211 = 4'hC;
      4'hC:    code_5211 = 4'h9;
      4'hD:    code_5211 = 4'hB;
      4'hE:    code_5211 = 4'hD;
      default: code_5211 = 4'hF;
    endcase
  end

endmodule

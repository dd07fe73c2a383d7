// =============================================================================
// dfm_tile_multiples.sv : easy multiples 2X, 4X, 5X in BCD-4221
// =============================================================================

// The multiplicand bus carries canonical 4221 codes (those of
// dfm_bcd_from_8421), so every digit is read as its BCD value. The multiples
// then follow digit by digit without a carry chain. A digit of 2V is
// 2 (v mod 5) plus one when the digit below is at least 5, and 4X is 2X
// doubled. A digit of 5X is 5 (x mod 2) plus half the digit below. The flags
// of the lower digits enter last, so each multiple is two to three gates deep.
module dfm_tile_multiples
  import dfm_pkg::*;
(
  input  logic [4*MCAND_DIGITS-1:0] mcand,
  output logic [4*MCAND_DIGITS-1:0] mcand2,
  output logic [4*MCAND_DIGITS-1:0] mcand4,
  output logic [4*MCAND_DIGITS-1:0] mcand5
);

  logic [3:0]              value   [MCAND_DIGITS];
  logic [2:0]              residue [MCAND_DIGITS];
  logic [MCAND_DIGITS-1:0] five;
  logic [MCAND_DIGITS-1:0] double_five;

  // digit values, residues mod 5 and flags of the digits
  for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_value
    logic [3:0] code;

    assign code     = mcand[4*d +: 4];
    assign value[d] = {code[2], code[3] & ~code[2], code[1] & ~code[2], code[0]};
    assign five[d]  = code[3] & (code[2] | code[1] | code[0]);

    always_comb begin
      case (value[d])
        4'd0, 4'd5: residue[d] = 3'd0;
        4'd1, 4'd6: residue[d] = 3'd1;
        4'd2, 4'd7: residue[d] = 3'd2;
        4'd3, 4'd8: residue[d] = 3'd3;
        default:    residue[d] = 3'd4;
      endcase
    end
  end

  for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_digit
    logic       low_five;
    logic       low_double_five;
    logic [2:0] low_half;
    logic [2:0] double_residue;
    logic [3:0] quintuple_value;

    if (d == 0) begin : g_low
      assign low_five        = 1'b0;
      assign low_double_five = 1'b0;
      assign low_half        = 3'd0;
    end else begin : g_upper
      assign low_five        = five[d-1];
      assign low_double_five = double_five[d-1];
      assign low_half        = value[d-1][3:1];
    end

    // 2X digit 2r + f: 4221 code {r >= 2, r == 4, r in 1,3,4, f}
    assign mcand2[4*d+3] = (residue[d] >= 3'd2);
    assign mcand2[4*d+2] = (residue[d] == 3'd4);
    assign mcand2[4*d+1] = (residue[d] == 3'd1) | (residue[d] == 3'd3) | (residue[d] == 3'd4);
    assign mcand2[4*d]   = low_five;

    // 2X digit mod 5 and its flag
    always_comb begin
      case ({residue[d], low_five})
        4'b000_0: double_residue = 3'd0;
        4'b000_1: double_residue = 3'd1;
        4'b001_0: double_residue = 3'd2;
        4'b001_1: double_residue = 3'd3;
        4'b010_0: double_residue = 3'd4;
        4'b010_1: double_residue = 3'd0;
        4'b011_0: double_residue = 3'd1;
        4'b011_1: double_residue = 3'd2;
        4'b100_0: double_residue = 3'd3;
        default:  double_residue = 3'd4;
      endcase
    end

    assign double_five[d] = (residue[d] >= 3'd3) | ((residue[d] == 3'd2) & low_five);

    // 4X digit 2w + g, coded as 2X
    assign mcand4[4*d+3] = (double_residue >= 3'd2);
    assign mcand4[4*d+2] = (double_residue == 3'd4);
    assign mcand4[4*d+1] = (double_residue == 3'd1) | (double_residue == 3'd3) | (double_residue == 3'd4);
    assign mcand4[4*d]   = low_double_five;

    // 5X digit
    assign quintuple_value = value[d][0] ? {1'b0, low_half} + 4'd5 : {1'b0, low_half};

    dfm_bcd_from_8421 u_quintuple (
      .code_8421 (quintuple_value),
      .code_4221 (mcand5[4*d +: 4])
    );
  end

endmodule

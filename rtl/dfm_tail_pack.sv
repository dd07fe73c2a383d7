// =============================================================================
// dfm_tail_pack.sv : Decimal128 DPD encoding of the result
// =============================================================================

module dfm_tail_pack #(
  parameter int PRECISION = 34
) (
  input  logic [4*PRECISION-1:0] coefficient,
  input  logic [13:0]            exponent,
  input  logic                   sign,
  input  logic                   result_infinity,
  input  logic                   result_nan,
  input  logic                   result_largest,
  output logic [127:0]           value
);

  localparam int         DECLETS    = (PRECISION - 1) / 3;
  localparam logic [13:0] MAX_BIASED = 14'd12287;

  logic [4*PRECISION-1:0] digits;
  logic [13:0]            biased;
  logic [3:0]             leading;
  logic [4:0]             combination;
  logic [10*DECLETS-1:0]  trailing;

  // Largest finite number on an overflow toward zero
  always_comb begin
    digits = coefficient;
    biased = exponent;
    if (result_largest) begin
      digits = {PRECISION{4'd9}};
      biased = MAX_BIASED;
    end
    if (result_infinity) begin
      digits = '0;
    end
  end

  // Trailing significand
  for (genvar declet = 0; declet < DECLETS; declet++) begin : g_declet
    dfm_dpd_encode u_encode (
      .digits (digits[12*declet +: 12]),
      .declet (trailing[10*declet +: 10])
    );
  end

  // Combination field
  assign leading = digits[4*PRECISION-1 -: 4];

  always_comb begin
    if (leading[3]) begin
      combination = {2'b11, biased[13:12], leading[0]};
    end else begin
      combination = {biased[13:12], leading[2:0]};
    end
  end

  // Special values carry no exponent continuation
  always_comb begin
    if (result_nan) begin
      value = {sign, 5'b11111, 12'd0, trailing};
    end else if (result_infinity) begin
      value = {sign, 5'b11110, 12'd0, trailing};
    end else begin
      value = {sign, combination, biased[11:0], trailing};
    end
  end

endmodule

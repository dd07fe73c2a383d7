// =============================================================================
// dfm_feeder_operand.sv : Decimal128 operand fields and coefficient
// =============================================================================

module dfm_feeder_operand
  import dfm_pkg::*;
(
  input  logic [127:0]              operand,
  output logic                      sign,
  output logic                      infinity,
  output logic                      nan,
  output logic                      signaling,
  output logic [13:0]               exponent,
  output logic [4*COEFF_DIGITS-1:0] coefficient
);

  logic [4:0]                    combination;
  logic                          special;
  logic                          leading_high;
  logic [3:0]                    leading_digit;
  logic [4*(COEFF_DIGITS-1)-1:0] trailing;

  assign sign        = operand[127];
  assign combination = operand[126:122];

  assign special      = (combination[4:1] == 4'b1111);
  assign leading_high = (combination[4:3] == 2'b11) & ~special;
  assign infinity     = special & ~combination[0];
  assign nan          = special & combination[0];
  assign signaling    = nan & operand[121];

  always_comb begin
    if (leading_high) begin
      exponent      = {combination[2:1], operand[121:110]};
      leading_digit = {3'b100, combination[0]};
    end else begin
      exponent      = {combination[4:3], operand[121:110]};
      leading_digit = {1'b0, combination[2:0]};
    end
  end

  for (genvar i = 0; i < (COEFF_DIGITS - 1) / 3; i++) begin : g_declet
    dfm_dpd_decode u_decode (
      .declet (operand[10*i +: 10]),
      .digits (trailing[12*i +: 12])
    );
  end

  // an infinity has coefficient zero, a NaN has its payload
  always_comb begin
    if (infinity) begin
      coefficient = '0;
    end else if (nan) begin
      coefficient = {4'h0, trailing};
    end else begin
      coefficient = {leading_digit, trailing};
    end
  end

endmodule

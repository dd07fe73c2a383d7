// =============================================================================
// dfm_tail_flags.sv : result exponent, result form and exception flags
// =============================================================================

module dfm_tail_flags
  import dfm_pkg::*;
(
  input  logic        leading,
  input  logic        carry_out,
  input  logic        discarded,
  input  logic [13:0] exponent_short,
  input  logic [13:0] exponent_long,
  input  logic        overflow_short,
  input  logic        overflow_long,
  input  logic        tiny_short,
  input  logic        tiny_long,
  input  logic [1:0]  kind,
  input  logic        zero,
  input  logic        invalid,
  input  logic        sign,
  input  logic [2:0]  rm,
  output logic [13:0] exponent,
  output logic        result_infinity,
  output logic        result_nan,
  output logic        result_largest,
  output logic [3:0]  flags
);

  logic nonzero_finite;
  logic overflow;
  logic tiny;
  logic toward_zero;

  assign nonzero_finite = (kind == CLASS_FINITE) & !zero;

  // Exponent, overflow and tininess of the selected length. A rounding carry
  // out of 34 nines occurs only for the short length, because a long product
  // of coefficients with lx and ly digits stays below 10^(lx+ly) - 10^ly. The
  // carry then gives the exponent of the long length.
  always_comb begin
    if (leading | carry_out) begin
      exponent = exponent_long;
      overflow = overflow_long & nonzero_finite;
    end else begin
      exponent = exponent_short;
      overflow = overflow_short & nonzero_finite;
    end
    tiny = leading ? tiny_long : tiny_short;
  end

  // Overflow result by direction and sign
  assign toward_zero = (rm == RM_ZERO) | ((rm == RM_POSITIVE) & sign) | ((rm == RM_NEGATIVE) & !sign);

  assign result_infinity = (kind == CLASS_INFINITY) | (overflow & !toward_zero);
  assign result_nan      = (kind == CLASS_NAN) | (kind == CLASS_DEFAULT_NAN);
  assign result_largest  = overflow & toward_zero;

  // Flags
  always_comb begin
    flags                 = 4'd0;
    flags[FLAG_INEXACT]   = nonzero_finite & (discarded | overflow);
    flags[FLAG_UNDERFLOW] = nonzero_finite & tiny & discarded;
    flags[FLAG_OVERFLOW]  = overflow;
    flags[FLAG_INVALID]   = invalid;
  end

endmodule

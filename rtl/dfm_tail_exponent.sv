// =============================================================================
// dfm_tail_exponent.sv : window shift and exponents for both product lengths
// =============================================================================

module dfm_tail_exponent
  import dfm_pkg::*;
(
  input  logic [14:0] exp_sum,
  input  logic [6:0]  lz_sum,
  input  logic        special,
  output logic [6:0]  shift,
  output logic        long_shift,
  output logic [13:0] exponent_short,
  output logic [13:0] exponent_long,
  output logic        overflow_short,
  output logic        overflow_long,
  output logic        tiny_short,
  output logic        tiny_long
);

  // ---------------------------------------------------------------------------
  // Format limits
  // ---------------------------------------------------------------------------
  // Biased exponents. The exact product has the biased exponent exp_sum - BIAS
  // and either n = 68 - lz_sum digits (long length) or n - 1 (short length).
  // precision_exponent is the exponent of the short length kept at full precision.
  localparam int BIAS       = 6176;
  localparam int MAX_BIASED = 12287;
  localparam int PRECISION  = 34;
  localparam int PRODUCT    = 68;
  localparam int LOW_DIGITS = MCAND_DIGITS;
  localparam int MAX_SHIFT  = 104;

  // shift = k + LOW_DIGITS - 1, where k is the number of digits that the
  // short length drops (negative for a clamped result)
  localparam int SHIFT_BASE = LOW_DIGITS - 1;

  logic signed [17:0] product_exponent;
  logic signed [17:0] precision_exponent;
  logic signed [17:0] clamp_shift;
  logic signed [17:0] tiny_shift;
  logic signed [17:0] length_shift;
  logic signed [17:0] window_shift;
  logic               clamped;

  // Biased exponents of the exact product
  assign product_exponent   = 18'(exp_sum) - 18'(BIAS);
  assign precision_exponent = 18'(exp_sum) - 18'(lz_sum) - 18'(BIAS - PRODUCT + 1 + PRECISION);
  assign clamped            = product_exponent > 18'(MAX_BIASED);

  // Window shift for the short length
  assign clamp_shift  = 18'(MAX_BIASED + SHIFT_BASE) - product_exponent;
  assign tiny_shift   = 18'(SHIFT_BASE) - product_exponent;
  assign length_shift = 18'(PRODUCT - 1) - 18'(lz_sum);

  always_comb begin
    if (clamped) begin
      window_shift = clamp_shift;
    end else if (tiny_shift > length_shift) begin
      window_shift = tiny_shift;
    end else begin
      window_shift = length_shift;
    end

    if (special) begin
      shift = 7'(SHIFT_BASE);
    end else if (window_shift < 18'(SHIFT_BASE) && !clamped) begin
      shift = 7'(SHIFT_BASE);
    end else if (window_shift < 0) begin
      shift = 7'd0;
    end else if (window_shift > 18'(MAX_SHIFT)) begin
      shift = 7'(MAX_SHIFT);
    end else begin
      shift = 7'(window_shift);
    end
  end

  // The long length drops one digit more only where it is rounded at full precision
  assign long_shift = !special && !clamped && lz_sum <= 7'(PRODUCT - PRECISION - 1) && precision_exponent >= 0;

  // Result exponents before a rounding carry
  always_comb begin
    if (clamped) begin
      exponent_short = 14'(MAX_BIASED);
      exponent_long  = 14'(MAX_BIASED);
    end else begin
      exponent_short = 14'(product_exponent);
      exponent_long  = 14'(product_exponent);
      if (precision_exponent > product_exponent) begin
        exponent_short = 14'(precision_exponent);
      end
      if (precision_exponent + 1 > product_exponent) begin
        exponent_long = 14'(precision_exponent + 1);
      end
      if (product_exponent < 0 && precision_exponent < 0) begin
        exponent_short = 14'd0;
      end
      if (product_exponent < 0 && precision_exponent + 1 < 0) begin
        exponent_long = 14'd0;
      end
    end
  end

  // Overflow and tininess for each length
  assign overflow_short = precision_exponent > 18'(MAX_BIASED);
  assign overflow_long  = precision_exponent >= 18'(MAX_BIASED);
  assign tiny_short     = precision_exponent < 0;
  assign tiny_long      = precision_exponent < -1;

endmodule

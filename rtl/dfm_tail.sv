// =============================================================================
// dfm_tail.sv : rounding, exceptions and DPD encoding, five stages
// =============================================================================

module dfm_tail
  import dfm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_in,
  input  logic                        scan_en,
  input  logic                        gate_force,
  input  logic [SUM_S_BITS-1:0]       sum_s_in,
  input  logic [SUM_W_BITS-1:0]       sum_w_in,
  input  logic [4*MCAND_DIGITS-1:0]   mcand_in,
  input  logic [4*MPLIER_SLOTS-1:0]   mplier_in,
  input  logic [4*RETIRED_DIGITS-1:0] retired_in,
  input  logic                        retire_carry_in,
  input  side_t                       side_in,
  output logic                        tail_valid,
  output logic [127:0]                tail_value,
  output logic [3:0]                  tail_flags,
  output logic [7:0]                  tail_tag
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LOW_DIGITS     = MCAND_DIGITS;
  localparam int PRODUCT_DIGITS = 68;
  localparam int UPPER_DIGITS   = PRODUCT_DIGITS - LOW_DIGITS;
  localparam int WINDOW_DIGITS  = 36;
  localparam int PRECISION      = 34;

  // ===========================================================================
  // T1: row-sign correction
  // ===========================================================================
  logic [4*UPPER_DIGITS-1:0] upper_digit;
  logic [2*UPPER_DIGITS-1:0] upper_carry;
  logic [4*LOW_DIGITS-1:0]   low_digit;
  logic                      t1_clock;
  logic                      t1_valid;
  logic [4*UPPER_DIGITS-1:0] t1_upper_digit;
  logic [2*UPPER_DIGITS-1:0] t1_upper_carry;
  logic [4*LOW_DIGITS-1:0]   t1_low_digit;
  logic [14:0]               t1_exp_sum;
  logic [6:0]                t1_lz_sum;
  logic [1:0]                t1_kind;
  logic                      t1_zero;
  logic                      t1_invalid;
  logic                      t1_sign;
  logic [2:0]                t1_rm;
  logic [7:0]                t1_tag;

  dfm_tail_correct #(
    .UPPER_DIGITS (UPPER_DIGITS)
  ) u_correct (
    .sum_s        (sum_s_in),
    .sum_w        (sum_w_in),
    .retired      (retired_in),
    .retire_carry (retire_carry_in),
    .mplier       (mplier_in),
    .head_sign    (side_in.head_sign),
    .mcand        (mcand_in),
    .kind         (side_in.kind),
    .upper_digit  (upper_digit),
    .upper_carry  (upper_carry),
    .low_digit    (low_digit)
  );

  dfm_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (side_in.valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (t1_clock)
  );

  // Reset keeps pace with the data, so clearing the entering valid bit
  // empties every later stage as well.
  always_ff @(posedge clk) begin
    t1_valid <= side_in.valid & !reset_in;
  end

  always_ff @(posedge t1_clock) begin
    t1_upper_digit <= upper_digit;
    t1_upper_carry <= upper_carry;
    t1_low_digit   <= low_digit;
    t1_exp_sum     <= side_in.exp_sum;
    t1_lz_sum      <= side_in.lz_sum;
    t1_kind        <= side_in.kind;
    t1_zero        <= side_in.zero;
    t1_invalid     <= side_in.invalid;
    t1_sign        <= side_in.sign;
    t1_rm          <= side_in.rm;
    t1_tag         <= side_in.tag;
  end

  // ===========================================================================
  // T2: upper product add, window shift and exponents
  // ===========================================================================
  logic [4*UPPER_DIGITS-1:0]   upper_sum;
  logic                        special;
  logic [6:0]                  shift;
  logic                        long_shift;
  logic [13:0]                 exponent_short;
  logic [13:0]                 exponent_long;
  logic                        overflow_short;
  logic                        overflow_long;
  logic                        tiny_short;
  logic                        tiny_long;
  logic                        t2_clock;
  logic                        t2_valid;
  logic [4*PRODUCT_DIGITS-1:0] t2_product;
  logic [6:0]                  t2_shift;
  logic                        t2_long_shift;
  logic [13:0]                 t2_exponent_short;
  logic [13:0]                 t2_exponent_long;
  logic                        t2_overflow_short;
  logic                        t2_overflow_long;
  logic                        t2_tiny_short;
  logic                        t2_tiny_long;
  logic [6:0]                  t2_lz_sum;
  logic [1:0]                  t2_kind;
  logic                        t2_zero;
  logic                        t2_invalid;
  logic                        t2_sign;
  logic [2:0]                  t2_rm;
  logic [7:0]                  t2_tag;

  dfm_tail_adder #(
    .DIGITS (UPPER_DIGITS)
  ) u_adder (
    .digit_in (t1_upper_digit),
    .carry_in (t1_upper_carry),
    .sum      (upper_sum)
  );

  assign special = t1_kind != CLASS_FINITE;

  dfm_tail_exponent u_exponent (
    .exp_sum             (t1_exp_sum),
    .lz_sum              (t1_lz_sum),
    .special             (special),
    .shift               (shift),
    .long_shift          (long_shift),
    .exponent_short      (exponent_short),
    .exponent_long       (exponent_long),
    .overflow_short      (overflow_short),
    .overflow_long       (overflow_long),
    .tiny_short          (tiny_short),
    .tiny_long           (tiny_long)
  );

  dfm_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (t2_clock)
  );

  always_ff @(posedge clk) begin
    t2_valid <= t1_valid;
  end

  always_ff @(posedge t2_clock) begin
    t2_product             <= {upper_sum, t1_low_digit};
    t2_shift               <= shift;
    t2_long_shift          <= long_shift;
    t2_exponent_short      <= exponent_short;
    t2_exponent_long       <= exponent_long;
    t2_overflow_short      <= overflow_short;
    t2_overflow_long       <= overflow_long;
    t2_tiny_short          <= tiny_short;
    t2_tiny_long           <= tiny_long;
    t2_lz_sum              <= t1_lz_sum;
    t2_kind                <= t1_kind;
    t2_zero                <= t1_zero;
    t2_invalid             <= t1_invalid;
    t2_sign                <= t1_sign;
    t2_rm                  <= t1_rm;
    t2_tag                 <= t1_tag;
  end

  // ===========================================================================
  // T3: rounding window for both lengths
  // ===========================================================================
  logic [4*WINDOW_DIGITS-1:0] window;
  logic                       sticky;
  logic                       leading;
  logic                       t3_clock;
  logic                       t3_valid;
  logic [4*WINDOW_DIGITS-1:0] t3_window;
  logic                       t3_sticky;
  logic                       t3_leading;
  logic                       t3_long_shift;
  logic [13:0]                t3_exponent_short;
  logic [13:0]                t3_exponent_long;
  logic                       t3_overflow_short;
  logic                       t3_overflow_long;
  logic                       t3_tiny_short;
  logic                       t3_tiny_long;
  logic [1:0]                 t3_kind;
  logic                       t3_zero;
  logic                       t3_invalid;
  logic                       t3_sign;
  logic [2:0]                 t3_rm;
  logic [7:0]                 t3_tag;

  dfm_tail_window #(
    .PRODUCT (PRODUCT_DIGITS),
    .WINDOW  (WINDOW_DIGITS)
  ) u_window (
    .product (t2_product),
    .shift   (t2_shift),
    .lz_sum  (t2_lz_sum),
    .window  (window),
    .sticky  (sticky),
    .leading (leading)
  );

  dfm_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (t3_clock)
  );

  always_ff @(posedge clk) begin
    t3_valid <= t2_valid;
  end

  always_ff @(posedge t3_clock) begin
    t3_window              <= window;
    t3_sticky              <= sticky;
    t3_leading             <= leading;
    t3_long_shift          <= t2_long_shift;
    t3_exponent_short      <= t2_exponent_short;
    t3_exponent_long       <= t2_exponent_long;
    t3_overflow_short      <= t2_overflow_short;
    t3_overflow_long       <= t2_overflow_long;
    t3_tiny_short          <= t2_tiny_short;
    t3_tiny_long           <= t2_tiny_long;
    t3_kind                <= t2_kind;
    t3_zero                <= t2_zero;
    t3_invalid             <= t2_invalid;
    t3_sign                <= t2_sign;
    t3_rm                  <= t2_rm;
    t3_tag                 <= t2_tag;
  end

  // ===========================================================================
  // T4: round-up, exponent and flags
  // ===========================================================================
  logic [4*PRECISION-1:0] coefficient;
  logic                   carry_out;
  logic                   discarded;
  logic [13:0]            exponent;
  logic                   result_infinity;
  logic                   result_nan;
  logic                   result_largest;
  logic [3:0]             flags;
  logic                   t4_clock;
  logic                   t4_valid;
  logic [4*PRECISION-1:0] t4_coefficient;
  logic [13:0]            t4_exponent;
  logic                   t4_result_infinity;
  logic                   t4_result_nan;
  logic                   t4_result_largest;
  logic [3:0]             t4_flags;
  logic                   t4_sign;
  logic [7:0]             t4_tag;

  dfm_tail_round #(
    .WINDOW    (WINDOW_DIGITS),
    .PRECISION (PRECISION)
  ) u_round (
    .window       (t3_window),
    .sticky_below (t3_sticky),
    .leading      (t3_leading),
    .long_shift   (t3_long_shift),
    .sign         (t3_sign),
    .rm           (t3_rm),
    .coefficient  (coefficient),
    .carry_out    (carry_out),
    .discarded    (discarded)
  );

  dfm_tail_flags u_flags (
    .leading             (t3_leading),
    .carry_out           (carry_out),
    .discarded           (discarded),
    .exponent_short      (t3_exponent_short),
    .exponent_long       (t3_exponent_long),
    .overflow_short      (t3_overflow_short),
    .overflow_long       (t3_overflow_long),
    .tiny_short          (t3_tiny_short),
    .tiny_long           (t3_tiny_long),
    .kind                (t3_kind),
    .zero                (t3_zero),
    .invalid             (t3_invalid),
    .sign                (t3_sign),
    .rm                  (t3_rm),
    .exponent            (exponent),
    .result_infinity     (result_infinity),
    .result_nan          (result_nan),
    .result_largest      (result_largest),
    .flags               (flags)
  );

  dfm_clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t3_valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (t4_clock)
  );

  always_ff @(posedge clk) begin
    t4_valid <= t3_valid;
  end

  always_ff @(posedge t4_clock) begin
    t4_coefficient     <= coefficient;
    t4_exponent        <= exponent;
    t4_result_infinity <= result_infinity;
    t4_result_nan      <= result_nan;
    t4_result_largest  <= result_largest;
    t4_flags           <= flags;
    t4_sign            <= t3_sign;
    t4_tag             <= t3_tag;
  end

  // ===========================================================================
  // T5: special values and DPD encoding
  // ===========================================================================
  logic [127:0] value;
  logic         t5_clock;

  dfm_tail_pack #(
    .PRECISION (PRECISION)
  ) u_pack (
    .coefficient     (t4_coefficient),
    .exponent        (t4_exponent),
    .sign            (t4_sign),
    .result_infinity (t4_result_infinity),
    .result_nan      (t4_result_nan),
    .result_largest  (t4_result_largest),
    .value           (value)
  );

  dfm_clock_gate u_t5_gate (
    .clk         (clk),
    .enable      (t4_valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (t5_clock)
  );

  always_ff @(posedge clk) begin
    tail_valid <= t4_valid;
  end

  always_ff @(posedge t5_clock) begin
    tail_value <= value;
    tail_flags <= t4_flags;
    tail_tag   <= t4_tag;
  end

endmodule

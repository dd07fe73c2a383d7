// =============================================================================
// dfm_feeder.sv : operand decode, recoding and 3X, banks F2 to F4
// =============================================================================

module dfm_feeder
  import dfm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_in,
  input  logic                                     scan_en,
  input  logic                                     gate_force,

  input  logic                                     f1_valid,
  input  logic [127:0]                             f1_a,
  input  logic [127:0]                             f1_b,
  input  logic [2:0]                               f1_rm,
  input  logic [7:0]                               f1_tag,

  output logic                                     reset_out,
  output side_t                                    side_out,
  output logic [4*MCAND_DIGITS-1:0]                mcand_out,
  output logic [4*MCAND_DIGITS-1:0]                mcand3_out,
  output logic [4*ROWS-1:0]                        slots_out,
  output logic [HEAD_ROW_PORTS*4*MCAND_DIGITS-1:0] head_rows_out
);

  localparam int COEFF_W = 4 * COEFF_DIGITS;
  localparam int ROW_W   = 4 * MCAND_DIGITS;

  // ===========================================================================
  // Control
  // ===========================================================================
  logic reset_f2;
  logic reset_f3;
  logic valid_f2;
  logic valid_f3;
  logic valid_f4;
  logic clk_f2;
  logic clk_f3;
  logic clk_f4;

  always_ff @(posedge clk) begin
    reset_f2  <= reset_in;
    reset_f3  <= reset_f2;
    reset_out <= reset_f3;
    valid_f2  <= f1_valid & ~reset_in;
    valid_f3  <= valid_f2 & ~reset_f2;
    valid_f4  <= valid_f3 & ~reset_f3;
  end

  dfm_clock_gate u_gate_f2 (
    .clk         (clk),
    .enable      (f1_valid | gate_force | reset_in),
    .test_enable (scan_en),
    .gated_clk   (clk_f2)
  );

  dfm_clock_gate u_gate_f3 (
    .clk         (clk),
    .enable      (valid_f2 | gate_force | reset_f2),
    .test_enable (scan_en),
    .gated_clk   (clk_f3)
  );

  dfm_clock_gate u_gate_f4 (
    .clk         (clk),
    .enable      (valid_f3 | gate_force | reset_f3),
    .test_enable (scan_en),
    .gated_clk   (clk_f4)
  );

  // ===========================================================================
  // F2: decode, class, operand order, exponent sum
  // ===========================================================================
  logic               sign_a;
  logic               sign_b;
  logic               infinity_a;
  logic               infinity_b;
  logic               nan_a;
  logic               nan_b;
  logic               signaling_a;
  logic               signaling_b;
  logic [13:0]        exponent_a;
  logic [13:0]        exponent_b;
  logic [COEFF_W-1:0] coefficient_a;
  logic [COEFF_W-1:0] coefficient_b;

  dfm_feeder_operand u_operand_a (
    .operand     (f1_a),
    .sign        (sign_a),
    .infinity    (infinity_a),
    .nan         (nan_a),
    .signaling   (signaling_a),
    .exponent    (exponent_a),
    .coefficient (coefficient_a)
  );

  dfm_feeder_operand u_operand_b (
    .operand     (f1_b),
    .sign        (sign_b),
    .infinity    (infinity_b),
    .nan         (nan_b),
    .signaling   (signaling_b),
    .exponent    (exponent_b),
    .coefficient (coefficient_b)
  );

  logic       zero_a;
  logic       zero_b;
  logic       finite_zero_a;
  logic       finite_zero_b;
  logic       any_nan;
  logic       zero_times_infinity;
  logic       take_b;
  logic [1:0] kind;
  logic       result_sign;

  assign zero_a        = (coefficient_a == '0);
  assign zero_b        = (coefficient_b == '0);
  assign finite_zero_a = zero_a & ~infinity_a & ~nan_a;
  assign finite_zero_b = zero_b & ~infinity_b & ~nan_b;

  assign any_nan             = nan_a | nan_b;
  assign zero_times_infinity = (infinity_a & finite_zero_b) | (infinity_b & finite_zero_a);

  // NaN priority: signaling a, signaling b, quiet a, quiet b
  assign take_b = ~signaling_a & (signaling_b | (~nan_a & nan_b));

  always_comb begin
    if (any_nan) begin
      kind        = CLASS_NAN;
      result_sign = take_b ? sign_b : sign_a;
    end else if (zero_times_infinity) begin
      kind        = CLASS_DEFAULT_NAN;
      result_sign = 1'b0;
    end else if (infinity_a | infinity_b) begin
      kind        = CLASS_INFINITY;
      result_sign = sign_a ^ sign_b;
    end else begin
      kind        = CLASS_FINITE;
      result_sign = sign_a ^ sign_b;
    end
  end

  logic [COEFF_W-1:0] mcand_f2;
  logic [COEFF_W-1:0] mplier_f2;
  side_t              side_f2;

  // The valid bit travels in valid_f2, and lz_sum and head_sign are filled in
  // F3 and F4.
  always_ff @(posedge clk_f2) begin
    mcand_f2          <= take_b ? coefficient_b : coefficient_a;
    mplier_f2         <= take_b ? coefficient_a : coefficient_b;
    side_f2.valid     <= 1'b0;
    side_f2.sign      <= result_sign;
    side_f2.exp_sum   <= {1'b0, exponent_a} + {1'b0, exponent_b};
    side_f2.rm        <= f1_rm;
    side_f2.tag       <= f1_tag;
    side_f2.kind      <= kind;
    side_f2.invalid   <= signaling_a | signaling_b | zero_times_infinity;
    side_f2.zero      <= zero_a | zero_b;
    side_f2.lz_sum    <= '0;
    side_f2.head_sign <= '0;
  end

  // ===========================================================================
  // F3: recoding, leading zeros, multiplicand in BCD-4221, first half of 3X
  // ===========================================================================
  logic [ROW_W-1:0]          mcand_4221;
  logic [4*ROWS-1:0]         slots;
  logic [5:0]                leading_zeros_mcand;
  logic [5:0]                leading_zeros_mplier;
  logic [5*MCAND_DIGITS-1:0] triple_total;
  logic [MCAND_DIGITS-1:0]   triple_generate;
  logic [MCAND_DIGITS-1:0]   triple_propagate;
  logic [2:0]                head_sign;

  for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_mcand
    if (d < COEFF_DIGITS) begin : g_coefficient
      dfm_bcd_from_8421 u_convert (
        .code_8421 (mcand_f2[4*d +: 4]),
        .code_4221 (mcand_4221[4*d +: 4])
      );
    end else begin : g_top
      assign mcand_4221[4*d +: 4] = 4'h0;
    end
  end

  dfm_feeder_recode u_recode (
    .mplier (mplier_f2),
    .slots  (slots)
  );

  dfm_feeder_leading_zeros u_leading_zeros_mcand (
    .coefficient (mcand_f2),
    .count       (leading_zeros_mcand)
  );

  dfm_feeder_leading_zeros u_leading_zeros_mplier (
    .coefficient (mplier_f2),
    .count       (leading_zeros_mplier)
  );

  dfm_feeder_triple_start u_triple_start (
    .mcand           (mcand_f2),
    .total           (triple_total),
    .group_generate  (triple_generate),
    .group_propagate (triple_propagate)
  );

  always_comb begin
    head_sign = '0;
    for (int i = 0; i < HEAD_ROWS; i++) begin
      head_sign[i] = slots[4*i+3];
    end
  end

  logic [ROW_W-1:0]          mcand_f3;
  logic [4*ROWS-1:0]         slots_f3;
  logic [5:0]                leading_zeros_mcand_f3;
  logic [5:0]                leading_zeros_mplier_f3;
  logic [5*MCAND_DIGITS-1:0] triple_total_f3;
  logic [MCAND_DIGITS-1:0]   triple_generate_f3;
  logic [MCAND_DIGITS-1:0]   triple_propagate_f3;
  side_t                     side_f3;

  always_ff @(posedge clk_f3) begin
    mcand_f3                <= mcand_4221;
    slots_f3                <= slots;
    leading_zeros_mcand_f3  <= leading_zeros_mcand;
    leading_zeros_mplier_f3 <= leading_zeros_mplier;
    triple_total_f3         <= triple_total;
    triple_generate_f3      <= triple_generate;
    triple_propagate_f3     <= triple_propagate;
    side_f3                 <= side_f2;
    side_f3.head_sign       <= head_sign;
  end

  // ===========================================================================
  // F4: second half of 3X, head row selection, leading-zero sum
  // ===========================================================================
  logic [ROW_W-1:0]                mcand3;
  logic [HEAD_ROW_PORTS*ROW_W-1:0] head_rows;

  dfm_feeder_triple_finish u_triple_finish (
    .total           (triple_total_f3),
    .group_generate  (triple_generate_f3),
    .group_propagate (triple_propagate_f3),
    .mcand3          (mcand3)
  );

  if (HEAD_ROWS > 0) begin : g_head_rows
    logic [ROW_W-1:0] mcand2;
    logic [ROW_W-1:0] mcand4;
    logic [ROW_W-1:0] mcand5;

    dfm_tile_multiples u_multiples (
      .mcand  (mcand_f3),
      .mcand2 (mcand2),
      .mcand4 (mcand4),
      .mcand5 (mcand5)
    );

    for (genvar k = 0; k < HEAD_ROWS; k++) begin : g_row
      dfm_tile_row_select u_select (
        .slot   (slots_f3[4*k +: 4]),
        .mcand1 (mcand_f3),
        .mcand2 (mcand2),
        .mcand3 (mcand3),
        .mcand4 (mcand4),
        .mcand5 (mcand5),
        .row    (head_rows[ROW_W*k +: ROW_W])
      );
    end
  end else begin : g_no_head_rows
    assign head_rows = '0;
  end

  side_t side_f4;

  always_ff @(posedge clk_f4) begin
    mcand_out      <= mcand_f3;
    mcand3_out     <= mcand3;
    slots_out      <= slots_f3;
    head_rows_out  <= head_rows;
    side_f4        <= side_f3;
    side_f4.lz_sum <= {1'b0, leading_zeros_mcand_f3} + {1'b0, leading_zeros_mplier_f3};
  end

  always_comb begin
    side_out       = side_f4;
    side_out.valid = valid_f4;
  end

endmodule

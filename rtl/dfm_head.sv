// =============================================================================
// dfm_head.sv : lowest partial products and hot ones, bank H1
// =============================================================================

// Every hot one of the ten's complements enters here, as one word holding the
// row signs. With no head rows the word is the running sum itself.
module dfm_head
  import dfm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_in,
  input  logic                                     scan_en,
  input  logic                                     gate_force,

  input  side_t                                    side_in,
  input  logic [4*MCAND_DIGITS-1:0]                mcand_in,
  input  logic [4*MCAND_DIGITS-1:0]                mcand3_in,
  input  logic [4*ROWS-1:0]                        slots_in,
  input  logic [HEAD_ROW_PORTS*4*MCAND_DIGITS-1:0] head_rows_in,

  output logic [SUM_S_BITS-1:0]                    sum_s_out,
  output logic [SUM_W_BITS-1:0]                    sum_w_out,
  output logic [4*MCAND_DIGITS-1:0]                mcand_out,
  output logic [4*MCAND_DIGITS-1:0]                mcand3_out,
  output logic [4*MPLIER_SLOTS-1:0]                mplier_out,
  output logic [4*RETIRED_DIGITS-1:0]              retired_out,
  output logic                                     retire_carry_out,
  output side_t                                    side_out,
  output logic                                     reset_out
);

  localparam int ROW_W   = 4 * MCAND_DIGITS;
  localparam int FRAME_W = 4 * HEAD_FRAME_DIGITS;

  if (HEAD_ROWS != 0 && HEAD_ROWS != 3) begin : g_size_check
    $error("dfm_head supports zero or three head rows only");
  end

  // ===========================================================================
  // Control
  // ===========================================================================
  logic valid_h1;
  logic enable_h1;
  logic clk_h1;

  always_ff @(posedge clk) begin
    reset_out <= reset_in;
    valid_h1  <= side_in.valid & ~reset_in;
  end

  assign enable_h1 = side_in.valid | gate_force | reset_in;

  dfm_clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (enable_h1),
    .test_enable (scan_en),
    .gated_clk   (clk_h1)
  );

  // ===========================================================================
  // Row signs and multiplier bus
  // ===========================================================================
  logic [FRAME_W-1:0]        hot_ones;
  logic [4*MPLIER_SLOTS-1:0] mplier;

  always_comb begin
    hot_ones = '0;
    for (int i = 0; i < ROWS; i++) begin
      hot_ones[4*i] = slots_in[4*i+3];
    end
  end

  always_comb begin
    mplier = '0;
    for (int k = 0; k < MPLIER_SLOTS; k++) begin
      if (HEAD_ROWS + k < ROWS) begin
        mplier[4*k +: 4] = slots_in[4*(HEAD_ROWS+k) +: 4];
      end
    end
  end

  // ===========================================================================
  // H1 bank
  // ===========================================================================
  side_t side_h1;

  always_ff @(posedge clk_h1) begin
    mcand_out  <= mcand_in;
    mcand3_out <= mcand3_in;
    mplier_out <= mplier;
    side_h1    <= side_in;
  end

  always_comb begin
    side_out       = side_h1;
    side_out.valid = valid_h1;
  end

  if (HEAD_ROWS == 0) begin : g_register_only
    // The top row's digit is the recoding carry (0 or 1), so its hot one is
    // always zero and falls outside the carry word.
    always_ff @(posedge clk_h1) begin
      sum_w_out <= hot_ones[SUM_W_BITS-1:0];
    end

    assign sum_s_out        = '0;
    assign retired_out      = '0;
    assign retire_carry_out = 1'b0;
  end else begin : g_rows
    // =========================================================================
    // Carry-save sum of three rows and the hot ones
    // =========================================================================
    logic [FRAME_W-1:0]         frame_rows [HEAD_ROWS];
    logic [FRAME_W-1:0]         sum_a;
    logic [FRAME_W-1:0]         carry_a;
    logic [FRAME_W-1:0]         sum_b;
    logic [FRAME_W-1:0]         carry_b;
    logic [HEAD_FRAME_DIGITS:0] digit_carry_a;
    logic [HEAD_FRAME_DIGITS:0] digit_carry_b;

    for (genvar k = 0; k < HEAD_ROWS; k++) begin : g_row
      assign frame_rows[k] = FRAME_W'(head_rows_in[ROW_W*k +: ROW_W]) << (4 * k);
    end

    assign digit_carry_a[0] = 1'b0;
    assign digit_carry_b[0] = 1'b0;

    for (genvar d = 0; d < HEAD_FRAME_DIGITS; d++) begin : g_digit
      dfm_bcd_csa_digit u_rows (
        .first     (frame_rows[0][4*d +: 4]),
        .second    (frame_rows[1][4*d +: 4]),
        .third     (frame_rows[2][4*d +: 4]),
        .carry_in  (digit_carry_a[d]),
        .sum       (sum_a[4*d +: 4]),
        .carry     (carry_a[4*d +: 4]),
        .carry_out (digit_carry_a[d+1])
      );

      dfm_bcd_csa_digit u_hot_ones (
        .first     (sum_a[4*d +: 4]),
        .second    (carry_a[4*d +: 4]),
        .third     (hot_ones[4*d +: 4]),
        .carry_in  (digit_carry_b[d]),
        .sum       (sum_b[4*d +: 4]),
        .carry     (carry_b[4*d +: 4]),
        .carry_out (digit_carry_b[d+1])
      );
    end

    // =========================================================================
    // Retire adder
    // =========================================================================
    logic [HEAD_ROWS-1:0]   generate_carry;
    logic [HEAD_ROWS-1:0]   propagate_carry;
    logic [4*HEAD_ROWS-1:0] digit_plain;
    logic [4*HEAD_ROWS-1:0] digit_incremented;
    logic [HEAD_ROWS:0]     carry;
    logic [4*HEAD_ROWS-1:0] retired_new;

    for (genvar d = 0; d < HEAD_ROWS; d++) begin : g_retire
      dfm_bcd_retire_digit u_digit (
        .sum_code          (sum_b[4*d +: 4]),
        .carry_code        (carry_b[4*d +: 4]),
        .generate_carry    (generate_carry[d]),
        .propagate_carry   (propagate_carry[d]),
        .digit             (digit_plain[4*d +: 4]),
        .digit_incremented (digit_incremented[4*d +: 4])
      );

      assign retired_new[4*d +: 4] = carry[d] ? digit_incremented[4*d +: 4] : digit_plain[4*d +: 4];
    end

    // no carry enters the lowest product digit
    always_comb begin
      logic chain;
      carry[0] = 1'b0;
      for (int d = 0; d < HEAD_ROWS; d++) begin
        carry[d+1] = generate_carry[d];
        chain = propagate_carry[d];
        for (int e = d - 1; e >= 0; e--) begin
          carry[d+1] = carry[d+1] | (chain & generate_carry[e]);
          chain = chain & propagate_carry[e];
        end
      end
    end

    always_ff @(posedge clk_h1) begin
      sum_s_out        <= sum_b[4*HEAD_ROWS +: SUM_S_BITS];
      sum_w_out        <= carry_b[4*HEAD_ROWS +: SUM_W_BITS];
      retired_out      <= {retired_new, {4*(RETIRED_DIGITS-HEAD_ROWS){1'b0}}};
      retire_carry_out <= carry[HEAD_ROWS];
    end
  end

endmodule

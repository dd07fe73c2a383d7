// =============================================================================
// dfm_tile.sv : array tile, two pipeline stages
// =============================================================================

module dfm_tile
  import dfm_pkg::*;
(
  input  logic                        clk,

  // west edge
  input  logic [SUM_S_BITS-1:0]       sum_s_in,
  input  logic [SUM_W_BITS-1:0]       sum_w_in,
  input  logic [4*MCAND_DIGITS-1:0]   mcand_in,
  input  logic [4*MCAND_DIGITS-1:0]   mcand3_in,
  input  logic [4*MPLIER_SLOTS-1:0]   mplier_in,
  input  logic [4*RETIRED_DIGITS-1:0] retired_in,
  input  logic                        retire_carry_in,
  input  side_t                       side_in,
  input  logic [PASS_EAST_W-1:0]      pass_east_in,
  output logic [PASS_WEST_W-1:0]      pass_west_out,
  input  logic                        reset_in,
  input  logic                        arst_n_in,
  input  logic                        scan_en_in,
  input  logic                        gate_force_in,
  input  logic [3:0]                  scan_in,

  // east edge
  output logic [SUM_S_BITS-1:0]       sum_s_out,
  output logic [SUM_W_BITS-1:0]       sum_w_out,
  output logic [4*MCAND_DIGITS-1:0]   mcand_out,
  output logic [4*MCAND_DIGITS-1:0]   mcand3_out,
  output logic [4*MPLIER_SLOTS-1:0]   mplier_out,
  output logic [4*RETIRED_DIGITS-1:0] retired_out,
  output logic                        retire_carry_out,
  output side_t                       side_out,
  output logic [PASS_EAST_W-1:0]      pass_east_out,
  input  logic [PASS_WEST_W-1:0]      pass_west_in,
  output logic                        reset_out,
  output logic                        arst_n_out,
  output logic                        scan_en_out,
  output logic                        gate_force_out,
  output logic [3:0]                  scan_out
);

  localparam int FRAME_W = 4 * TILE_FRAME_DIGITS;
  localparam int ROW_W   = 4 * MCAND_DIGITS;
  localparam int LOW_W   = 4 * PP_PER_TILE;

  if (PP_PER_TILE != 4 && PP_PER_TILE != 5) begin : g_size_check
    $error("dfm_tile supports PP_PER_TILE 4 and 5 only");
  end

  // ===========================================================================
  // Control
  // ===========================================================================
  logic reset_first;
  logic valid_first;
  logic valid_second;
  logic gate_force_q;
  logic enable_first;
  logic enable_second;
  logic clk_first;
  logic clk_second;

  always_ff @(posedge clk) begin
    reset_first  <= reset_in;
    reset_out    <= reset_first;
    valid_first  <= side_in.valid & ~reset_in;
    valid_second <= valid_first & ~reset_first;
  end

  always_ff @(posedge clk) begin
    if (reset_in) begin
      gate_force_q  <= 1'b0;
      pass_east_out <= '0;
      pass_west_out <= '0;
    end else begin
      gate_force_q  <= gate_force_in;
      pass_east_out <= pass_east_in;
      pass_west_out <= pass_west_in;
    end
  end

  assign gate_force_out = gate_force_q;
  assign arst_n_out     = arst_n_in;
  assign scan_en_out    = scan_en_in;
  assign scan_out       = 4'b0000;

  assign enable_first  = side_in.valid | gate_force_q | reset_in;
  assign enable_second = valid_first | gate_force_q | reset_first;

  dfm_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (enable_first),
    .test_enable (scan_en_in),
    .gated_clk   (clk_first)
  );

  dfm_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (enable_second),
    .test_enable (scan_en_in),
    .gated_clk   (clk_second)
  );

  // ===========================================================================
  // First stage: multiples, selection, first carry-save levels
  // ===========================================================================
  logic [ROW_W-1:0]   mcand2;
  logic [ROW_W-1:0]   mcand4;
  logic [ROW_W-1:0]   mcand5;
  logic [ROW_W-1:0]   rows       [PP_PER_TILE];
  logic [FRAME_W-1:0] frame_rows [PP_PER_TILE];
  logic [FRAME_W-1:0] frame_sum_s;
  logic [FRAME_W-1:0] frame_sum_w;

  dfm_tile_multiples u_multiples (
    .mcand  (mcand_in),
    .mcand2 (mcand2),
    .mcand4 (mcand4),
    .mcand5 (mcand5)
  );

  for (genvar k = 0; k < PP_PER_TILE; k++) begin : g_row
    dfm_tile_row_select u_select (
      .slot   (mplier_in[4*k +: 4]),
      .mcand1 (mcand_in),
      .mcand2 (mcand2),
      .mcand3 (mcand3_in),
      .mcand4 (mcand4),
      .mcand5 (mcand5),
      .row    (rows[k])
    );

    assign frame_rows[k] = FRAME_W'(rows[k]) << (4 * k);
  end

  assign frame_sum_s = FRAME_W'(sum_s_in);
  assign frame_sum_w = FRAME_W'(sum_w_in);

  logic [FRAME_W-1:0] sum_a;
  logic [FRAME_W-1:0] carry_a;
  logic [FRAME_W-1:0] sum_b;
  logic [FRAME_W-1:0] carry_b;
  logic [FRAME_W-1:0] sum_c;
  logic [FRAME_W-1:0] majority_c;

  dfm_tile_csa u_csa_running (
    .first  (frame_sum_s),
    .second (frame_sum_w),
    .third  (frame_rows[0]),
    .sum    (sum_a),
    .carry  (carry_a)
  );

  dfm_tile_csa u_csa_rows (
    .first  (frame_rows[1]),
    .second (frame_rows[2]),
    .third  (frame_rows[3]),
    .sum    (sum_b),
    .carry  (carry_b)
  );

  // Third level without its doubling, which is done after the first bank to
  // balance the two stages.
  assign sum_c      = sum_a ^ carry_a ^ sum_b;
  assign majority_c = (sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b);

  // ===========================================================================
  // First bank
  // ===========================================================================
  logic [FRAME_W-1:0]                merge_sum;
  logic [FRAME_W-1:0]                merge_majority;
  logic [FRAME_W-1:0]                rows_carry;
  logic [ROW_W-1:0]                  mcand_first;
  logic [ROW_W-1:0]                  mcand3_first;
  logic [4*MPLIER_SLOTS-1:0]         mplier_first;
  logic [4*RETIRED_DIGITS-LOW_W-1:0] retired_first;
  logic                              retire_carry_first;
  side_t                             side_first;

  always_ff @(posedge clk_first) begin
    merge_sum          <= sum_c;
    merge_majority     <= majority_c;
    rows_carry         <= carry_b;
    mcand_first        <= mcand_in;
    mcand3_first       <= mcand3_in;
    mplier_first       <= mplier_in;
    retired_first      <= retired_in[4*RETIRED_DIGITS-1:LOW_W];
    retire_carry_first <= retire_carry_in;
    side_first         <= side_in;
  end

  // ===========================================================================
  // Second stage: last carry-save levels, retire adder, shift
  // ===========================================================================
  logic [FRAME_W-1:0] merge_carry;
  logic [FRAME_W-1:0] final_sum;
  logic [FRAME_W-1:0] final_carry;

  dfm_tile_double u_double (
    .word    (merge_majority),
    .doubled (merge_carry)
  );

  if (PP_PER_TILE == 4) begin : g_last_four
    dfm_tile_csa u_csa_last (
      .first  (merge_sum),
      .second (rows_carry),
      .third  (merge_carry),
      .sum    (final_sum),
      .carry  (final_carry)
    );
  end else begin : g_last_five
    logic [ROW_W-1:0]   row_last;
    logic [FRAME_W-1:0] frame_row_last;
    logic [FRAME_W-1:0] sum_d;
    logic [FRAME_W-1:0] carry_d;

    always_ff @(posedge clk_first) begin
      row_last <= rows[PP_PER_TILE-1];
    end

    assign frame_row_last = FRAME_W'(row_last) << (4 * (PP_PER_TILE - 1));

    dfm_tile_csa u_csa_row_last (
      .first  (rows_carry),
      .second (frame_row_last),
      .third  (merge_sum),
      .sum    (sum_d),
      .carry  (carry_d)
    );

    dfm_tile_csa u_csa_last (
      .first  (sum_d),
      .second (carry_d),
      .third  (merge_carry),
      .sum    (final_sum),
      .carry  (final_carry)
    );
  end

  logic [LOW_W-1:0] retired_new;
  logic             retire_carry_new;

  dfm_tile_retire u_retire (
    .sum_low   (final_sum[LOW_W-1:0]),
    .carry_low (final_carry[LOW_W-1:0]),
    .carry_in  (retire_carry_first),
    .digits    (retired_new),
    .carry_out (retire_carry_new)
  );

  // ===========================================================================
  // Second bank
  // ===========================================================================
  side_t side_second;

  always_ff @(posedge clk_second) begin
    sum_s_out        <= final_sum[LOW_W +: SUM_S_BITS];
    sum_w_out        <= final_carry[LOW_W +: SUM_W_BITS];
    mcand_out        <= mcand_first;
    mcand3_out       <= mcand3_first;
    mplier_out       <= {mplier_first[LOW_W-1:0], mplier_first[4*MPLIER_SLOTS-1:LOW_W]};
    retired_out      <= {retired_new, retired_first};
    retire_carry_out <= retire_carry_new;
    side_second      <= side_first;
  end

  always_comb begin
    side_out       = side_second;
    side_out.valid = valid_second;
  end

endmodule

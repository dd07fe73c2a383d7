// =============================================================================
// dfm_tile_csa.sv : BCD-4221 3:2 carry-save adder over the tile frame
// =============================================================================

module dfm_tile_csa
  import dfm_pkg::*;
(
  input  logic [4*TILE_FRAME_DIGITS-1:0] first,
  input  logic [4*TILE_FRAME_DIGITS-1:0] second,
  input  logic [4*TILE_FRAME_DIGITS-1:0] third,
  output logic [4*TILE_FRAME_DIGITS-1:0] sum,
  output logic [4*TILE_FRAME_DIGITS-1:0] carry
);

  logic [TILE_FRAME_DIGITS:0] digit_carry;

  assign digit_carry[0] = 1'b0;

  // the frame total stays below 10^TILE_FRAME_DIGITS, so the top carry is zero
  for (genvar d = 0; d < TILE_FRAME_DIGITS; d++) begin : g_digit
    dfm_bcd_csa_digit u_digit (
      .first     (first[4*d +: 4]),
      .second    (second[4*d +: 4]),
      .third     (third[4*d +: 4]),
      .carry_in  (digit_carry[d]),
      .sum       (sum[4*d +: 4]),
      .carry     (carry[4*d +: 4]),
      .carry_out (digit_carry[d+1])
    );
  end

endmodule

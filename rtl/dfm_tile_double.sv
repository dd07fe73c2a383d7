// =============================================================================
// dfm_tile_double.sv : BCD-4221 word doubled over the tile frame
// =============================================================================

module dfm_tile_double
  import dfm_pkg::*;
(
  input  logic [4*TILE_FRAME_DIGITS-1:0] word,
  output logic [4*TILE_FRAME_DIGITS-1:0] doubled
);

  logic [4*TILE_FRAME_DIGITS-1:0] word_5211;

  for (genvar d = 0; d < TILE_FRAME_DIGITS; d++) begin : g_digit
    dfm_bcd_to_5211 u_to_5211 (
      .code_4221 (word[4*d +: 4]),
      .code_5211 (word_5211[4*d +: 4])
    );

    // the 5 of each digit moves up as a 1 of the next; the top one is zero
    if (d == 0) begin : g_low
      assign doubled[3:0] = {word_5211[2:0], 1'b0};
    end else begin : g_upper
      assign doubled[4*d +: 4] = {word_5211[4*d +: 3], word_5211[4*d-1]};
    end
  end

endmodule

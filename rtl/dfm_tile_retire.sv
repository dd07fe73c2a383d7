// =============================================================================
// dfm_tile_retire.sv : retire adder for the low tile digits
// =============================================================================

module dfm_tile_retire
  import dfm_pkg::*;
(
  input  logic [4*PP_PER_TILE-1:0] sum_low,
  input  logic [4*PP_PER_TILE-1:0] carry_low,
  input  logic                     carry_in,
  output logic [4*PP_PER_TILE-1:0] digits,
  output logic                     carry_out
);

  logic [PP_PER_TILE-1:0]   generate_carry;
  logic [PP_PER_TILE-1:0]   propagate_carry;
  logic [4*PP_PER_TILE-1:0] digit_plain;
  logic [4*PP_PER_TILE-1:0] digit_incremented;
  logic [PP_PER_TILE:0]     carry;

  for (genvar d = 0; d < PP_PER_TILE; d++) begin : g_digit
    dfm_bcd_retire_digit u_digit (
      .sum_code          (sum_low[4*d +: 4]),
      .carry_code        (carry_low[4*d +: 4]),
      .generate_carry    (generate_carry[d]),
      .propagate_carry   (propagate_carry[d]),
      .digit             (digit_plain[4*d +: 4]),
      .digit_incremented (digit_incremented[4*d +: 4])
    );
  end

  // flat lookahead carries, one sum of products per digit
  always_comb begin
    logic chain;
    carry[0] = carry_in;
    for (int d = 0; d < PP_PER_TILE; d++) begin
      carry[d+1] = generate_carry[d];
      chain = propagate_carry[d];
      for (int e = d - 1; e >= 0; e--) begin
        carry[d+1] = carry[d+1] | (chain & generate_carry[e]);
        chain = chain & propagate_carry[e];
      end
      carry[d+1] = carry[d+1] | (chain & carry_in);
    end
  end

  for (genvar d = 0; d < PP_PER_TILE; d++) begin : g_select
    assign digits[4*d +: 4] = carry[d] ? digit_incremented[4*d +: 4] : digit_plain[4*d +: 4];
  end

  assign carry_out = carry[PP_PER_TILE];

endmodule

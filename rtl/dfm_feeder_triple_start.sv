// =============================================================================
// dfm_feeder_triple_start.sv : 3X digit sums and first prefix levels
// =============================================================================

// 3X = X + 2X. 2X is formed digit by digit without a carry chain, and the
// digit sums of X + 2X feed a Kogge-Stone prefix tree over decimal
// generate and propagate signals. This half holds the first three levels;
// dfm_feeder_triple_finish holds the other three.
module dfm_feeder_triple_start
  import dfm_pkg::*;
(
  input  logic [4*COEFF_DIGITS-1:0] mcand,
  output logic [5*MCAND_DIGITS-1:0] total,
  output logic [MCAND_DIGITS-1:0]   group_generate,
  output logic [MCAND_DIGITS-1:0]   group_propagate
);

  localparam int LEVELS = 3;

  logic [MCAND_DIGITS-1:0] digit_generate;
  logic [MCAND_DIGITS-1:0] digit_propagate;
  logic [MCAND_DIGITS-1:0] at_least_five;

  // digit sums
  for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_digit
    logic [3:0] digit;
    logic [3:0] doubled;
    logic       carry_in;
    logic [4:0] digit_total;

    if (d < COEFF_DIGITS) begin : g_coefficient
      assign digit = mcand[4*d +: 4];
    end else begin : g_top
      assign digit = 4'd0;
    end

    if (d == 0) begin : g_low
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = at_least_five[d-1];
    end

    assign at_least_five[d] = (digit >= 4'd5);

    always_comb begin
      if (at_least_five[d]) begin
        doubled = {3'(digit - 4'd5), carry_in};
      end else begin
        doubled = {digit[2:0], carry_in};
      end
    end

    assign digit_total        = {1'b0, digit} + {1'b0, doubled};
    assign total[5*d +: 5]    = digit_total;
    assign digit_generate[d]  = (digit_total >= 5'd10);
    assign digit_propagate[d] = (digit_total == 5'd9);
  end

  // prefix levels at distances 1, 2 and 4
  logic [MCAND_DIGITS-1:0] level_generate  [LEVELS+1];
  logic [MCAND_DIGITS-1:0] level_propagate [LEVELS+1];

  assign level_generate[0]  = digit_generate;
  assign level_propagate[0] = digit_propagate;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_digit
      if (d >= DISTANCE) begin : g_merge
        assign level_generate[level][d]  = level_generate[level-1][d]
                                         | (level_propagate[level-1][d] & level_generate[level-1][d-DISTANCE]);
        assign level_propagate[level][d] = level_propagate[level-1][d] & level_propagate[level-1][d-DISTANCE];
      end else begin : g_pass
        assign level_generate[level][d]  = level_generate[level-1][d];
        assign level_propagate[level][d] = level_propagate[level-1][d];
      end
    end
  end

  assign group_generate  = level_generate[LEVELS];
  assign group_propagate = level_propagate[LEVELS];

endmodule

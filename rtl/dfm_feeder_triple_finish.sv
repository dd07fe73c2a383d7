// =============================================================================
// dfm_feeder_triple_finish.sv : last prefix levels and 3X digits in BCD-4221
// =============================================================================

module dfm_feeder_triple_finish
  import dfm_pkg::*;
(
  input  logic [5*MCAND_DIGITS-1:0] total,
  input  logic [MCAND_DIGITS-1:0]   group_generate,
  input  logic [MCAND_DIGITS-1:0]   group_propagate,
  output logic [4*MCAND_DIGITS-1:0] mcand3
);

  localparam int FIRST_LEVEL = 4;
  localparam int LAST_LEVEL  = 6;

  // prefix levels at distances 8, 16 and 32
  logic [MCAND_DIGITS-1:0] level_generate  [FIRST_LEVEL-1:LAST_LEVEL];
  logic [MCAND_DIGITS-1:0] level_propagate [FIRST_LEVEL-1:LAST_LEVEL];

  assign level_generate[FIRST_LEVEL-1]  = group_generate;
  assign level_propagate[FIRST_LEVEL-1] = group_propagate;

  for (genvar level = FIRST_LEVEL; level <= LAST_LEVEL; level++) begin : g_level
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

  // sum digits, selected by the carry into each digit
  for (genvar d = 0; d < MCAND_DIGITS; d++) begin : g_digit
    logic [4:0] digit_total;
    logic [4:0] digit_incremented;
    logic [3:0] plain;
    logic [3:0] incremented;
    logic [3:0] plain_4221;
    logic [3:0] incremented_4221;
    logic       carry_in;

    assign digit_total       = total[5*d +: 5];
    assign digit_incremented = digit_total + 5'd1;

    always_comb begin
      if (digit_total >= 5'd10) begin
        plain = 4'(digit_total - 5'd10);
      end else begin
        plain = digit_total[3:0];
      end

      if (digit_incremented >= 5'd10) begin
        incremented = 4'(digit_incremented - 5'd10);
      end else begin
        incremented = digit_incremented[3:0];
      end
    end

    dfm_bcd_from_8421 u_plain (
      .code_8421 (plain),
      .code_4221 (plain_4221)
    );

    dfm_bcd_from_8421 u_incremented (
      .code_8421 (incremented),
      .code_4221 (incremented_4221)
    );

    if (d == 0) begin : g_low
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = level_generate[LAST_LEVEL][d-1];
    end

    assign mcand3[4*d +: 4] = carry_in ? incremented_4221 : plain_4221;
  end

endmodule

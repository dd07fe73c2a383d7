// =============================================================================
// dfm_tail_adder.sv : decimal carry-lookahead adder of the upper product
// =============================================================================

module dfm_tail_adder #(
  parameter int DIGITS = 33
) (
  input  logic [4*DIGITS-1:0] digit_in,
  input  logic [2*DIGITS-1:0] carry_in,
  output logic [4*DIGITS-1:0] sum
);

  // the carry into the top digit spans DIGITS - 1 positions
  localparam int LEVELS = $clog2(DIGITS - 1);

  logic [DIGITS-1:0][3:0]        position_total;
  logic [DIGITS-1:0]             generate_carry;
  logic [DIGITS-1:0]             propagate_carry;
  logic [LEVELS:0][DIGITS-1:0]   group_generate;
  logic [LEVELS:0][DIGITS-1:0]   group_propagate;
  logic [DIGITS-1:0]             carry_into;

  // Position totals 0..11 with generate and propagate
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      if (j == 0) begin
        position_total[j] = digit_in[3:0];
      end else begin
        position_total[j] = digit_in[4*j +: 4] + 4'(carry_in[2*(j-1) +: 2]);
      end
      generate_carry[j]  = position_total[j] >= 4'd10;
      propagate_carry[j] = position_total[j] == 4'd9;
    end
  end

  // Kogge-Stone prefix
  assign group_generate[0]  = generate_carry;
  assign group_propagate[0] = propagate_carry;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      if (j >= (1 << level)) begin : g_combine
        assign group_generate[level+1][j]  = group_generate[level][j] | (group_propagate[level][j] & group_generate[level][j-(1<<level)]);
        assign group_propagate[level+1][j] = group_propagate[level][j] & group_propagate[level][j-(1<<level)];
      end else begin : g_pass
        assign group_generate[level+1][j]  = group_generate[level][j];
        assign group_propagate[level+1][j] = group_propagate[level][j];
      end
    end
  end

  assign carry_into = {group_generate[LEVELS][DIGITS-2:0], 1'b0};

  // Sum digits, both carry cases formed ahead of the carry
  always_comb begin
    logic [3:0] without_carry;
    logic [3:0] with_carry;

    for (int j = 0; j < DIGITS; j++) begin
      without_carry = (position_total[j] >= 4'd10) ? position_total[j] - 4'd10 : position_total[j];
      with_carry    = (position_total[j] >= 4'd9) ? position_total[j] - 4'd9 : position_total[j] + 4'd1;
      sum[4*j +: 4] = carry_into[j] ? with_carry : without_carry;
    end
  end

endmodule

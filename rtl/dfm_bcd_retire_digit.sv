// =============================================================================
// dfm_bcd_retire_digit.sv : one digit of the retire adder
// =============================================================================

// A 4221 digit is 2h + b, with h = 2 c[3] + c[2] + c[1] in 0..4 and b = c[0].
// The sum of two digits is then 2u + e, where u is the sum of both halves plus
// the carry of the two low bits, and the sum digit is 2 (u mod 5) + e in BCD.
// The halves are added as thermometer codes, which keeps the adder three to
// four gates deep. Both sums, without and with a carry in, are formed so that
// the late carry only selects.
module dfm_bcd_retire_digit (
  input  logic [3:0] sum_code,
  input  logic [3:0] carry_code,
  output logic       generate_carry,
  output logic       propagate_carry,
  output logic [3:0] digit,
  output logic [3:0] digit_incremented
);

  logic [4:0] sum_half;
  logic [4:0] carry_half;
  logic [8:0] half_total;
  logic [9:0] plain_total;
  logic [9:0] incremented_total;
  logic       low_both;
  logic       low_either;
  logic       low_odd;

  // thermometer codes: bit k is set when the value is at least k
  assign sum_half[0] = 1'b1;
  assign sum_half[1] = sum_code[3] | sum_code[2] | sum_code[1];
  assign sum_half[2] = sum_code[3] | (sum_code[2] & sum_code[1]);
  assign sum_half[3] = sum_code[3] & (sum_code[2] | sum_code[1]);
  assign sum_half[4] = sum_code[3] & sum_code[2] & sum_code[1];

  assign carry_half[0] = 1'b1;
  assign carry_half[1] = carry_code[3] | carry_code[2] | carry_code[1];
  assign carry_half[2] = carry_code[3] | (carry_code[2] & carry_code[1]);
  assign carry_half[3] = carry_code[3] & (carry_code[2] | carry_code[1]);
  assign carry_half[4] = carry_code[3] & carry_code[2] & carry_code[1];

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      half_total[k] = 1'b0;
      for (int i = 0; i <= 4; i++) begin
        if (k - i >= 0 && k - i <= 4) begin
          half_total[k] = half_total[k] | (sum_half[i] & carry_half[k-i]);
        end
      end
    end
  end

  assign low_both   = sum_code[0] & carry_code[0];
  assign low_either = sum_code[0] | carry_code[0];
  assign low_odd    = sum_code[0] ^ carry_code[0];

  // u without and with the carry in, as thermometer codes 0..9
  always_comb begin
    plain_total[0]       = 1'b1;
    incremented_total[0] = 1'b1;
    for (int k = 1; k <= 9; k++) begin
      if (k <= 8) begin
        plain_total[k]       = half_total[k] | (low_both & half_total[k-1]);
        incremented_total[k] = half_total[k] | (low_either & half_total[k-1]);
      end else begin
        plain_total[k]       = low_both & half_total[k-1];
        incremented_total[k] = low_either & half_total[k-1];
      end
    end
  end

  assign generate_carry  = plain_total[5];
  assign propagate_carry = plain_total[4] & ~plain_total[5] & low_odd;

  dfm_bcd_retire_select u_plain (
    .total     (plain_total),
    .low_bit   (low_odd),
    .digit     (digit)
  );

  dfm_bcd_retire_select u_incremented (
    .total     (incremented_total),
    .low_bit   (~low_odd),
    .digit     (digit_incremented)
  );

endmodule

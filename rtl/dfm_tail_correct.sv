// =============================================================================
// dfm_tail_correct.sv : row-sign correction and low product digits
// =============================================================================

module dfm_tail_correct
  import dfm_pkg::*;
#(
  parameter int UPPER_DIGITS = 33
) (
  input  logic [SUM_S_BITS-1:0]       sum_s,
  input  logic [SUM_W_BITS-1:0]       sum_w,
  input  logic [4*RETIRED_DIGITS-1:0] retired,
  input  logic                        retire_carry,
  input  logic [4*MPLIER_SLOTS-1:0]   mplier,
  input  logic [2:0]                  head_sign,
  input  logic [4*MCAND_DIGITS-1:0]   mcand,
  input  logic [1:0]                  kind,
  output logic [4*UPPER_DIGITS-1:0]   upper_digit,
  output logic [2*UPPER_DIGITS-1:0]   upper_carry,
  output logic [4*MCAND_DIGITS-1:0]   low_digit
);

  // The upper product U = P / 10^35 is below 10^UPPER_DIGITS, so it is formed
  // modulo 10^UPPER_DIGITS as the retired digits above 10^35, plus
  // 10^OFFSET * (sum_s + sum_w + retire_carry), plus the ten's complement of S,
  // the row signs. Each digit position is reduced to a BCD digit and a carry
  // of 0..2 into the next one.
  localparam int BIAS_DIGIT     = MCAND_DIGITS;
  localparam int OFFSET         = RETIRED_DIGITS - BIAS_DIGIT;
  localparam int PAYLOAD_DIGITS = 33;

  logic [ROWS-1:0]           row_sign;
  logic [4*SUM_W_DIGITS-1:0] sum_w_digits;

  function automatic logic [4:0] value_4221(input logic [3:0] code);
    return {1'b0, code[3], 2'b00} + {3'b000, code[2], 1'b0} + {3'b000, code[1], 1'b0} + {4'b0000, code[0]};
  endfunction

  assign sum_w_digits = (4 * SUM_W_DIGITS)'(sum_w);

  // Row signs
  always_comb begin
    row_sign = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (row < HEAD_ROWS) begin
        row_sign[row] = head_sign[row];
      end else if (row - HEAD_ROWS < MPLIER_SLOTS) begin
        row_sign[row] = mplier[4*(row-HEAD_ROWS)+3];
      end
    end
  end

  // Digit sums
  always_comb begin
    logic [3:0] code_s;
    logic [3:0] code_w;
    logic [4:0] total;

    for (int j = 0; j < UPPER_DIGITS; j++) begin
      total = 5'd9;

      if (j < ROWS) begin
        total = total - 5'(row_sign[j]);
      end

      if (j >= OFFSET) begin
        code_s = sum_s[4*(j-OFFSET) +: 4];
        code_w = sum_w_digits[4*(j-OFFSET) +: 4];
        total  = total + value_4221(code_s);
        total  = total + value_4221(code_w);
      end else begin
        total = total + 5'(retired[4*(BIAS_DIGIT+j) +: 4]);
      end

      if (j == 0) begin
        total = total + 5'd1;
      end

      if (j == OFFSET) begin
        total = total + 5'(retire_carry);
      end

      if (total >= 5'd20) begin
        upper_carry[2*j +: 2] = 2'd2;
        upper_digit[4*j +: 4] = 4'(total - 5'd20);
      end else if (total >= 5'd10) begin
        upper_carry[2*j +: 2] = 2'd1;
        upper_digit[4*j +: 4] = 4'(total - 5'd10);
      end else begin
        upper_carry[2*j +: 2] = 2'd0;
        upper_digit[4*j +: 4] = 4'(total);
      end
    end
  end

  // Low digits, or the NaN payload for a special result
  always_comb begin
    low_digit = '0;
    if (kind == CLASS_FINITE) begin
      low_digit = retired[4*BIAS_DIGIT-1:0];
    end else if (kind == CLASS_NAN) begin
      for (int j = 0; j < PAYLOAD_DIGITS; j++) begin
        low_digit[4*j +: 4] = 4'(value_4221(mcand[4*j +: 4]));
      end
    end
  end

endmodule

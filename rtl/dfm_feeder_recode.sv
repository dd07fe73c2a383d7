// =============================================================================
// dfm_feeder_recode.sv : multiplier digits to signed digits -5..+5
// =============================================================================

// Digit i becomes y(i) - 10 when y(i) >= 5, plus one when y(i-1) >= 5, so no
// carry travels further than one digit.
module dfm_feeder_recode
  import dfm_pkg::*;
(
  input  logic [4*COEFF_DIGITS-1:0] mplier,
  output logic [4*ROWS-1:0]         slots
);

  logic [ROWS-1:0] at_least_five;

  for (genvar i = 0; i < ROWS; i++) begin : g_digit
    logic [3:0] digit;
    logic       carry_in;
    logic [3:0] magnitude;
    logic       negative;

    if (i < COEFF_DIGITS) begin : g_coefficient
      assign digit = mplier[4*i +: 4];
    end else begin : g_top
      assign digit = 4'd0;
    end

    if (i == 0) begin : g_low
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = at_least_five[i-1];
    end

    assign at_least_five[i] = (digit >= 4'd5);

    always_comb begin
      if (at_least_five[i]) begin
        magnitude = 4'd10 - digit - {3'b000, carry_in};
      end else begin
        magnitude = digit + {3'b000, carry_in};
      end
    end

    assign negative        = at_least_five[i] & (magnitude != 4'd0);
    assign slots[4*i +: 4] = {negative, magnitude[2:0]};
  end

endmodule

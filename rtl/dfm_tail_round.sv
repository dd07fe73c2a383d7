// =============================================================================
// dfm_tail_round.sv : length selection, round-up and coefficient increment
// =============================================================================

module dfm_tail_round
  import dfm_pkg::*;
#(
  parameter int WINDOW    = 36,
  parameter int PRECISION = 34
) (
  input  logic [4*WINDOW-1:0]    window,
  input  logic                   sticky_below,
  input  logic                   leading,
  input  logic                   long_shift,
  input  logic                   sign,
  input  logic [2:0]             rm,
  output logic [4*PRECISION-1:0] coefficient,
  output logic                   carry_out,
  output logic                   discarded
);

  localparam int LEVELS = $clog2(PRECISION);

  logic                            extra;
  logic [4*PRECISION-1:0]          kept;
  logic [3:0]                      round_digit;
  logic                            sticky;
  logic                            round_up;
  logic [PRECISION-1:0]            nine;
  logic [LEVELS:0][PRECISION-1:0]  nines_below;
  logic [4*PRECISION-1:0]          incremented;

  // Selection on the leading digit
  assign extra       = leading & long_shift;
  assign kept        = extra ? window[8 +: 4*PRECISION] : window[4 +: 4*PRECISION];
  assign round_digit = extra ? window[7:4] : window[3:0];
  assign sticky      = sticky_below | (extra & (window[3:0] != 4'd0));
  assign discarded   = (round_digit != 4'd0) | sticky;

  // Round-up by direction
  always_comb begin
    case (rm)
      RM_ZERO:      round_up = 1'b0;
      RM_POSITIVE:  round_up = !sign & discarded;
      RM_NEGATIVE:  round_up = sign & discarded;
      RM_TIES_AWAY: round_up = round_digit >= 4'd5;
      default:      round_up = (round_digit > 4'd5) | ((round_digit == 4'd5) & (sticky | kept[0]));
    endcase
  end

  // Nines below each digit, prefix tree
  always_comb begin
    for (int j = 0; j < PRECISION; j++) begin
      nine[j] = kept[4*j +: 4] == 4'd9;
    end
  end

  assign nines_below[0] = {nine[PRECISION-2:0], 1'b1};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar j = 0; j < PRECISION; j++) begin : g_digit
      if (j >= (1 << level)) begin : g_combine
        assign nines_below[level+1][j] = nines_below[level][j] & nines_below[level][j-(1<<level)];
      end else begin : g_pass
        assign nines_below[level+1][j] = nines_below[level][j];
      end
    end
  end

  // Coefficient plus one
  always_comb begin
    for (int j = 0; j < PRECISION; j++) begin
      if (!nines_below[LEVELS][j]) begin
        incremented[4*j +: 4] = kept[4*j +: 4];
      end else if (nine[j]) begin
        incremented[4*j +: 4] = 4'd0;
      end else begin
        incremented[4*j +: 4] = kept[4*j +: 4] + 4'd1;
      end
    end
  end

  // A carry out of the top digit leaves 10^34, kept as 10^33 with the exponent one higher
  assign carry_out = round_up & nines_below[LEVELS][PRECISION-1] & nine[PRECISION-1];

  always_comb begin
    coefficient = round_up ? incremented : kept;
    if (carry_out) begin
      coefficient[4*PRECISION-1 -: 4] = 4'd1;
    end
  end

endmodule

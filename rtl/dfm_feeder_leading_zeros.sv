// =============================================================================
// dfm_feeder_leading_zeros.sv : leading zero digits of a coefficient
// =============================================================================

module dfm_feeder_leading_zeros
  import dfm_pkg::*;
(
  input  logic [4*COEFF_DIGITS-1:0] coefficient,
  output logic [5:0]                count
);

  localparam int WIDTH  = 64;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0] vector;
  logic             zero_block  [LEVELS+1][WIDTH];
  logic [5:0]       count_block [LEVELS+1][WIDTH];

  // One marker bit below the digit flags makes an all-zero coefficient count
  // exactly COEFF_DIGITS.
  for (genvar d = 0; d < COEFF_DIGITS; d++) begin : g_flag
    assign vector[WIDTH-COEFF_DIGITS+d] = |coefficient[4*d +: 4];
  end
  assign vector[WIDTH-COEFF_DIGITS-1]   = 1'b1;
  assign vector[WIDTH-COEFF_DIGITS-2:0] = '0;

  // binary tree, upper half first
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      zero_block[0][b]  = ~vector[b];
      count_block[0][b] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int b = 0; b < WIDTH; b++) begin
        zero_block[level][b]  = 1'b0;
        count_block[level][b] = '0;
      end
      for (int b = 0; b < (WIDTH >> level); b++) begin
        zero_block[level][b] = zero_block[level-1][2*b] & zero_block[level-1][2*b+1];
        if (zero_block[level-1][2*b+1]) begin
          count_block[level][b] = count_block[level-1][2*b] | 6'(1 << (level - 1));
        end else begin
          count_block[level][b] = count_block[level-1][2*b+1];
        end
      end
    end
  end

  assign count = count_block[LEVELS][0];

endmodule

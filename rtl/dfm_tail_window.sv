// =============================================================================
// dfm_tail_window.sv : rounding window, sticky bit and leading digit
// =============================================================================

module dfm_tail_window
  import dfm_pkg::*;
#(
  parameter int PRODUCT = 68,
  parameter int WINDOW  = 36
) (
  input  logic [4*PRODUCT-1:0] product,
  input  logic [6:0]           shift,
  input  logic [6:0]           lz_sum,
  output logic [4*WINDOW-1:0]  window,
  output logic                 sticky,
  output logic                 leading
);

  // The product is placed above LOW_DIGITS zero digits, so that a shift below
  // LOW_DIGITS moves it left (clamped results) and one above moves it right.
  // The window is digits shift to shift + WINDOW - 1 of that padded product.
  localparam int LOW_DIGITS = MCAND_DIGITS;
  localparam int COARSE     = 16;
  localparam int FINE       = 8;
  localparam int PARTIAL    = WINDOW + FINE - 1;
  localparam int SPAN       = PARTIAL + FINE * (COARSE - 1);

  logic [4*SPAN-1:0]    padded;
  logic [COARSE-1:0]    coarse_select;
  logic [FINE-1:0]      fine_select;
  logic [4*PARTIAL-1:0] partial;
  logic [PRODUCT-1:0]   nonzero;

  // Shift decoded into steps of eight digits and of one digit, so that each
  // step is one AND-OR level rather than a chain of multiplexers
  always_comb begin
    for (int a = 0; a < COARSE; a++) begin
      coarse_select[a] = shift[6:3] == 4'(a);
    end
    for (int b = 0; b < FINE; b++) begin
      fine_select[b] = shift[2:0] == 3'(b);
    end
  end

  // Window digits
  always_comb begin
    padded = '0;
    padded[4*LOW_DIGITS +: 4*PRODUCT] = product;

    partial = '0;
    for (int i = 0; i < PARTIAL; i++) begin
      for (int a = 0; a < COARSE; a++) begin
        partial[4*i +: 4] = partial[4*i +: 4] | ({4{coarse_select[a]}} & padded[4*(i+FINE*a) +: 4]);
      end
    end

    window = '0;
    for (int j = 0; j < WINDOW; j++) begin
      for (int b = 0; b < FINE; b++) begin
        window[4*j +: 4] = window[4*j +: 4] | ({4{fine_select[b]}} & partial[4*(j+b) +: 4]);
      end
    end
  end

  // Nonzero product digits
  always_comb begin
    for (int p = 0; p < PRODUCT; p++) begin
      nonzero[p] = product[4*p +: 4] != 4'd0;
    end
  end

  // Sticky: any nonzero digit below the window
  always_comb begin
    sticky = 1'b0;
    for (int p = 0; p < PRODUCT; p++) begin
      sticky = sticky | (nonzero[p] & (p + LOW_DIGITS < int'(shift)));
    end
  end

  // Leading digit of the long length, at position PRODUCT - 1 - lz_sum
  always_comb begin
    leading = 1'b0;
    for (int p = 0; p < PRODUCT; p++) begin
      leading = leading | (nonzero[p] & (int'(lz_sum) == PRODUCT - 1 - p));
    end
  end

endmodule

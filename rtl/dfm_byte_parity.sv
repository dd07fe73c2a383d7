// =============================================================================
// dfm_byte_parity.sv : even parity of each byte
// =============================================================================

module dfm_byte_parity #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]         data,
  output logic [(WIDTH+7)/8-1:0]   parity
);

  localparam int BYTES = (WIDTH + 7) / 8;

  // The last byte is short when WIDTH is not a multiple of eight
  logic [8*BYTES-1:0] padded;

  assign padded = (8*BYTES)'(data);

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      parity[i] = ^padded[8*i +: 8];
    end
  end

endmodule

// =============================================================================
// dfm_dpd_encode.sv : three BCD digits to one canonical declet
// =============================================================================

module dfm_dpd_encode (
  input  logic [11:0] digits,
  output logic [9:0]  declet
);

  // Bit names of IEEE 754-2008 table 3.4: hundreds abcd, tens efgh, units ijkm
  logic a, b, c, d;
  logic e, f, g, h;
  logic i, j, k, m;

  assign {a, b, c, d} = digits[11:8];
  assign {e, f, g, h} = digits[7:4];
  assign {i, j, k, m} = digits[3:0];

  always_comb begin
    case ({a, e, i})
      3'b000:  declet = {b, c, d, f, g, h, 1'b0, j, k, m};
      3'b001:  declet = {b, c, d, f, g, h, 1'b1, 1'b0, 1'b0, m};
      3'b010:  declet = {b, c, d, j, k, h, 1'b1, 1'b0, 1'b1, m};
      3'b011:  declet = {b, c, d, 1'b1, 1'b0, h, 1'b1, 1'b1, 1'b1, m};
      3'b100:  declet = {j, k, d, f, g, h, 1'b1, 1'b1, 1'b0, m};
      3'b101:  declet = {f, g, d, 1'b0, 1'b1, h, 1'b1, 1'b1, 1'b1, m};
      3'b110:  declet = {j, k, d, 1'b0, 1'b0, h, 1'b1, 1'b1, 1'b1, m};
      default: declet = {1'b0, 1'b0, d, 1'b1, 1'b1, h, 1'b1, 1'b1, 1'b1, m};
    endcase
  end

endmodule

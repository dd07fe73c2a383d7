// =============================================================================
// dfm_dpd_decode.sv : one DPD declet to three BCD digits
// =============================================================================

// Non-canonical declets decode to their three-digit value as IEEE 754-2008
// section 3.5.2 states, so bits 9 and 8 are ignored where they are unused.
module dfm_dpd_decode (
  input  logic [9:0]  declet,
  output logic [11:0] digits
);

  logic       p;
  logic       q;
  logic       r;
  logic       s;
  logic       t;
  logic       u;
  logic       v;
  logic       w;
  logic       x;
  logic       y;
  logic [3:0] high;
  logic [3:0] middle;
  logic [3:0] low;

  assign {p, q, r, s, t, u, v, w, x, y} = declet;

  always_comb begin
    high   = {1'b0, p, q, r};
    middle = {1'b0, s, t, u};
    low    = {1'b0, w, x, y};
    if (v) begin
      case ({w, x})
        2'b00: begin
          low    = {3'b100, y};
        end
        2'b01: begin
          middle = {3'b100, u};
          low    = {1'b0, s, t, y};
        end
        2'b10: begin
          high   = {3'b100, r};
          low    = {1'b0, p, q, y};
        end
        default: begin
          case ({s, t})
            2'b00: begin
              high   = {3'b100, r};
              middle = {3'b100, u};
              low    = {1'b0, p, q, y};
            end
            2'b01: begin
              high   = {3'b100, r};
              middle = {1'b0, p, q, u};
              low    = {3'b100, y};
            end
            2'b10: begin
              middle = {3'b100, u};
              low    = {3'b100, y};
            end
            default: begin
              high   = {3'b100, r};
              middle = {3'b100, u};
              low    = {3'b100, y};
            end
          endcase
        end
      endcase
    end
  end

  assign digits = {high, middle, low};

endmodule

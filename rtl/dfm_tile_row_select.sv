// =============================================================================
// dfm_tile_row_select.sv : partial product selection and nine's complement
// =============================================================================

// A negative digit selects the nine's complement of its multiple, which is
// the bit inversion in BCD-4221. The hot one of the ten's complement is added
// by the head.
module dfm_tile_row_select
  import dfm_pkg::*;
(
  input  logic [3:0]                slot,
  input  logic [4*MCAND_DIGITS-1:0] mcand1,
  input  logic [4*MCAND_DIGITS-1:0] mcand2,
  input  logic [4*MCAND_DIGITS-1:0] mcand3,
  input  logic [4*MCAND_DIGITS-1:0] mcand4,
  input  logic [4*MCAND_DIGITS-1:0] mcand5,
  output logic [4*MCAND_DIGITS-1:0] row
);

  logic                      negative;
  logic [5:1]                pick;
  logic [4*MCAND_DIGITS-1:0] selected;

  assign negative = slot[3];

  assign pick[1] = (slot[2:0] == 3'd1);
  assign pick[2] = (slot[2:0] == 3'd2);
  assign pick[3] = (slot[2:0] == 3'd3);
  assign pick[4] = (slot[2:0] == 3'd4);
  assign pick[5] = (slot[2:0] == 3'd5);

  assign selected = ({4*MCAND_DIGITS{pick[1]}} & mcand1)
                  | ({4*MCAND_DIGITS{pick[2]}} & mcand2)
                  | ({4*MCAND_DIGITS{pick[4]}} & mcand4)
                  | ({4*MCAND_DIGITS{pick[5]}} & mcand5)
                  | ({4*MCAND_DIGITS{pick[3]}} & mcand3);

  assign row = selected ^ {4*MCAND_DIGITS{negative}};

endmodule

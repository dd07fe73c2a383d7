// =============================================================================
// dfm_bcd_retire_select.sv : BCD digit 2 (u mod 5) + e from thermometer u
// =============================================================================

module dfm_bcd_retire_select (
  input  logic [9:0] total,
  input  logic       low_bit,
  output logic [3:0] digit
);

  logic [4:1] residue;

  // one-hot u mod 5, residue 0 giving an all-zero code
  assign residue[1] = (total[1] & ~total[2]) | (total[6] & ~total[7]);
  assign residue[2] = (total[2] & ~total[3]) | (total[7] & ~total[8]);
  assign residue[3] = (total[3] & ~total[4]) | (total[8] & ~total[9]);
  assign residue[4] = (total[4] & ~total[5]) | total[9];

  assign digit[3] = residue[4];
  assign digit[2] = residue[2] | residue[3];
  assign digit[1] = residue[1] | residue[3];
  assign digit[0] = low_bit;

endmodule

// =============================================================================
// dfm_front.sv : feeder and head of the multiplier array
// =============================================================================

module dfm_front
  import dfm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_in,
  input  logic                        scan_en,
  input  logic                        gate_force,

  input  logic                        f1_valid,
  input  logic [127:0]                f1_a,
  input  logic [127:0]                f1_b,
  input  logic [2:0]                  f1_rm,
  input  logic [7:0]                  f1_tag,

  output logic [SUM_S_BITS-1:0]       sum_s_out,
  output logic [SUM_W_BITS-1:0]       sum_w_out,
  output logic [4*MCAND_DIGITS-1:0]   mcand_out,
  output logic [4*MCAND_DIGITS-1:0]   mcand3_out,
  output logic [4*MPLIER_SLOTS-1:0]   mplier_out,
  output logic [4*RETIRED_DIGITS-1:0] retired_out,
  output logic                        retire_carry_out,
  output side_t                       side_out,
  output logic                        reset_out
);

  logic                                     reset_f4;
  side_t                                    side_f4;
  logic [4*MCAND_DIGITS-1:0]                mcand_f4;
  logic [4*MCAND_DIGITS-1:0]                mcand3_f4;
  logic [4*ROWS-1:0]                        slots_f4;
  logic [HEAD_ROW_PORTS*4*MCAND_DIGITS-1:0] head_rows_f4;

  dfm_feeder u_feeder (
    .clk           (clk),
    .reset_in      (reset_in),
    .scan_en       (scan_en),
    .gate_force    (gate_force),
    .f1_valid      (f1_valid),
    .f1_a          (f1_a),
    .f1_b          (f1_b),
    .f1_rm         (f1_rm),
    .f1_tag        (f1_tag),
    .reset_out     (reset_f4),
    .side_out      (side_f4),
    .mcand_out     (mcand_f4),
    .mcand3_out    (mcand3_f4),
    .slots_out     (slots_f4),
    .head_rows_out (head_rows_f4)
  );

  dfm_head u_head (
    .clk              (clk),
    .reset_in         (reset_f4),
    .scan_en          (scan_en),
    .gate_force       (gate_force),
    .side_in          (side_f4),
    .mcand_in         (mcand_f4),
    .mcand3_in        (mcand3_f4),
    .slots_in         (slots_f4),
    .head_rows_in     (head_rows_f4),
    .sum_s_out        (sum_s_out),
    .sum_w_out        (sum_w_out),
    .mcand_out        (mcand_out),
    .mcand3_out       (mcand3_out),
    .mplier_out       (mplier_out),
    .retired_out      (retired_out),
    .retire_carry_out (retire_carry_out),
    .side_out         (side_out),
    .reset_out        (reset_out)
  );

endmodule

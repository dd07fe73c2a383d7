// =============================================================================
// dfm.sv : Decimal128 multiplier top
// =============================================================================

module dfm
  import dfm_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Operands, west
  input  logic           op_valid,
  output logic           op_ready,
  input  logic [127:0]   op_a,
  input  logic [127:0]   op_b,
  input  logic [2:0]     op_rm,
  input  logic [7:0]     op_tag,

  // Results, east
  output logic           res_valid,
  input  logic           res_ready,
  output logic [127:0]   res_value,
  output logic [3:0]     res_flags,
  output logic [7:0]     res_tag,

  // Register ring, north
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           ring_in_valid,
  input  logic [47:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [47:0]    ring_out_data,

  // Test
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // ---------------------------------------------------------------------------
  // Buses through the tile row
  // ---------------------------------------------------------------------------
  // pass_west carries the credit and the result-buffer parity errors to the
  // west end, pass_east the result-buffer CTRL bits to the east end.
  localparam int WEST_CREDIT    = 0;
  localparam int WEST_ERROR     = 1;
  localparam int WEST_INDEX     = 2;
  localparam int EAST_RB_CHECK  = 0;
  localparam int EAST_RB_INJECT = 1;

  // Index k is the west edge of tile k, index TILES the east edge of tile 7
  logic [SUM_S_BITS-1:0]       sum_s          [0:TILES];
  logic [SUM_W_BITS-1:0]       sum_w          [0:TILES];
  logic [4*MCAND_DIGITS-1:0]   mcand          [0:TILES];
  logic [4*MCAND_DIGITS-1:0]   mcand3         [0:TILES];
  logic [4*MPLIER_SLOTS-1:0]   mplier         [0:TILES];
  logic [4*RETIRED_DIGITS-1:0] retired        [0:TILES];
  logic                        retire_carry   [0:TILES];
  side_t                       side           [0:TILES];
  logic [PASS_EAST_W-1:0]      pass_east      [0:TILES];
  logic [PASS_WEST_W-1:0]      pass_west      [0:TILES];
  logic                        row_reset      [0:TILES];
  logic                        row_arst_n     [0:TILES];
  logic                        row_scan_en    [0:TILES];
  logic                        row_gate_force [0:TILES];
  logic [3:0]                  row_scan       [0:TILES];

  // ---------------------------------------------------------------------------
  // West end signals
  // ---------------------------------------------------------------------------
  logic                        west_sync_n;
  logic                        west_reset;
  logic                        ob_check;
  logic                        rb_check;
  logic                        ob_inject;
  logic                        rb_inject;
  logic                        gate_override;
  logic                        ob_check_sync;
  logic                        rb_check_sync;
  logic                        ob_inject_sync;
  logic                        rb_inject_sync;
  logic                        gate_force;

  logic                        ob_sram_write_enable;
  logic [BUF_ADDR_W-1:0]       ob_sram_write_address;
  logic [64*OB_SRAMS-1:0]      ob_sram_write_data;
  logic                        ob_sram_read_enable;
  logic [BUF_ADDR_W-1:0]       ob_sram_read_address;
  logic [64*OB_SRAMS-1:0]      ob_sram_read_data;

  logic                        f1_valid;
  logic [127:0]                f1_a;
  logic [127:0]                f1_b;
  logic [2:0]                  f1_rm;
  logic [7:0]                  f1_tag;

  logic                        ob_error;
  logic [BUF_ADDR_W-1:0]       ob_error_index;
  logic                        ob_request;
  logic [BUF_ADDR_W-1:0]       ob_index;
  logic                        ob_acknowledge;
  logic                        rb_request;
  logic [BUF_ADDR_W-1:0]       rb_index;
  logic                        rb_acknowledge;

  // ---------------------------------------------------------------------------
  // East end signals
  // ---------------------------------------------------------------------------
  logic                        east_sync_n;
  logic                        east_reset;

  logic                        tail_valid;
  logic [127:0]                tail_value;
  logic [3:0]                  tail_flags;
  logic [7:0]                  tail_tag;

  logic                        rb_sram_write_enable;
  logic [BUF_ADDR_W-1:0]       rb_sram_write_address;
  logic [64*RB_SRAMS-1:0]      rb_sram_write_data;
  logic                        rb_sram_read_enable;
  logic [BUF_ADDR_W-1:0]       rb_sram_read_address;
  logic [64*RB_SRAMS-1:0]      rb_sram_read_data;

  logic                        credit_return;
  logic                        rb_error;
  logic [BUF_ADDR_W-1:0]       rb_error_index;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // West end
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  dfm_reset_ctrl u_west_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .sync_n (west_sync_n),
    .reset  (west_reset)
  );

  // ---------------------------------------------------------------------------
  // Ring node and CTRL synchronizers
  // ---------------------------------------------------------------------------
  dfm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ob_request     (ob_request),
    .ob_index       (ob_index),
    .ob_acknowledge (ob_acknowledge),
    .rb_request     (rb_request),
    .rb_index       (rb_index),
    .rb_acknowledge (rb_acknowledge),
    .ob_check       (ob_check),
    .rb_check       (rb_check),
    .ob_inject      (ob_inject),
    .rb_inject      (rb_inject),
    .gate_override  (gate_override)
  );

  dfm_sync u_ob_check_sync (
    .clk (clk),
    .d   (ob_check),
    .q   (ob_check_sync)
  );

  dfm_sync u_rb_check_sync (
    .clk (clk),
    .d   (rb_check),
    .q   (rb_check_sync)
  );

  dfm_sync u_ob_inject_sync (
    .clk (clk),
    .d   (ob_inject),
    .q   (ob_inject_sync)
  );

  dfm_sync u_rb_inject_sync (
    .clk (clk),
    .d   (rb_inject),
    .q   (rb_inject_sync)
  );

  dfm_sync u_gate_override_sync (
    .clk (clk),
    .d   (gate_override),
    .q   (gate_force)
  );

  // ---------------------------------------------------------------------------
  // Parity-error reports
  // ---------------------------------------------------------------------------
  dfm_error_report u_ob_report (
    .clk         (clk),
    .reset       (west_reset),
    .error       (ob_error),
    .error_index (ob_error_index),
    .acknowledge (ob_acknowledge),
    .request     (ob_request),
    .index       (ob_index)
  );

  dfm_error_report u_rb_report (
    .clk         (clk),
    .reset       (west_reset),
    .error       (pass_west[0][WEST_ERROR]),
    .error_index (pass_west[0][WEST_INDEX +: BUF_ADDR_W]),
    .acknowledge (rb_acknowledge),
    .request     (rb_request),
    .index       (rb_index)
  );

  // ---------------------------------------------------------------------------
  // Operand buffer
  // ---------------------------------------------------------------------------
  dfm_operand_buffer u_operand_buffer (
    .clk                (clk),
    .reset              (west_reset),
    .reset_sync_n       (west_sync_n),
    .scan_en            (scan_en),
    .gate_force         (gate_force),
    .check_enable       (ob_check_sync),
    .inject_enable      (ob_inject_sync),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_a               (op_a),
    .op_b               (op_b),
    .op_rm              (op_rm),
    .op_tag             (op_tag),
    .credit_return      (pass_west[0][WEST_CREDIT]),
    .sram_write_enable  (ob_sram_write_enable),
    .sram_write_address (ob_sram_write_address),
    .sram_write_data    (ob_sram_write_data),
    .sram_read_enable   (ob_sram_read_enable),
    .sram_read_address  (ob_sram_read_address),
    .sram_read_data     (ob_sram_read_data),
    .f1_valid           (f1_valid),
    .f1_a               (f1_a),
    .f1_b               (f1_b),
    .f1_rm              (f1_rm),
    .f1_tag             (f1_tag),
    .error              (ob_error),
    .error_index        (ob_error_index)
  );

  dfm_sram u_ob_sram0 (
    .clk           (clk),
    .read_enable   (ob_sram_read_enable),
    .read_address  (ob_sram_read_address),
    .read_data     (ob_sram_read_data[64*0 +: 64]),
    .write_enable  (ob_sram_write_enable),
    .write_address (ob_sram_write_address),
    .write_data    (ob_sram_write_data[64*0 +: 64])
  );

  dfm_sram u_ob_sram1 (
    .clk           (clk),
    .read_enable   (ob_sram_read_enable),
    .read_address  (ob_sram_read_address),
    .read_data     (ob_sram_read_data[64*1 +: 64]),
    .write_enable  (ob_sram_write_enable),
    .write_address (ob_sram_write_address),
    .write_data    (ob_sram_write_data[64*1 +: 64])
  );

  dfm_sram u_ob_sram2 (
    .clk           (clk),
    .read_enable   (ob_sram_read_enable),
    .read_address  (ob_sram_read_address),
    .read_data     (ob_sram_read_data[64*2 +: 64]),
    .write_enable  (ob_sram_write_enable),
    .write_address (ob_sram_write_address),
    .write_data    (ob_sram_write_data[64*2 +: 64])
  );

  dfm_sram u_ob_sram3 (
    .clk           (clk),
    .read_enable   (ob_sram_read_enable),
    .read_address  (ob_sram_read_address),
    .read_data     (ob_sram_read_data[64*3 +: 64]),
    .write_enable  (ob_sram_write_enable),
    .write_address (ob_sram_write_address),
    .write_data    (ob_sram_write_data[64*3 +: 64])
  );

  dfm_sram u_ob_sram4 (
    .clk           (clk),
    .read_enable   (ob_sram_read_enable),
    .read_address  (ob_sram_read_address),
    .read_data     (ob_sram_read_data[64*4 +: 64]),
    .write_enable  (ob_sram_write_enable),
    .write_address (ob_sram_write_address),
    .write_data    (ob_sram_write_data[64*4 +: 64])
  );

  // ---------------------------------------------------------------------------
  // Feeder and head
  // ---------------------------------------------------------------------------
  dfm_front u_front (
    .clk              (clk),
    .reset_in         (west_reset),
    .scan_en          (scan_en),
    .gate_force       (gate_force),
    .f1_valid         (f1_valid),
    .f1_a             (f1_a),
    .f1_b             (f1_b),
    .f1_rm            (f1_rm),
    .f1_tag           (f1_tag),
    .sum_s_out        (sum_s[0]),
    .sum_w_out        (sum_w[0]),
    .mcand_out        (mcand[0]),
    .mcand3_out       (mcand3[0]),
    .mplier_out       (mplier[0]),
    .retired_out      (retired[0]),
    .retire_carry_out (retire_carry[0]),
    .side_out         (side[0]),
    .reset_out        (row_reset[0])
  );

  // West edge of tile 0
  always_ff @(posedge clk) begin
    pass_east[0] <= PASS_EAST_W'({rb_inject_sync, rb_check_sync});
  end

  assign row_arst_n[0]     = rst_n;
  assign row_scan_en[0]    = scan_en;
  assign row_gate_force[0] = gate_force;
  assign row_scan[0]       = scan_in[3:0];

  // ===========================================================================
  // Tile row
  // ===========================================================================

  dfm_tile u_tile0 (
    .clk              (clk),
    .sum_s_in         (sum_s[0]),
    .sum_w_in         (sum_w[0]),
    .mcand_in         (mcand[0]),
    .mcand3_in        (mcand3[0]),
    .mplier_in        (mplier[0]),
    .retired_in       (retired[0]),
    .retire_carry_in  (retire_carry[0]),
    .side_in          (side[0]),
    .pass_east_in     (pass_east[0]),
    .pass_west_out    (pass_west[0]),
    .reset_in         (row_reset[0]),
    .arst_n_in        (row_arst_n[0]),
    .scan_en_in       (row_scan_en[0]),
    .gate_force_in    (row_gate_force[0]),
    .scan_in          (row_scan[0]),
    .sum_s_out        (sum_s[1]),
    .sum_w_out        (sum_w[1]),
    .mcand_out        (mcand[1]),
    .mcand3_out       (mcand3[1]),
    .mplier_out       (mplier[1]),
    .retired_out      (retired[1]),
    .retire_carry_out (retire_carry[1]),
    .side_out         (side[1]),
    .pass_east_out    (pass_east[1]),
    .pass_west_in     (pass_west[1]),
    .reset_out        (row_reset[1]),
    .arst_n_out       (row_arst_n[1]),
    .scan_en_out      (row_scan_en[1]),
    .gate_force_out   (row_gate_force[1]),
    .scan_out         (row_scan[1])
  );

  dfm_tile u_tile1 (
    .clk              (clk),
    .sum_s_in         (sum_s[1]),
    .sum_w_in         (sum_w[1]),
    .mcand_in         (mcand[1]),
    .mcand3_in        (mcand3[1]),
    .mplier_in        (mplier[1]),
    .retired_in       (retired[1]),
    .retire_carry_in  (retire_carry[1]),
    .side_in          (side[1]),
    .pass_east_in     (pass_east[1]),
    .pass_west_out    (pass_west[1]),
    .reset_in         (row_reset[1]),
    .arst_n_in        (row_arst_n[1]),
    .scan_en_in       (row_scan_en[1]),
    .gate_force_in    (row_gate_force[1]),
    .scan_in          (row_scan[1]),
    .sum_s_out        (sum_s[2]),
    .sum_w_out        (sum_w[2]),
    .mcand_out        (mcand[2]),
    .mcand3_out       (mcand3[2]),
    .mplier_out       (mplier[2]),
    .retired_out      (retired[2]),
    .retire_carry_out (retire_carry[2]),
    .side_out         (side[2]),
    .pass_east_out    (pass_east[2]),
    .pass_west_in     (pass_west[2]),
    .reset_out        (row_reset[2]),
    .arst_n_out       (row_arst_n[2]),
    .scan_en_out      (row_scan_en[2]),
    .gate_force_out   (row_gate_force[2]),
    .scan_out         (row_scan[2])
  );

  dfm_tile u_tile2 (
    .clk              (clk),
    .sum_s_in         (sum_s[2]),
    .sum_w_in         (sum_w[2]),
    .mcand_in         (mcand[2]),
    .mcand3_in        (mcand3[2]),
    .mplier_in        (mplier[2]),
    .retired_in       (retired[2]),
    .retire_carry_in  (retire_carry[2]),
    .side_in          (side[2]),
    .pass_east_in     (pass_east[2]),
    .pass_west_out    (pass_west[2]),
    .reset_in         (row_reset[2]),
    .arst_n_in        (row_arst_n[2]),
    .scan_en_in       (row_scan_en[2]),
    .gate_force_in    (row_gate_force[2]),
    .scan_in          (row_scan[2]),
    .sum_s_out        (sum_s[3]),
    .sum_w_out        (sum_w[3]),
    .mcand_out        (mcand[3]),
    .mcand3_out       (mcand3[3]),
    .mplier_out       (mplier[3]),
    .retired_out      (retired[3]),
    .retire_carry_out (retire_carry[3]),
    .side_out         (side[3]),
    .pass_east_out    (pass_east[3]),
    .pass_west_in     (pass_west[3]),
    .reset_out        (row_reset[3]),
    .arst_n_out       (row_arst_n[3]),
    .scan_en_out      (row_scan_en[3]),
    .gate_force_out   (row_gate_force[3]),
    .scan_out         (row_scan[3])
  );

  dfm_tile u_tile3 (
    .clk              (clk),
    .sum_s_in         (sum_s[3]),
    .sum_w_in         (sum_w[3]),
    .mcand_in         (mcand[3]),
    .mcand3_in        (mcand3[3]),
    .mplier_in        (mplier[3]),
    .retired_in       (retired[3]),
    .retire_carry_in  (retire_carry[3]),
    .side_in          (side[3]),
    .pass_east_in     (pass_east[3]),
    .pass_west_out    (pass_west[3]),
    .reset_in         (row_reset[3]),
    .arst_n_in        (row_arst_n[3]),
    .scan_en_in       (row_scan_en[3]),
    .gate_force_in    (row_gate_force[3]),
    .scan_in          (row_scan[3]),
    .sum_s_out        (sum_s[4]),
    .sum_w_out        (sum_w[4]),
    .mcand_out        (mcand[4]),
    .mcand3_out       (mcand3[4]),
    .mplier_out       (mplier[4]),
    .retired_out      (retired[4]),
    .retire_carry_out (retire_carry[4]),
    .side_out         (side[4]),
    .pass_east_out    (pass_east[4]),
    .pass_west_in     (pass_west[4]),
    .reset_out        (row_reset[4]),
    .arst_n_out       (row_arst_n[4]),
    .scan_en_out      (row_scan_en[4]),
    .gate_force_out   (row_gate_force[4]),
    .scan_out         (row_scan[4])
  );

  dfm_tile u_tile4 (
    .clk              (clk),
    .sum_s_in         (sum_s[4]),
    .sum_w_in         (sum_w[4]),
    .mcand_in         (mcand[4]),
    .mcand3_in        (mcand3[4]),
    .mplier_in        (mplier[4]),
    .retired_in       (retired[4]),
    .retire_carry_in  (retire_carry[4]),
    .side_in          (side[4]),
    .pass_east_in     (pass_east[4]),
    .pass_west_out    (pass_west[4]),
    .reset_in         (row_reset[4]),
    .arst_n_in        (row_arst_n[4]),
    .scan_en_in       (row_scan_en[4]),
    .gate_force_in    (row_gate_force[4]),
    .scan_in          (row_scan[4]),
    .sum_s_out        (sum_s[5]),
    .sum_w_out        (sum_w[5]),
    .mcand_out        (mcand[5]),
    .mcand3_out       (mcand3[5]),
    .mplier_out       (mplier[5]),
    .retired_out      (retired[5]),
    .retire_carry_out (retire_carry[5]),
    .side_out         (side[5]),
    .pass_east_out    (pass_east[5]),
    .pass_west_in     (pass_west[5]),
    .reset_out        (row_reset[5]),
    .arst_n_out       (row_arst_n[5]),
    .scan_en_out      (row_scan_en[5]),
    .gate_force_out   (row_gate_force[5]),
    .scan_out         (row_scan[5])
  );

  dfm_tile u_tile5 (
    .clk              (clk),
    .sum_s_in         (sum_s[5]),
    .sum_w_in         (sum_w[5]),
    .mcand_in         (mcand[5]),
    .mcand3_in        (mcand3[5]),
    .mplier_in        (mplier[5]),
    .retired_in       (retired[5]),
    .retire_carry_in  (retire_carry[5]),
    .side_in          (side[5]),
    .pass_east_in     (pass_east[5]),
    .pass_west_out    (pass_west[5]),
    .reset_in         (row_reset[5]),
    .arst_n_in        (row_arst_n[5]),
    .scan_en_in       (row_scan_en[5]),
    .gate_force_in    (row_gate_force[5]),
    .scan_in          (row_scan[5]),
    .sum_s_out        (sum_s[6]),
    .sum_w_out        (sum_w[6]),
    .mcand_out        (mcand[6]),
    .mcand3_out       (mcand3[6]),
    .mplier_out       (mplier[6]),
    .retired_out      (retired[6]),
    .retire_carry_out (retire_carry[6]),
    .side_out         (side[6]),
    .pass_east_out    (pass_east[6]),
    .pass_west_in     (pass_west[6]),
    .reset_out        (row_reset[6]),
    .arst_n_out       (row_arst_n[6]),
    .scan_en_out      (row_scan_en[6]),
    .gate_force_out   (row_gate_force[6]),
    .scan_out         (row_scan[6])
  );

  dfm_tile u_tile6 (
    .clk              (clk),
    .sum_s_in         (sum_s[6]),
    .sum_w_in         (sum_w[6]),
    .mcand_in         (mcand[6]),
    .mcand3_in        (mcand3[6]),
    .mplier_in        (mplier[6]),
    .retired_in       (retired[6]),
    .retire_carry_in  (retire_carry[6]),
    .side_in          (side[6]),
    .pass_east_in     (pass_east[6]),
    .pass_west_out    (pass_west[6]),
    .reset_in         (row_reset[6]),
    .arst_n_in        (row_arst_n[6]),
    .scan_en_in       (row_scan_en[6]),
    .gate_force_in    (row_gate_force[6]),
    .scan_in          (row_scan[6]),
    .sum_s_out        (sum_s[7]),
    .sum_w_out        (sum_w[7]),
    .mcand_out        (mcand[7]),
    .mcand3_out       (mcand3[7]),
    .mplier_out       (mplier[7]),
    .retired_out      (retired[7]),
    .retire_carry_out (retire_carry[7]),
    .side_out         (side[7]),
    .pass_east_out    (pass_east[7]),
    .pass_west_in     (pass_west[7]),
    .reset_out        (row_reset[7]),
    .arst_n_out       (row_arst_n[7]),
    .scan_en_out      (row_scan_en[7]),
    .gate_force_out   (row_gate_force[7]),
    .scan_out         (row_scan[7])
  );

  dfm_tile u_tile7 (
    .clk              (clk),
    .sum_s_in         (sum_s[7]),
    .sum_w_in         (sum_w[7]),
    .mcand_in         (mcand[7]),
    .mcand3_in        (mcand3[7]),
    .mplier_in        (mplier[7]),
    .retired_in       (retired[7]),
    .retire_carry_in  (retire_carry[7]),
    .side_in          (side[7]),
    .pass_east_in     (pass_east[7]),
    .pass_west_out    (pass_west[7]),
    .reset_in         (row_reset[7]),
    .arst_n_in        (row_arst_n[7]),
    .scan_en_in       (row_scan_en[7]),
    .gate_force_in    (row_gate_force[7]),
    .scan_in          (row_scan[7]),
    .sum_s_out        (sum_s[8]),
    .sum_w_out        (sum_w[8]),
    .mcand_out        (mcand[8]),
    .mcand3_out       (mcand3[8]),
    .mplier_out       (mplier[8]),
    .retired_out      (retired[8]),
    .retire_carry_out (retire_carry[8]),
    .side_out         (side[8]),
    .pass_east_out    (pass_east[8]),
    .pass_west_in     (pass_west[8]),
    .reset_out        (row_reset[8]),
    .arst_n_out       (row_arst_n[8]),
    .scan_en_out      (row_scan_en[8]),
    .gate_force_out   (row_gate_force[8]),
    .scan_out         (row_scan[8])
  );

  // ===========================================================================
  // East end
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // The east end has its own synchronizer on rst_n, carried through the
  // tiles, so res_valid falls at once. Its stretched reset ends within one
  // edge of the west end's, after every result read before the reset has
  // reached the tail outputs and before any operand accepted after it can.
  dfm_reset_ctrl u_east_reset (
    .clk    (clk),
    .arst_n (row_arst_n[TILES]),
    .sync_n (east_sync_n),
    .reset  (east_reset)
  );

  // ---------------------------------------------------------------------------
  // Tail
  // ---------------------------------------------------------------------------
  dfm_tail u_tail (
    .clk             (clk),
    .reset_in        (row_reset[TILES]),
    .scan_en         (row_scan_en[TILES]),
    .gate_force      (row_gate_force[TILES]),
    .sum_s_in        (sum_s[TILES]),
    .sum_w_in        (sum_w[TILES]),
    .mcand_in        (mcand[TILES]),
    .mplier_in       (mplier[TILES]),
    .retired_in      (retired[TILES]),
    .retire_carry_in (retire_carry[TILES]),
    .side_in         (side[TILES]),
    .tail_valid      (tail_valid),
    .tail_value      (tail_value),
    .tail_flags      (tail_flags),
    .tail_tag        (tail_tag)
  );

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------
  dfm_result_buffer u_result_buffer (
    .clk                (clk),
    .reset              (east_reset),
    .reset_sync_n       (east_sync_n),
    .scan_en            (row_scan_en[TILES]),
    .gate_force         (row_gate_force[TILES]),
    .check_enable       (pass_east[TILES][EAST_RB_CHECK]),
    .inject_enable      (pass_east[TILES][EAST_RB_INJECT]),
    .tail_valid         (tail_valid),
    .tail_value         (tail_value),
    .tail_flags         (tail_flags),
    .tail_tag           (tail_tag),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_value          (res_value),
    .res_flags          (res_flags),
    .res_tag            (res_tag),
    .sram_write_enable  (rb_sram_write_enable),
    .sram_write_address (rb_sram_write_address),
    .sram_write_data    (rb_sram_write_data),
    .sram_read_enable   (rb_sram_read_enable),
    .sram_read_address  (rb_sram_read_address),
    .sram_read_data     (rb_sram_read_data),
    .credit_return      (credit_return),
    .error              (rb_error),
    .error_index        (rb_error_index)
  );

  dfm_sram u_rb_sram0 (
    .clk           (clk),
    .read_enable   (rb_sram_read_enable),
    .read_address  (rb_sram_read_address),
    .read_data     (rb_sram_read_data[64*0 +: 64]),
    .write_enable  (rb_sram_write_enable),
    .write_address (rb_sram_write_address),
    .write_data    (rb_sram_write_data[64*0 +: 64])
  );

  dfm_sram u_rb_sram1 (
    .clk           (clk),
    .read_enable   (rb_sram_read_enable),
    .read_address  (rb_sram_read_address),
    .read_data     (rb_sram_read_data[64*1 +: 64]),
    .write_enable  (rb_sram_write_enable),
    .write_address (rb_sram_write_address),
    .write_data    (rb_sram_write_data[64*1 +: 64])
  );

  dfm_sram u_rb_sram2 (
    .clk           (clk),
    .read_enable   (rb_sram_read_enable),
    .read_address  (rb_sram_read_address),
    .read_data     (rb_sram_read_data[64*2 +: 64]),
    .write_enable  (rb_sram_write_enable),
    .write_address (rb_sram_write_address),
    .write_data    (rb_sram_write_data[64*2 +: 64])
  );

  // East edge of tile 7
  assign pass_west[TILES] = PASS_WEST_W'({rb_error_index, rb_error, credit_return});

endmodule

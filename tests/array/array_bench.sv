// =============================================================================
// array_bench.sv : unit bench of the front and eight tiles
// =============================================================================

module array_bench;
  import dfm_pkg::*;

  // ===========================================================================
  // Chain
  // ===========================================================================
  localparam int UNITS = TILES + 1;

  logic clk;

  logic                   f1_valid;
  logic [127:0]           f1_a;
  logic [127:0]           f1_b;
  logic [2:0]             f1_rm;
  logic [7:0]             f1_tag;
  logic                   front_reset;
  logic                   gate_force;
  logic [PASS_EAST_W-1:0] pass_east_stimulus;
  logic [PASS_WEST_W-1:0] pass_west_stimulus;

  // unit 0 is the front, unit t+1 is tile t
  logic [SUM_S_BITS-1:0]       sum_s        [UNITS];
  logic [SUM_W_BITS-1:0]       sum_w        [UNITS];
  logic [4*MCAND_DIGITS-1:0]   mcand        [UNITS];
  logic [4*MCAND_DIGITS-1:0]   mcand3       [UNITS];
  logic [4*MPLIER_SLOTS-1:0]   mplier       [UNITS];
  logic [4*RETIRED_DIGITS-1:0] retired      [UNITS];
  logic                        retire_carry [UNITS];
  side_t                       side         [UNITS];
  logic                        reset_chain  [UNITS];
  logic                        arst_n_chain [UNITS];
  logic                        scan_en_chain[UNITS];
  logic                        gate_chain   [UNITS];
  logic [PASS_EAST_W-1:0]      pass_east    [UNITS];
  logic [PASS_WEST_W-1:0]      pass_west    [UNITS];
  logic [3:0]                  scan_chain   [UNITS];

  dfm_front u_front (
    .clk              (clk),
    .reset_in         (front_reset),
    .scan_en          (1'b0),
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
    .reset_out        (reset_chain[0])
  );

  logic [UNITS-1:0] unit_valid;

  for (genvar u = 0; u < UNITS; u++) begin : g_valid
    side_t unit_side;

    assign unit_side     = side[u];
    assign unit_valid[u] = unit_side.valid;
  end

  assign arst_n_chain[0]  = 1'b1;
  assign scan_en_chain[0] = 1'b0;
  assign gate_chain[0]    = gate_force;
  assign pass_east[0]     = pass_east_stimulus;
  assign scan_chain[0]    = 4'b0000;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [PASS_WEST_W-1:0] pass_west_east_side;

    if (t == TILES - 1) begin : g_last
      assign pass_west_east_side = pass_west_stimulus;
    end else begin : g_inner
      assign pass_west_east_side = pass_west[t+2];
    end

    dfm_tile u_tile (
      .clk              (clk),
      .sum_s_in         (sum_s[t]),
      .sum_w_in         (sum_w[t]),
      .mcand_in         (mcand[t]),
      .mcand3_in        (mcand3[t]),
      .mplier_in        (mplier[t]),
      .retired_in       (retired[t]),
      .retire_carry_in  (retire_carry[t]),
      .side_in          (side[t]),
      .pass_east_in     (pass_east[t]),
      .pass_west_out    (pass_west[t+1]),
      .reset_in         (reset_chain[t]),
      .arst_n_in        (arst_n_chain[t]),
      .scan_en_in       (scan_en_chain[t]),
      .gate_force_in    (gate_chain[t]),
      .scan_in          (scan_chain[t]),
      .sum_s_out        (sum_s[t+1]),
      .sum_w_out        (sum_w[t+1]),
      .mcand_out        (mcand[t+1]),
      .mcand3_out       (mcand3[t+1]),
      .mplier_out       (mplier[t+1]),
      .retired_out      (retired[t+1]),
      .retire_carry_out (retire_carry[t+1]),
      .side_out         (side[t+1]),
      .pass_east_out    (pass_east[t+1]),
      .pass_west_in     (pass_west_east_side),
      .reset_out        (reset_chain[t+1]),
      .arst_n_out       (arst_n_chain[t+1]),
      .scan_en_out      (scan_en_chain[t+1]),
      .gate_force_out   (gate_chain[t+1]),
      .scan_out         (scan_chain[t+1])
    );
  end

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ===========================================================================
  // Stimulus and dump
  // ===========================================================================
  // Each stimulus line is driven before one rising edge. After every edge the
  // bench writes the valid outputs of each unit and the control chain, and
  // tests/array/run_array_bench.py checks them.
  string  stimulus_path;
  string  dump_path;
  integer stimulus_file;
  integer dump_file;
  integer edge_count;
  integer fields;
  logic [31:0]  line_valid;
  logic [31:0]  line_reset;
  logic [31:0]  line_gate;
  logic [31:0]  line_east;
  logic [31:0]  line_west;
  logic [127:0] line_a;
  logic [127:0] line_b;
  logic [31:0]  line_rm;
  logic [31:0]  line_tag;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "array_bench: +stimulus= is missing");
    end
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "array_bench: +dump= is missing");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) begin
      $fatal(1, "array_bench: cannot open %s", stimulus_path);
    end
    dump_file = $fopen(dump_path, "w");
    if (dump_file == 0) begin
      $fatal(1, "array_bench: cannot open %s", dump_path);
    end

    edge_count = 0;
    f1_valid   = 1'b0;
    f1_a       = '0;
    f1_b       = '0;
    f1_rm      = '0;
    f1_tag     = '0;
    front_reset = 1'b1;
    gate_force = 1'b0;
    pass_east_stimulus = '0;
    pass_west_stimulus = '0;

    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h\n",
                       line_valid, line_reset, line_gate, line_east, line_west,
                       line_a, line_b, line_rm, line_tag);
      if (fields != 9) begin
        $fatal(1, "array_bench: bad stimulus line after edge %0d", edge_count);
      end
      f1_valid           = line_valid[0];
      front_reset        = line_reset[0];
      gate_force         = line_gate[0];
      pass_east_stimulus = line_east[PASS_EAST_W-1:0];
      pass_west_stimulus = line_west[PASS_WEST_W-1:0];
      f1_a               = line_a;
      f1_b               = line_b;
      f1_rm              = line_rm[2:0];
      f1_tag             = line_tag[7:0];

      @(posedge clk);
      #1;
      edge_count = edge_count + 1;
      dump_edge();
    end

    $fclose(dump_file);
    $display("array_bench: %0d edges", edge_count);
    $finish;
  end

  task automatic dump_edge();
    for (int u = 0; u < UNITS; u++) begin
      if (unit_valid[u] === 1'b1) begin
        $fwrite(dump_file, "D %0d %0d %h %h %h %h %h %h %h %h\n", edge_count, u,
                sum_s[u], sum_w[u], mcand[u], mcand3[u], mplier[u], retired[u],
                retire_carry[u], side[u]);
      end else if (unit_valid[u] !== 1'b0) begin
        $fwrite(dump_file, "X %0d %0d\n", edge_count, u);
      end
    end
    $fwrite(dump_file, "C %0d", edge_count);
    for (int u = 0; u < UNITS; u++) begin
      $fwrite(dump_file, " %b %b %h %h", reset_chain[u], gate_chain[u], pass_east[u], pass_west[u]);
    end
    $fwrite(dump_file, "\n");
  endtask

endmodule

// =============================================================================
// dfm_tile_tb.sv : clock-gate activity bench of the array tile
// =============================================================================

`timescale 1ns/1ps

module dfm_tile_tb;
  import dfm_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  EDGES       = 128;
  localparam int  ROW_W       = 4 * MCAND_DIGITS;
  localparam int  MPLIER_W    = 4 * MPLIER_SLOTS;
  localparam int  RETIRED_W   = 4 * RETIRED_DIGITS;
  localparam int  LOW_W       = 4 * PP_PER_TILE;
  localparam real WATCHDOG_NS = 1000.0;

  // ===========================================================================
  // Ports of the tile
  // ===========================================================================

  logic                  clk;
  logic [SUM_S_BITS-1:0] sum_s_in;
  logic [SUM_W_BITS-1:0] sum_w_in;
  logic [ROW_W-1:0]      mcand_in;
  logic [ROW_W-1:0]      mcand3_in;
  logic [MPLIER_W-1:0]   mplier_in;
  logic [RETIRED_W-1:0]  retired_in;
  logic                  retire_carry_in;
  side_t                 side_in;
  logic [PASS_EAST_W-1:0] pass_east_in;
  logic [PASS_WEST_W-1:0] pass_west_out;
  logic                  reset_in;
  logic                  arst_n_in;
  logic                  scan_en_in;
  logic                  gate_force_in;
  logic [3:0]            scan_in;
  logic [SUM_S_BITS-1:0] sum_s_out;
  logic [SUM_W_BITS-1:0] sum_w_out;
  logic [ROW_W-1:0]      mcand_out;
  logic [ROW_W-1:0]      mcand3_out;
  logic [MPLIER_W-1:0]   mplier_out;
  logic [RETIRED_W-1:0]  retired_out;
  logic                  retire_carry_out;
  side_t                 side_out;
  logic [PASS_EAST_W-1:0] pass_east_out;
  logic [PASS_WEST_W-1:0] pass_west_in;
  logic                  reset_out;
  logic                  arst_n_out;
  logic                  scan_en_out;
  logic                  gate_force_out;
  logic [3:0]            scan_out;

  dfm_tile dut (
    .clk              (clk),
    .sum_s_in         (sum_s_in),
    .sum_w_in         (sum_w_in),
    .mcand_in         (mcand_in),
    .mcand3_in        (mcand3_in),
    .mplier_in        (mplier_in),
    .retired_in       (retired_in),
    .retire_carry_in  (retire_carry_in),
    .side_in          (side_in),
    .pass_east_in     (pass_east_in),
    .pass_west_out    (pass_west_out),
    .reset_in         (reset_in),
    .arst_n_in        (arst_n_in),
    .scan_en_in       (scan_en_in),
    .gate_force_in    (gate_force_in),
    .scan_in          (scan_in),
    .sum_s_out        (sum_s_out),
    .sum_w_out        (sum_w_out),
    .mcand_out        (mcand_out),
    .mcand3_out       (mcand3_out),
    .mplier_out       (mplier_out),
    .retired_out      (retired_out),
    .retire_carry_out (retire_carry_out),
    .side_out         (side_out),
    .pass_east_out    (pass_east_out),
    .pass_west_in     (pass_west_in),
    .reset_out        (reset_out),
    .arst_n_out       (arst_n_out),
    .scan_en_out      (scan_en_out),
    .gate_force_out   (gate_force_out),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name;
  real         period_ns;
  bit          failed;
  logic [31:0] data_random;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    $finish;
  endtask

  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++)
      word[32*i +: 32] = step_random(data_random);
    return word;
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  // ===========================================================================
  // Schedule
  // ===========================================================================

  typedef struct {
    int phase;
    bit valid;
    bit force_on;
    bit reset_on;
    bit scan_on;
  } step_t;

  string       phase_names[$];
  step_t       schedule[$];

  // valid holds one character for each of the first edges, '1' for a valid
  // operation
  task automatic add_phase(input string name, input int edges, input string valid,
                           input bit force_on, input bit reset_on, input bit scan_on);
    step_t step;
    phase_names.push_back(name);
    for (int i = 0; i < edges; i++) begin
      step.phase    = phase_names.size() - 1;
      step.valid    = i < valid.len() && valid[i] == "1";
      step.force_on = force_on;
      step.reset_on = reset_on;
      step.scan_on  = scan_on;
      schedule.push_back(step);
    end
  endtask

  // ===========================================================================
  // West inputs, one fresh word per edge
  // ===========================================================================

  // The low 16 bits of mcand_in carry the number of the edge that samples
  // them, so an east word names the edge at which the first bank loaded it.
  int                   edge_count;
  int                   edge_phase   [EDGES];
  logic [ROW_W-1:0]     west_mcand   [EDGES];
  logic [ROW_W-1:0]     west_mcand3  [EDGES];
  logic [MPLIER_W-1:0]  west_mplier  [EDGES];
  logic [RETIRED_W-1:0] west_retired [EDGES];
  side_t                west_side    [EDGES];

  task automatic drive_west();
    int    next;
    step_t step;
    next = edge_count + 1;
    if (next >= EDGES)
      fail($sformatf("more than %0d edges", EDGES - 1));
    if (schedule.size() != 0) begin
      step = schedule.pop_front();
    end else begin
      step.phase    = -1;
      step.valid    = 1'b0;
      step.force_on = 1'b0;
      step.reset_on = 1'b0;
      step.scan_on  = 1'b0;
    end

    mcand_in        = ROW_W'({random_word(), random_word()});
    mcand_in[15:0]  = 16'(next);
    mcand3_in       = ROW_W'({random_word(), random_word()});
    mplier_in       = MPLIER_W'({random_word(), random_word()});
    retired_in      = RETIRED_W'({random_word(), random_word()});
    side_in         = SIDE_W'(random_word());
    side_in.valid   = step.valid;
    sum_s_in        = SUM_S_BITS'({random_word(), random_word()});
    sum_w_in        = SUM_W_BITS'({random_word(), random_word()});
    retire_carry_in = data_random[3];
    pass_east_in    = data_random[5:4];
    pass_west_in    = data_random[14:6];
    scan_in         = data_random[19:16];
    reset_in        = step.reset_on;
    gate_force_in   = step.force_on;
    scan_en_in      = step.scan_on;

    edge_phase[next]   = step.phase;
    west_mcand[next]   = mcand_in;
    west_mcand3[next]  = mcand3_in;
    west_mplier[next]  = mplier_in;
    west_retired[next] = retired_in;
    west_side[next]    = side_in;
  endtask

  always @(negedge clk) drive_west();

  // ===========================================================================
  // Gate rule, edge by edge
  // ===========================================================================

  // Copies of the tile's control registers as the specification states them:
  // gate_force registered once, valid and reset once for each bank. Every run
  // starts in reset, so the copies start at zero.
  bit          force_q;
  bit          valid_first;
  bit          valid_second;
  bit          reset_first;
  bit          run_first;
  bit          run_second;
  int          first_origin;
  int          east_origin;

  always @(posedge clk) begin : gate_rule
    edge_count = edge_count + 1;
    run_first  = side_in.valid || force_q || reset_in || scan_en_in;
    run_second = valid_first || force_q || reset_first || scan_en_in;

    if (run_second)
      east_origin = first_origin;
    if (run_first)
      first_origin = edge_count;

    valid_second = valid_first && !reset_first;
    valid_first  = side_in.valid && !reset_in;
    reset_first  = reset_in;
    force_q      = gate_force_in && !reset_in;
  end

  // ===========================================================================
  // East outputs, late in each cycle
  // ===========================================================================

  int          first_count  [$];
  int          second_count [$];
  int          rule_loads   [$];
  int          seen_loads   [$];
  int          phase_edges  [$];
  int          last_rule;
  int          last_seen;
  logic [SUM_S_BITS+SUM_W_BITS+RETIRED_W:0] held_arithmetic;

  always @(posedge clk) begin : east_monitor
    logic [SUM_S_BITS+SUM_W_BITS+RETIRED_W:0] arithmetic;
    side_t expected_side;
    side_t seen_side;
    int    phase;
    int    seen;
    string where;

    // Judged after the inputs of the next edge are driven, so that an input
    // passed straight through in place of a register shows
    #(0.75 * period_ns);
    arithmetic = {sum_s_out, sum_w_out, retired_out, retire_carry_out};
    phase      = edge_phase[edge_count];
    seen       = int'(mcand_out[15:0]);

    if (phase >= 0 && east_origin > 0) begin
      phase_edges[phase]  = phase_edges[phase] + 1;
      first_count[phase]  = first_count[phase] + int'(run_first);
      second_count[phase] = second_count[phase] + int'(run_second);
      rule_loads[phase]   = rule_loads[phase] + int'(east_origin != last_rule);
      seen_loads[phase]   = seen_loads[phase] + int'(seen != last_seen);
      where = $sformatf("%s, edge %0d of the phase (east loads %0d, rule %0d)", phase_names[phase],
                        phase_edges[phase], seen_loads[phase], rule_loads[phase]);

      // which clock broke the rule
      if (seen != east_origin && !run_second)
        fail($sformatf("%s: east outputs loaded the west word of edge %0d where the rule stops the second clock",
                       where, seen));
      if (seen != east_origin && seen == last_seen)
        fail($sformatf("%s: east outputs held the west word of edge %0d where the rule loads that of edge %0d",
                       where, seen, east_origin));
      if (seen != east_origin)
        fail($sformatf("%s: east outputs loaded the west word of edge %0d where the rule gives that of edge %0d, so the first clock ran against the rule",
                       where, seen, east_origin));

      expected_side       = west_side[east_origin];
      expected_side.valid = 1'b0;
      seen_side           = side_out;
      seen_side.valid     = 1'b0;
      if (mcand_out !== west_mcand[east_origin] || mcand3_out !== west_mcand3[east_origin]
          || mplier_out !== {west_mplier[east_origin][LOW_W-1:0], west_mplier[east_origin][MPLIER_W-1:LOW_W]}
          || retired_out[RETIRED_W-LOW_W-1:0] !== west_retired[east_origin][RETIRED_W-1:LOW_W]
          || seen_side !== expected_side)
        fail($sformatf("%s: east buses differ from the west word of edge %0d", where, east_origin));
      if (!run_second && arithmetic !== held_arithmetic)
        fail($sformatf("%s: sum or retired outputs changed where the second clock stops", where));
      if (side_out.valid !== valid_second)
        fail($sformatf("%s: side_out.valid %0b, expected %0b", where, side_out.valid, valid_second));
      if (gate_force_out !== force_q)
        fail($sformatf("%s: gate_force_out %0b, expected %0b", where, gate_force_out, force_q));
    end
    last_rule       = east_origin;
    last_seen       = seen;
    held_arithmetic = arithmetic;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int period_ps;

    clk             = 1'b0;
    failed          = 1'b0;
    data_random     = 32'h5851_F42D;
    edge_count      = 0;
    arst_n_in       = 1'b1;
    force_q         = 1'b0;
    valid_first     = 1'b0;
    valid_second    = 1'b0;
    reset_first     = 1'b0;
    run_first       = 1'b0;
    run_second      = 1'b0;
    first_origin    = -1;
    east_origin     = -1;
    last_rule       = -1;
    last_seen       = -1;
    held_arithmetic = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "gates";
    if (test_name != "gates")
      fail($sformatf("unknown test '%s'", test_name));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    $display("test %s: dfm_tile alone, clk period %0.3f ns", test_name, period_ps / 1000.0);

    // reset from the first edge, with a valid bit that it must clear
    add_phase("reset",                       4, "01",      1'b0, 1'b1, 1'b0);
    add_phase("idle after reset",            5, "",        1'b0, 1'b0, 1'b0);
    add_phase("operations",                  7, "1011001", 1'b0, 1'b0, 1'b0);
    add_phase("idle",                        5, "",        1'b0, 1'b0, 1'b0);
    add_phase("override set",                6, "",        1'b1, 1'b0, 1'b0);
    add_phase("override cleared",            5, "",        1'b0, 1'b0, 1'b0);
    add_phase("test enable",                 4, "",        1'b0, 1'b0, 1'b1);
    add_phase("test enable cleared",         5, "",        1'b0, 1'b0, 1'b0);
    add_phase("override, operations",        5, "1001",    1'b1, 1'b0, 1'b0);
    add_phase("override cleared",            4, "",        1'b0, 1'b0, 1'b0);
    add_phase("reset, override set",         3, "",        1'b1, 1'b1, 1'b0);
    add_phase("idle after the second reset", 4, "",        1'b0, 1'b0, 1'b0);
    add_phase("reset pulse",                 1, "1",       1'b0, 1'b1, 1'b0);
    add_phase("idle after the pulse",        5, "",        1'b0, 1'b0, 1'b0);
    for (int i = 0; i < phase_names.size(); i++) begin
      first_count.push_back(0);
      second_count.push_back(0);
      rule_loads.push_back(0);
      seen_loads.push_back(0);
      phase_edges.push_back(0);
    end

    drive_west();
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
    join_none

    wait (schedule.size() == 0);
    repeat (2) @(posedge clk);
    #(0.5 * period_ns);

    for (int i = 0; i < phase_names.size(); i++)
      $display("gates: %s: edges %0d, first clock %0d, second clock %0d, east loads %0d (rule %0d)",
               phase_names[i], phase_edges[i], first_count[i], second_count[i], seen_loads[i],
               rule_loads[i]);
    $display("test %s: %0d edges", test_name, edge_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

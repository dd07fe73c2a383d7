// =============================================================================
// dfm_feeder_tb.sv : clock-gate activity bench of the feeder
// =============================================================================

`timescale 1ns/1ps

module dfm_feeder_tb;
  import dfm_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  EDGES       = 160;
  localparam int  OPERANDS    = 4;
  localparam int  ROW_W       = 4 * MCAND_DIGITS;
  localparam int  HEAD_W      = HEAD_ROW_PORTS * ROW_W;
  localparam int  WORD_W      = SIDE_W + 2 * ROW_W + 4 * ROWS + HEAD_W;
  localparam real WATCHDOG_NS = 1000.0;

  // ===========================================================================
  // Ports of the feeder
  // ===========================================================================

  logic              clk;
  logic              reset_in;
  logic              scan_en;
  logic              gate_force;
  logic              f1_valid;
  logic [127:0]      f1_a;
  logic [127:0]      f1_b;
  logic [2:0]        f1_rm;
  logic [7:0]        f1_tag;
  logic              reset_out;
  side_t             side_out;
  logic [ROW_W-1:0]  mcand_out;
  logic [ROW_W-1:0]  mcand3_out;
  logic [4*ROWS-1:0] slots_out;
  logic [HEAD_W-1:0] head_rows_out;

  dfm_feeder dut (
    .clk           (clk),
    .reset_in      (reset_in),
    .scan_en       (scan_en),
    .gate_force    (gate_force),
    .f1_valid      (f1_valid),
    .f1_a          (f1_a),
    .f1_b          (f1_b),
    .f1_rm         (f1_rm),
    .f1_tag        (f1_tag),
    .reset_out     (reset_out),
    .side_out      (side_out),
    .mcand_out     (mcand_out),
    .mcand3_out    (mcand3_out),
    .slots_out     (slots_out),
    .head_rows_out (head_rows_out)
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

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  // ===========================================================================
  // Operands
  // ===========================================================================

  // Four operand pairs with distinct tags. F1 always presents one of them, so
  // every bank holds the decoded form of one of the four, named by its number.
  logic [127:0] operand_a [OPERANDS];
  logic [127:0] operand_b [OPERANDS];
  logic [2:0]   operand_rm [OPERANDS];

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
  // F1 inputs, the operand of each edge in turn
  // ===========================================================================

  int          edge_count;
  int          edge_phase   [EDGES];
  int          edge_operand [EDGES];

  task automatic drive_f1();
    int    next;
    int    operand;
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

    operand    = next % OPERANDS;
    f1_valid   = step.valid;
    f1_a       = operand_a[operand];
    f1_b       = operand_b[operand];
    f1_rm      = operand_rm[operand];
    f1_tag     = 8'hA0 + 8'(operand);
    reset_in   = step.reset_on;
    gate_force = step.force_on;
    scan_en    = step.scan_on;

    edge_phase[next]   = step.phase;
    edge_operand[next] = operand;
  endtask

  always @(negedge clk) drive_f1();

  // ===========================================================================
  // Gate rule, edge by edge
  // ===========================================================================

  // Copies of the feeder's valid and reset registers as the specification
  // states them. Every run starts in reset, so the copies start at zero.
  bit          valid_f2;
  bit          valid_f3;
  bit          valid_f4;
  bit          reset_f2;
  bit          reset_f3;
  bit          reset_f4;
  bit          run_f2;
  bit          run_f3;
  bit          run_f4;
  int          operand_f2;
  int          operand_f3;
  int          operand_f4;

  always @(posedge clk) begin : gate_rule
    edge_count = edge_count + 1;
    run_f2     = f1_valid || gate_force || reset_in || scan_en;
    run_f3     = valid_f2 || gate_force || reset_f2 || scan_en;
    run_f4     = valid_f3 || gate_force || reset_f3 || scan_en;

    if (run_f4)
      operand_f4 = operand_f3;
    if (run_f3)
      operand_f3 = operand_f2;
    if (run_f2)
      operand_f2 = edge_operand[edge_count];

    valid_f4 = valid_f3 && !reset_f3;
    valid_f3 = valid_f2 && !reset_f2;
    valid_f2 = f1_valid && !reset_in;
    reset_f4 = reset_f3;
    reset_f3 = reset_f2;
    reset_f2 = reset_in;
  end

  // ===========================================================================
  // Feeder outputs, late in each cycle
  // ===========================================================================

  // The output word of each operand is taken when it arrives as a valid
  // operation. The outputs are judged from the phase after word_phase on.
  int                word_phase;
  logic [WORD_W-1:0] output_word [OPERANDS];
  bit                word_known  [OPERANDS];
  int                f2_count    [$];
  int                f3_count    [$];
  int                f4_count    [$];
  int                rule_loads  [$];
  int                seen_loads  [$];
  int                phase_edges [$];
  int                last_rule;
  int                last_seen;

  function automatic bit all_known();
    for (int i = 0; i < OPERANDS; i++)
      if (!word_known[i])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : output_monitor
    logic [WORD_W-1:0] word;
    side_t             side;
    int                phase;
    int                seen;
    string             where;

    // Judged after the inputs of the next edge are driven, so that an input
    // passed straight through in place of a register shows
    #(0.75 * period_ns);
    side       = side_out;
    side.valid = 1'b0;
    word       = {side, mcand_out, mcand3_out, slots_out, head_rows_out};
    phase      = edge_phase[edge_count];

    // output words, from valid operations
    if (valid_f4 && !all_known()) begin
      for (int i = 0; i < OPERANDS; i++)
        if (word_known[i] && output_word[i] === word)
          fail($sformatf("operands %0d and %0d give one output word", i, operand_f4));
      output_word[operand_f4] = word;
      word_known[operand_f4]  = 1'b1;
    end

    seen = -1;
    for (int i = 0; i < OPERANDS; i++)
      if (word_known[i] && output_word[i] === word)
        seen = i;

    if (phase > word_phase && !all_known())
      fail($sformatf("%s: not every operand has reached the outputs as a valid operation",
                     phase_names[phase]));

    if (phase >= 0 && all_known()) begin
      phase_edges[phase] = phase_edges[phase] + 1;
      f2_count[phase]    = f2_count[phase] + int'(run_f2);
      f3_count[phase]    = f3_count[phase] + int'(run_f3);
      f4_count[phase]    = f4_count[phase] + int'(run_f4);
      rule_loads[phase]  = rule_loads[phase] + int'(operand_f4 != last_rule);
      seen_loads[phase]  = seen_loads[phase] + int'(seen != last_seen);
      where = $sformatf("%s, edge %0d of the phase (F4 loads %0d, rule %0d)", phase_names[phase],
                        phase_edges[phase], seen_loads[phase], rule_loads[phase]);

      // which clock broke the rule
      if (seen < 0)
        fail($sformatf("%s: outputs match none of the four operands", where));
      if (seen != operand_f4 && !run_f4)
        fail($sformatf("%s: outputs loaded operand %0d where the rule stops the F4 clock", where, seen));
      if (seen != operand_f4 && seen == last_seen)
        fail($sformatf("%s: outputs held operand %0d where the rule loads operand %0d", where, seen,
                       operand_f4));
      if (seen != operand_f4)
        fail($sformatf("%s: outputs loaded operand %0d where the rule gives operand %0d, so the F2 or F3 clock ran against the rule",
                       where, seen, operand_f4));
      if (side_out.valid !== valid_f4)
        fail($sformatf("%s: side_out.valid %0b, expected %0b", where, side_out.valid, valid_f4));
      if (reset_out !== reset_f4)
        fail($sformatf("%s: reset_out %0b, expected %0b", where, reset_out, reset_f4));
    end
    last_rule = operand_f4;
    last_seen = seen;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int period_ps;

    clk         = 1'b0;
    failed      = 1'b0;
    data_random = 32'h1F83_D9AB;
    edge_count  = 0;
    valid_f2    = 1'b0;
    valid_f3    = 1'b0;
    valid_f4    = 1'b0;
    reset_f2    = 1'b0;
    reset_f3    = 1'b0;
    reset_f4    = 1'b0;
    run_f2      = 1'b0;
    run_f3      = 1'b0;
    run_f4      = 1'b0;
    operand_f2  = -1;
    operand_f3  = -1;
    operand_f4  = -1;
    last_rule   = -1;
    last_seen   = -1;
    for (int i = 0; i < OPERANDS; i++) begin
      for (int j = 0; j < 4; j++) begin
        operand_a[i][32*j +: 32] = step_random(data_random);
        operand_b[i][32*j +: 32] = step_random(data_random);
      end
      operand_rm[i] = step_random(data_random) % 5;
      word_known[i] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "gates";
    if (test_name != "gates")
      fail($sformatf("unknown test '%s'", test_name));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    $display("test %s: dfm_feeder alone, clk period %0.3f ns", test_name, period_ps / 1000.0);

    // reset from the first edge, then one valid operation of each operand
    add_phase("start-up reset",       4,  "01",                   1'b0, 1'b1, 1'b0);
    add_phase("idle after start-up",  3,  "",                     1'b0, 1'b0, 1'b0);
    word_phase = phase_names.size();
    add_phase("output words",         20, "10000100001000010000", 1'b0, 1'b0, 1'b0);
    add_phase("idle",                 3,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("reset",                4,  "0010",                 1'b0, 1'b1, 1'b0);
    add_phase("idle after reset",     4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("operations",           6,  "110100",               1'b0, 1'b0, 1'b0);
    add_phase("idle",                 4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("override set",         5,  "",                     1'b1, 1'b0, 1'b0);
    add_phase("override cleared",     4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("test enable",          4,  "",                     1'b0, 1'b0, 1'b1);
    add_phase("test enable cleared",  4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("override, operations", 5,  "1001",                 1'b1, 1'b0, 1'b0);
    add_phase("override cleared",     4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("override set",         3,  "",                     1'b1, 1'b0, 1'b0);
    add_phase("override cleared",     4,  "",                     1'b0, 1'b0, 1'b0);
    add_phase("reset pulse",          1,  "1",                    1'b0, 1'b1, 1'b0);
    add_phase("idle after the pulse", 5,  "",                     1'b0, 1'b0, 1'b0);
    for (int i = 0; i < phase_names.size(); i++) begin
      f2_count.push_back(0);
      f3_count.push_back(0);
      f4_count.push_back(0);
      rule_loads.push_back(0);
      seen_loads.push_back(0);
      phase_edges.push_back(0);
    end

    drive_f1();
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
      $display("gates: %s: edges %0d, F2 clock %0d, F3 clock %0d, F4 clock %0d, F4 loads %0d (rule %0d)",
               phase_names[i], phase_edges[i], f2_count[i], f3_count[i], f4_count[i], seen_loads[i],
               rule_loads[i]);
    $display("test %s: %0d edges", test_name, edge_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

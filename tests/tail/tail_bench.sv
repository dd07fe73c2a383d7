// =============================================================================
// tail_bench.sv : dfm_tail against generated vectors
// =============================================================================

module tail_bench;
  import dfm_pkg::*;

  // ---------------------------------------------------------------------------
  // Vector layout, most significant field first
  // ---------------------------------------------------------------------------
  localparam int MCAND_W    = 4 * MCAND_DIGITS;
  localparam int MPLIER_W   = 4 * MPLIER_SLOTS;
  localparam int RETIRED_W  = 4 * RETIRED_DIGITS;
  localparam int VECTOR_W   = SUM_S_BITS + SUM_W_BITS + MCAND_W + MPLIER_W + RETIRED_W + 1 + SIDE_W + 128 + 4;
  localparam int MAX_CASES  = 200000;
  localparam int LATENCY    = 5;
  localparam int MAX_REPORT = 10;

  logic [VECTOR_W-1:0] vectors [MAX_CASES];

  logic                  clk;
  logic                  reset_in;
  logic                  scan_en;
  logic                  gate_force;
  logic [SUM_S_BITS-1:0] sum_s_in;
  logic [SUM_W_BITS-1:0] sum_w_in;
  logic [MCAND_W-1:0]    mcand_in;
  logic [MPLIER_W-1:0]   mplier_in;
  logic [RETIRED_W-1:0]  retired_in;
  logic                  retire_carry_in;
  side_t                 side_in;
  logic                  tail_valid;
  logic [127:0]          tail_value;
  logic [3:0]            tail_flags;
  logic [7:0]            tail_tag;

  dfm_tail u_tail (
    .clk             (clk),
    .reset_in        (reset_in),
    .scan_en         (scan_en),
    .gate_force      (gate_force),
    .sum_s_in        (sum_s_in),
    .sum_w_in        (sum_w_in),
    .mcand_in        (mcand_in),
    .mplier_in       (mplier_in),
    .retired_in      (retired_in),
    .retire_carry_in (retire_carry_in),
    .side_in         (side_in),
    .tail_valid      (tail_valid),
    .tail_value      (tail_value),
    .tail_flags      (tail_flags),
    .tail_tag        (tail_tag)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // rising edges seen so far, counted at each falling edge
  int unsigned edges;

  // ---------------------------------------------------------------------------
  // Expected results in issue order
  // ---------------------------------------------------------------------------
  int          queue_case  [$];
  int unsigned queue_edge  [$];
  int          checked;
  int          failures;
  int          dropped;

  function automatic logic [127:0] expected_value(int index);
    return vectors[index][131:4];
  endfunction

  function automatic logic [3:0] expected_flags(int index);
    return vectors[index][3:0];
  endfunction

  task automatic check_output();
    int          index;
    int unsigned edge_due;
    side_t       side;

    if (queue_case.size() == 0) begin
      failures++;
      $display("FAIL  tail_valid with no operation in flight at edge %0d", edges);
      return;
    end
    index    = queue_case.pop_front();
    edge_due = queue_edge.pop_front();
    side     = vectors[index][132 +: SIDE_W];
    checked++;

    if (edge_due != edges || tail_value !== expected_value(index) || tail_flags !== expected_flags(index)
        || tail_tag !== side.tag) begin
      failures++;
      if (failures <= MAX_REPORT) begin
        $display("FAIL  case %0d: edge %0d (due %0d)", index, edges, edge_due);
        $display("      value %032x flags %04b tag %02x", tail_value, tail_flags, tail_tag);
        $display("      want  %032x flags %04b tag %02x", expected_value(index), expected_flags(index), side.tag);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    int          cases;
    int          width;
    int          seed;
    int          next;
    logic [VECTOR_W-1:0] vector;
    string       path;

    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cases=%d", cases)
        || !$value$plusargs("width=%d", width)) begin
      $fatal(1, "FAIL  plusargs +vectors, +cases and +width are required");
    end
    if (width != VECTOR_W) begin
      $fatal(1, "FAIL  vector width %0d, bench expects %0d (RETIRED_DIGITS %0d, MPLIER_SLOTS %0d)",
             width, VECTOR_W, RETIRED_DIGITS, MPLIER_SLOTS);
    end
    if (cases > MAX_CASES || cases < 1) begin
      $fatal(1, "FAIL  case count %0d outside 1..%0d", cases, MAX_CASES);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors, 0, cases - 1);

    reset_in   = 1'b1;
    scan_en    = 1'b0;
    gate_force = 1'b0;
    side_in    = '0;
    checked    = 0;
    failures   = 0;
    dropped    = 0;
    next       = 0;

    // Reset long enough to reach every stage
    edges = 0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      edges++;
    end
    if (tail_valid !== 1'b0) begin
      failures++;
      $display("FAIL  tail_valid is %b after reset", tail_valid);
    end

    while (next < cases || queue_case.size() != 0) begin
      if (tail_valid === 1'b1) begin
        check_output();
      end else if (tail_valid !== 1'b0) begin
        failures++;
        $display("FAIL  tail_valid unknown at edge %0d", edges);
      end

      reset_in   = ($urandom_range(999) < 3);
      gate_force = ($urandom_range(9) == 0);
      scan_en    = ($urandom_range(49) == 0);
      vector     = vectors[next < cases ? next : 0];
      {sum_s_in, sum_w_in, mcand_in, mplier_in, retired_in, retire_carry_in, side_in} = vector[VECTOR_W-1:132];

      // A bubble carries the next operands with valid low, which the tail must ignore
      if (next >= cases || $urandom_range(7) == 0) begin
        side_in.valid = 1'b0;
      end else begin
        if (reset_in) begin
          dropped++;
        end else begin
          queue_case.push_back(next);
          queue_edge.push_back(edges + LATENCY);
        end
        next++;
      end

      @(negedge clk);
      edges++;
      if (edges > 64 * (cases + 100)) begin
        $fatal(1, "FAIL  bench timed out with %0d results outstanding", queue_case.size());
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      edges++;
      if (tail_valid !== 1'b0) begin
        failures++;
        $display("FAIL  extra tail_valid at edge %0d", edges);
      end
    end

    $display("tail bench: PP_PER_TILE %0d, %0d cases, %0d checked, %0d dropped by reset, %0d failures",
             PP_PER_TILE, cases, checked, dropped, failures);
    if (failures != 0 || checked + dropped != cases) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

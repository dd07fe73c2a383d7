// =============================================================================
// reset_x_tb.sv : four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF    = 0.4715;
  localparam real RING_HALF    = 2.5;
  localparam int  RESET_CYCLES = 20;
  localparam int  AFTER_CYCLES = 80;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [127:0] op_a = '0;
  logic [127:0] op_b = '0;
  logic [2:0]   op_rm = '0;
  logic [7:0]   op_tag = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_value;
  logic [3:0]   res_flags;
  logic [7:0]   res_tag;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dfm dut (.*);

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Outputs are sampled between edges of their own clock, from the second
  // edge after the resets are asserted to the end of the run.
  localparam int OUTPUTS = 5;

  bit      core_armed = 1'b0;
  bit      ring_armed = 1'b0;
  int      core_samples = 0;
  int      ring_samples = 0;
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  initial
    foreach (unknown[i])
      unknown[i] = 0;

  function automatic void sample(int index, logic [47:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk)
    if (core_armed) begin
      core_samples++;
      sample(0, 48'(op_ready));
      sample(1, 48'(res_valid));
      sample(2, 48'(scan_out));
    end

  always @(negedge ring_clk)
    if (ring_armed) begin
      ring_samples++;
      sample(3, 48'(ring_out_valid));
      sample(4, ring_out_data);
    end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets fall between edges of both clocks, with every input held at a
  // defined value and every flop still unknown from power-up.
  initial begin
    repeat (5) @(posedge clk);
    #(CORE_HALF / 2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        repeat (2) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_armed = 1'b1;
      end
    join

    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  task automatic report();
    string names [OUTPUTS];
    int    failures;
    int    samples;
    names = '{"op_ready", "res_valid", "scan_out", "ring_out_valid", "ring_out_data"};
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples = (i < 3) ? core_samples : ring_samples;
      if (samples == 0) begin
        $display("FAIL  %-16s never sampled", names[i]);
        failures++;
      end else if (unknown[i] > 0) begin
        $display("FAIL  %-16s %0d of %0d samples unknown, first at %0.3f ns", names[i], unknown[i], samples,
                 first_unknown[i]);
        failures++;
      end else begin
        $display("PASS  %-16s 0 of %0d samples unknown", names[i], samples);
      end
    end
    $display("INFO  op_ready %b and res_valid %b at the end, %0d core cycles after release", op_ready, res_valid,
             AFTER_CYCLES);
    if (failures == 0)
      $display("reset_x: passed");
    else
      $display("reset_x: FAILED (%0d)", failures);
  endtask

endmodule

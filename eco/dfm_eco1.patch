diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,11 @@
       "+test=ring_reset",
       "+test=parity",
       "+test=gate_override",
-      "+test=workload"
+      "+test=workload",
+      "+test=spill",
+      "+test=spill_reset",
+      "+test=full_gate_override",
+      "+test=parity_clear"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/rtl/dfm_error_report.sv b/rtl/dfm_error_report.sv
--- a/rtl/dfm_error_report.sv
+++ b/rtl/dfm_error_report.sv
@@ -14,8 +14,11 @@
   output logic [BUF_ADDR_W-1:0] index
 );
 
-  logic acknowledge_sync;
-  logic start;
+  logic                  acknowledge_sync;
+  logic                  busy;
+  logic                  start;
+  logic                  held;
+  logic [BUF_ADDR_W-1:0] held_index;
 
   dfm_sync u_acknowledge_sync (
     .clk (clk),
@@ -23,8 +26,10 @@
     .q   (acknowledge_sync)
   );
 
-  // A new report starts only when the last one has returned to idle
-  assign start = error && !request && !acknowledge_sync && !reset;
+  // A report is in progress from the rise of its request until its
+  // acknowledge has fallen again
+  assign busy  = request || acknowledge_sync;
+  assign start = (error || held) && !busy && !reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -36,14 +41,34 @@
     end
   end
 
+  // Held error
+  // The first error that arrives during a report waits for the handshake to
+  // return to idle. An error that arrives as the held one starts its report
+  // is held in its place.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      held <= 1'b0;
+    end else if (busy) begin
+      held <= held || error;
+    end else begin
+      held <= held && error;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (error && (busy != held)) begin
+      held_index <= error_index;
+    end
+  end
+
   // The ring domain reads the index while its copy of the request is high,
-  // which can outlast a core reset, so the index has no reset and changes
-  // only when a report starts. After a core reset no parity error can occur
-  // for 37 clk cycles, longer than the request takes to clear the ring's
-  // synchronizer.
+  // which can outlast a core reset, so the index registers have no reset and
+  // the index changes only when a report starts. After a core reset no
+  // parity error can occur for 37 clk cycles, longer than the request takes
+  // to clear the ring's synchronizer.
   always_ff @(posedge clk) begin
     if (start) begin
-      index <= error_index;
+      index <= held ? held_index : error_index;
     end
   end
 
diff -ruN a/rtl/dfm_result_buffer.sv b/rtl/dfm_result_buffer.sv
--- a/rtl/dfm_result_buffer.sv
+++ b/rtl/dfm_result_buffer.sv
@@ -73,6 +73,9 @@
   logic                      skid_clk;
   logic [DATA_W-1:0]         skid_word;
   logic                      pending_taken;
+  logic                      spill_clk;
+  logic [DATA_W-1:0]         spill_word;
+  logic [DATA_W-1:0]         third_word;
 
   // ---------------------------------------------------------------------------
   // Buffer write, edge 27
@@ -100,11 +103,12 @@
   // ---------------------------------------------------------------------------
   // Buffer read
   // ---------------------------------------------------------------------------
-  // Read data stays on the SRAM outputs until the next read, which makes them
-  // a third result slot after the port register and the skid register. A read
-  // is issued when the data of the previous read can be moved out at the same
-  // edge without res_ready, so the read enable does not depend on the port.
-  // The skid register is never valid without the port register.
+  // The third result slot after the port and skid registers is the read
+  // data, on the SRAM outputs in the cycle after the read edge and in the
+  // spill register after that. A read is issued when the slot's result can be
+  // moved out at the same edge without res_ready, so the read enable does not
+  // depend on the port. The skid register is never valid without the port
+  // register.
   assign read = filled_any && !(pending && skid_valid);
 
   assign filled_next = filled + COUNT_W'(sram_write_enable) - COUNT_W'(read);
@@ -150,9 +154,31 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Spill register
+  // ---------------------------------------------------------------------------
+  // The SRAM outputs are valid only in the cycle after a read edge, which
+  // credit_return marks. The spill register copies them at the end of that
+  // cycle, so a result that cannot move on waits there. It is loaded on
+  // credit_return alone, a register output, to keep res_ready off its gate.
+  dfm_clock_gate u_spill_gate (
+    .clk         (clk),
+    .enable      (credit_return || gate_force || reset),
+    .test_enable (scan_en),
+    .gated_clk   (spill_clk)
+  );
+
+  always_ff @(posedge spill_clk) begin
+    if (credit_return) begin
+      spill_word <= read_word;
+    end
+  end
+
+  assign third_word = credit_return ? read_word : spill_word;
+
+  // ---------------------------------------------------------------------------
   // Port register and skid register
   // ---------------------------------------------------------------------------
-  // Order of age: port register, skid register, SRAM outputs
+  // Order of age: port register, skid register, third slot
   assign head_free     = !head_valid || (res_valid && res_ready);
   assign head_load     = head_free && (skid_valid || pending);
   assign skid_load     = pending && (head_free ? skid_valid : !skid_valid);
@@ -180,7 +206,7 @@
   // The gate is also forced open, so the load needs its own enable
   always_ff @(posedge head_clk) begin
     if (head_load) begin
-      {res_tag, res_flags, res_value} <= skid_valid ? skid_word : read_word;
+      {res_tag, res_flags, res_value} <= skid_valid ? skid_word : third_word;
     end
   end
 
@@ -193,7 +219,7 @@
 
   always_ff @(posedge skid_clk) begin
     if (skid_load) begin
-      skid_word <= read_word;
+      skid_word <= third_word;
     end
   end
 
diff -ruN a/tb/dfm_tb.sv b/tb/dfm_tb.sv
--- a/tb/dfm_tb.sv
+++ b/tb/dfm_tb.sv
@@ -13,11 +13,16 @@
   localparam int          VECTOR_BITS     = 404;
   localparam int          VECTOR_SLOTS    = 8192;
   localparam int          PORT_LATENCY    = 31;
+  localparam int          OPERAND_READ    = 2;
+  localparam int          RESULT_READ     = PORT_LATENCY - 1;
   localparam int          READY_EDGE      = 35;
   localparam int          BUFFER_ENTRIES  = 128;
+  localparam int          CAPACITY        = 2 * BUFFER_ENTRIES + 3;
+  localparam int          CREDIT_SAFE     = 96;
   localparam real         RING_PERIOD_NS  = 5.0;
   localparam real         RING_PHASE_NS   = 1.37;
   localparam int          SETTLE_EDGES    = 24;
+  localparam int          CLEAR_READS     = 16;
   localparam real         WATCHDOG_NS     = 40000.0;
 
   localparam logic [7:0]  ADDRESS_ID      = 8'h00;
@@ -196,6 +201,7 @@
   int          valid_percent;
   int          ready_percent;
   bit          hold_results;
+  bit          ready_pattern[$];
   bit          expect_ready_always;
   logic [31:0] core_random;
   logic [31:0] ready_random;
@@ -219,6 +225,7 @@
   bit          sampled_res_valid;
   bit          sampled_op_valid;
   bit          sampled_op_ready;
+  bit          credit_wait_possible;
 
   always @(negedge clk) begin : operand_driver
     logic [31:0] filler;
@@ -241,7 +248,10 @@
         op_tag   = filler[15:8];
       end
     end
-    res_ready = !hold_results && draw_percent(ready_random) < ready_percent;
+    if (ready_pattern.size() != 0)
+      res_ready = ready_pattern.pop_front();
+    else
+      res_ready = !hold_results && draw_percent(ready_random) < ready_percent;
   end
 
   always @(negedge rst_n) begin : core_reset_entry
@@ -296,6 +306,19 @@
       end
     end
 
+    // Oldest result on time. While at most CREDIT_SAFE results are
+    // outstanding, no operand waits for a credit (a credit takes about 11
+    // edges to return west), so the oldest result is on the port
+    // PORT_LATENCY edges after its transfer at the latest.
+    if (expected_queue.size() > CREDIT_SAFE)
+      credit_wait_possible = 1'b1;
+    else if (expected_queue.size() == 0)
+      credit_wait_possible = 1'b0;
+    if (rst_n && !res_valid && !credit_wait_possible && expected_queue.size() != 0
+        && edge_count - transfer_edge_queue[0] > PORT_LATENCY)
+      fail($sformatf("res_valid low at edge %0d, %0d edges after vector %0d was accepted, every older one taken",
+                     edge_count, edge_count - transfer_edge_queue[0] - 1, expected_queue[0]));
+
     // result port
     sampled_op_valid  = op_valid;
     sampled_op_ready  = op_ready;
@@ -539,6 +562,56 @@
     hold_results = 1'b0;
   endtask
 
+  // res_ready low for low_edges, then high for high_edges, repeated
+  task automatic stall_results(input int low_edges, input int high_edges, input int repeats);
+    repeat (repeats) begin
+      repeat (low_edges) ready_pattern.push_back(1'b0);
+      repeat (high_edges) ready_pattern.push_back(1'b1);
+    end
+    while (ready_pattern.size() != 0)
+      @(monitor_done);
+  endtask
+
+  // From an empty unit with res_ready low, exactly CAPACITY operand pairs are
+  // accepted. The results then leave in CAPACITY consecutive edges.
+  task automatic fill_to_capacity(input int first);
+    int waited;
+    int quiet;
+    drain(4000);
+    if (first + CAPACITY + 40 > vector_count)
+      first = 0;
+    hold_results = 1'b1;
+    drive_vectors(first, first + CAPACITY + 40, 100, 100);
+    waited = 0;
+    quiet  = 0;
+    while (quiet < 100) begin
+      if (waited == 4 * BUFFER_ENTRIES + 200)
+        fail($sformatf("op_ready still high after %0d edges with res_ready low", waited));
+      @(monitor_done);
+      waited = waited + 1;
+      quiet  = sampled_op_ready ? 0 : quiet + 1;
+    end
+    $display("capacity: %0d operand pairs accepted with res_ready low", expected_queue.size());
+    if (expected_queue.size() != CAPACITY)
+      fail($sformatf("%0d operand pairs accepted with res_ready low, expected %0d",
+                     expected_queue.size(), CAPACITY));
+
+    results_window = 0;
+    hold_results   = 1'b0;
+    waited         = 0;
+    while (results_window < CAPACITY) begin
+      if (waited == CAPACITY + 200)
+        fail($sformatf("%0d of %0d waiting results delivered after %0d edges", results_window,
+                       CAPACITY, waited));
+      @(monitor_done);
+      waited = waited + 1;
+    end
+    if (last_result_edge - first_result_edge + 1 != CAPACITY)
+      fail($sformatf("%0d waiting results took %0d edges with res_ready high", CAPACITY,
+                     last_result_edge - first_result_edge + 1));
+    drain(1000);
+  endtask
+
   // ===========================================================================
   // Ring sequencing
   // ===========================================================================
@@ -1131,6 +1204,279 @@
     drain(400);
   endtask
 
+  // $realtime goes through a real variable, because Verilator 5.046 rounds
+  // it to whole ns inside a cast
+  function automatic longint time_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Waits for a ring edge whose first clk edge after it comes phase_low to
+  // phase_high ps later. The ring edge clear_edges after it must not meet a
+  // clk edge, so that the edges before and after the clear are known.
+  task automatic wait_ring_phase(input longint phase_low, input longint phase_high,
+                                 input int clear_edges, output longint start_ps,
+                                 output longint first_ps, output int first_edge);
+    longint period;
+    longint ring_period;
+    longint phase;
+    bit     found;
+    int     waited;
+    period      = longint'((clock_low_ns + clock_high_ns) * 1000.0);
+    ring_period = longint'(RING_PERIOD_NS * 1000.0);
+    found       = 1'b0;
+    waited      = 0;
+    while (!found) begin
+      if (waited == 60)
+        fail($sformatf("no clk edge %0d to %0d ps after a ring edge in %0d ring cycles",
+                       phase_low, phase_high, waited));
+      @(ring_done);
+      start_ps = time_ps();
+      @(monitor_done);
+      first_ps   = time_ps();
+      first_edge = edge_count;
+      phase      = first_ps - start_ps;
+      found      = phase > 0 && phase >= phase_low && phase <= phase_high
+                   && (clear_edges * ring_period - phase) % period != 0;
+      waited     = waited + 1;
+    end
+  endtask
+
+  // One injected error, accepted at the second clk edge after a ring edge of
+  // the given phase. lag is the ring edge of its record after that edge.
+  task automatic time_report(input bit result_side, input longint phase_low,
+                             input longint phase_high, inout logic [31:0] held,
+                             output int lag, output longint phase);
+    localparam int READS = 24;
+    logic [31:0] error_bit;
+    logic [31:0] recorded;
+    logic [31:0] value;
+    logic [47:0] request;
+    longint      start_ps;
+    longint      first_ps;
+    int          first_edge;
+    int          transfer_edge;
+
+    error_bit = result_side ? RBERR : OBERR;
+    wait_ring_phase(phase_low, phase_high, 0, start_ps, first_ps, first_edge);
+    phase = first_ps - start_ps;
+    ring_responses.delete();
+    repeat (READS) begin
+      request = packet(0, 0, 0, ADDRESS_STATUS, garbage());
+      ring_push(request, answer(request, 32'h0), HEADER_MASK);
+    end
+    vector_end = next_vector + 1;
+    wait_transfer(8, transfer_edge);
+    if (transfer_edge != first_edge + 1)
+      fail($sformatf("operand accepted at edge %0d, expected %0d", transfer_edge, first_edge + 1));
+    recorded = error_bit | (result_side ? FIRSTBUF : 32'h0) | last_transfer_entry << 8;
+    ring_wait(READS);
+
+    // a read at ring edge i + 1 returns STATUS after edge i
+    lag = -1;
+    for (int i = 0; i < READS; i++) begin
+      value = ring_responses[i][31:0];
+      if (lag < 0 && value !== held)
+        lag = i;
+      if (value !== (lag < 0 ? held : recorded))
+        fail($sformatf("STATUS %h after an error, expected %h or %h", value, held, recorded));
+    end
+    if (lag < 0)
+      fail($sformatf("error not recorded within %0d ring cycles", READS));
+    ring_write(ADDRESS_STATUS, error_bit, recorded & ~error_bit);
+    held = recorded & ~error_bit;
+  endtask
+
+  // Error A, a W1C of its sticky bit clear_edges ring edges after A is
+  // recorded, and error B failing read_edges clk edges after the W1C edge.
+  // B must set the bit again and load FIRSTIDX.
+  task automatic clear_then_error(input bit result_side, input int clear_edges,
+                                  input int read_edges, input int lag,
+                                  input longint phase_low, input longint phase_high,
+                                  inout logic [31:0] held, inout int fastest, inout int slowest,
+                                  inout int lost);
+    logic [31:0] error_bit;
+    logic [31:0] buffer_bit;
+    int          read_edge;
+    string       name;
+    string       trial;
+    logic [47:0] request;
+    longint      start_ps;
+    longint      first_ps;
+    longint      clear_ps;
+    int          first_edge;
+    int          clear_index;
+    int          second_edge;
+    int          transfer_edge;
+    int          first_entry;
+    int          second_entry;
+    logic [31:0] first_record;
+    logic [31:0] cleared;
+    logic [31:0] second_record;
+    logic [31:0] value;
+    int          record;
+
+    error_bit  = result_side ? RBERR : OBERR;
+    buffer_bit = result_side ? FIRSTBUF : 32'h0;
+    read_edge  = result_side ? RESULT_READ : OPERAND_READ;
+    name       = result_side ? "result-buffer" : "operand-buffer";
+
+    // a read in every ring cycle, the W1C in place of one
+    wait_ring_phase(phase_low, phase_high, lag + clear_edges, start_ps, first_ps, first_edge);
+    clear_index = lag + clear_edges - 1;
+    ring_responses.delete();
+    for (int i = 0; i < clear_index + 1 + CLEAR_READS; i++) begin
+      if (i == clear_index)
+        request = packet(0, 1, 0, ADDRESS_STATUS, error_bit);
+      else
+        request = packet(0, 0, 0, ADDRESS_STATUS, garbage());
+      ring_push(request, answer(request, 32'h0), HEADER_MASK);
+    end
+
+    // clk edges counted from the first after the reference ring edge
+    clear_ps    = start_ps + (lag + clear_edges) * longint'(RING_PERIOD_NS * 1000.0);
+    second_edge = int'((clear_ps - first_ps) / longint'((clock_low_ns + clock_high_ns) * 1000.0))
+                  + 1 + read_edges - read_edge;
+    if (second_edge < 3)
+      fail($sformatf("second operand due at clk edge %0d after the reference, before the first",
+                     second_edge));
+
+    // A at the second clk edge, B at second_edge
+    vector_end = next_vector + 1;
+    wait_transfer(8, transfer_edge);
+    if (transfer_edge != first_edge + 1)
+      fail($sformatf("operand accepted at edge %0d, expected %0d", transfer_edge, first_edge + 1));
+    first_entry = last_transfer_entry;
+    wait_edges(second_edge - 3);
+    vector_end = next_vector + 1;
+    wait_transfer(8, transfer_edge);
+    if (transfer_edge != first_edge + second_edge - 1)
+      fail($sformatf("operand accepted at edge %0d, expected %0d", transfer_edge,
+                     first_edge + second_edge - 1));
+    second_entry = last_transfer_entry;
+    ring_wait(clear_index + 1 + CLEAR_READS);
+
+    first_record  = error_bit | buffer_bit | first_entry << 8;
+    cleared       = first_record & ~error_bit;
+    second_record = error_bit | buffer_bit | second_entry << 8;
+    trial = $sformatf("%s error of entry %0d read %0d clk edges after a W1C %0d ring edges after the error of entry %0d",
+                      name, second_entry, read_edges, clear_edges, first_entry);
+
+    // A recorded at the calibrated edge and cleared
+    for (int i = 0; i < clear_index; i++) begin
+      value = ring_responses[i][31:0];
+      if (value !== (i < lag ? held : first_record))
+        fail($sformatf("%s: STATUS %h after ring edge %0d of the trial, expected %h", trial, value,
+                       i, i < lag ? held : first_record));
+    end
+    value = ring_responses[clear_index][31:0];
+    if (value !== cleared)
+      fail($sformatf("%s: W1C answered %h, expected %h", trial, value, cleared));
+
+    // B recorded after the W1C
+    record = -1;
+    for (int i = 1; i <= CLEAR_READS; i++) begin
+      value = ring_responses[clear_index + i][31:0];
+      if (record < 0 && value !== cleared)
+        record = i - 1;
+      if (value !== (record < 0 ? cleared : second_record))
+        fail($sformatf("%s: STATUS %h %0d ring edges after the W1C, expected %h", trial, value,
+                       i - 1, record < 0 ? cleared : second_record));
+    end
+    if (record < 0) begin
+      $display("lost: %s, STATUS %h in all %0d reads after the W1C, expected %h", trial, cleared,
+               CLEAR_READS, second_record);
+      lost = lost + 1;
+    end else begin
+      fastest = record < fastest ? record : fastest;
+      slowest = record > slowest ? record : slowest;
+    end
+
+    held = record < 0 ? cleared : second_record & ~error_bit;
+    ring_write(ADDRESS_STATUS, error_bit, held);
+    drain(200);
+  endtask
+
+  // Every clear delay of 1 to 3 ring edges and read delay of 1 to 5 clk edges,
+  // with A at four phases against ring_clk, a quarter of a clk period apart.
+  // Within a window A's record edge is known in advance. Two calibration errors
+  // at the ends of the window give that edge, and if they differ the window
+  // moves next to the one whose edge it then shares.
+  task automatic sweep_clear_then_error(input bit result_side, inout logic [31:0] held,
+                                        output int lost);
+    string  name;
+    longint period;
+    longint base;
+    int     early_lag;
+    int     late_lag;
+    longint early_phase;
+    longint late_phase;
+    int     lag;
+    longint phase_low;
+    longint phase_high;
+    int     fastest;
+    int     slowest;
+    int     lost_before;
+
+    name   = result_side ? "result-buffer" : "operand-buffer";
+    period = longint'((clock_low_ns + clock_high_ns) * 1000.0);
+    lost   = 0;
+    write_ctrl(CTRL_RESET | (result_side ? RBINJ : OBINJ));
+    for (int window = 0; window < 4; window++) begin
+      base = window * period / 4;
+      time_report(result_side, base + 1, base + 50, held, early_lag, early_phase);
+      time_report(result_side, base + 100, base + 150, held, late_lag, late_phase);
+      if (late_lag == early_lag) begin
+        lag        = early_lag;
+        phase_low  = early_phase;
+        phase_high = late_phase;
+      end else if (late_lag == early_lag + 1 && early_phase > 110) begin
+        lag        = early_lag;
+        phase_low  = early_phase - 100;
+        phase_high = early_phase - 10;
+      end else if (late_lag == early_lag + 1) begin
+        lag        = late_lag;
+        phase_low  = late_phase + 10;
+        phase_high = late_phase + 100;
+      end else begin
+        fail($sformatf("error recorded %0d ring edges after a clk edge %0d ps behind ring_clk, %0d after one %0d ps behind",
+                       early_lag, early_phase, late_lag, late_phase));
+      end
+
+      fastest     = CLEAR_READS;
+      slowest     = 0;
+      lost_before = lost;
+      for (int clear_edges = 1; clear_edges <= 3; clear_edges++)
+        for (int read_edges = 1; read_edges <= 5; read_edges++)
+          clear_then_error(result_side, clear_edges, read_edges, lag, phase_low, phase_high,
+                           held, fastest, slowest, lost);
+      if (lost - lost_before == 15)
+        $display("clear then error: %s, A %0d to %0d ps after ring_clk, recorded at ring edge %0d, no B recorded",
+                 name, phase_low + period, phase_high + period, lag);
+      else
+        $display("clear then error: %s, A %0d to %0d ps after ring_clk, recorded at ring edge %0d, %0d of 15 B recorded %0d to %0d ring edges after the W1C",
+                 name, phase_low + period, phase_high + period, lag, 15 - lost + lost_before,
+                 fastest, slowest);
+    end
+    write_ctrl(CTRL_RESET);
+  endtask
+
+  task automatic test_parity_clear();
+    logic [31:0] held;
+    int          operand_lost;
+    int          result_lost;
+    held = 32'h0;
+    drive_vectors(0, 0, 100, 100);
+    sweep_clear_then_error(1'b0, held, operand_lost);
+    sweep_clear_then_error(1'b1, held, result_lost);
+    ring_check(ADDRESS_STATUS, held);
+    drain(400);
+    if (operand_lost != 0 || result_lost != 0)
+      fail($sformatf("error after a W1C of its sticky bit lost in %0d operand-buffer and %0d result-buffer trials of 60",
+                     operand_lost, result_lost));
+  endtask
+
   task automatic test_gate_override();
     write_ctrl(CTRL_RESET | GATEOVR);
     ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
@@ -1146,6 +1492,84 @@
     ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
   endtask
 
+  // res_ready low for 1 to 40 edges in a stream of results, at three
+  // operand rates, the second with every clock gate held open
+  task automatic test_spill();
+    int lows [8] = '{1, 2, 3, 4, 5, 8, 13, 40};
+    int first;
+    int count;
+    check_idle_latency();
+    first = next_vector;
+    for (int rate = 100; rate >= 40; rate = rate - 30) begin
+      write_ctrl(rate == 70 ? CTRL_RESET | GATEOVR : CTRL_RESET);
+      foreach (lows[i])
+        for (int high = 1; high <= 3; high++) begin
+          count = PORT_LATENCY + 30 + 3 * (lows[i] + high);
+          if (first + count > vector_count)
+            first = 0;
+          drive_vectors(first, first + count, rate, 100);
+          wait_edges(PORT_LATENCY + 12);
+          stall_results(lows[i], high, 3);
+          drain(1000);
+          first = first + count;
+        end
+    end
+    ring_check(ADDRESS_CTRL, CTRL_RESET);
+    check_idle_latency();
+  endtask
+
+  // Core resets while results wait with res_ready low, from the first low
+  // edge to a deep buffer, then an operand at the first edge after each
+  task automatic test_spill_reset();
+    int first;
+    int low_edges;
+    first = 0;
+    for (int round = 0; round < 8; round++) begin
+      write_ctrl(round[0] ? CTRL_RESET | GATEOVR : CTRL_RESET);
+      drive_vectors(first, first + 300, 100, 100);
+      wait_edges(PORT_LATENCY + 12);
+      low_edges = round < 6 ? round + 1 : 60 + round;
+      hold_results = 1'b1;
+      wait_edges(low_edges - 1);
+      if (expected_queue.size() < PORT_LATENCY)
+        fail("too little traffic in flight before the core reset");
+      assert_core_reset(0.3);
+      wait_edges(round % 3);
+      if (!op_valid)
+        fail("no operand presented through the core reset");
+      release_core_reset(0.55);
+      hold_results = 1'b0;
+      wait_core_ready();
+      if (first_transfer_after_release != READY_EDGE)
+        fail($sformatf("first operand after the core reset accepted at edge %0d, expected %0d",
+                       first_transfer_after_release, READY_EDGE));
+      wait_edges(PORT_LATENCY + 12);
+      stall_results(3, 1, 2);
+      vector_end = next_vector;
+      drain(1000);
+      first = first + 300;
+    end
+
+    // full credit after the resets
+    write_ctrl(CTRL_RESET);
+    fill_to_capacity(first);
+    check_idle_latency();
+  endtask
+
+  // The capacity run with every clock gate of the core held open
+  task automatic test_full_gate_override();
+    write_ctrl(CTRL_RESET | GATEOVR);
+    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
+    fill_to_capacity(0);
+    drive_vectors(CAPACITY + 40, CAPACITY + 400, 100, 100);
+    wait_edges(PORT_LATENCY + 12);
+    stall_results(2, 1, 4);
+    stall_results(5, 2, 2);
+    drain(1000);
+    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
+    write_ctrl(CTRL_RESET);
+  endtask
+
   task automatic test_workload();
     real throughput;
     int  span;
@@ -1221,6 +1645,7 @@
     sampled_res_valid   = 1'b0;
     sampled_op_valid    = 1'b0;
     sampled_op_ready    = 1'b0;
+    credit_wait_possible = 1'b0;
     ring_edge_count     = 0;
     ring_output_known   = 1'b0;
     ring_presented      = '0;
@@ -1238,7 +1663,8 @@
     case (test_name)
       "special":  vector_file = "tests/cases/special.hex";
       "workload": vector_file = "tests/cases/workload.hex";
-      "random", "backpressure", "core_reset", "ring_reset", "parity", "gate_override":
+      "random", "backpressure", "core_reset", "ring_reset", "parity", "gate_override",
+      "spill", "spill_reset", "full_gate_override", "parity_clear":
                   vector_file = "tests/cases/random.hex";
       default: begin
         vector_file = "";
@@ -1274,6 +1700,10 @@
       "parity":        test_parity();
       "gate_override": test_gate_override();
       "workload":      test_workload();
+      "spill":         test_spill();
+      "spill_reset":   test_spill_reset();
+      "full_gate_override": test_full_gate_override();
+      "parity_clear":  test_parity_clear();
       default:         fail("no such test");
     endcase
 
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,7 +7,8 @@
 cd "$(dirname "$0")/.."
 export TMPDIR=/tmp
 
-TESTS_ALL="special random backpressure core_reset ring_reset parity gate_override workload tile_gates feeder_gates"
+TESTS_ALL="special random backpressure core_reset ring_reset parity gate_override workload spill spill_reset
+           full_gate_override parity_clear tile_gates feeder_gates"
 TESTS="${*:-$TESTS_ALL}"
 PERIOD_NS=0.943
 THREADS="${THREADS:-2}"
@@ -36,7 +37,10 @@
 for file in "$RTL"/*.sv; do
   [ "$file" = "$RTL/dfm_pkg.sv" ] || SOURCES="$SOURCES $file"
 done
-SOURCES="$SOURCES tb/models/fakeregfile_128x64.sv $CLOCK_GATE"
+# The SRAM model loses its read data after the read-data cycle, so that no
+# result buffer can rely on held SRAM outputs
+SRAM_MODEL="${SRAM_MODEL:-tb/models/fakeregfile_128x64_volatile.sv tb/models/fakeregfile_128x64.sv}"
+SOURCES="$SOURCES $SRAM_MODEL $CLOCK_GATE"
 
 # The top-level bench runs every test but the gate tests, which have benches
 # of the tile and of the feeder alone with one run each.
diff -ruN a/tests/cases/gates_result_spill_closed.sed b/tests/cases/gates_result_spill_closed.sed
--- a/tests/cases/gates_result_spill_closed.sed
+++ b/tests/cases/gates_result_spill_closed.sed
@@ -0,0 +1,4 @@
+# =============================================================================
+# gates_result_spill_closed.sed : spill register never loads
+# =============================================================================
+/always_ff @(posedge spill_clk)/,/spill_word <= read_word;/s/if (credit_return) begin/if (1'b0) begin/
diff -ruN a/tests/cases/gates_result_spill_open.sed b/tests/cases/gates_result_spill_open.sed
--- a/tests/cases/gates_result_spill_open.sed
+++ b/tests/cases/gates_result_spill_open.sed
@@ -0,0 +1,4 @@
+# =============================================================================
+# gates_result_spill_open.sed : spill register loads whenever its gate opens
+# =============================================================================
+/always_ff @(posedge spill_clk)/,/spill_word <= read_word;/s/if (credit_return) begin/begin/
diff -ruN a/tests/cases/operand_credit_short.sed b/tests/cases/operand_credit_short.sed
--- a/tests/cases/operand_credit_short.sed
+++ b/tests/cases/operand_credit_short.sed
@@ -0,0 +1,4 @@
+# =============================================================================
+# operand_credit_short.sed : operand buffer starts one credit short
+# =============================================================================
+s/credit     <= FULL;/credit     <= FULL - 1'b1;/
diff -ruN a/tests/cases/result_read_throttled.sed b/tests/cases/result_read_throttled.sed
--- a/tests/cases/result_read_throttled.sed
+++ b/tests/cases/result_read_throttled.sed
@@ -0,0 +1,4 @@
+# =============================================================================
+# result_read_throttled.sed : result buffer reads only with slot 3 empty
+# =============================================================================
+s/assign read = filled_any && !(pending && skid_valid);/assign read = filled_any \&\& !pending;/
diff -ruN a/tests/control/dfm_buffers_tb.sv b/tests/control/dfm_buffers_tb.sv
--- a/tests/control/dfm_buffers_tb.sv
+++ b/tests/control/dfm_buffers_tb.sv
@@ -296,6 +296,36 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Spill register, edge by edge
+  // ---------------------------------------------------------------------------
+  // The register must take the SRAM outputs at every edge with its load term,
+  // credit_return, and hold at every other edge, whatever opens u_spill_gate.
+  // Edges at which the outputs equal the copy show neither.
+  logic         spill_load = 1'b0;
+  logic         spill_gate_open = 1'b0;
+  logic [139:0] spill_before;
+  logic [139:0] spill_input;
+  int           spill_loads = 0;
+  int           spill_holds_open = 0;
+
+  // Each edge is judged at the next, from values sampled before it
+  always @(posedge clk) begin
+    if (spill_input !== spill_before) begin
+      if (spill_load) begin
+        spill_loads++;
+        if (u_result_buffer.spill_word !== spill_input) fail("spill register held at an edge with credit_return");
+      end else begin
+        if (spill_gate_open) spill_holds_open++;
+        if (u_result_buffer.spill_word !== spill_before) fail("spill register loaded at an edge without credit_return");
+      end
+    end
+    spill_load      = u_result_buffer.credit_return;
+    spill_gate_open = gate_force || east_reset;
+    spill_before    = u_result_buffer.spill_word;
+    spill_input     = rb_read_data[139:0];
+  end
+
+  // ---------------------------------------------------------------------------
   // Stimulus
   // ---------------------------------------------------------------------------
   int valid_pct = 100;
@@ -363,6 +393,7 @@
     int count;
     int full_rate_cycles;
     int traffic_cycles;
+    int stall_edges [3] = '{2, 3, 40};
 
     // A short run (+short) cuts the random traffic to a fifth
     full_rate_cycles = 1000;
@@ -483,6 +514,23 @@
       rb_errors_seen.delete();
     end
 
+    // Stalls of two, three and forty edges in a stream, with every gate open
+    gate_force = 1'b1;
+    valid_pct  = 100;
+    foreach (stall_edges[i]) begin
+      ready_pct = 100;
+      run_cycles(60);
+      ready_pct = 0;
+      run_cycles(stall_edges[i]);
+    end
+    ready_pct = 100;
+    run_cycles(100);
+    drain();
+    gate_force = 1'b0;
+
+    $display("spill register: %0d loads, %0d holds with its gate open", spill_loads, spill_holds_open);
+    if (spill_loads == 0 || spill_holds_open == 0) fail("spill register loads or forced holds never seen");
+
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
diff -ruN a/tests/control/run.sh b/tests/control/run.sh
--- a/tests/control/run.sh
+++ b/tests/control/run.sh
@@ -29,9 +29,11 @@
 # ---------------------------------------------------------------------------
 # Benches
 # ---------------------------------------------------------------------------
-buffers="$rtl/dfm_pkg.sv $cells $models/fakeregfile_128x64.sv $rtl/dfm_sync.sv $rtl/dfm_reset_sync.sv
-         $rtl/dfm_clock_gate.sv $rtl/dfm_byte_parity.sv $rtl/dfm_reset_ctrl.sv $rtl/dfm_operand_buffer.sv
-         $rtl/dfm_result_buffer.sv $rtl/dfm_sram.sv tests/control/dfm_buffers_tb.sv"
+# The buffers run on the SRAM model that does not hold its read data
+buffers="$rtl/dfm_pkg.sv $cells $models/fakeregfile_128x64_volatile.sv $models/fakeregfile_128x64.sv
+         $rtl/dfm_sync.sv $rtl/dfm_reset_sync.sv $rtl/dfm_clock_gate.sv $rtl/dfm_byte_parity.sv
+         $rtl/dfm_reset_ctrl.sv $rtl/dfm_operand_buffer.sv $rtl/dfm_result_buffer.sv $rtl/dfm_sram.sv
+         tests/control/dfm_buffers_tb.sv"
 ring="$rtl/dfm_pkg.sv $rtl/dfm_sync.sv $rtl/dfm_reset_sync.sv $rtl/dfm_error_report.sv $rtl/dfm_ring_node.sv
       tests/control/dfm_ring_tb.sv"
 
diff -ruN a/tests/unit.mk b/tests/unit.mk
--- a/tests/unit.mk
+++ b/tests/unit.mk
@@ -3,9 +3,9 @@
 # =============================================================================
 
 UNIT_NAMES := unit-tail unit-array unit-buffers unit-ring unit-sram unit-sram-volatile
-UNIT_TESTS := $(addprefix test-,$(UNIT_NAMES))
+UNIT_TESTS := $(addprefix test-,$(UNIT_NAMES)) test-unit-spill-gate
 
-.PHONY: unit test-unit $(UNIT_NAMES) $(UNIT_TESTS) test-sram-volatile
+.PHONY: unit test-unit $(UNIT_NAMES) $(UNIT_TESTS) test-sram-volatile test-bench-port test-bench-report
 
 # Each bench runs at the package's PP_PER_TILE, with a fixed seed and a time
 # limit. A bench that cannot build, crashes or runs out of time fails.
@@ -107,6 +107,20 @@
 	grep '^FAIL: $(bench_buffers)' $(UNIT_BAD)/buffers.log
 	grep -m 1 'handshake open while rst_n is low' $(UNIT_BAD)/buffers/$(bench_buffers).log
 
+# The spill register loads at every edge at which its gate is open, or at no
+# edge. Arguments: case, message.
+spill_case = rm -rf $(UNIT_BAD)/$(1) && mkdir -p $(UNIT_BAD)/$(1) && cp -r rtl $(UNIT_BAD)/$(1)/ \
+  && sed -f tests/cases/gates_$(1).sed rtl/dfm_result_buffer.sv > $(UNIT_BAD)/$(1)/rtl/dfm_result_buffer.sv \
+  && ! cmp -s rtl/dfm_result_buffer.sv $(UNIT_BAD)/$(1)/rtl/dfm_result_buffer.sv \
+  && ! SHORT=1 RTL=$(UNIT_BAD)/$(1)/rtl BUILD=$(UNIT_BAD)/$(1) $(control_bench) $(bench_buffers) \
+       > $(UNIT_BAD)/$(1).log 2>&1 \
+  && grep '^FAIL: $(bench_buffers)' $(UNIT_BAD)/$(1).log \
+  && grep -m 1 '$(2)' $(UNIT_BAD)/$(1)/$(bench_buffers).log
+
+test-unit-spill-gate:
+	$(call spill_case,result_spill_open,spill register loaded at an edge without credit_return)
+	$(call spill_case,result_spill_closed,spill register held at an edge with credit_return)
+
 # A STATUS clear wins over an error recorded in the same ring_clk cycle
 test-unit-ring:
 	rm -rf $(UNIT_BAD)/ring && mkdir -p $(UNIT_BAD)/ring
@@ -138,19 +152,57 @@
 # -----------------------------------------------------------------------------
 # Release 1.0's result buffer on the volatile SRAM model
 # -----------------------------------------------------------------------------
-# The port and skid registers are full and the third result waits on the
-# SRAM outputs, which the volatile model has inverted by then. tb/run.sh
-# puts every file of RTL after the package and ahead of the model, so the
-# define file goes in with a copy of the RTL. The same test passes with the
-# default model in sign-off's bench check (run test=backpressure). The build
-# takes 3 to 9 minutes on 4 threads, so this target is not part of test-unit.
-RELEASE_RTL   ?= rtl
-VOLATILE_TOP  := $(UNIT)/sram-volatile
+# Every run of tb/run.sh takes the volatile model. On release 1.0's RTL the
+# third result waits on the SRAM outputs while the port and skid registers
+# are full, and the model has inverted them by then. RELEASE_RTL names that
+# RTL's folder. The build takes 3 to 9 minutes on 4 threads, so this target
+# is not part of test-unit.
+VOLATILE_TOP := $(UNIT)/sram-volatile
 
 test-sram-volatile:
-	rm -rf $(VOLATILE_TOP)/rtl && mkdir -p $(VOLATILE_TOP)/rtl
-	cp -p $(RELEASE_RTL)/*.sv tb/models/fakeregfile_128x64_volatile.sv $(VOLATILE_TOP)/rtl/
-	! THREADS=4 RTL=$(VOLATILE_TOP)/rtl BUILD=$(VOLATILE_TOP)/bench timeout 1200 bash tb/run.sh backpressure \
+	test -f "$(RELEASE_RTL)/dfm_result_buffer.sv" || { echo "RELEASE_RTL must name release 1.0's rtl folder"; exit 1; }
+	! grep -q spill_word $(RELEASE_RTL)/dfm_result_buffer.sv
+	mkdir -p $(VOLATILE_TOP)
+	! THREADS=4 RTL=$(RELEASE_RTL) BUILD=$(VOLATILE_TOP)/bench timeout 1200 bash tb/run.sh backpressure spill \
 	  > $(VOLATILE_TOP).log 2>&1
 	grep '^build dfm_tb: [0-9.]* s' $(VOLATILE_TOP).log
 	grep '^backpressure  *FAIL .*BENCH FAIL backpressure: result mismatch at vector ' $(VOLATILE_TOP).log
+	grep '^spill  *FAIL .*BENCH FAIL spill: result mismatch at vector ' $(VOLATILE_TOP).log
+
+# -----------------------------------------------------------------------------
+# Result port timing and capacity in the top-level bench
+# -----------------------------------------------------------------------------
+# The result buffer reads only when slot 3 is empty, so results leave at half
+# rate, or the operand buffer starts one credit short. Each copy takes a full
+# build of the bench, so this target is not part of test-unit either.
+# Arguments: case, file, tests.
+bench_case = rm -rf $(UNIT_BAD)/$(1) && mkdir -p $(UNIT_BAD)/$(1) && cp -r rtl $(UNIT_BAD)/$(1)/ \
+  && sed -f tests/cases/$(1).sed rtl/$(2) > $(UNIT_BAD)/$(1)/rtl/$(2) \
+  && ! cmp -s rtl/$(2) $(UNIT_BAD)/$(1)/rtl/$(2) \
+  && ! THREADS=4 RTL=$(UNIT_BAD)/$(1)/rtl BUILD=$(UNIT_BAD)/$(1)/bench timeout 1200 bash tb/run.sh $(3) \
+       > $(UNIT_BAD)/$(1).log 2>&1 \
+  && grep '^build dfm_tb: [0-9.]* s' $(UNIT_BAD)/$(1).log
+
+test-bench-port:
+	$(call bench_case,result_read_throttled,dfm_result_buffer.sv,spill full_gate_override)
+	grep '^spill  *FAIL .*BENCH FAIL spill: res_valid low at edge ' $(UNIT_BAD)/result_read_throttled.log
+	grep '^full_gate_override  *FAIL .* 259 waiting results' $(UNIT_BAD)/result_read_throttled.log
+	$(call bench_case,operand_credit_short,dfm_operand_buffer.sv,full_gate_override)
+	grep '^full_gate_override  *FAIL .* 258 operand pairs accepted with res_ready low, expected 259' \
+	  $(UNIT_BAD)/operand_credit_short.log
+
+# -----------------------------------------------------------------------------
+# Release 1.0's parity report in the top-level bench
+# -----------------------------------------------------------------------------
+# Release 1.0's report drops an error that arrives while a report of its
+# buffer is in progress, so an error just after a W1C is never recorded.
+test-bench-report:
+	test -f "$(RELEASE_RTL)/dfm_error_report.sv" || { echo "RELEASE_RTL must name release 1.0's rtl folder"; exit 1; }
+	! grep -q held $(RELEASE_RTL)/dfm_error_report.sv
+	rm -rf $(UNIT_BAD)/report_release && mkdir -p $(UNIT_BAD)/report_release && cp -r rtl $(UNIT_BAD)/report_release/
+	cp $(RELEASE_RTL)/dfm_error_report.sv $(UNIT_BAD)/report_release/rtl/
+	! THREADS=4 RTL=$(UNIT_BAD)/report_release/rtl BUILD=$(UNIT_BAD)/report_release/bench timeout 1200 \
+	  bash tb/run.sh parity_clear > $(UNIT_BAD)/report_release.log 2>&1
+	grep '^build dfm_tb: [0-9.]* s' $(UNIT_BAD)/report_release.log
+	grep '^parity_clear  *FAIL .*BENCH FAIL parity_clear: error after a W1C of its sticky bit lost' \
+	  $(UNIT_BAD)/report_release.log

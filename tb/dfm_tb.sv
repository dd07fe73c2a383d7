// =============================================================================
// dfm_tb.sv : self-checking top-level testbench of dfm
// =============================================================================

`timescale 1ns/1ps

module dfm_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          VECTOR_BITS     = 404;
  localparam int          VECTOR_SLOTS    = 8192;
  localparam int          PORT_LATENCY    = 31;
  localparam int          READY_EDGE      = 35;
  localparam int          BUFFER_ENTRIES  = 128;
  localparam real         RING_PERIOD_NS  = 5.0;
  localparam real         RING_PHASE_NS   = 1.37;
  localparam int          SETTLE_EDGES    = 24;
  localparam real         WATCHDOG_NS     = 40000.0;

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL    = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0]  ADDRESS_UNUSED  = 8'h5A;

  localparam logic [31:0] ID_VALUE        = 32'h44464D01;
  localparam logic [31:0] CTRL_RESET      = 32'h00000003;
  localparam logic [31:0] OBCHK           = 32'h00000001;
  localparam logic [31:0] RBCHK           = 32'h00000002;
  localparam logic [31:0] OBINJ           = 32'h00000004;
  localparam logic [31:0] RBINJ           = 32'h00000008;
  localparam logic [31:0] GATEOVR         = 32'h00000010;
  localparam logic [31:0] OBERR           = 32'h00000001;
  localparam logic [31:0] RBERR           = 32'h00000002;
  localparam logic [31:0] FIRSTBUF        = 32'h00008000;

  localparam logic [47:0] HEADER_MASK     = 48'hFFFF_0000_0000;
  localparam logic [47:0] FULL_MASK       = 48'hFFFF_FFFF_FFFF;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         op_valid;
  logic         op_ready;
  logic [127:0] op_a;
  logic [127:0] op_b;
  logic [2:0]   op_rm;
  logic [7:0]   op_tag;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_value;
  logic [3:0]   res_flags;
  logic [7:0]   res_tag;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dfm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_a           (op_a),
    .op_b           (op_b),
    .op_rm          (op_rm),
    .op_tag         (op_tag),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_value      (res_value),
    .res_flags      (res_flags),
    .res_tag        (res_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name;
  string       vector_file;
  real         period_ns;
  real         clock_high_ns;
  real         clock_low_ns;
  bit          failed;

  logic [VECTOR_BITS-1:0] vectors [VECTOR_SLOTS];
  int          vector_count;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    $finish;
  endtask

  // vector fields: marker, a, b, rm, tag, value, flags
  function automatic logic [127:0] vector_a(input int index);
    return vectors[index][399:272];
  endfunction

  function automatic logic [127:0] vector_b(input int index);
    return vectors[index][271:144];
  endfunction

  function automatic logic [2:0] vector_rm(input int index);
    return vectors[index][142:140];
  endfunction

  function automatic logic [7:0] vector_tag(input int index);
    return vectors[index][139:132];
  endfunction

  function automatic logic [127:0] vector_value(input int index);
    return vectors[index][131:4];
  endfunction

  function automatic logic [3:0] vector_flags(input int index);
    return vectors[index][3:0];
  endfunction

  // xorshift32, one state per process, so that runs repeat exactly
  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_percent(inout logic [31:0] state);
    logic [31:0] value;
    value = step_random(state);
    return int'(value % 100);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_core_clock();
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  // ===========================================================================
  // Operand driver and result port monitor
  // ===========================================================================

  event        monitor_done;
  int          edge_count;
  int          edges_since_release;
  bit          reset_fell;
  bit          release_seen;
  int          first_transfer_after_release;
  bit          awaiting_first_transfer;

  int          vector_end;
  int          next_vector;
  int          presented_vector;
  bit          operand_taken;
  int          valid_percent;
  int          ready_percent;
  bit          hold_results;
  bit          expect_ready_always;
  logic [31:0] core_random;
  logic [31:0] ready_random;

  int          expected_queue[$];
  int          transfer_edge_queue[$];
  int          accepted_since_reset;
  int          last_transfer_edge;
  int          last_transfer_entry;
  realtime     last_transfer_time;
  int          transfers_total;
  int          results_total;
  int          first_result_edge;
  int          last_result_edge;
  int          results_window;

  bit          result_held;
  logic [127:0] held_value;
  logic [3:0]  held_flags;
  logic [7:0]  held_tag;
  bit          sampled_res_valid;
  bit          sampled_op_valid;
  bit          sampled_op_ready;

  always @(negedge clk) begin : operand_driver
    logic [31:0] filler;
    if (!(op_valid && !operand_taken)) begin
      operand_taken = 1'b0;
      if (next_vector < vector_end && draw_percent(core_random) < valid_percent) begin
        op_valid         = 1'b1;
        op_a             = vector_a(next_vector);
        op_b             = vector_b(next_vector);
        op_rm            = vector_rm(next_vector);
        op_tag           = vector_tag(next_vector);
        presented_vector = next_vector;
        next_vector      = next_vector + 1;
      end else begin
        filler   = step_random(core_random);
        op_valid = 1'b0;
        op_a     = {4{filler}};
        op_b     = {4{~filler}};
        op_rm    = filler[2:0];
        op_tag   = filler[15:8];
      end
    end
    res_ready = !hold_results && draw_percent(ready_random) < ready_percent;
  end

  always @(negedge rst_n) begin : core_reset_entry
    expected_queue.delete();
    transfer_edge_queue.delete();
    accepted_since_reset    = 0;
    result_held             = 1'b0;
    reset_fell              = 1'b1;
    awaiting_first_transfer = 1'b1;
    first_transfer_after_release = -1;
  end

  always @(posedge clk) begin : port_monitor
    int index;
    edge_count = edge_count + 1;

    // reset window and the 35th edge
    if (!rst_n) begin
      edges_since_release = 0;
      if (op_ready)
        fail($sformatf("op_ready high at edge %0d while rst_n is low", edge_count));
      if (res_valid)
        fail($sformatf("res_valid high at edge %0d while rst_n is low", edge_count));
    end else begin
      if (reset_fell)
        edges_since_release = 1;
      else if (edges_since_release < 1000000)
        edges_since_release = edges_since_release + 1;
      if (release_seen && edges_since_release < READY_EDGE && op_ready)
        fail($sformatf("op_ready high at edge %0d after rst_n rose, expected low until edge %0d",
                       edges_since_release, READY_EDGE));
      if (release_seen && edges_since_release == READY_EDGE && !op_ready)
        fail($sformatf("op_ready low at edge %0d after rst_n rose", READY_EDGE));
      if (expect_ready_always && !op_ready && edges_since_release > READY_EDGE)
        fail($sformatf("op_ready low at edge %0d with the result port always ready", edge_count));
    end
    reset_fell = 1'b0;

    // operand transfer
    if (rst_n && op_valid && op_ready) begin
      expected_queue.push_back(presented_vector);
      transfer_edge_queue.push_back(edge_count);
      last_transfer_edge   = edge_count;
      last_transfer_entry  = accepted_since_reset % BUFFER_ENTRIES;
      last_transfer_time   = $realtime;
      accepted_since_reset = accepted_since_reset + 1;
      transfers_total      = transfers_total + 1;
      operand_taken        = 1'b1;
      if (awaiting_first_transfer) begin
        first_transfer_after_release = edges_since_release;
        awaiting_first_transfer      = 1'b0;
      end
    end

    // result port
    sampled_op_valid  = op_valid;
    sampled_op_ready  = op_ready;
    sampled_res_valid = rst_n && res_valid;
    if (rst_n && res_valid) begin
      if (expected_queue.size() == 0)
        fail($sformatf("res_valid high at edge %0d with no result outstanding (tag %02h)",
                       edge_count, res_tag));
      index = expected_queue[0];
      if (result_held && (res_value !== held_value || res_flags !== held_flags || res_tag !== held_tag))
        fail($sformatf("result changed at edge %0d while res_ready was low: was %h/%h/%h, now %h/%h/%h",
                       edge_count, held_value, held_flags, held_tag, res_value, res_flags, res_tag));
      if (res_ready) begin
        if (res_value !== vector_value(index) || res_flags !== vector_flags(index)
            || res_tag !== vector_tag(index)) begin
          if (!failed) begin
            $display("mismatch: vector %0d of %s, a %h b %h rm %0d", index, vector_file,
                     vector_a(index), vector_b(index), vector_rm(index));
            $display("mismatch: expected value %h flags %h tag %h", vector_value(index),
                     vector_flags(index), vector_tag(index));
            $display("mismatch: got      value %h flags %h tag %h", res_value, res_flags, res_tag);
          end
          fail($sformatf("result mismatch at vector %0d (expected %h/%h/%h, got %h/%h/%h)", index,
                         vector_value(index), vector_flags(index), vector_tag(index),
                         res_value, res_flags, res_tag));
        end
        if (edge_count - transfer_edge_queue[0] < PORT_LATENCY + 1)
          fail($sformatf("result of vector %0d after %0d edges, below the latency of %0d",
                         index, edge_count - transfer_edge_queue[0] - 1, PORT_LATENCY));
        void'(expected_queue.pop_front());
        void'(transfer_edge_queue.pop_front());
        results_total  = results_total + 1;
        results_window = results_window + 1;
        if (results_window == 1)
          first_result_edge = edge_count;
        last_result_edge = edge_count;
        result_held      = 1'b0;
      end else begin
        result_held = 1'b1;
        held_value  = res_value;
        held_flags  = res_flags;
        held_tag    = res_tag;
      end
    end else if (rst_n && result_held) begin
      fail($sformatf("res_valid fell at edge %0d while res_ready was low", edge_count));
    end

    -> monitor_done;
  end

  // ===========================================================================
  // Ring node driver and monitor
  // ===========================================================================

  typedef struct packed {
    logic        valid;
    logic [47:0] data;
    logic [47:0] expected;
    logic [47:0] mask;
  } ring_item_t;

  event        ring_done;
  int          ring_edge_count;
  bit          ring_output_known;
  ring_item_t  ring_queue[$];
  ring_item_t  ring_presented;
  ring_item_t  ring_sampled;
  logic [47:0] ring_responses[$];
  logic [31:0] ring_random;
  logic [31:0] packet_random;

  always @(negedge ring_clk) begin : ring_driver
    logic [31:0] filler;
    filler = step_random(ring_random);
    if (ring_queue.size() != 0) begin
      ring_presented = ring_queue[0];
      ring_queue.delete(0);
    end else begin
      ring_presented = '0;
    end
    ring_in_valid = ring_presented.valid;
    ring_in_data  = ring_presented.valid ? ring_presented.data : {filler[15:0], ~filler};
  end

  always @(posedge ring_clk) begin : ring_monitor
    ring_edge_count = ring_edge_count + 1;
    if (ring_output_known) begin
      if (ring_sampled.valid) begin
        if (!ring_out_valid)
          fail($sformatf("ring packet %h sampled at ring edge %0d did not come out",
                         ring_sampled.data, ring_edge_count - 1));
        if (((ring_out_data ^ ring_sampled.expected) & ring_sampled.mask) != 48'h0)
          fail($sformatf("ring packet %h sampled at ring edge %0d: expected %h (mask %h), got %h",
                         ring_sampled.data, ring_edge_count - 1, ring_sampled.expected,
                         ring_sampled.mask, ring_out_data));
        ring_responses.push_back(ring_out_data);
      end else if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high at ring edge %0d with no packet sampled before it",
                       ring_edge_count));
      end
    end
    ring_sampled       = ring_presented;
    ring_output_known  = 1'b1;
    -> ring_done;
  end

  // ===========================================================================
  // Core-side sequencing
  // ===========================================================================

  task automatic wait_edges(input int count);
    repeat (count) @(monitor_done);
  endtask

  task automatic drive_vectors(input int first, input int last, input int valid, input int ready);
    if (last > vector_count)
      fail($sformatf("vector range up to %0d, but %s holds %0d", last, vector_file, vector_count));
    next_vector   = first;
    vector_end    = last;
    valid_percent = valid;
    ready_percent = ready;
  endtask

  function automatic bit operand_pending();
    return next_vector < vector_end || (op_valid && !operand_taken);
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (operand_pending() || expected_queue.size() != 0) begin
      if (waited == limit)
        fail($sformatf("%0d results still missing after %0d edges (%0d operands not sent)",
                       expected_queue.size(), limit, vector_end - next_vector));
      @(monitor_done);
      waited = waited + 1;
    end
    wait_edges(4);
  endtask

  task automatic wait_transfer(input int limit, output int transfer_edge);
    int start_total;
    int waited;
    start_total = transfers_total;
    waited = 0;
    while (transfers_total == start_total) begin
      if (waited == limit)
        fail($sformatf("no operand accepted within %0d edges", limit));
      @(monitor_done);
      waited = waited + 1;
    end
    transfer_edge = last_transfer_edge;
  endtask

  // one operand into an idle unit, sent so that it is accepted at the next edge
  task automatic send_one(output int transfer_edge);
    vector_end    = next_vector + 1;
    valid_percent = 100;
    wait_transfer(8, transfer_edge);
  endtask

  task automatic check_idle_latency();
    int transfer_edge;
    int waited;
    drain(400);
    ready_percent = 100;
    wait_edges(2);
    send_one(transfer_edge);
    waited = 0;
    while (!sampled_res_valid) begin
      if (waited == PORT_LATENCY + 20)
        fail($sformatf("no result within %0d edges of the operand", waited));
      @(monitor_done);
      waited = waited + 1;
    end
    if (edge_count - 1 - transfer_edge != PORT_LATENCY)
      fail($sformatf("idle latency: operand accepted at edge %0d, res_valid high after edge %0d (%0d, expected %0d)",
                     transfer_edge, edge_count - 1, edge_count - 1 - transfer_edge, PORT_LATENCY));
    $display("idle latency: %0d edges from operand transfer to res_valid", edge_count - 1 - transfer_edge);
    drain(100);
  endtask

  task automatic assert_core_reset(input real fraction);
    @(monitor_done);
    #(fraction * period_ns);
    rst_n = 1'b0;
    #0.010;
    if (op_ready || res_valid)
      fail("op_ready or res_valid still high 10 ps after rst_n fell");
  endtask

  task automatic release_core_reset(input real fraction);
    @(monitor_done);
    #(fraction * period_ns);
    rst_n        = 1'b1;
    release_seen = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(monitor_done);
    while (edges_since_release <= READY_EDGE || !rst_n) begin
      if (waited == 200)
        fail("core reset not over after 200 edges");
      @(monitor_done);
      waited = waited + 1;
    end
  endtask

  // fill both buffers with res_ready low, then let them drain
  task automatic fill_and_release(input int stall_edges);
    int waited;
    int outstanding;
    int accepted;
    hold_results  = 1'b1;
    valid_percent = 100;
    waited        = 0;
    @(monitor_done);
    while (sampled_op_ready || !sampled_op_valid) begin
      if (waited == 4 * BUFFER_ENTRIES + 200)
        fail($sformatf("op_ready still high after %0d edges with res_ready low", waited));
      @(monitor_done);
      waited = waited + 1;
    end
    outstanding = expected_queue.size();
    accepted    = transfers_total;
    $display("backpressure: op_ready fell with %0d results outstanding", outstanding);
    if (outstanding < 2 * BUFFER_ENTRIES)
      fail($sformatf("op_ready fell with %0d results outstanding, before both %0d-entry buffers were full",
                     outstanding, BUFFER_ENTRIES));
    repeat (stall_edges) begin
      @(monitor_done);
      if (sampled_op_ready)
        fail("op_ready rose again while res_ready was held low");
      if (!sampled_res_valid)
        fail("res_valid low while results were waiting");
    end
    if (transfers_total != accepted)
      fail("an operand was accepted while op_ready was low");
    hold_results = 1'b0;
  endtask

  // ===========================================================================
  // Ring sequencing
  // ===========================================================================

  function automatic logic [47:0] packet(input bit response, input bit write, input int hop,
                                         input logic [7:0] address, input logic [31:0] data);
    return {response, write, 6'(hop), address, data};
  endfunction

  function automatic logic [47:0] answer(input logic [47:0] request, input logic [31:0] value);
    return {1'b1, request[46], 6'd0, request[39:32], value};
  endfunction

  function automatic logic [47:0] passed_on(input logic [47:0] request);
    if (request[47])
      return request;
    return {request[47:46], request[45:40] - 6'd1, request[39:0]};
  endfunction

  function automatic logic [31:0] garbage();
    return step_random(packet_random);
  endfunction

  task automatic ring_push(input logic [47:0] request, input logic [47:0] expected,
                           input logic [47:0] mask);
    ring_item_t item;
    item.valid    = 1'b1;
    item.data     = request;
    item.expected = expected;
    item.mask     = mask;
    ring_queue.push_back(item);
  endtask

  task automatic ring_bubbles(input int count);
    repeat (count) ring_queue.push_back('0);
  endtask

  task automatic ring_wait(input int count);
    int waited;
    int limit;
    waited = 0;
    limit  = ring_queue.size() + count + 8;
    while (ring_queue.size() != 0 || ring_responses.size() < count) begin
      if (waited == limit)
        fail($sformatf("ring responses missing: %0d of %0d after %0d ring edges",
                       ring_responses.size(), count, waited));
      @(ring_done);
      waited = waited + 1;
    end
  endtask

  task automatic ring_access(input logic [47:0] request, input logic [47:0] expected,
                             input logic [47:0] mask, output logic [47:0] response);
    ring_responses.delete();
    ring_push(request, expected, mask);
    ring_wait(1);
    response = ring_responses[0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] request;
    logic [47:0] response;
    request = packet(0, 0, 0, address, garbage());
    ring_access(request, answer(request, 32'h0), HEADER_MASK, response);
    value = response[31:0];
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [31:0] expected);
    logic [47:0] request;
    logic [47:0] response;
    request = packet(0, 0, 0, address, garbage());
    ring_access(request, answer(request, expected), FULL_MASK, response);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [31:0] expected);
    logic [47:0] request;
    logic [47:0] response;
    request = packet(0, 1, 0, address, data);
    ring_access(request, answer(request, expected), FULL_MASK, response);
  endtask

  // A CTRL write, then time for the core to see it. The bench sees the answer
  // one ring cycle after it left the node, and waits 24 clk edges more.
  task automatic write_ctrl(input logic [31:0] value);
    ring_write(ADDRESS_CTRL, value, value & 32'h1F);
    wait_edges(SETTLE_EDGES);
  endtask

  task automatic poll_status(input logic [31:0] bits, input int limit, output logic [31:0] value);
    int polls;
    polls = 0;
    ring_read(ADDRESS_STATUS, value);
    while ((value & bits) != bits) begin
      if (polls == limit)
        fail($sformatf("STATUS %h after %0d reads, bits %h never set", value, limit, bits));
      ring_read(ADDRESS_STATUS, value);
      polls = polls + 1;
    end
  endtask

  task automatic check_status_settles(input logic [31:0] expected, input logic [31:0] bits);
    logic [31:0] value;
    poll_status(bits, 40, value);
    if (value !== expected)
      fail($sformatf("STATUS %h, expected %h", value, expected));
    repeat (8) @(ring_done);
    ring_check(ADDRESS_STATUS, expected);
  endtask

  task automatic assert_ring_reset();
    @(ring_done);
    #(0.3 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(ring_done);
    #(0.3 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(ring_done);
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  task automatic start_up();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_edges(4);
    release_core_reset(0.4);
    repeat (2) @(ring_done);
    release_ring_reset();
    wait_core_ready();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_stream(input int valid, input int ready);
    drive_vectors(0, vector_count, valid, ready);
    drain(8 * vector_count + 400);
  endtask

  task automatic test_backpressure();
    drive_vectors(0, 1000, 100, 100);
    wait_edges(40);
    fill_and_release(40);
    wait_edges(100);
    fill_and_release(5);
    ready_percent = 30;
    wait_edges(600);
    ready_percent = 100;
    drain(3000);
  endtask

  task automatic test_core_reset();
    ring_write(ADDRESS_CTRL, CTRL_RESET | GATEOVR, CTRL_RESET | GATEOVR);

    // long reset in mid-traffic, operand held through it
    drive_vectors(1000, 1900, 100, 50);
    wait_edges(150);
    if (expected_queue.size() < 20)
      fail("too little traffic in flight before the core reset");
    assert_core_reset(0.3);
    wait_edges(5);
    if (!op_valid)
      fail("no operand presented through the core reset");
    release_core_reset(0.55);
    ready_percent = 100;
    wait_core_ready();
    if (first_transfer_after_release != READY_EDGE)
      fail($sformatf("first operand after the core reset accepted at edge %0d, expected %0d",
                     first_transfer_after_release, READY_EDGE));
    wait_edges(80);

    // pulse shorter than a cycle, with no clock edge while rst_n is low
    ready_percent = 50;
    wait_edges(60);
    @(monitor_done);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    #0.010;
    if (op_ready || res_valid)
      fail("op_ready or res_valid still high 10 ps after rst_n fell");
    #(0.4 * period_ns);
    rst_n        = 1'b1;
    release_seen = 1'b1;
    ready_percent = 100;
    wait_core_ready();
    if (first_transfer_after_release != READY_EDGE)
      fail($sformatf("first operand after the reset pulse accepted at edge %0d, expected %0d",
                     first_transfer_after_release, READY_EDGE));

    // full credit and empty buffers after the reset
    fill_and_release(10);
    drain(4000);
    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
    ring_check(ADDRESS_STATUS, 32'h0);
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_ring_reset();
    logic [47:0] before_read;
    logic [47:0] in_reset [5];
    logic [47:0] after_release [6];

    expect_ready_always = 1'b1;
    drive_vectors(2000, 2700, 90, 100);
    ring_write(ADDRESS_CTRL, CTRL_RESET | GATEOVR, CTRL_RESET | GATEOVR);
    ring_write(ADDRESS_STATUS, 32'h0, 32'h0);
    wait_edges(40);

    // one packet per ring edge: before, during and after the reset
    before_read      = packet(0, 0, 0, ADDRESS_CTRL, garbage());
    in_reset[0]      = packet(0, 1, 0, ADDRESS_CTRL, 32'h0000_0000);
    in_reset[1]      = packet(0, 0, 0, ADDRESS_ID, garbage());
    in_reset[2]      = packet(0, 0, 5, ADDRESS_CTRL, garbage());
    in_reset[3]      = packet(1, 1, 0, ADDRESS_STATUS, garbage());
    in_reset[4]      = packet(0, 1, 63, ADDRESS_CTRL, 32'h0000_001F);
    after_release[0] = packet(0, 1, 0, ADDRESS_CTRL, GATEOVR);
    after_release[1] = packet(0, 0, 0, ADDRESS_CTRL, garbage());
    after_release[2] = packet(0, 0, 0, ADDRESS_CTRL, garbage());
    after_release[3] = packet(0, 1, 0, ADDRESS_CTRL, CTRL_RESET | GATEOVR);
    after_release[4] = packet(0, 0, 1, ADDRESS_ID, garbage());
    after_release[5] = packet(0, 0, 0, ADDRESS_CTRL, garbage());

    @(ring_done);
    ring_responses.delete();
    ring_push(before_read, answer(before_read, CTRL_RESET | GATEOVR), FULL_MASK);
    for (int i = 0; i < 5; i++)
      ring_push(in_reset[i], passed_on(in_reset[i]), FULL_MASK);
    ring_push(after_release[0], passed_on(after_release[0]), FULL_MASK);
    ring_push(after_release[1], passed_on(after_release[1]), FULL_MASK);
    ring_push(after_release[2], answer(after_release[2], CTRL_RESET), FULL_MASK);
    ring_push(after_release[3], answer(after_release[3], CTRL_RESET | GATEOVR), FULL_MASK);
    ring_push(after_release[4], passed_on(after_release[4]), FULL_MASK);
    ring_push(after_release[5], answer(after_release[5], CTRL_RESET | GATEOVR), FULL_MASK);

    // reset falls after the edge that samples before_read and rises before
    // the edge that samples after_release[0], the first edge after the rise
    @(ring_done);
    #(0.3 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    repeat (5) @(ring_done);
    #(0.3 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_wait(12);

    // a second ring reset with the core still running
    wait_edges(30);
    assert_ring_reset();
    repeat (4) @(ring_done);
    release_ring_reset();
    ring_check(ADDRESS_CTRL, CTRL_RESET);
    ring_check(ADDRESS_STATUS, 32'h0);
    ring_check(ADDRESS_ID, ID_VALUE);
    drain(4000);
    expect_ready_always = 1'b0;
  endtask

  // R4: race of a parity error of one buffer against a W1C clear of its
  // sticky bit, swept in clk steps. held is the STATUS left after a clear.
  task automatic race_error_and_clear(input int first_vector, input bit result_side,
                                      inout logic [31:0] held);
    localparam int TRIALS = 34;
    localparam int READS  = 24;
    logic [31:0] inject;
    logic [31:0] error_bit;
    logic [31:0] buffer_bit;
    string       name;
    logic [47:0] clear_request;
    logic [31:0] value;
    logic [31:0] clear_value;
    logic [31:0] recorded;
    int          record_edge;
    int          transfer_edge;
    int          outcome [TRIALS];
    real         delay [TRIALS];
    int          entry [TRIALS];
    logic [31:0] previous;
    int          seen [3];
    real         first_same;
    real         last_same;
    realtime     reference;

    inject     = result_side ? RBINJ : OBINJ;
    error_bit  = result_side ? RBERR : OBERR;
    buffer_bit = result_side ? FIRSTBUF : 32'h0;
    name       = result_side ? "result-buffer" : "operand-buffer";

    write_ctrl(CTRL_RESET | inject);
    drive_vectors(first_vector, first_vector, 100, 100);
    ring_write(ADDRESS_STATUS, OBERR | RBERR, held);

    // calibration: a read in every ring cycle after the error
    @(ring_done);
    ring_responses.delete();
    for (int i = 0; i < READS; i++) begin
      logic [47:0] request;
      request = packet(0, 0, 0, ADDRESS_STATUS, garbage());
      ring_push(request, answer(request, 32'h0), HEADER_MASK);
    end
    vector_end = next_vector + 1;
    wait_transfer(8, transfer_edge);
    ring_wait(READS);
    record_edge = -1;
    for (int i = 0; i < READS; i++)
      if (record_edge < 0 && (ring_responses[i][31:0] & error_bit) != 0)
        record_edge = i + 1;
    if (record_edge < 0)
      fail($sformatf("%s error not recorded within %0d ring cycles", name, READS));
    $display("race: %s error first read as recorded at ring edge %0d after the operand", name,
             record_edge);
    previous = buffer_bit | last_transfer_entry << 8;
    repeat (10) @(ring_done);

    // the clear is sampled three ring edges after the calibrated record, and
    // the trials move the error over six ring cycles around it
    seen = '{0, 0, 0};
    for (int trial = 0; trial < TRIALS; trial++) begin
      ring_write(ADDRESS_STATUS, OBERR | RBERR, previous);
      @(ring_done);
      reference     = $realtime;
      clear_request = packet(0, 1, 0, ADDRESS_STATUS, error_bit);
      ring_responses.delete();
      ring_bubbles(record_edge + 2);
      ring_push(clear_request, answer(clear_request, 32'h0), HEADER_MASK);
      wait_edges(trial);
      vector_end = next_vector + 1;
      wait_transfer(8, transfer_edge);
      delay[trial] = $realtime - reference;
      entry[trial] = last_transfer_entry;
      recorded     = buffer_bit | entry[trial] << 8;
      ring_wait(1);
      clear_value = ring_responses[0][31:0];
      repeat (10) @(ring_done);
      ring_read(ADDRESS_STATUS, value);

      if ((clear_value & error_bit) != 0 && (value & error_bit) != 0)
        outcome[trial] = 1;
      else if ((clear_value & error_bit) == 0 && (value & error_bit) == 0)
        outcome[trial] = 0;
      else if ((clear_value & error_bit) == 0 && (value & error_bit) != 0)
        outcome[trial] = 2;
      else
        fail($sformatf("race trial %0d: clear answered %h with the %s bit set, a later read %h without",
                       trial, clear_value, name, value));

      if ((value & ~error_bit) !== recorded)
        fail($sformatf("race trial %0d: STATUS %h, expected FIRSTIDX and FIRSTBUF %h", trial,
                       value, recorded));
      if (outcome[trial] == 1 && clear_value !== (error_bit | recorded))
        fail($sformatf("race trial %0d: clear answered %h, expected %h", trial, clear_value,
                       error_bit | recorded));
      if (outcome[trial] == 0 && clear_value !== recorded)
        fail($sformatf("race trial %0d: clear answered %h, expected %h", trial, clear_value,
                       recorded));
      if (outcome[trial] == 2 && clear_value !== previous)
        fail($sformatf("race trial %0d: clear answered %h, expected %h", trial, clear_value,
                       previous));
      seen[outcome[trial]] = seen[outcome[trial]] + 1;
      previous = recorded;
    end

    // outcomes must follow the error's arrival time
    for (int i = 0; i < TRIALS; i++)
      for (int j = 0; j < TRIALS; j++)
        if (delay[i] < delay[j] && outcome[i] > outcome[j])
          fail($sformatf("race: error at %0.3f ns gave outcome %0d, error at %0.3f ns gave %0d",
                         delay[i], outcome[i], delay[j], outcome[j]));
    $display("race: %s, %0d cleared, %0d set and cleared in one cycle, %0d set after the clear",
             name, seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      fail("race sweep did not reach all three orders of error and clear");

    // An error is recorded at one ring edge, so only the errors that reach
    // the node within one ring cycle can meet the clear.
    first_same = -1.0;
    last_same  = -1.0;
    for (int i = 0; i < TRIALS; i++)
      if (outcome[i] == 1) begin
        if (first_same < 0.0 || delay[i] < first_same)
          first_same = delay[i];
        if (delay[i] > last_same)
          last_same = delay[i];
      end
    if (last_same - first_same >= RING_PERIOD_NS)
      fail($sformatf("race: errors from %0.3f to %0.3f ns all met the clear, more than one ring cycle",
                     first_same, last_same));

    write_ctrl(CTRL_RESET);
    ring_write(ADDRESS_STATUS, OBERR | RBERR, previous);
    held = previous;
  endtask

  task automatic test_parity();
    logic [31:0] value;
    logic [47:0] request;
    logic [47:0] burst [3];
    int          transfer_edge;
    int          entry;

    // register map
    ring_check(ADDRESS_ID, ID_VALUE);
    ring_write(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    ring_check(ADDRESS_CTRL, CTRL_RESET);
    ring_write(ADDRESS_CTRL, 32'hFFFF_FFE3, CTRL_RESET);
    ring_check(ADDRESS_STATUS, 32'h0);
    ring_check(ADDRESS_UNUSED, 32'h0);
    ring_write(ADDRESS_UNUSED, 32'hFFFF_FFFF, 32'h0);
    ring_check(8'h03, 32'h0);
    request = packet(0, 0, 2, ADDRESS_STATUS, garbage());
    ring_access(request, passed_on(request), FULL_MASK, request);
    request = packet(1, 0, 0, ADDRESS_CTRL, garbage());
    ring_access(request, request, FULL_MASK, request);

    // wrap the buffers past entry 127 with checks on and no errors. The two
    // bursts of errors below then start at entries 85 and 42, so that every
    // bit of FIRSTIDX is seen both high and low for each buffer.
    drive_vectors(2600, 2811, 100, 100);
    drain(1000);
    ring_check(ADDRESS_STATUS, 32'h0);

    // injected errors with the matching check off are not recorded
    write_ctrl(OBINJ | RBCHK);
    drive_vectors(2811, 2812, 100, 100);
    drain(200);
    write_ctrl(RBINJ | OBCHK);
    drive_vectors(2812, 2813, 100, 100);
    drain(200);
    write_ctrl(CTRL_RESET);
    repeat (12) @(ring_done);
    ring_check(ADDRESS_STATUS, 32'h0);

    // operand-buffer errors in five consecutive entries: one record, first index
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(2813, 2818, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    if (entry != 85)
      fail($sformatf("operand-buffer burst starts at entry %0d, expected 85", entry));
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(OBERR | entry << 8, OBERR);

    // W1C of OBERR keeps FIRSTIDX, writes to other bits do nothing
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFC, OBERR | entry << 8);
    ring_write(ADDRESS_STATUS, OBERR, entry << 8);
    ring_check(ADDRESS_STATUS, entry << 8);

    // error-free traffic up to entry 42
    drive_vectors(2818, 2898, 100, 100);
    drain(400);
    ring_check(ADDRESS_STATUS, entry << 8);

    // result-buffer errors in five entries read back to back, while both
    // sticky bits are clear: one record, first index
    write_ctrl(CTRL_RESET | RBINJ);
    drive_vectors(2898, 2903, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    if (entry != 42)
      fail($sformatf("result-buffer burst starts at entry %0d, expected 42", entry));
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(FIRSTBUF | RBERR | entry << 8, RBERR);

    // both errors: the operand buffer reports first and loads FIRSTIDX
    ring_write(ADDRESS_STATUS, RBERR, FIRSTBUF | entry << 8);
    write_ctrl(CTRL_RESET | OBINJ | RBINJ);
    drive_vectors(2903, 2904, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(OBERR | RBERR | entry << 8, OBERR | RBERR);

    // two clears back to back, then a read at once
    burst[0] = packet(0, 1, 0, ADDRESS_STATUS, OBERR);
    burst[1] = packet(0, 1, 0, ADDRESS_STATUS, RBERR);
    burst[2] = packet(0, 0, 0, ADDRESS_STATUS, garbage());
    ring_responses.delete();
    ring_push(burst[0], answer(burst[0], RBERR | entry << 8), FULL_MASK);
    ring_push(burst[1], answer(burst[1], entry << 8), FULL_MASK);
    ring_push(burst[2], answer(burst[2], entry << 8), FULL_MASK);
    ring_wait(3);

    // a clear followed at once by a read
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(2904, 2905, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(OBERR | entry << 8, OBERR);
    burst[0] = packet(0, 1, 0, ADDRESS_STATUS, OBERR);
    burst[1] = packet(0, 0, 0, ADDRESS_STATUS, garbage());
    ring_responses.delete();
    ring_push(burst[0], answer(burst[0], entry << 8), FULL_MASK);
    ring_push(burst[1], answer(burst[1], entry << 8), FULL_MASK);
    ring_wait(2);

    // error recorded, then core reset alone, then ring reset alone
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(2905, 2906, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    drain(200);
    write_ctrl(CTRL_RESET | GATEOVR);
    check_status_settles(OBERR | entry << 8, OBERR);
    drive_vectors(2906, 2965, 100, 70);
    wait_edges(20);
    assert_core_reset(0.35);
    wait_edges(3);
    release_core_reset(0.5);
    wait_core_ready();
    drain(1000);
    ring_check(ADDRESS_STATUS, OBERR | entry << 8);
    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
    drive_vectors(2965, 3025, 100, 100);
    wait_edges(10);
    assert_ring_reset();
    repeat (3) @(ring_done);
    release_ring_reset();
    ring_check(ADDRESS_STATUS, 32'h0);
    ring_check(ADDRESS_CTRL, CTRL_RESET);
    drain(1000);

    // error racing a core reset: the reported index or nothing
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(3025, 3026, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    wait_edges(3);
    assert_core_reset(0.4);
    write_ctrl(CTRL_RESET);
    release_core_reset(0.5);
    wait_core_ready();
    repeat (16) @(ring_done);
    ring_read(ADDRESS_STATUS, value);
    if (value !== 32'h0 && value !== (OBERR | entry << 8))
      fail($sformatf("STATUS %h after an error racing a core reset, expected 0 or %h", value,
                     OBERR | entry << 8));
    $display("error racing a core reset: STATUS %h", value);
    ring_write(ADDRESS_STATUS, OBERR | RBERR, value & 32'hFFFF_FF00);

    // the report handshake is idle again after the core reset
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(3026, 3027, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(OBERR | entry << 8, OBERR);
    ring_write(ADDRESS_STATUS, OBERR, entry << 8);

    // report in progress when a ring reset comes: recorded after it
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(3027, 3028, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    wait_edges(6);
    #(0.2 * period_ns);
    ring_rst_n = 1'b0;
    repeat (3) @(ring_done);
    release_ring_reset();
    check_status_settles(OBERR | entry << 8, OBERR);
    ring_check(ADDRESS_CTRL, CTRL_RESET);
    drain(200);

    // the report handshake is idle again after the ring reset
    ring_write(ADDRESS_STATUS, OBERR, entry << 8);
    write_ctrl(CTRL_RESET | OBINJ);
    drive_vectors(3028, 3029, 100, 100);
    wait_transfer(8, transfer_edge);
    entry = last_transfer_entry;
    drain(200);
    write_ctrl(CTRL_RESET);
    check_status_settles(OBERR | entry << 8, OBERR);

    value = entry << 8;
    race_error_and_clear(3029, 1'b0, value);
    race_error_and_clear(3064, 1'b1, value);
    drain(400);
  endtask

  task automatic test_gate_override();
    write_ctrl(CTRL_RESET | GATEOVR);
    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
    drive_vectors(3000, 4000, 85, 85);
    wait_edges(500);
    ring_write(ADDRESS_CTRL, CTRL_RESET, CTRL_RESET);
    wait_edges(200);
    ring_write(ADDRESS_CTRL, CTRL_RESET | GATEOVR, CTRL_RESET | GATEOVR);
    wait_edges(100);
    ready_percent = 100;
    valid_percent = 100;
    drain(4000);
    ring_check(ADDRESS_CTRL, CTRL_RESET | GATEOVR);
  endtask

  task automatic test_workload();
    real throughput;
    int  span;
    check_idle_latency();
    expect_ready_always = 1'b1;
    drive_vectors(next_vector, vector_count - 1, 100, 100);
    results_window = 0;
    drain(vector_count + 200);
    span       = last_result_edge - first_result_edge + 1;
    throughput = 100.0 * results_window / span;
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("workload: %0d results in %0d cycles", results_window, span);
    if (results_window != span)
      fail($sformatf("%0d results in %0d cycles with operands and res_ready in every cycle",
                     results_window, span));
    expect_ready_always = 1'b0;
    check_idle_latency();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int period_ps;

    clk                 = 1'b0;
    ring_clk            = 1'b0;
    rst_n               = 1'b1;
    ring_rst_n          = 1'b1;
    op_valid            = 1'b0;
    op_a                = '0;
    op_b                = '0;
    op_rm               = '0;
    op_tag              = '0;
    res_ready           = 1'b0;
    ring_in_valid       = 1'b0;
    ring_in_data        = '0;
    scan_en             = 1'b0;
    scan_in             = '0;
    failed              = 1'b0;
    edge_count          = 0;
    edges_since_release = 0;
    reset_fell          = 1'b0;
    release_seen        = 1'b0;
    awaiting_first_transfer      = 1'b0;
    first_transfer_after_release = 0;
    vector_end          = 0;
    next_vector         = 0;
    presented_vector    = 0;
    operand_taken       = 1'b0;
    valid_percent       = 0;
    ready_percent       = 100;
    hold_results        = 1'b0;
    expect_ready_always = 1'b0;
    core_random         = 32'h2545_F491;
    ready_random        = 32'h9E37_79B9;
    ring_random         = 32'h6A09_E667;
    packet_random       = 32'hBB67_AE85;
    accepted_since_reset = 0;
    last_transfer_edge  = 0;
    last_transfer_entry = 0;
    last_transfer_time  = 0;
    transfers_total     = 0;
    results_total       = 0;
    first_result_edge   = 0;
    last_result_edge    = 0;
    results_window      = 0;
    result_held         = 1'b0;
    held_value          = '0;
    held_flags          = '0;
    held_tag            = '0;
    sampled_res_valid   = 1'b0;
    sampled_op_valid    = 1'b0;
    sampled_op_ready    = 1'b0;
    ring_edge_count     = 0;
    ring_output_known   = 1'b0;
    ring_presented      = '0;
    ring_sampled        = '0;

    // run arguments
    if (!$value$plusargs("test=%s", test_name))
      test_name = "special";
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = int'(period_ns * 1000.0);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns  = (period_ps - period_ps / 2) / 1000.0;

    case (test_name)
      "special":  vector_file = "tests/cases/special.hex";
      "workload": vector_file = "tests/cases/workload.hex";
      "random", "backpressure", "core_reset", "ring_reset", "parity", "gate_override":
                  vector_file = "tests/cases/random.hex";
      default: begin
        vector_file = "";
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    // vectors
    for (int i = 0; i < VECTOR_SLOTS; i++)
      vectors[i] = '0;
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < VECTOR_SLOTS && vectors[vector_count][403:400] == 4'h1)
      vector_count = vector_count + 1;
    if (vector_count == 0)
      fail($sformatf("no vectors read from %s", vector_file));
    $display("test %s: %0d vectors from %s, clk period %0.3f ns", test_name, vector_count,
             vector_file, period_ps / 1000.0);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    start_up();

    case (test_name)
      "special":       test_stream(90, 90);
      "random":        test_stream(80, 75);
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "parity":        test_parity();
      "gate_override": test_gate_override();
      "workload":      test_workload();
      default:         fail("no such test");
    endcase

    // quiet ports at the end
    repeat (4) @(ring_done);
    if (ring_queue.size() != 0)
      fail("ring packets left unsent");
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results never delivered", expected_queue.size()));
    $display("test %s: %0d operands, %0d results, %0d core edges, %0d ring edges", test_name,
             transfers_total, results_total, edge_count, ring_edge_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

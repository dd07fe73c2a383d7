// =============================================================================
// dfm_buffers_tb.sv : operand and result buffers, credit and core reset
// =============================================================================

`timescale 1ns/1ps

module dfm_buffers_tb;

  import dfm_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // F1 to the tail outputs is edges 1 to 26, and the credit crosses eight
  // tiles with one register each.
  localparam int PIPE_STAGES = 25;
  localparam int PASS_STAGES = 8;
  localparam int CAPACITY    = 2 * BUF_ENTRIES + 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                   west_sync_n;
  logic                   west_reset;
  logic                   east_sync_n;
  logic                   east_reset;

  logic                   op_valid = 1'b0;
  logic                   op_ready;
  logic [127:0]           op_a = '0;
  logic [127:0]           op_b = '0;
  logic [2:0]             op_rm = '0;
  logic [7:0]             op_tag = '0;

  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [127:0]           res_value;
  logic [3:0]             res_flags;
  logic [7:0]             res_tag;

  logic                   ob_check = 1'b1;
  logic                   ob_inject = 1'b0;
  logic                   rb_check = 1'b1;
  logic                   rb_inject = 1'b0;
  logic                   gate_force = 1'b0;

  logic                   ob_write_enable;
  logic [BUF_ADDR_W-1:0]  ob_write_address;
  logic [64*OB_SRAMS-1:0] ob_write_data;
  logic                   ob_read_enable;
  logic [BUF_ADDR_W-1:0]  ob_read_address;
  logic [64*OB_SRAMS-1:0] ob_read_data;
  logic                   rb_write_enable;
  logic [BUF_ADDR_W-1:0]  rb_write_address;
  logic [64*RB_SRAMS-1:0] rb_write_data;
  logic                   rb_read_enable;
  logic [BUF_ADDR_W-1:0]  rb_read_address;
  logic [64*RB_SRAMS-1:0] rb_read_data;

  logic                   f1_valid;
  logic [127:0]           f1_a;
  logic [127:0]           f1_b;
  logic [2:0]             f1_rm;
  logic [7:0]             f1_tag;
  logic                   ob_error;
  logic [BUF_ADDR_W-1:0]  ob_error_index;

  logic                   credit_east;
  logic                   rb_error;
  logic [BUF_ADDR_W-1:0]  rb_error_index;
  logic                   credit_west;

  dfm_reset_ctrl u_west_reset (.clk(clk), .arst_n(rst_n), .sync_n(west_sync_n), .reset(west_reset));
  dfm_reset_ctrl u_east_reset (.clk(clk), .arst_n(rst_n), .sync_n(east_sync_n), .reset(east_reset));

  dfm_operand_buffer u_operand_buffer (
    .clk                (clk),
    .reset              (west_reset),
    .reset_sync_n       (west_sync_n),
    .scan_en            (1'b0),
    .gate_force         (gate_force),
    .check_enable       (ob_check),
    .inject_enable      (ob_inject),
    .op_valid           (op_valid),
    .op_ready           (op_ready),
    .op_a               (op_a),
    .op_b               (op_b),
    .op_rm              (op_rm),
    .op_tag             (op_tag),
    .credit_return      (credit_west),
    .sram_write_enable  (ob_write_enable),
    .sram_write_address (ob_write_address),
    .sram_write_data    (ob_write_data),
    .sram_read_enable   (ob_read_enable),
    .sram_read_address  (ob_read_address),
    .sram_read_data     (ob_read_data),
    .f1_valid           (f1_valid),
    .f1_a               (f1_a),
    .f1_b               (f1_b),
    .f1_rm              (f1_rm),
    .f1_tag             (f1_tag),
    .error              (ob_error),
    .error_index        (ob_error_index)
  );

  for (genvar i = 0; i < OB_SRAMS; i++) begin : g_ob_sram
    dfm_sram u_sram (
      .clk           (clk),
      .read_enable   (ob_read_enable),
      .read_address  (ob_read_address),
      .read_data     (ob_read_data[64*i +: 64]),
      .write_enable  (ob_write_enable),
      .write_address (ob_write_address),
      .write_data    (ob_write_data[64*i +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Pipeline from F1 to the tail outputs, with the reset travelling along
  // ---------------------------------------------------------------------------
  logic         pipe_reset [0:PIPE_STAGES];
  logic         pipe_valid [0:PIPE_STAGES];
  logic [127:0] pipe_value [0:PIPE_STAGES];
  logic [3:0]   pipe_flags [0:PIPE_STAGES];
  logic [7:0]   pipe_tag   [0:PIPE_STAGES];

  assign pipe_reset[0] = west_reset;
  assign pipe_valid[0] = f1_valid;
  assign pipe_value[0] = f1_a + f1_b;
  assign pipe_flags[0] = {1'b0, f1_rm};
  assign pipe_tag[0]   = f1_tag;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= PIPE_STAGES; k++) begin
      pipe_reset[k] <= pipe_reset[k-1];
      pipe_valid[k] <= pipe_reset[k-1] ? 1'b0 : pipe_valid[k-1];
      pipe_value[k] <= pipe_value[k-1];
      pipe_flags[k] <= pipe_flags[k-1];
      pipe_tag[k]   <= pipe_tag[k-1];
    end
  end

  dfm_result_buffer u_result_buffer (
    .clk                (clk),
    .reset              (east_reset),
    .reset_sync_n       (east_sync_n),
    .scan_en            (1'b0),
    .gate_force         (gate_force),
    .check_enable       (rb_check),
    .inject_enable      (rb_inject),
    .tail_valid         (pipe_valid[PIPE_STAGES]),
    .tail_value         (pipe_value[PIPE_STAGES]),
    .tail_flags         (pipe_flags[PIPE_STAGES]),
    .tail_tag           (pipe_tag[PIPE_STAGES]),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_value          (res_value),
    .res_flags          (res_flags),
    .res_tag            (res_tag),
    .sram_write_enable  (rb_write_enable),
    .sram_write_address (rb_write_address),
    .sram_write_data    (rb_write_data),
    .sram_read_enable   (rb_read_enable),
    .sram_read_address  (rb_read_address),
    .sram_read_data     (rb_read_data),
    .credit_return      (credit_east),
    .error              (rb_error),
    .error_index        (rb_error_index)
  );

  for (genvar i = 0; i < RB_SRAMS; i++) begin : g_rb_sram
    dfm_sram u_sram (
      .clk           (clk),
      .read_enable   (rb_read_enable),
      .read_address  (rb_read_address),
      .read_data     (rb_read_data[64*i +: 64]),
      .write_enable  (rb_write_enable),
      .write_address (rb_write_address),
      .write_data    (rb_write_data[64*i +: 64])
    );
  end

  // Credit return through the tiles
  logic [PASS_STAGES:0] pass_credit;

  assign pass_credit[0] = credit_east;
  assign credit_west    = pass_credit[PASS_STAGES];

  always_ff @(posedge clk) begin
    for (int k = 1; k <= PASS_STAGES; k++) begin
      pass_credit[k] <= pass_credit[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks at every edge
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  // Read and write of one SRAM address at one edge must never happen
  always @(posedge clk) begin
    assert (!(ob_read_enable && ob_write_enable && ob_read_address == ob_write_address))
      else $error("operand buffer reads and writes entry %0d at one edge", ob_read_address);
    assert (!(rb_read_enable && rb_write_enable && rb_read_address == rb_write_address))
      else $error("result buffer reads and writes entry %0d at one edge", rb_read_address);
  end

  // Scoreboard
  typedef struct packed {
    logic [127:0] value;
    logic [3:0]   flags;
    logic [7:0]   tag;
    int           accept_cycle;
  } result_t;

  result_t expected [$];
  int      accepted = 0;
  int      delivered = 0;
  int      accept_index = 0;
  int      rb_index = 0;
  int      ob_errors_seen [$];
  int      rb_errors_seen [$];
  int      ob_errors_expected [$];
  int      rb_errors_expected [$];
  int      cycle = 0;
  int      ob_writes = 0;
  int      latency = 0;

  always @(posedge clk) begin
    result_t item;
    cycle++;

    if (op_valid && op_ready) begin
      item.value  = op_a + op_b;
      item.flags  = {1'b0, op_rm};
      item.tag    = op_tag;
      item.accept_cycle = cycle;
      expected.push_back(item);
      accepted++;
      accept_index++;
    end

    if (ob_write_enable && ob_inject) begin
      ob_errors_expected.push_back(ob_writes % BUF_ENTRIES);
    end
    if (ob_write_enable) ob_writes++;

    if (rb_write_enable && rb_inject) begin
      rb_errors_expected.push_back(rb_index % BUF_ENTRIES);
    end
    if (rb_write_enable) rb_index++;

    if (ob_error) ob_errors_seen.push_back(int'(ob_error_index));
    if (rb_error) rb_errors_seen.push_back(int'(rb_error_index));

    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail("result without an operand");
      end else begin
        item = expected.pop_front();
        latency = cycle - item.accept_cycle;
        if (res_value !== item.value || res_flags !== item.flags || res_tag !== item.tag) begin
          fail($sformatf("result %0d: tag %02x value %032x, expected tag %02x value %032x",
                         delivered, res_tag, res_value, item.tag, item.value));
        end
      end
      delivered++;
    end
  end

  // Port rules: no transfer while rst_n is low
  always @(posedge clk) begin
    if (!rst_n && (op_ready || res_valid)) fail("handshake open while rst_n is low");
  end

  // A result held while res_ready is low stays unchanged
  logic         held_valid = 1'b0;
  logic [139:0] held_word;

  always @(posedge clk) begin
    if (held_valid && rst_n && res_valid && {res_tag, res_flags, res_value} !== held_word) begin
      fail("result changed while res_ready was low");
    end
    held_valid <= res_valid && !res_ready && rst_n;
    held_word  <= {res_tag, res_flags, res_value};
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int valid_pct = 100;
  int ready_pct = 100;

  task automatic drive_random();
    @(negedge clk);
    if (!op_valid || op_ready) begin
      op_valid = ($urandom % 100) < valid_pct;
      op_a     = {$urandom, $urandom, $urandom, $urandom};
      op_b     = {$urandom, $urandom, $urandom, $urandom};
      op_rm    = 3'($urandom);
      op_tag   = 8'(accept_index);
    end
    res_ready = ($urandom % 100) < ready_pct;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) drive_random();
  endtask

  task automatic drain();
    @(negedge clk);
    op_valid  = 1'b0;
    res_ready = 1'b1;
    repeat (400) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d results not delivered", expected.size()));
  endtask

  // Core reset: rst_n falls 0.2 ns after a falling clock edge and stays low
  // for low_ns, which must not end on a rising edge
  task automatic core_reset(input real low_ns);
    int edges;
    #0.2 rst_n = 1'b0;
    #(low_ns) rst_n = 1'b1;
    expected.delete();
    accept_index = 0;
    ob_writes = 0;
    rb_index = 0;
    edges = 0;
    op_valid = 1'b0;
    while (edges < 40) begin
      @(posedge clk);
      edges++;
      #0.01;
      if (edges <= 33 && op_ready) fail($sformatf("op_ready high after edge %0d of the reset", edges));
      if (edges == 34 && !op_ready) fail("op_ready low after edge 34 of the reset");
      if (res_valid) fail($sformatf("res_valid high after edge %0d of the reset", edges));
    end
  endtask

  function automatic void compare_errors(input string name, ref int seen [$], ref int wanted [$]);
    if (seen.size() != wanted.size()) begin
      fail($sformatf("%s: %0d parity errors, expected %0d", name, seen.size(), wanted.size()));
    end else begin
      foreach (seen[i]) begin
        if (seen[i] != wanted[i]) fail($sformatf("%s: error %0d at entry %0d, expected %0d", name, i, seen[i], wanted[i]));
      end
    end
    seen.delete();
    wanted.delete();
  endfunction

  initial begin
    int count;
    int full_rate_cycles;
    int traffic_cycles;

    // A short run (+short) cuts the random traffic to a fifth
    full_rate_cycles = 1000;
    traffic_cycles   = 1500;
    if ($test$plusargs("short")) begin
      full_rate_cycles = 200;
      traffic_cycles   = 300;
    end

    // Power-up reset, then one operand through an idle unit
    core_reset(3.0);
    @(negedge clk);
    op_valid = 1'b1;
    op_a     = 128'd5;
    op_b     = 128'd7;
    op_tag   = 8'h11;
    res_ready = 1'b1;
    @(posedge clk);
    @(negedge clk);
    op_valid = 1'b0;
    repeat (30) @(posedge clk);
    #0.01;
    if (res_valid) fail("result 30 edges after the transfer");
    @(posedge clk);
    #0.01;
    if (!res_valid) fail("no result 31 edges after the transfer");
    if (res_tag != 8'h11 || res_value != 128'd12) fail("wrong result of the first operand");
    @(posedge clk);
    #0.01;
    if (delivered != 1 || latency != 32) fail("result not taken at edge 32 after the transfer");

    // Full rate
    valid_pct = 100;
    ready_pct = 100;
    count = delivered;
    run_cycles(full_rate_cycles);
    if (delivered - count < full_rate_cycles - 40) begin
      fail($sformatf("full rate: %0d results in %0d cycles", delivered - count, full_rate_cycles));
    end
    $display("full rate: %0d results in %0d cycles", delivered - count, full_rate_cycles);
    drain();

    // Capacity with res_ready low
    @(negedge clk);
    res_ready = 1'b0;
    count = accepted;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      op_valid = 1'b1;
      op_tag   = 8'(accept_index);
      op_a     = 128'(i);
      op_b     = 128'(3 * i);
      res_ready = 1'b0;
    end
    if (accepted - count != CAPACITY) fail($sformatf("capacity %0d, expected %0d", accepted - count, CAPACITY));
    $display("capacity with res_ready low: %0d", accepted - count);
    ready_pct = 100;
    valid_pct = 100;
    run_cycles(500);
    drain();

    // Random traffic and back-pressure
    for (int round = 0; round < 6; round++) begin
      valid_pct = 30 + 14 * round;
      ready_pct = 90 - 14 * round;
      run_cycles(traffic_cycles);
    end
    drain();

    // Parity errors injected in both buffers
    @(negedge clk);
    ob_inject = 1'b1;
    run_cycles(3);
    @(negedge clk);
    ob_inject = 1'b0;
    run_cycles(40);
    @(negedge clk);
    rb_inject = 1'b1;
    run_cycles(2);
    @(negedge clk);
    rb_inject = 1'b0;
    drain();
    compare_errors("operand buffer", ob_errors_seen, ob_errors_expected);
    compare_errors("result buffer", rb_errors_seen, rb_errors_expected);

    // Checks off: injected errors are not reported
    ob_check = 1'b0;
    rb_check = 1'b0;
    ob_inject = 1'b1;
    rb_inject = 1'b1;
    run_cycles(20);
    drain();
    if (ob_errors_seen.size() != 0 || rb_errors_seen.size() != 0) fail("error reported with checks off");
    ob_errors_seen.delete();
    rb_errors_seen.delete();
    ob_errors_expected.delete();
    rb_errors_expected.delete();
    ob_check = 1'b1;
    rb_check = 1'b1;
    ob_inject = 1'b0;
    rb_inject = 1'b0;

    // Core resets in mid-traffic with back-pressure, short and long pulses,
    // each followed by an operand at the first edge that accepts it
    for (int round = 0; round < 8; round++) begin
      valid_pct = 90;
      ready_pct = 20 + 10 * round;
      gate_force = round[0];
      run_cycles(100 + 37 * round);
      core_reset(round[1] ? 0.15 : 17.0 * round + 0.15);
      @(negedge clk);
      op_valid = 1'b1;
      op_tag   = 8'(accept_index);
      res_ready = 1'b1;
      run_cycles(200);
      drain();
      ob_errors_seen.delete();
      rb_errors_seen.delete();
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

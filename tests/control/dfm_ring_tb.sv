// =============================================================================
// dfm_ring_tb.sv : ring node packets, STATUS and parity-error reports
// =============================================================================

`timescale 1ns/1ps

module dfm_ring_tb;

  import dfm_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test: ring node and the core side of both reports
  // ---------------------------------------------------------------------------
  logic                  ring_rst_n = 1'b0;
  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_in_data = '0;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_data;

  logic                  core_reset = 1'b1;
  logic                  ob_error = 1'b0;
  logic [BUF_ADDR_W-1:0] ob_error_index = '0;
  logic                  rb_error = 1'b0;
  logic [BUF_ADDR_W-1:0] rb_error_index = '0;

  logic                  ob_request;
  logic [BUF_ADDR_W-1:0] ob_index;
  logic                  ob_acknowledge;
  logic                  rb_request;
  logic [BUF_ADDR_W-1:0] rb_index;
  logic                  rb_acknowledge;
  logic                  ob_check;
  logic                  rb_check;
  logic                  ob_inject;
  logic                  rb_inject;
  logic                  gate_override;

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

  dfm_error_report u_ob_report (
    .clk         (clk),
    .reset       (core_reset),
    .error       (ob_error),
    .error_index (ob_error_index),
    .acknowledge (ob_acknowledge),
    .request     (ob_request),
    .index       (ob_index)
  );

  dfm_error_report u_rb_report (
    .clk         (clk),
    .reset       (core_reset),
    .error       (rb_error),
    .error_index (rb_error_index),
    .acknowledge (rb_acknowledge),
    .request     (rb_request),
    .index       (rb_index)
  );

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic logic [47:0] packet(input logic response, input logic write, input int hop,
                                         input logic [7:0] address, input logic [31:0] data);
    return {response, write, 6'(hop), address, data};
  endfunction

  // The index must never change while the ring domain may read it
  always @(posedge ring_clk) begin
    if (u_ring_node.ob_request_sync && ob_index !== $past(ob_index)) fail("operand-buffer index changed under the request");
    if (u_ring_node.rb_request_sync && rb_index !== $past(rb_index)) fail("result-buffer index changed under the request");
  end

  // Send one packet and return what leaves one ring_clk edge later
  task automatic send(input logic [47:0] data_in, output logic [47:0] data_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data_in;
    @(posedge ring_clk);
    #0.01;
    if (!ring_out_valid) fail("no packet out");
    data_out = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = {$urandom, $urandom};
    @(posedge ring_clk);
    #0.01;
    if (ring_out_valid) fail("packet out without a packet in");
  endtask

  task automatic expect_packet(input logic [47:0] data_in, input logic [47:0] wanted, input string name);
    logic [47:0] data_out;
    send(data_in, data_out);
    if (data_out !== wanted) fail($sformatf("%s: out %012x, expected %012x", name, data_out, wanted));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] data_out;
    send(packet(0, 0, 0, address, 32'h5a5a_5a5a), data_out);
    if (data_out[47:32] !== {1'b1, 1'b0, 6'd0, address}) fail($sformatf("read of %02x not answered", address));
    value = data_out[31:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, output logic [31:0] returned);
    logic [47:0] data_out;
    send(packet(0, 1, 0, address, value), data_out);
    if (data_out[47:32] !== {1'b1, 1'b1, 6'd0, address}) fail($sformatf("write of %02x not answered", address));
    returned = data_out[31:0];
  endtask

  task automatic clear_status();
    logic [31:0] value;
    write_register(REG_STATUS, 32'h3, value);
  endtask

  task automatic core_error(input logic buffer, input int index);
    @(negedge clk);
    if (buffer) begin
      rb_error = 1'b1;
      rb_error_index = 7'(index);
    end else begin
      ob_error = 1'b1;
      ob_error_index = 7'(index);
    end
    @(negedge clk);
    ob_error = 1'b0;
    rb_error = 1'b0;
    ob_error_index = 7'($urandom);
    rb_error_index = 7'($urandom);
  endtask

  // Stale errors keep arriving from the east end during a core reset
  task automatic pulse_core_reset();
    @(negedge clk);
    core_reset = 1'b1;
    repeat (34) begin
      ob_error = 1'b1;
      rb_error = 1'b1;
      ob_error_index = 7'($urandom);
      rb_error_index = 7'($urandom);
      @(negedge clk);
    end
    ob_error = 1'b0;
    rb_error = 1'b0;
    core_reset = 1'b0;
  endtask

  task automatic wait_idle();
    repeat (200) @(negedge clk);
    if (ob_request || rb_request || ob_acknowledge || rb_acknowledge) fail("report handshake not idle");
    requested = 1'b0;
  endtask

  task automatic expect_status(input logic [31:0] wanted, input string name);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value !== wanted) fail($sformatf("%s: STATUS %08x, expected %08x", name, value, wanted));
  endtask

  function automatic logic [31:0] status(input logic rb_bit, input logic ob_bit, input logic buffer, input int index);
    return {16'b0, buffer, 7'(index), 6'b0, rb_bit, ob_bit};
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  // requested marks a result-buffer report raised since the last idle check
  logic requested = 1'b0;

  always @(posedge clk) begin
    if (rb_request) requested <= 1'b1;
  end

  // A set wins over a clear in the same cycle
  int   coincidences = 0;
  logic set_expected = 1'b0;

  always @(posedge ring_clk) begin
    if (set_expected && !u_ring_node.ob_error) fail("error recorded and cleared in one cycle is lost");
    set_expected <= u_ring_node.ob_record && ring_rst_n;
    if (u_ring_node.ob_record && u_ring_node.clear_ob) coincidences++;
  end

  initial begin
    logic [31:0] value;
    logic [47:0] data_out;
    int          recorded = 0;
    int          completions = 0;
    int          stride = 1;

    // A short run (+short) takes every second offset of each sweep
    if ($test$plusargs("short")) stride = 2;

    // In reset: forwarded, hop counts decremented with zero wrapping to 63
    repeat (3) @(posedge ring_clk);
    expect_packet(packet(0, 0, 0, REG_ID, 32'h1234), packet(0, 0, 63, REG_ID, 32'h1234), "in reset, hop 0");
    expect_packet(packet(0, 1, 5, REG_CTRL, 32'h1f), packet(0, 1, 4, REG_CTRL, 32'h1f), "in reset, hop 5");
    expect_packet(packet(1, 1, 0, REG_CTRL, 32'h77), packet(1, 1, 0, REG_CTRL, 32'h77), "in reset, response");
    expect_packet(packet(0, 1, 0, REG_CTRL, 32'h1c), packet(0, 1, 63, REG_CTRL, 32'h1c), "in reset, write");

    // Release between edges: edges 1 and 2 still forward, edge 3 executes
    @(negedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = packet(0, 0, 0, REG_ID, 32'h0);
    @(posedge ring_clk);
    #0.01;
    if (ring_out_data !== packet(0, 0, 63, REG_ID, 32'h0)) fail("packet at edge 1 after the release not forwarded");
    @(posedge ring_clk);
    #0.01;
    if (ring_out_data !== packet(0, 0, 63, REG_ID, 32'h0)) fail("packet at edge 2 after the release not forwarded");
    @(posedge ring_clk);
    #0.01;
    if (ring_out_data !== packet(1, 0, 0, REG_ID, ID_VALUE)) fail("packet at edge 3 after the release not executed");
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Registers
    read_register(REG_ID, value);
    if (value !== ID_VALUE) fail("ID");
    read_register(REG_CTRL, value);
    if (value !== CTRL_RESET) fail("CTRL reset value");
    write_register(REG_CTRL, 32'hffff_ffff, value);
    if (value !== 32'h1f) fail("CTRL write response");
    if ({gate_override, rb_inject, ob_inject, rb_check, ob_check} !== 5'h1f) fail("CTRL fields");
    write_register(REG_CTRL, 32'h0000_0014, value);
    if (value !== 32'h14) fail("CTRL second write response");
    read_register(REG_CTRL, value);
    if (value !== 32'h14) fail("CTRL read after write");
    write_register(REG_ID, 32'h0, value);
    if (value !== ID_VALUE) fail("write to ID");
    read_register(8'h03, value);
    if (value !== 32'h0) fail("read of an unlisted address");
    write_register(8'hff, 32'hffff_ffff, value);
    if (value !== 32'h0) fail("write to an unlisted address");
    write_register(REG_STATUS, 32'hffff_ffff, value);
    if (value !== 32'h0) fail("write to a clear STATUS");

    // Forwarding out of reset
    expect_packet(packet(0, 0, 1, REG_ID, 32'h9), packet(0, 0, 0, REG_ID, 32'h9), "hop 1");
    expect_packet(packet(0, 1, 63, REG_CTRL, 32'h9), packet(0, 1, 62, REG_CTRL, 32'h9), "hop 63");
    expect_packet(packet(1, 0, 0, REG_STATUS, 32'h9), packet(1, 0, 0, REG_STATUS, 32'h9), "response");

    // Reports of both buffers; FIRSTIDX holds the first
    core_reset = 1'b0;
    core_error(0, 37);
    wait_idle();
    expect_status(status(0, 1, 0, 37), "operand-buffer error");
    core_error(1, 101);
    wait_idle();
    expect_status(status(1, 1, 0, 37), "result-buffer error after an operand-buffer error");
    write_register(REG_STATUS, 32'h1, value);
    if (value !== status(1, 0, 0, 37)) fail("write-one clear of OBERR");
    write_register(REG_STATUS, 32'h2, value);
    if (value !== status(0, 0, 0, 37)) fail("write-one clear of RBERR");
    core_error(1, 12);
    wait_idle();
    expect_status(status(1, 0, 1, 12), "result-buffer error first");
    clear_status();

    // Two errors in one report interval give one report
    core_error(0, 20);
    core_error(0, 21);
    wait_idle();
    expect_status(status(0, 1, 0, 20), "two errors in one interval");
    clear_status();
    wait_idle();
    expect_status(status(0, 0, 0, 20), "second error of an interval reported later");

    // A set wins over a clear in the same ring_clk cycle
    for (int offset = 0; offset < 24; offset += stride) begin
      fork
        core_error(0, 50 + offset);
        begin
          repeat (offset) @(negedge clk);
          write_register(REG_STATUS, 32'h1, value);
        end
      join
      wait_idle();
      clear_status();
    end
    if (coincidences == 0) fail("no error record met a clear in one cycle");
    $display("set and clear met in %0d cycles", coincidences);

    // Core reset during a report: the reported index or nothing
    for (int offset = 0; offset < 40; offset += 3 * stride) begin
      clear_status();
      fork
        core_error(0, 90 + offset);
        begin
          repeat (offset) @(negedge clk);
          pulse_core_reset();
        end
      join
      wait_idle();
      read_register(REG_STATUS, value);
      if (value[0] && value[14:8] != 7'(90 + offset)) fail("core reset: wrong index recorded");
      if (!value[0] && offset > 30) fail("core reset: completed report lost");
      clear_status();
      core_error(0, 7);
      wait_idle();
      expect_status(status(0, 1, 0, 7), "error after a core reset");
      clear_status();
    end

    // Ring reset during a report: a report that the ring had not yet
    // acknowledged is recorded after the reset. One acknowledged before it was
    // recorded and is cleared with STATUS, unless the request outlasts the reset.
    for (int offset = 0; offset < 60; offset += 2 * stride) begin
      logic acknowledged;
      logic completed;
      fork
        core_error(1, 60 + offset);
        begin
          repeat (offset) @(negedge clk);
          #0.3 ring_rst_n = 1'b0;
          acknowledged = rb_acknowledge;
          completed = !rb_acknowledge && !rb_request && requested;
          #(7.3 + offset % 11) ring_rst_n = 1'b1;
        end
      join
      wait_idle();
      read_register(REG_STATUS, value);
      if (!acknowledged && !completed && value !== status(1, 0, 1, 60 + offset)) fail($sformatf("ring reset: report not recorded, STATUS %08x", value));
      if (completed && value !== 32'h0) fail("ring reset: STATUS kept through the reset");
      if (acknowledged && value !== status(1, 0, 1, 60 + offset) && value !== 32'h0) fail($sformatf("ring reset: STATUS %08x", value));
      recorded += int'(acknowledged);
      completions += int'(completed);
      read_register(REG_CTRL, value);
      if (value !== CTRL_RESET) fail("ring reset: CTRL not restored");
      clear_status();
    end

    $display("ring resets after the acknowledge: %0d, after the report: %0d", recorded, completions);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// =============================================================================
// fakeregfile_128x64_volatile_tb.sv : SRAM model with read data not held
// =============================================================================

`timescale 1ns/1ps

module fakeregfile_128x64_volatile_tb;

  logic        clk = 1'b0;
  logic        ren_in = 1'b0;
  logic        wen_in = 1'b0;
  logic [6:0]  raddr_in = '0;
  logic [6:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] rdata_out;
  int          errors = 0;

  always #0.5 clk = ~clk;

  fakeregfile_128x64 dut (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ('1),
    .rdata_out (rdata_out)
  );

  task automatic step(input logic read, input int read_address, input logic write, input int write_address,
                      input logic [63:0] data);
    @(negedge clk);
    ren_in   = read;
    raddr_in = 7'(read_address);
    wen_in   = write;
    waddr_in = 7'(write_address);
    wdata_in = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_data(input logic [63:0] wanted, input string name);
    if (rdata_out !== wanted) begin
      errors++;
      $display("ERROR %s: read %016h, expected %016h", name, rdata_out, wanted);
    end
  endtask

  initial begin
    expect_data('x, "before the first read");

    // words in two entries
    step(0, 0, 1, 9, 64'h0123_4567_89ab_cdef);
    step(0, 0, 1, 10, 64'hfedc_ba98_7654_3210);

    // one read, then edges without a read
    step(1, 9, 0, 0, '0);
    expect_data(64'h0123_4567_89ab_cdef, "cycle after a read");
    step(0, 9, 0, 0, '0);
    expect_data('x, "first cycle without a read");
    step(0, 9, 0, 0, '0);
    expect_data('x, "second cycle without a read");

    // reads on consecutive edges, then a write alone
    step(1, 10, 0, 0, '0);
    expect_data(64'hfedc_ba98_7654_3210, "first of two reads");
    step(1, 9, 0, 0, '0);
    expect_data(64'h0123_4567_89ab_cdef, "second of two reads");
    step(0, 0, 1, 9, 64'h5555_aaaa_5555_aaaa);
    expect_data('x, "write without a read");
    step(1, 9, 0, 0, '0);
    expect_data(64'h5555_aaaa_5555_aaaa, "read after the write");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

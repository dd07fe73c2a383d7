// =============================================================================
// fakeregfile_128x64_tb.sv : SRAM model read, hold, mask and collision
// =============================================================================

`timescale 1ns/1ps

module fakeregfile_128x64_tb;

  logic        clk = 1'b0;
  logic        ren_in = 1'b0;
  logic        wen_in = 1'b0;
  logic [6:0]  raddr_in = '0;
  logic [6:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '1;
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
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

  task automatic step(input logic read, input int read_address, input logic write, input int write_address,
                      input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ren_in   = read;
    raddr_in = 7'(read_address);
    wen_in   = write;
    waddr_in = 7'(write_address);
    wdata_in = data;
    wmask_in = mask;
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
    step(0, 0, 1, 3, 64'h0123_4567_89ab_cdef, '1);
    step(1, 3, 0, 0, '0, '0);
    expect_data(64'h0123_4567_89ab_cdef, "read after write");
    step(0, 0, 0, 0, '0, '0);
    expect_data(64'h0123_4567_89ab_cdef, "held without a read");
    step(0, 0, 1, 3, 64'hffff_ffff_0000_0000, 64'hffff_0000_ffff_0000);
    step(1, 3, 0, 0, '0, '0);
    expect_data(64'hffff_4567_0000_cdef, "masked write");
    step(1, 3, 1, 3, 64'h5555_5555_5555_5555, '1);
    expect_data('x, "read and write of one address at one edge");
    step(1, 3, 0, 0, '0, '0);
    expect_data(64'h5555_5555_5555_5555, "write of a colliding edge");
    step(1, 3, 1, 4, 64'h6666_6666_6666_6666, '1);
    expect_data(64'h5555_5555_5555_5555, "read and write of two addresses");
    step(1, 4, 0, 0, '0, '0);
    expect_data(64'h6666_6666_6666_6666, "second address");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// =============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W macro
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  logic        rclk_last;
  logic        wclk_last;
  logic        read_edge;
  logic        write_edge;

  initial begin
    rclk_last = 1'b1;
    wclk_last = 1'b1;
  end

`ifdef FAKEREGFILE_128X64_VOLATILE
  // Read data is lost at the first read clock edge without a read. Verilator
  // has no X, so there the word is inverted, which no held data can match.
  logic data_fresh = 1'b0;
  logic [63:0] lost_data;

`ifdef VERILATOR
  assign lost_data = ~rdata_out;
`else
  assign lost_data = {64{1'bx}};
`endif
`endif

  // Both ports in one process, so that a read and a write of one address
  // at the same clock edge are seen together and the read data becomes X.
  always @(rclk or wclk) begin
    read_edge  = (rclk === 1'b1) && (rclk_last === 1'b0);
    write_edge = (wclk === 1'b1) && (wclk_last === 1'b0);
    rclk_last  = rclk;
    wclk_last  = wclk;

    // Read port
    if (read_edge && ren_in) begin
      if (write_edge && wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end

`ifdef FAKEREGFILE_128X64_VOLATILE
    if (read_edge) begin
      if (!ren_in && data_fresh) begin
        rdata_out <= lost_data;
      end
      data_fresh <= ren_in;
    end
`endif

    // Write port
    if (write_edge && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

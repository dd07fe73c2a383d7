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

    // Write port
    if (write_edge && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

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

  realtime     read_time  = -1.0;
  realtime     write_time = -1.0;
  logic [6:0]  read_address;
  logic [6:0]  write_address;

  // Read and write of one address at one edge give unknown read data. Each
  // port stamps its edge, and whichever port runs second in that time step
  // sees the other's stamp.

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_address == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

endmodule

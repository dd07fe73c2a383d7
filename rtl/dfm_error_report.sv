// =============================================================================
// dfm_error_report.sv : core side of one parity-error report
// =============================================================================

module dfm_error_report
  import dfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  error,
  input  logic [BUF_ADDR_W-1:0] error_index,
  input  logic                  acknowledge,
  output logic                  request,
  output logic [BUF_ADDR_W-1:0] index
);

  logic acknowledge_sync;
  logic start;

  dfm_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new report starts only when the last one has returned to idle
  assign start = error && !request && !acknowledge_sync && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The ring domain reads the index while its copy of the request is high,
  // which can outlast a core reset, so the index has no reset and changes
  // only when a report starts. After a core reset no parity error can occur
  // for 37 clk cycles, longer than the request takes to clear the ring's
  // synchronizer.
  always_ff @(posedge clk) begin
    if (start) begin
      index <= error_index;
    end
  end

endmodule

// =============================================================================
// dfm_reset_ctrl.sv : core reset synchronizer and stretch
// =============================================================================

module dfm_reset_ctrl (
  input  logic clk,
  input  logic arst_n,
  output logic sync_n,
  output logic reset
);

  // The reset falls after the 33rd edge that follows the rise of arst_n: two
  // synchronizer edges and then STRETCH more. It covers the pipeline, so a
  // short pulse still reaches every stage.
  localparam int                 STRETCH = 30;
  localparam int                 COUNT_W = $clog2(STRETCH + 1);
  localparam logic [COUNT_W-1:0] LAST    = COUNT_W'(STRETCH);

  logic [COUNT_W-1:0] count;

  dfm_reset_sync u_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (sync_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_n) begin
      count <= '0;
      reset <= 1'b1;
    end else begin
      if (count != LAST) begin
        count <= count + 1'b1;
      end
      reset <= count != LAST;
    end
  end

endmodule

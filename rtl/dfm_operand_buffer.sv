// =============================================================================
// dfm_operand_buffer.sv : operand port, operand buffer and issue
// =============================================================================

module dfm_operand_buffer
  import dfm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_sync_n,
  input  logic                       scan_en,
  input  logic                       gate_force,
  input  logic                       check_enable,
  input  logic                       inject_enable,

  // Operand port
  input  logic                       op_valid,
  output logic                       op_ready,
  input  logic [127:0]               op_a,
  input  logic [127:0]               op_b,
  input  logic [2:0]                 op_rm,
  input  logic [7:0]                 op_tag,

  // Result-buffer credit returned from the east end
  input  logic                       credit_return,

  // Operand SRAMs
  output logic                       sram_write_enable,
  output logic [BUF_ADDR_W-1:0]      sram_write_address,
  output logic [64*OB_SRAMS-1:0]     sram_write_data,
  output logic                       sram_read_enable,
  output logic [BUF_ADDR_W-1:0]      sram_read_address,
  input  logic [64*OB_SRAMS-1:0]     sram_read_data,

  // F1 to the feeder
  output logic                       f1_valid,
  output logic [127:0]               f1_a,
  output logic [127:0]               f1_b,
  output logic [2:0]                 f1_rm,
  output logic [7:0]                 f1_tag,

  // Parity error of the entry in F1
  output logic                       error,
  output logic [BUF_ADDR_W-1:0]      error_index
);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  // An entry is {parity, tag, rm, b, a}, so byte 0 is op_a[7:0]. Entry bit k
  // is bit k mod 64 of SRAM k / 64.
  localparam int DATA_W   = 128 + 128 + 3 + 8;
  localparam int PARITY_W = (DATA_W + 7) / 8;
  localparam int ENTRY_W  = DATA_W + PARITY_W;
  localparam int COUNT_W  = BUF_ADDR_W + 1;

  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(BUF_ENTRIES);

  logic                      accept;
  logic                      op_ready_q;

  logic                      input_valid;
  logic [127:0]              input_a;
  logic [127:0]              input_b;
  logic [2:0]                input_rm;
  logic [7:0]                input_tag;
  logic                      input_clk;

  logic [DATA_W-1:0]         write_word;
  logic [PARITY_W-1:0]       write_parity;
  logic [BUF_ADDR_W-1:0]     write_pointer;

  logic [COUNT_W-1:0]        filled;
  logic [COUNT_W-1:0]        filled_next;
  logic [COUNT_W-1:0]        credit;
  logic [COUNT_W-1:0]        credit_next;
  logic                      issue;
  logic [BUF_ADDR_W-1:0]     read_pointer;
  logic                      read_valid;

  logic                      f1_clk;
  logic [PARITY_W-1:0]       f1_parity;
  logic [BUF_ADDR_W-1:0]     f1_index;
  logic [PARITY_W-1:0]       check_parity;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // op_ready falls with the reset synchronizer, before the stretched reset
  // reaches op_ready_q, so no transfer completes while rst_n is low.
  assign op_ready = op_ready_q && reset_sync_n;
  assign accept   = op_valid && op_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  dfm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept || gate_force || reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_a   <= op_a;
    input_b   <= op_b;
    input_rm  <= op_rm;
    input_tag <= op_tag;
  end

  // ---------------------------------------------------------------------------
  // Buffer write
  // ---------------------------------------------------------------------------
  assign write_word = {input_tag, input_rm, input_b, input_a};

  dfm_byte_parity #(.WIDTH(DATA_W)) u_write_parity (
    .data   (write_word),
    .parity (write_parity)
  );

  assign sram_write_enable  = input_valid;
  assign sram_write_address = write_pointer;
  assign sram_write_data    = (64*OB_SRAMS)'({write_parity ^ PARITY_W'(inject_enable), write_word});

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy, credit and issue
  // ---------------------------------------------------------------------------
  // filled counts entries written and not yet read. The entry held in the
  // input register is counted against op_ready as well, so an entry is
  // written only after it was read and read at the earliest one edge after
  // it was written.
  assign filled_next = filled + COUNT_W'(input_valid) - COUNT_W'(issue);
  assign credit_next = credit + COUNT_W'(credit_return) - COUNT_W'(issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      filled     <= '0;
      credit     <= FULL;
      issue      <= 1'b0;
      op_ready_q <= 1'b0;
    end else begin
      filled     <= filled_next;
      credit     <= credit_next;
      issue      <= (filled_next != '0) && (credit_next != '0);
      op_ready_q <= filled_next + COUNT_W'(accept) != FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign sram_read_enable  = issue;
  assign sram_read_address = read_pointer;

  // ---------------------------------------------------------------------------
  // F1 capture and parity check
  // ---------------------------------------------------------------------------
  // read_valid marks the read data on the SRAM outputs after edge 0
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      f1_valid   <= 1'b0;
    end else begin
      read_valid <= issue;
      f1_valid   <= read_valid;
    end
  end

  dfm_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (read_valid || gate_force || reset),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  // read_pointer has moved past the entry that is being captured
  always_ff @(posedge f1_clk) begin
    {f1_parity, f1_tag, f1_rm, f1_b, f1_a} <= sram_read_data[ENTRY_W-1:0];
    f1_index <= read_pointer - 1'b1;
  end

  dfm_byte_parity #(.WIDTH(DATA_W)) u_check_parity (
    .data   ({f1_tag, f1_rm, f1_b, f1_a}),
    .parity (check_parity)
  );

  assign error       = f1_valid && check_enable && (check_parity != f1_parity);
  assign error_index = f1_index;

endmodule

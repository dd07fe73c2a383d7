// =============================================================================
// dfm_result_buffer.sv : result buffer, result port and credit return
// =============================================================================

module dfm_result_buffer
  import dfm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_sync_n,
  input  logic                       scan_en,
  input  logic                       gate_force,
  input  logic                       check_enable,
  input  logic                       inject_enable,

  // Tail outputs, loaded at edge 26
  input  logic                       tail_valid,
  input  logic [127:0]               tail_value,
  input  logic [3:0]                 tail_flags,
  input  logic [7:0]                 tail_tag,

  // Result port
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [127:0]               res_value,
  output logic [3:0]                 res_flags,
  output logic [7:0]                 res_tag,

  // Result SRAMs
  output logic                       sram_write_enable,
  output logic [BUF_ADDR_W-1:0]      sram_write_address,
  output logic [64*RB_SRAMS-1:0]     sram_write_data,
  output logic                       sram_read_enable,
  output logic [BUF_ADDR_W-1:0]      sram_read_address,
  input  logic [64*RB_SRAMS-1:0]     sram_read_data,

  // To the west end
  output logic                       credit_return,
  output logic                       error,
  output logic [BUF_ADDR_W-1:0]      error_index
);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------
  // An entry is {parity, tag, flags, value}, so byte 0 is the value's low byte
  localparam int DATA_W   = 128 + 4 + 8;
  localparam int PARITY_W = (DATA_W + 7) / 8;
  localparam int ENTRY_W  = DATA_W + PARITY_W;
  localparam int COUNT_W  = BUF_ADDR_W + 1;

  logic [DATA_W-1:0]         write_word;
  logic [PARITY_W-1:0]       write_parity;
  logic [BUF_ADDR_W-1:0]     write_pointer;

  logic [COUNT_W-1:0]        filled;
  logic [COUNT_W-1:0]        filled_next;
  logic                      filled_any;
  logic [BUF_ADDR_W-1:0]     read_pointer;
  logic                      read;

  logic [DATA_W-1:0]         read_word;
  logic [PARITY_W-1:0]       read_parity;
  logic [PARITY_W-1:0]       check_parity;

  logic                      pending;
  logic                      head_valid;
  logic                      head_free;
  logic                      head_load;
  logic                      head_clk;
  logic                      skid_valid;
  logic                      skid_load;
  logic                      skid_clk;
  logic [DATA_W-1:0]         skid_word;
  logic                      pending_taken;

  // ---------------------------------------------------------------------------
  // Buffer write, edge 27
  // ---------------------------------------------------------------------------
  assign write_word = {tail_tag, tail_flags, tail_value};

  dfm_byte_parity #(.WIDTH(DATA_W)) u_write_parity (
    .data   (write_word),
    .parity (write_parity)
  );

  // Results that reach the tail outputs during a core reset are dropped
  assign sram_write_enable  = tail_valid && !reset;
  assign sram_write_address = write_pointer;
  assign sram_write_data    = (64*RB_SRAMS)'({write_parity ^ PARITY_W'(inject_enable), write_word});

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (sram_write_enable) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer read
  // ---------------------------------------------------------------------------
  // Read data stays on the SRAM outputs until the next read, which makes them
  // a third result slot after the port register and the skid register. A read
  // is issued when the data of the previous read can be moved out at the same
  // edge without res_ready, so the read enable does not depend on the port.
  // The skid register is never valid without the port register.
  assign read = filled_any && !(pending && skid_valid);

  assign filled_next = filled + COUNT_W'(sram_write_enable) - COUNT_W'(read);

  always_ff @(posedge clk) begin
    if (reset) begin
      filled        <= '0;
      filled_any    <= 1'b0;
      read_pointer  <= '0;
      credit_return <= 1'b0;
    end else begin
      filled        <= filled_next;
      filled_any    <= filled_next != '0;
      read_pointer  <= read_pointer + BUF_ADDR_W'(read);
      credit_return <= read;
    end
  end

  assign sram_read_enable  = read;
  assign sram_read_address = read_pointer;

  // ---------------------------------------------------------------------------
  // Parity check, one edge after the read
  // ---------------------------------------------------------------------------
  assign {read_parity, read_word} = sram_read_data[ENTRY_W-1:0];

  dfm_byte_parity #(.WIDTH(DATA_W)) u_check_parity (
    .data   (read_word),
    .parity (check_parity)
  );

  // credit_return marks the first cycle of new read data
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 1'b0;
    end else begin
      error <= credit_return && check_enable && (check_parity != read_parity);
    end
  end

  always_ff @(posedge clk) begin
    error_index <= read_pointer - 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Port register and skid register
  // ---------------------------------------------------------------------------
  // Order of age: port register, skid register, SRAM outputs
  assign head_free     = !head_valid || (res_valid && res_ready);
  assign head_load     = head_free && (skid_valid || pending);
  assign skid_load     = pending && (head_free ? skid_valid : !skid_valid);
  assign pending_taken = pending && (head_free || !skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pending    <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || pending;
      skid_valid <= head_free ? (skid_valid && pending) : (skid_valid || pending);
      pending    <= read || (pending && !pending_taken);
    end
  end

  dfm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || gate_force || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The gate is also forced open, so the load needs its own enable
  always_ff @(posedge head_clk) begin
    if (head_load) begin
      {res_tag, res_flags, res_value} <= skid_valid ? skid_word : read_word;
    end
  end

  dfm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || gate_force || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_word <= read_word;
    end
  end

  // res_valid falls with the reset synchronizer, at once
  assign res_valid = head_valid && reset_sync_n;

endmodule

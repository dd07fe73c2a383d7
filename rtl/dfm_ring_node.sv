// =============================================================================
// dfm_ring_node.sv : register ring node, CTRL and STATUS
// =============================================================================

module dfm_ring_node
  import dfm_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // Parity-error reports from the core domain
  input  logic                  ob_request,
  input  logic [BUF_ADDR_W-1:0] ob_index,
  output logic                  ob_acknowledge,
  input  logic                  rb_request,
  input  logic [BUF_ADDR_W-1:0] rb_index,
  output logic                  rb_acknowledge,

  // CTRL fields, in the ring domain
  output logic                  ob_check,
  output logic                  rb_check,
  output logic                  ob_inject,
  output logic                  rb_inject,
  output logic                  gate_override
);

  // ---------------------------------------------------------------------------
  // Packet fields
  // ---------------------------------------------------------------------------
  localparam int RESPONSE_BIT = 47;
  localparam int WRITE_BIT    = 46;
  localparam int HOP_LSB      = 40;
  localparam int ADDRESS_LSB  = 32;

  logic                  ring_sync_n;
  logic                  in_reset;

  logic                  packet_response;
  logic                  packet_write;
  logic [5:0]            packet_hop;
  logic [7:0]            packet_address;
  logic [31:0]           packet_data;
  logic                  execute;
  logic                  write_ctrl;
  logic                  clear_ob;
  logic                  clear_rb;
  logic [31:0]           read_value;
  logic [31:0]           written_value;

  logic [4:0]            ctrl;
  logic [4:0]            ctrl_next;
  logic                  ob_error;
  logic                  rb_error;
  logic [BUF_ADDR_W-1:0] first_index;
  logic                  first_buffer;
  logic                  ob_error_next;
  logic                  rb_error_next;
  logic [BUF_ADDR_W-1:0] first_index_next;
  logic                  first_buffer_next;

  logic                  ob_request_sync;
  logic                  rb_request_sync;
  logic                  ob_record;
  logic                  rb_record;

  // ---------------------------------------------------------------------------
  // Reset and request synchronizers
  // ---------------------------------------------------------------------------
  // The node executes from the third ring_clk edge after ring_rst_n rises,
  // the first at which the synchronizer output is seen high.
  dfm_reset_sync u_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_sync_n)
  );

  assign in_reset = !ring_sync_n;

  dfm_sync u_ob_request_sync (
    .clk (ring_clk),
    .d   (ob_request),
    .q   (ob_request_sync)
  );

  dfm_sync u_rb_request_sync (
    .clk (ring_clk),
    .d   (rb_request),
    .q   (rb_request_sync)
  );

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  assign packet_response = ring_in_data[RESPONSE_BIT];
  assign packet_write    = ring_in_data[WRITE_BIT];
  assign packet_hop      = ring_in_data[HOP_LSB +: 6];
  assign packet_address  = ring_in_data[ADDRESS_LSB +: 8];
  assign packet_data     = ring_in_data[31:0];

  assign execute    = ring_in_valid && !packet_response && (packet_hop == '0) && !in_reset;
  assign write_ctrl = execute && packet_write && (packet_address == REG_CTRL);
  assign clear_ob   = execute && packet_write && (packet_address == REG_STATUS) && packet_data[0];
  assign clear_rb   = execute && packet_write && (packet_address == REG_STATUS) && packet_data[1];

  // ---------------------------------------------------------------------------
  // Error records
  // ---------------------------------------------------------------------------
  // The index is stable while the synchronized request is high. A set wins
  // over a write-one clear in the same cycle, and an operand-buffer error
  // takes FIRSTIDX when both buffers record at once.
  assign ob_record = ob_request_sync && !ob_acknowledge;
  assign rb_record = rb_request_sync && !rb_acknowledge;

  assign ctrl_next     = write_ctrl ? packet_data[4:0] : ctrl;
  assign ob_error_next = ob_record || (ob_error && !clear_ob);
  assign rb_error_next = rb_record || (rb_error && !clear_rb);

  always_comb begin
    first_index_next  = first_index;
    first_buffer_next = first_buffer;
    if (!ob_error && !rb_error) begin
      if (ob_record) begin
        first_index_next  = ob_index;
        first_buffer_next = 1'b0;
      end else if (rb_record) begin
        first_index_next  = rb_index;
        first_buffer_next = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_reset) begin
      ctrl           <= CTRL_RESET[4:0];
      ob_error       <= 1'b0;
      rb_error       <= 1'b0;
      first_index    <= '0;
      first_buffer   <= 1'b0;
      ob_acknowledge <= 1'b0;
      rb_acknowledge <= 1'b0;
    end else begin
      ctrl           <= ctrl_next;
      ob_error       <= ob_error_next;
      rb_error       <= rb_error_next;
      first_index    <= first_index_next;
      first_buffer   <= first_buffer_next;
      ob_acknowledge <= ob_request_sync;
      rb_acknowledge <= rb_request_sync;
    end
  end

  assign ob_check      = ctrl[0];
  assign rb_check      = ctrl[1];
  assign ob_inject     = ctrl[2];
  assign rb_inject     = ctrl[3];
  assign gate_override = ctrl[4];

  // ---------------------------------------------------------------------------
  // Register values
  // ---------------------------------------------------------------------------
  // A read returns the value before the edge, a write the value after it
  always_comb begin
    case (packet_address)
      REG_ID:     read_value = ID_VALUE;
      REG_CTRL:   read_value = 32'(ctrl);
      REG_STATUS: read_value = {16'b0, first_buffer, first_index, 6'b0, rb_error, ob_error};
      default:    read_value = '0;
    endcase
  end

  always_comb begin
    case (packet_address)
      REG_ID:     written_value = ID_VALUE;
      REG_CTRL:   written_value = 32'(ctrl_next);
      REG_STATUS: written_value = {16'b0, first_buffer_next, first_index_next, 6'b0, rb_error_next, ob_error_next};
      default:    written_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Packet out
  // ---------------------------------------------------------------------------
  // In reset nothing executes, and a packet with hop count zero leaves with
  // 63, so the nodes beyond still see their own count.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (execute) begin
      ring_out_data <= {1'b1, packet_write, packet_hop, packet_address,
                        packet_write ? written_value : read_value};
    end else if (packet_response) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {packet_response, packet_write, packet_hop - 6'd1, packet_address, packet_data};
    end
  end

endmodule

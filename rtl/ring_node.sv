// Configuration ring node: forwards packets, and hands its own requests to the register file.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Crossing to the register file
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] PHASE_RECEIVE = 2'd0;
  localparam logic [1:0] PHASE_ISSUE = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_SEND = 2'd3;

  logic [1:0]  phase_q;
  logic [2:0]  byte_index_q;
  logic        own_packet_q;
  logic [2:0]  send_index_q;
  logic        send_error_q;
  logic        request_toggle_q;
  logic        out_valid_q;
  logic [7:0]  out_data_q;

  // Held request, read by the core while the toggle is outstanding
  logic        held_write_q;
  logic [7:0]  held_address_q;
  logic [31:0] held_data_q;

  // ACKNOWLEDGE SYNCHRONIZER
  // A third stage gives the response, which the core holds from the edge that moves the acknowledge, a further
  // ring_clk cycle to settle.
  logic acknowledge_meta;
  logic acknowledge_q;

  windward_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_meta)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= acknowledge_meta;
    end
  end

  // BYTE DECODE
  logic       byte_accepted;
  logic       first_byte;
  logic       last_byte;
  logic       is_request;
  logic       own_request;
  logic       own_byte;
  logic [7:0] forward_data;
  logic       acknowledged;

  assign byte_accepted = ring_in_valid & (phase_q == PHASE_RECEIVE);
  assign first_byte = (byte_index_q == 3'd0);
  assign last_byte = (byte_index_q == 3'd5);
  assign is_request = ~ring_in_data[7];
  assign own_request = is_request & (ring_in_data[5:0] == 6'd0);
  assign own_byte = first_byte ? own_request : own_packet_q;
  assign forward_data = (first_byte & is_request) ? {ring_in_data[7:6], ring_in_data[5:0] - 6'd1} : ring_in_data;
  assign acknowledged = (acknowledge_q == request_toggle_q);

  // PACKET FRAMING
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      byte_index_q <= 3'd0;
      own_packet_q <= 1'b0;
    end else if (byte_accepted) begin
      byte_index_q <= last_byte ? 3'd0 : byte_index_q + 3'd1;
      if (first_byte) begin
        own_packet_q <= own_request;
      end
    end
  end

  // HELD REQUEST
  always_ff @(posedge ring_clk) begin
    if (byte_accepted & own_byte) begin
      case (byte_index_q)
        3'd0: held_write_q <= ~ring_in_data[6];
        3'd1: held_address_q <= ring_in_data;
        3'd2: held_data_q[7:0] <= ring_in_data;
        3'd3: held_data_q[15:8] <= ring_in_data;
        3'd4: held_data_q[23:16] <= ring_in_data;
        3'd5: held_data_q[31:24] <= ring_in_data;
        default: ;
      endcase
    end else if ((phase_q == PHASE_WAIT) & acknowledged & ~response_error & ~held_write_q) begin
      held_data_q <= response_data;
    end
  end

  // REQUEST AND RESPONSE
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      phase_q <= PHASE_RECEIVE;
      request_toggle_q <= 1'b0;
      send_index_q <= 3'd0;
      send_error_q <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_RECEIVE: begin
          if (byte_accepted & last_byte & own_packet_q) begin
            phase_q <= PHASE_ISSUE;
          end
        end
        // The toggle moves a cycle after the last byte, so a ring reset in that cycle drops the request unseen
        PHASE_ISSUE: begin
          phase_q <= PHASE_WAIT;
          request_toggle_q <= ~request_toggle_q;
        end
        // The core alone tells whether the access was performed, also across a core reset
        PHASE_WAIT: begin
          if (acknowledged) begin
            phase_q <= PHASE_SEND;
            send_error_q <= response_error;
          end
        end
        default: begin
          send_index_q <= send_index_q + 3'd1;
          if (send_index_q == 3'd5) begin
            phase_q <= PHASE_RECEIVE;
            send_index_q <= 3'd0;
          end
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  logic [7:0] response_byte;

  always_comb begin
    case (send_index_q)
      3'd0: response_byte = {send_error_q ? KIND_ERROR : KIND_RESPONSE, 6'd0};
      3'd1: response_byte = held_address_q;
      3'd2: response_byte = held_data_q[7:0];
      3'd3: response_byte = held_data_q[15:8];
      3'd4: response_byte = held_data_q[23:16];
      default: response_byte = held_data_q[31:24];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else if (phase_q == PHASE_SEND) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_byte;
    end else begin
      out_valid_q <= byte_accepted & ~own_byte;
      if (byte_accepted & ~own_byte) begin
        out_data_q <= forward_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;
  assign request_toggle = request_toggle_q;
  assign request_write = held_write_q;
  assign request_address = held_address_q;
  assign request_data = held_data_q;

endmodule

// Configuration ring master, clock and byte monitor for the windward testbench.
`timescale 1ns / 1ps

module windward_ring_master (
  output logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.0;      // keeps ring edges off the clk edges at the start
  localparam int RESPONSE_CYCLES = 24;

  // Inputs change this long after a ring_clk edge. A change made by the bench's own processes on the edge itself
  // is taken by the design on that edge in one simulator and on the next in another.
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // One process carries out every operation, because the simulator copies a task into each place that calls it.
  localparam int OP_ACCESS = 0;
  localparam int OP_SEND = 1;
  localparam int OP_RECEIVE = 2;
  localparam int OP_FORWARD = 3;
  localparam int OP_RESET = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_WAIT = 6;

  // STATE
  int unsigned cycle = 0;                   // ring_clk edges so far
  int unsigned last_byte_cycle = 0;         // edge at which the last driven byte was sampled
  int gap_percent = 0;
  bit check_outputs = 1'b0;
  string situation = "";                    // named in every failure while set
  logic [31:0] random_state = 32'h2545_f491;
  logic [7:0] out_data [$];
  int unsigned out_cycle [$];

  // OPERATION
  bit op_pending = 1'b0;
  int op_code = 0;
  logic [47:0] op_packet = 48'd0;
  int op_first = 0;
  int op_count = 0;
  bit op_noise = 1'b0;
  logic [47:0] op_response = 48'd0;

  initial begin
    ring_clk = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  task automatic fail(input string message);
    if (situation != "")
      $display("BENCH FAIL: %s, %s (ring, %0.1f ns)", message, situation, $realtime);
    else
      $display("BENCH FAIL: %s (ring, %0.1f ns)", message, $realtime);
    $fatal(1);
  endtask

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h04: return "PANEL_LINES";
      8'h08: return "STATUS";
      8'h0C: return "LINE";
      8'h10: return "SHADOW_GAIN";
      8'h14: return "SHADOW_GRID_BASE";
      8'h18: return "SHADOW_VWEIGHT";
      8'h1C: return "SHADOW_LINE";
      8'h20: return "ARM";
      8'h24: return "GAIN";
      8'h28: return "GRID_BASE";
      8'h2C: return "VWEIGHT";
      8'h30: return "GRID_ADDR";
      8'h34: return "GRID_DATA";
      8'h38: return "REVISION";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      KIND_WRITE: return "write";
      KIND_READ: return "read";
      KIND_RESPONSE: return "response";
      default: return "error response";
    endcase
  endfunction

  function automatic string describe(input logic [47:0] packet);
    return $sformatf("%s of %s", kind_name(packet[7:6]), register_name(packet[15:8]));
  endfunction

  // MONITOR
  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (check_outputs) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (!ring_rst_n && ring_out_valid)
        fail("ring_out_valid is high during a ring reset");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data is unknown while ring_out_valid is high");
        out_data.push_back(ring_out_data);
        out_cycle.push_back(cycle);
      end
    end
  end

  // BYTES
  task automatic next_edge();
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic drive_byte(input logic [7:0] value);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(posedge ring_clk);
    last_byte_cycle = cycle;
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic idle_gap();
    while (gap_percent > 0 && next_random() % 100 < gap_percent)
      next_edge();
  endtask

  task automatic expect_quiet(input string when);
    if (out_data.size() != 0)
      fail($sformatf("%0d unexpected bytes on ring_out %s (first 0x%02h)", out_data.size(), when, out_data[0]));
  endtask

  task automatic drop_bytes(input int count);
    repeat (count) begin
      void'(out_data.pop_front());
      void'(out_cycle.pop_front());
    end
  endtask

  task automatic drive_noise(input bit noise);
    ring_in_valid = noise;
    ring_in_data = noise ? 8'(next_random()) : 8'h00;
  endtask

  // OPERATIONS
  task automatic do_send();
    for (int index = op_first; index < op_first + op_count; index++) begin
      if (index > op_first)
        idle_gap();
      drive_byte(op_packet[8*index +: 8]);
    end
  endtask

  task automatic do_receive();
    int unsigned deadline;
    deadline = last_byte_cycle + RESPONSE_CYCLES + 8;
    while (out_data.size() < 6) begin
      if (cycle > deadline)
        fail($sformatf("no complete response to the %s within %0d ring_clk cycles", describe(op_packet),
                       RESPONSE_CYCLES));
      next_edge();
    end
    if (out_cycle[0] > last_byte_cycle + RESPONSE_CYCLES)
      fail($sformatf("the response to the %s started %0d ring_clk cycles after the request", describe(op_packet),
                     out_cycle[0] - last_byte_cycle));
    for (int index = 0; index < 6; index++) begin
      if (out_cycle[index] != out_cycle[0] + index)
        fail($sformatf("the response to the %s is not sent in consecutive cycles", describe(op_packet)));
      op_response[8*index +: 8] = out_data[index];
    end
    drop_bytes(6);
    if (op_response[5:0] != 6'd0)
      fail($sformatf("the response to the %s has hop count %0d", describe(op_packet), op_response[5:0]));
    if (op_response[15:8] != op_packet[15:8])
      fail($sformatf("the response to the %s names %s", describe(op_packet), register_name(op_response[15:8])));
    if (op_response[7:6] != KIND_RESPONSE && op_response[7:6] != KIND_ERROR)
      fail($sformatf("the %s was answered by a packet of kind %0d", describe(op_packet), op_response[7:6]));
    if (op_response[7:6] == KIND_ERROR && op_response[47:16] != op_packet[47:16])
      fail($sformatf("the error response to the %s carries 0x%08h, not the request's 0x%08h", describe(op_packet),
                     op_response[47:16], op_packet[47:16]));
  endtask

  // A packet for another node leaves one ring_clk cycle after each of its bytes entered, requests with the hop
  // count decreased by one and responses unchanged. The node must not answer it.
  task automatic do_forward();
    logic [47:0] expected;
    int unsigned entered [6];
    int unsigned deadline;
    expected = op_packet;
    if (op_packet[7:6] == KIND_WRITE || op_packet[7:6] == KIND_READ)
      expected[5:0] = op_packet[5:0] - 6'd1;
    for (int index = 0; index < 6; index++) begin
      if (index > 0)
        idle_gap();
      drive_byte(op_packet[8*index +: 8]);
      entered[index] = last_byte_cycle;
    end
    deadline = entered[5] + 4;
    while (out_data.size() < 6 && cycle <= deadline)
      next_edge();
    if (out_data.size() < 6)
      fail($sformatf("a %s with hop count %0d came out as %0d bytes", kind_name(op_packet[7:6]), op_packet[5:0],
                     out_data.size()));
    for (int index = 0; index < 6; index++) begin
      if (out_cycle[index] != entered[index] + 1)
        fail($sformatf("byte %0d of a %s with hop count %0d left %0d cycles after it entered", index,
                       kind_name(op_packet[7:6]), op_packet[5:0], out_cycle[index] - entered[index]));
      if (out_data[index] != expected[8*index +: 8])
        fail($sformatf("byte %0d of a %s with hop count %0d left as 0x%02h, expected 0x%02h", index,
                       kind_name(op_packet[7:6]), op_packet[5:0], out_data[index], expected[8*index +: 8]));
    end
    drop_bytes(6);
    repeat (RESPONSE_CYCLES + 8) next_edge();
    expect_quiet($sformatf("after a %s for another node", kind_name(op_packet[7:6])));
  endtask

  initial begin : server
    forever begin
      wait (op_pending);
      case (op_code)
        OP_ACCESS: begin
          expect_quiet($sformatf("before the %s", describe(op_packet)));
          op_first = 0;
          op_count = 6;
          do_send();
          do_receive();
        end
        OP_SEND: do_send();
        OP_RECEIVE: do_receive();
        OP_FORWARD: begin
          expect_quiet("before a packet for another node");
          do_forward();
        end
        // Asserts ring_rst_n now and holds it for op_count edges.
        OP_RESET: begin
          ring_rst_n = 1'b0;
          repeat (op_count) begin
            drive_noise(op_noise);
            next_edge();
          end
          drive_noise(1'b0);
        end
        // The node ignores ring_in_valid up to the second edge after the release, so bytes driven into those
        // two edges must vanish, and the next byte is sampled on the third.
        OP_RELEASE: begin
          ring_rst_n = 1'b1;
          repeat (2) begin
            drive_noise(op_noise);
            next_edge();
          end
          drive_noise(1'b0);
        end
        OP_WAIT: repeat (op_count) next_edge();
        default: fail($sformatf("unknown ring operation %0d", op_code));
      endcase
      op_pending = 1'b0;
    end
  end

  // REQUESTS
  task automatic post(input int code, input logic [47:0] packet, input int first, input int count, input bit noise);
    if (op_pending)
      fail("two processes of the bench drive the ring at once");
    op_code = code;
    op_packet = packet;
    op_first = first;
    op_count = count;
    op_noise = noise;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic wait_cycles(input int count);
    post(OP_WAIT, 48'd0, 0, count, 1'b0);
  endtask

  task automatic access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                        output logic [1:0] reply_kind, output logic [31:0] reply_data);
    post(OP_ACCESS, {data, address, kind, 6'd0}, 0, 6, 1'b0);
    reply_kind = op_response[7:6];
    reply_data = op_response[47:16];
  endtask

  // A write response carries the value written. Both the request's data and its register bits are taken as that value.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask);
    post(OP_ACCESS, {data, address, KIND_WRITE, 6'd0}, 0, 6, 1'b0);
    if (op_response[7:6] != KIND_RESPONSE)
      fail($sformatf("the write of 0x%08h to %s got an error response", data, register_name(address)));
    if (op_response[47:16] != data && op_response[47:16] != (data & mask))
      fail($sformatf("the response to the write of 0x%08h to %s carries 0x%08h", data, register_name(address),
                     op_response[47:16]));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    post(OP_ACCESS, {next_random(), address, KIND_READ, 6'd0}, 0, 6, 1'b0);
    if (op_response[7:6] != KIND_RESPONSE)
      fail($sformatf("the read of %s got an error response", register_name(address)));
    value = op_response[47:16];
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string why);
    logic [31:0] value;
    read(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(address), value, expected, why));
  endtask

  task automatic expect_error(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                              input string why);
    post(OP_ACCESS, {data, address, kind, 6'd0}, 0, 6, 1'b0);
    if (op_response[7:6] != KIND_ERROR)
      fail($sformatf("the %s of %s was answered without error (%s)", kind_name(kind), register_name(address), why));
  endtask

  task automatic forward(input logic [1:0] kind, input logic [5:0] hop, input logic [7:0] address,
                         input logic [31:0] data);
    post(OP_FORWARD, {data, address, kind, hop}, 0, 6, 1'b0);
  endtask

  // Sends some bytes of a request and returns just after the edge that samples the last of them.
  task automatic send(input logic [47:0] packet, input int first, input int count);
    post(OP_SEND, packet, first, count, 1'b0);
  endtask

  task automatic receive(input logic [47:0] packet, output logic [47:0] response);
    post(OP_RECEIVE, packet, 0, 0, 1'b0);
    response = op_response;
  endtask

  task automatic hold_reset(input int count, input bit noise);
    post(OP_RESET, 48'd0, 0, count, noise);
  endtask

  task automatic release_reset(input bit noise);
    post(OP_RELEASE, 48'd0, 0, 0, noise);
  endtask

  task automatic quiet(input string when);
    expect_quiet(when);
  endtask

endmodule

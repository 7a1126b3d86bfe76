// Record stream source with random idle gaps, standing in for the fracturing DMA.
`timescale 1ns / 1ps

module windward_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        s_axis_tvalid,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);

  localparam int BEAT_DEPTH = 1 << 16;
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  logic [67:0] beats [0:BEAT_DEPTH-1];      // tlast in bit 64, tdata in 63:0
  int beat_count = 0;
  int passes = 1;                           // times the beats are sent
  int pass = 0;
  int next_beat = 0;
  int accepted = 0;                         // beats taken since the last restart
  int accepted_total = 0;
  longint unsigned cycle = 0;               // clk edges so far
  longint unsigned start_cycle = NEVER;     // first edge at which a beat may be offered
  longint unsigned first_accept_cycle = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int idle_left = 0;
  logic [31:0] random_state = 32'h9e37_79b9;
  logic reset_meta = 1'b0;                  // rst_n through the core's two clk flops
  logic core_reset_n = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tlast = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (stream, %0.1f ns)", message, $realtime);
    $fatal(1);
  endtask

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic load(input string path, input int count);
    if (count < 1 || count > BEAT_DEPTH)
      fail($sformatf("%s holds %0d beats, the source takes 1 to %0d", path, count, BEAT_DEPTH));
    for (int index = 0; index < count; index++)
      beats[index] = 'x;
    $readmemh(path, beats, 0, count - 1);
    for (int index = 0; index < count; index++)
      if ($isunknown(beats[index]))
        fail($sformatf("%s has no valid beat %0d", path, index));
    beat_count = count;
  endtask

  task automatic set_gaps(input int percent, input int longest);
    gap_percent = percent;
    gap_longest = longest < 1 ? 1 : longest;
  endtask

  task automatic replace(input logic [67:0] panel [6]);
    for (int index = 0; index < 6; index++)
      beats[index] = panel[index];
    beat_count = 6;
    passes = 1;
  endtask

  // Offers the beats from the first on, starting at edge first_edge.
  task automatic restart(input longint unsigned first_edge);
    pass = 0;
    next_beat = 0;
    accepted = 0;
    idle_left = 0;
    start_cycle = first_edge;
  endtask

  // Drops the stream at once, as the DMA does when the core is reset.
  task automatic stop();
    start_cycle = NEVER;
    accepted = 0;
  endtask

  function automatic bit done();
    return pass == passes - 1 && next_beat >= beat_count;
  endfunction

  // DRIVER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_meta <= rst_n;
    core_reset_n <= reset_meta;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!core_reset_n)
        fail("a stream beat was accepted while the core was in reset");
      if (accepted == 0)
        first_accept_cycle = cycle;
      accepted++;
      accepted_total++;
      next_beat++;
      if (next_beat == beat_count && pass < passes - 1) begin
        next_beat = 0;
        pass++;
      end
    end
    if (start_cycle == NEVER) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= 64'd0;
      s_axis_tlast <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (idle_left > 0)
        idle_left--;
      else if (gap_percent > 0 && next_random() % 100 < gap_percent)
        idle_left = 1 + next_random() % gap_longest;
      if (cycle >= start_cycle && next_beat < beat_count && idle_left == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beats[next_beat][63:0];
        s_axis_tlast <= beats[next_beat][64];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= 64'd0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

endmodule

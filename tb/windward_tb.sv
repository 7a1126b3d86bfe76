// Self-checking top-level testbench of windward.
`timescale 1ns / 1ps

module windward_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PANEL_LINES = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_LINE = 8'h0C;
  localparam logic [7:0] ADDRESS_SHADOW_GAIN = 8'h10;
  localparam logic [7:0] ADDRESS_SHADOW_GRID_BASE = 8'h14;
  localparam logic [7:0] ADDRESS_SHADOW_VWEIGHT = 8'h18;
  localparam logic [7:0] ADDRESS_SHADOW_LINE = 8'h1C;
  localparam logic [7:0] ADDRESS_ARM = 8'h20;
  localparam logic [7:0] ADDRESS_GAIN = 8'h24;
  localparam logic [7:0] ADDRESS_GRID_BASE = 8'h28;
  localparam logic [7:0] ADDRESS_VWEIGHT = 8'h2C;
  localparam logic [7:0] ADDRESS_GRID_ADDR = 8'h30;
  localparam logic [7:0] ADDRESS_GRID_DATA = 8'h34;
  localparam logic [7:0] ADDRESS_REVISION = 8'h38;

  localparam logic [31:0] MASK_PANEL_LINES = 32'h7FFF;
  localparam logic [31:0] MASK_STATUS = 32'h3F;
  localparam logic [31:0] MASK_GAIN = 32'h3FF;
  localparam logic [31:0] MASK_GRID_BASE = 32'h7;
  localparam logic [31:0] MASK_VWEIGHT = 32'h7F;
  localparam logic [31:0] MASK_LINE = 32'hFFFF;
  localparam logic [31:0] MASK_ARM = 32'h1;
  localparam logic [31:0] MASK_GRID_ADDR = 32'hFF;
  localparam logic [31:0] MASK_ALL = 32'hFFFF_FFFF;

  localparam logic [31:0] ID_BASE = 32'h5752_4400;
  localparam logic [31:0] RESET_PANEL_LINES = 32'd2048;
  localparam logic [31:0] RESET_GAIN = 32'h200;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam int LINE_WORDS = 256;
  localparam int MAX_SWITCHES = 256;
  localparam int POLL_LIMIT = 4000;
  localparam int STEP_LIMIT = 400;
  localparam int STALL_AFTER_APPLY_CYCLES = 1000;
  localparam int QUIET_CYCLES = 30000;      // watchdog: clk cycles without a word or a beat while traffic is due
  localparam int REPLAY_LINES = 48;         // lines that the backpressure and ring reset runs want at least
  localparam int ROTATION_CYCLES = 4;       // line budget: bank rotation and line handshake
  localparam int WALK_CYCLES = 8;           // line budget: list walk ahead of the sweep
  localparam int SWEEP_RING_CYCLES = 6;     // core reset delays after a cut grid write, up to this many cycles
  localparam logic [31:0] SWEEP_WORD_ADDRESS = 32'h40;
  localparam logic [31:0] SWEEP_OLD_DATA = 32'h1111_1111;
  localparam logic [31:0] SWEEP_NEW_DATA = 32'hABCD_0010;

  // Resets change this long after a clk edge, as the ring inputs do after a ring_clk edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // CLOCK AND PORTS
  real period_ns = 6.45;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk;
  logic ring_rst_n;
  logic [63:0] plane_data;
  logic plane_valid;
  logic plane_last;
  logic plane_ready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.45;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  windward dut (
    .clk(clk),
    .rst_n(rst_n),
    .plane_data(plane_data),
    .plane_valid(plane_valid),
    .plane_last(plane_last),
    .plane_ready(plane_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  windward_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  windward_stream_source source (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready)
  );

  windward_plane_loader loader (
    .clk(clk),
    .plane_valid(plane_valid),
    .plane_data(plane_data),
    .plane_last(plane_last),
    .plane_ready(plane_ready)
  );

  // CASE DATA
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned seed_value = 1;
  logic [31:0] meta [0:8];
  logic [31:0] grid [0:255];
  logic [31:0] params [0:4*MAX_SWITCHES-1];
  int beat_total = 0;
  int expected_words = 0;
  logic [31:0] panel_lines = 0;
  int switch_count = 0;
  logic [31:0] expected_status = 0;
  int case_lanes = 0;
  int case_lines = 0;
  int passes = 1;                           // times a case without switches is sent
  int total_words = 0;
  int total_lines = 0;
  logic [7:0] grid_mask = 0;
  logic [31:0] expected_revision = 0;
  int metal_revision = -1;                  // a netlist's metal revision, in place of the case's
  int lanes = 0;

  // RUN STATE
  bit switches_start = 1'b0;
  bit switches_done = 1'b0;
  bit traffic_due = 1'b0;
  bit reset_checks = 1'b0;
  int stall_after_apply = -1;               // switch whose apply is held by a long stall
  longint unsigned cycle_limit = 64'd2_000_000;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%s, %0.1f ns)", message, test_name, $realtime);
    $fatal(1);
  endtask

  function automatic logic [31:0] next_random();
    return loader.next_random();
  endfunction

  function automatic int switch_line(input int index);
    return params[4*index];
  endfunction

  function automatic logic [31:0] switch_gain(input int index);
    return params[4*index + 1];
  endfunction

  function automatic logic [31:0] switch_grid_base(input int index);
    return params[4*index + 2];
  endfunction

  function automatic logic [31:0] switch_vweight(input int index);
    return params[4*index + 3];
  endfunction

  // CASE LOADING
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    for (int index = 0; index < 9; index++)
      meta[index] = 'x;
    $readmemh({folder, "/meta.hex"}, meta, 0, 8);
    for (int index = 0; index < 9; index++)
      if ($isunknown(meta[index]))
        fail($sformatf("%s/meta.hex has no word %0d", folder, index));
    beat_total = meta[0];
    expected_words = meta[1];
    panel_lines = meta[2];
    switch_count = meta[3];
    expected_status = meta[4];
    case_lanes = meta[5];
    case_lines = meta[6];
    grid_mask = meta[7][7:0];
    expected_revision = meta[8];
    if ($value$plusargs("metal_revision=%d", metal_revision)) begin
      if (metal_revision < 0 || metal_revision > 255)
        fail($sformatf("+metal_revision=%0d is outside 0 to 255", metal_revision));
      expected_revision[7:0] = 8'(metal_revision);
    end
    if (beat_total == 0 || case_lines == 0 || expected_words != case_lines * LINE_WORDS)
      fail($sformatf("%s/meta.hex gives %0d beats, %0d words and %0d lines", folder, beat_total, expected_words,
                     case_lines));
    if (switch_count > MAX_SWITCHES)
      fail($sformatf("%s has %0d parameter switches, the bench takes %0d", folder, switch_count, MAX_SWITCHES));
    source.load({folder, "/beats.hex"}, beat_total);
    loader.load({folder, "/expected.hex"}, expected_words);
    for (int index = 0; index < 256; index++)
      grid[index] = 'x;
    $readmemh({folder, "/grid.hex"}, grid, 0, 255);
    for (int row = 0; row < 8; row++)
      for (int node = 0; node < 32; node++)
        if (grid_mask[row] && $isunknown(grid[32*row + node]))
          fail($sformatf("%s/grid.hex has no word for row %0d node %0d", folder, row, node));
    if (switch_count > 0) begin
      $readmemh({folder, "/params.hex"}, params, 0, 4*switch_count - 1);
      for (int index = 0; index < switch_count; index++) begin
        if ($isunknown({switch_line(index), switch_gain(index), switch_grid_base(index), switch_vweight(index)}))
          fail($sformatf("%s/params.hex has no switch %0d", folder, index));
        if (switch_line(index) >= case_lines || (index > 0 && switch_line(index) <= switch_line(index - 1)))
          fail($sformatf("switch %0d of %s is for line %0d, outside the order or the %0d lines", index, folder,
                         switch_line(index), case_lines));
      end
    end
    $display("case %s: %0d beats, %0d lines of %0d, %0d switches, LANES %0d, STATUS 0x%02h, REVISION 0x%08h", name,
             beat_total, case_lines, panel_lines, switch_count, case_lanes, expected_status, expected_revision);
  endtask

  // WATCHDOG AND RESET CHECKS
  initial begin : watchdog
    longint unsigned progress;
    longint unsigned last_progress;
    last_progress = 0;
    forever begin
      repeat (QUIET_CYCLES) @(posedge clk);
      progress = longint'(loader.words_total) + longint'(source.accepted_total);
      if (traffic_due && progress == last_progress)
        fail($sformatf("watchdog: no plane word and no record beat for %0d cycles (%0d words and %0d beats so far)",
                       QUIET_CYCLES, loader.words_total, source.accepted_total));
      last_progress = progress;
      if (loader.cycle > cycle_limit)
        fail($sformatf("watchdog: the run passed %0d clk cycles", cycle_limit));
    end
  end

  // The core takes rst_n through two clk flops at both edges, so it enters and leaves reset on the second clk
  // edge after rst_n changes. Before it enters, a port may still accept transfers.
  logic reset_meta = 1'b0;
  logic core_reset_n = 1'b0;                // the core's reset as it stands after each clk edge
  bit core_entering_reset;

  // No port accepts a transfer while the logic behind it is in reset
  always @(posedge clk) begin
    reset_meta <= rst_n;
    core_reset_n <= reset_meta;
    core_entering_reset = core_reset_n && !(reset_meta && rst_n);
    if (reset_checks) begin
      if (!core_reset_n) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low while the core is in reset");
        if (plane_valid !== 1'b0)
          fail("plane_valid is not low while the core is in reset");
      end
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (plane_valid === 1'b1 && source.accepted == 0 && !core_entering_reset)
        fail("plane_valid rose after reset before any record of a panel was accepted");
    end
  end

  // RING ACCESS
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask);
    ring.write(address, data, mask);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string why);
    ring.read_expect(address, expected, why);
  endtask

  task automatic expect_error(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                              input string why);
    ring.expect_error(kind, address, data, why);
  endtask

  // The warp takes values above 64 as 64, so the register in use may show either form.
  task automatic check_vweight(input logic [31:0] written, input string why);
    logic [31:0] value;
    ring.read(ADDRESS_VWEIGHT, value);
    if (value != (written & MASK_VWEIGHT) && !((written & MASK_VWEIGHT) > 64 && value == 64))
      fail($sformatf("VWEIGHT reads 0x%08h, expected 0x%08h (%s)", value, written & MASK_VWEIGHT, why));
  endtask

  task automatic check_reset_values(input string why);
    read_expect(ADDRESS_ID, ID_BASE + lanes, why);
    read_expect(ADDRESS_PANEL_LINES, RESET_PANEL_LINES, why);
    read_expect(ADDRESS_STATUS, 0, why);
    read_expect(ADDRESS_LINE, 0, why);
    read_expect(ADDRESS_SHADOW_GAIN, RESET_GAIN, why);
    read_expect(ADDRESS_SHADOW_GRID_BASE, 0, why);
    read_expect(ADDRESS_SHADOW_VWEIGHT, 0, why);
    read_expect(ADDRESS_SHADOW_LINE, 0, why);
    read_expect(ADDRESS_ARM, 0, why);
    read_expect(ADDRESS_GAIN, RESET_GAIN, why);
    read_expect(ADDRESS_GRID_BASE, 0, why);
    read_expect(ADDRESS_VWEIGHT, 0, why);
    read_expect(ADDRESS_GRID_ADDR, 0, why);
    read_expect(ADDRESS_REVISION, expected_revision, why);
  endtask

  // BRING-UP
  task automatic read_id();
    logic [31:0] id;
    ring.read(ADDRESS_ID, id);
    if (id[31:8] != ID_BASE[31:8] || (id[7:0] != 4 && id[7:0] != 8))
      fail($sformatf("ID reads 0x%08h", id));
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
    if (case_lanes != lanes)
      fail($sformatf("the vectors of case %s are for LANES %0d, the design has %0d", case_name, case_lanes, lanes));
  endtask

  task automatic bring_up();
    ring.wait_cycles(4);
    loader.x_check = 1'b1;
    ring.check_outputs = 1'b1;
    reset_checks = 1'b1;
    ring.wait_cycles(2);
    ring.release_reset(1'b1);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    ring.wait_cycles(6);
    read_id();
  endtask

  task automatic configure();
    write(ADDRESS_PANEL_LINES, panel_lines, MASK_PANEL_LINES);
    read_expect(ADDRESS_PANEL_LINES, panel_lines & MASK_PANEL_LINES, "as written");
    for (int row = 0; row < 8; row++) begin
      if (grid_mask[row]) begin
        write(ADDRESS_GRID_ADDR, 32 * row, MASK_GRID_ADDR);
        for (int node = 0; node < 32; node++)
          write(ADDRESS_GRID_DATA, grid[32*row + node], MASK_ALL);
        read_expect(ADDRESS_GRID_ADDR, (32 * row + 32) & MASK_GRID_ADDR, "after 32 grid writes");
        write(ADDRESS_GRID_ADDR, 32 * row, MASK_GRID_ADDR);
        read_expect(ADDRESS_GRID_DATA, grid[32*row], $sformatf("grid row %0d node 0", row));
        write(ADDRESS_GRID_ADDR, 32 * row + 31, MASK_GRID_ADDR);
        read_expect(ADDRESS_GRID_DATA, grid[32*row + 31], $sformatf("grid row %0d node 31", row));
      end
    end
  endtask

  // PARAMETER SWITCHES
  task automatic wait_disarmed();
    logic [31:0] value;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring.read(ADDRESS_ARM, value);
      if (value[1:0] == 2'b00)
        return;
      ring.wait_cycles(2);
    end
    fail($sformatf("ARM did not clear after %0d reads (LINE %0d lines taken)", POLL_LIMIT, loader.lines_done()));
  endtask

  task automatic write_shadow(input logic [31:0] gain, input logic [31:0] grid_base, input logic [31:0] vweight,
                              input logic [31:0] line);
    write(ADDRESS_SHADOW_GAIN, gain, MASK_GAIN);
    write(ADDRESS_SHADOW_GRID_BASE, grid_base, MASK_GRID_BASE);
    write(ADDRESS_SHADOW_VWEIGHT, vweight, MASK_VWEIGHT);
    write(ADDRESS_SHADOW_LINE, line, MASK_LINE);
  endtask

  task automatic arm(input int index);
    logic [1:0] kind;
    logic [31:0] reply;
    logic [31:0] line;
    write_shadow(switch_gain(index), switch_grid_base(index), switch_vweight(index), switch_line(index));
    ring.access(KIND_WRITE, ADDRESS_ARM, 32'd1, kind, reply);
    if (kind != KIND_RESPONSE) begin
      ring.read(ADDRESS_LINE, line);
      fail($sformatf("the switch for line %0d was refused, LINE reads %0d", switch_line(index), line));
    end
  endtask

  // Every switch after the first is armed once the one before it has reached the dose unit. The loader holds
  // a line two before the switch's line short of its end until the arm is in, so that no arm comes late.
  task automatic run_switches();
    for (int index = 0; index < switch_count; index++) begin
      if (index > 0) begin
        if (switch_line(index) >= switch_line(index - 1) + 2)
          loader.gate_line = switch_line(index);
        wait_disarmed();
        loader.gate_line = switch_line(index);
        arm(index);
        loader.gate_line = -1;
      end
      if (index == stall_after_apply) begin
        if (index + 1 < switch_count)
          loader.gate_line = switch_line(index + 1);
        check_stall_after_apply(index);
        check_late_arm_in_traffic();
      end
    end
    switches_done = 1'b1;
  endtask

  initial begin : switch_sequencer
    forever begin
      wait (switches_start);
      switches_start = 1'b0;
      run_switches();
    end
  end

  // The loader stops just before the switch's line can start and then gives plane_ready one cycle at a time,
  // reading ARM after each, until the applied set is seen travelling. The stall is then held for a long time
  // while the shadow set and ARM are written.
  task automatic check_stall_after_apply(input int index);
    logic [31:0] value;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    longint unsigned caught_cycle;
    int steps;
    int line;
    line = switch_line(index);
    old_gain = index > 0 ? switch_gain(index - 1) & MASK_GAIN : RESET_GAIN;
    new_gain = switch_gain(index) & MASK_GAIN;
    loader.creep_line = line;
    wait (loader.creep_engaged);
    steps = 0;
    forever begin
      ring.read(ADDRESS_ARM, value);
      if (value[1])
        break;
      if (!value[0])
        fail($sformatf("the set for line %0d reached the dose unit within one enabled cycle, so its travel was not seen",
                       line));
      if (steps == STEP_LIMIT)
        fail($sformatf("the set for line %0d was not applied after %0d single cycles of plane_ready", line, steps));
      loader.step();
      steps++;
      repeat (4) @(posedge clk);
    end
    caught_cycle = loader.cycle;
    if (value[0])
      fail($sformatf("ARM reads 0x%08h while the set for line %0d travels", value, line));
    $display("set for line %0d seen travelling after %0d single-cycle steps", line, steps);

    expect_error(KIND_WRITE, ADDRESS_SHADOW_GAIN, (new_gain ^ 32'h155) & MASK_GAIN, "shadow write while a set travels");
    expect_error(KIND_WRITE, ADDRESS_SHADOW_GRID_BASE, (switch_grid_base(index) + 3) & MASK_GRID_BASE,
                 "shadow write while a set travels");
    expect_error(KIND_WRITE, ADDRESS_SHADOW_VWEIGHT, (switch_vweight(index) + 17) & MASK_VWEIGHT,
                 "shadow write while a set travels");
    expect_error(KIND_WRITE, ADDRESS_SHADOW_LINE, line + 40, "shadow write while a set travels");
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd1, "ARM written while a set travels");
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd0, "ARM cleared while a set travels");
    read_expect(ADDRESS_SHADOW_GAIN, new_gain, "refused shadow write");
    read_expect(ADDRESS_SHADOW_GRID_BASE, switch_grid_base(index) & MASK_GRID_BASE, "refused shadow write");
    read_expect(ADDRESS_SHADOW_VWEIGHT, switch_vweight(index) & MASK_VWEIGHT, "refused shadow write");
    read_expect(ADDRESS_SHADOW_LINE, line & MASK_LINE, "refused shadow write");
    while (loader.cycle < caught_cycle + longint'(STALL_AFTER_APPLY_CYCLES))
      @(posedge clk);
    read_expect(ADDRESS_ARM, 32'd2, "the set must still travel while plane_ready is held low");
    if (old_gain != new_gain)
      read_expect(ADDRESS_GAIN, old_gain, "the dose unit keeps the old gain until the set arrives");
    $display("plane_ready held low for %0d cycles after the apply", loader.cycle - caught_cycle);

    loader.release_creep();
    wait_disarmed();
    read_expect(ADDRESS_GAIN, new_gain, "gain of the applied set");
    read_expect(ADDRESS_GRID_BASE, switch_grid_base(index) & MASK_GRID_BASE, "grid base of the applied set");
    check_vweight(switch_vweight(index), "vertical weight of the applied set");
  endtask

  task automatic check_late_arm_in_traffic();
    logic [31:0] line;
    ring.read(ADDRESS_LINE, line);
    if (line[15:0] == 0)
      fail("LINE reads 0 after a switch was applied");
    write_shadow(32'h0F0, 32'd5, 32'd33, (line - 1) & MASK_LINE);
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd1, "ARM for a line already started");
    read_expect(ADDRESS_ARM, 32'd0, "a late arm leaves the set unarmed");
    write(ADDRESS_SHADOW_GAIN, 32'h123, MASK_GAIN);
    read_expect(ADDRESS_SHADOW_GAIN, 32'h123, "the set stays writable after a late arm");
    $display("late arm for line %0d refused at LINE %0d", (line - 1) & MASK_LINE, line);
  endtask

  // Needs LINE to stand still. A set is late when LINE - SHADOW_LINE modulo 65536 lies in 1 to 32768.
  task automatic check_arm_window();
    logic [31:0] now;
    ring.read(ADDRESS_LINE, now);
    write_shadow(32'h1FF, 32'd6, 32'd12, (now - 1) & MASK_LINE);
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd1, "SHADOW_LINE one behind LINE");
    write(ADDRESS_SHADOW_LINE, (now - 32768) & MASK_LINE, MASK_LINE);
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd1, "SHADOW_LINE 32768 behind LINE");
    read_expect(ADDRESS_ARM, 32'd0, "after refused arms");

    write(ADDRESS_SHADOW_LINE, (now + 32767) & MASK_LINE, MASK_LINE);
    write(ADDRESS_ARM, 32'd1, MASK_ARM);
    read_expect(ADDRESS_ARM, 32'd1, "armed for a line 32767 ahead");
    expect_error(KIND_WRITE, ADDRESS_SHADOW_GAIN, 32'h0AA, "shadow write while armed");
    expect_error(KIND_WRITE, ADDRESS_SHADOW_LINE, now & MASK_LINE, "shadow write while armed");
    expect_error(KIND_WRITE, ADDRESS_ARM, 32'd1, "ARM written with 1 while armed");
    read_expect(ADDRESS_SHADOW_GAIN, 32'h1FF, "refused shadow write");
    write(ADDRESS_ARM, 32'd0, MASK_ARM);
    read_expect(ADDRESS_ARM, 32'd0, "disarmed");
    write(ADDRESS_SHADOW_GAIN, 32'h0AA, MASK_GAIN);
    read_expect(ADDRESS_SHADOW_GAIN, 32'h0AA, "writable after a disarm");

    write(ADDRESS_SHADOW_LINE, now & MASK_LINE, MASK_LINE);
    write(ADDRESS_ARM, 32'd1, MASK_ARM);
    read_expect(ADDRESS_ARM, 32'd1, "armed for the next line");
    write(ADDRESS_ARM, 32'd0, MASK_ARM);
    read_expect(ADDRESS_ARM, 32'd0, "disarmed");
    read_expect(ADDRESS_LINE, now, "LINE must not move while the window is probed");
  endtask

  // RUNS
  task automatic setup_traffic(input int ready_mode, input int gap_percent, input int gap_longest);
    loader.ready_mode = ready_mode;
    source.set_gaps(gap_percent, gap_longest);
    ring.gap_percent = 15;
  endtask

  task automatic start_case();
    configure();
    if (switch_count > 0)
      arm(0);
    switches_done = 1'b0;
    loader.restart(1'b1);
    source.restart(source.cycle + 1);
    traffic_due = 1'b1;
    switches_start = 1'b1;
  endtask

  task automatic finish_case();
    logic [31:0] status;
    wait (loader.words >= total_words);
    wait (switches_done);
    repeat (500) @(posedge clk);
    traffic_due = 1'b0;
    if (loader.words != total_words)
      fail($sformatf("%0d words arrived, the run has %0d", loader.words, total_words));
    if (!source.done())
      fail($sformatf("beat %0d of %0d was never accepted", source.next_beat, beat_total));
    ring.read(ADDRESS_STATUS, status);
    if (status != expected_status)
      fail($sformatf("STATUS reads 0x%02h, the model gives 0x%02h", status, expected_status));
    read_expect(ADDRESS_LINE, total_lines & MASK_LINE, "lines started");
    read_expect(ADDRESS_ARM, 0, "every switch applied");
    read_expect(ADDRESS_PANEL_LINES, panel_lines & MASK_PANEL_LINES, "as configured");
    if (switch_count > 0) begin
      read_expect(ADDRESS_GAIN, switch_gain(switch_count - 1) & MASK_GAIN, "gain of the last switch");
      read_expect(ADDRESS_GRID_BASE, switch_grid_base(switch_count - 1) & MASK_GRID_BASE, "grid base of the last switch");
      check_vweight(switch_vweight(switch_count - 1), "vertical weight of the last switch");
    end else begin
      read_expect(ADDRESS_GAIN, RESET_GAIN, "no switch");
      read_expect(ADDRESS_GRID_BASE, 0, "no switch");
      read_expect(ADDRESS_VWEIGHT, 0, "no switch");
    end
    $display("%0d words in %0d lines match the model, STATUS 0x%02h, %0d clk cycles", loader.words, total_lines, status,
             loader.cycle);
  endtask

  // The mean time between the last words of successive lines, leaving out the pipeline fill and the last two
  // lines, which do not wait for the coverage.
  task automatic report_line_time();
    int first;
    int last;
    longint unsigned shortest;
    longint unsigned longest;
    real mean;
    first = 4;
    last = total_lines - 3;
    if (last - first < 32)
      fail($sformatf("the workload has %0d lines, too few for 32 line times after the fill", total_lines));
    shortest = 64'hFFFF_FFFF_FFFF_FFFF;
    longest = 0;
    for (int line = first + 1; line <= last; line++) begin
      if (loader.line_end[line] - loader.line_end[line - 1] < shortest)
        shortest = loader.line_end[line] - loader.line_end[line - 1];
      if (loader.line_end[line] - loader.line_end[line - 1] > longest)
        longest = loader.line_end[line] - loader.line_end[line - 1];
    end
    mean = real'(loader.line_end[last] - loader.line_end[first]) / real'(last - first);
    $display("line time %0.2f cycles mean over lines %0d to %0d, shortest %0d, longest %0d", mean, first + 1, last,
             shortest, longest);
    $display("FIGURE line_cycles %0d", int'($ceil(mean)));
  endtask

  // With no crossed pixel and no window miss, the line budget leaves only the groups, the rotation and the walk.
  // The budget has no item for a parameter apply, which restarts the warp's interpolator, so its line is left out.
  task automatic check_line_budget();
    int first;
    int last;
    int budget;
    int lines;
    longint unsigned line_cycles;
    longint unsigned longest;
    bit applies;
    first = 4;
    last = total_lines - 3;
    budget = 2048 / lanes + ROTATION_CYCLES + WALK_CYCLES;
    lines = 0;
    longest = 0;
    for (int line = first + 1; line <= last; line++) begin
      applies = 1'b0;
      for (int index = 0; index < switch_count; index++)
        if (switch_line(index) == line)
          applies = 1'b1;
      line_cycles = loader.line_end[line] - loader.line_end[line - 1];
      if (!applies) begin
        if (line_cycles > budget)
          fail($sformatf("line %0d took %0d cycles, the budget without crossings and misses is %0d", line,
                         line_cycles, budget));
        if (line_cycles > longest)
          longest = line_cycles;
        lines++;
      end
    end
    if (lines < 32)
      fail($sformatf("the line budget case gives %0d line times after the fill, 32 are needed", lines));
    $display("%0d lines without an apply took at most %0d cycles, budget %0d", lines, longest, budget);
  endtask

  task automatic report_stalls(input bit required);
    int hit;
    hit = loader.stall_bins_hit();
    $display("%0d stalls, lengths 1 to 20 seen at %0d of 160 pairs of length and word phase (modulo 8)", loader.stalls,
             hit);
    if (required && hit < 160)
      fail("the random plane_ready did not stall for every length from 1 to 20 at every word phase");
  endtask

  // CORE RESET
  task automatic on_core_reset();
    source.stop();
    loader.restart(1'b0);
  endtask

  task automatic core_reset_sequence();
    logic [47:0] request;
    logic [47:0] response;
    longint unsigned release_edge;
    int target;
    wait (switches_done);
    target = 2 * LINE_WORDS + next_random() % LINE_WORDS;
    if (target >= total_words)
      fail("the reset case is too short for a core reset in mid-traffic");
    wait (loader.words >= target);

    // A write in flight when rst_n falls gets an error response.
    traffic_due = 1'b0;
    ring.quiet("before a write cut by a core reset");
    request = {32'h0000_00AB, ADDRESS_SHADOW_GAIN, KIND_WRITE, 6'd0};
    ring.send(request, 0, 6);
    rst_n = 1'b0;
    on_core_reset();
    ring.receive(request, response);
    if (response[7:6] != KIND_ERROR)
      fail("a write in flight at a core reset was answered without error");
    $display("core reset at word %0d of line %0d", target % LINE_WORDS, target / LINE_WORDS);

    // During the reset the node refuses its own accesses and still forwards.
    expect_error(KIND_READ, ADDRESS_ID, next_random(), "core in reset");
    expect_error(KIND_WRITE, ADDRESS_PANEL_LINES, 32'd77, "core in reset");
    ring.forward(KIND_WRITE, 6'd3, ADDRESS_SHADOW_GAIN, next_random());
    ring.forward(KIND_READ, 6'd1, ADDRESS_ID, next_random());
    ring.forward(KIND_RESPONSE, 6'd0, ADDRESS_LINE, next_random());
    ring.forward(KIND_ERROR, 6'd9, ADDRESS_ARM, next_random());

    // A request that ends in the first ring_clk cycle after rst_n rises, and a beat offered in the first clk cycle.
    ring.quiet("before a write at the end of a core reset");
    request = {32'd77, ADDRESS_PANEL_LINES, KIND_WRITE, 6'd0};
    ring.send(request, 0, 5);
    fork
      ring.send(request, 5, 1);
      begin
        @(posedge clk);
        source.restart(source.cycle + 1);
        @(posedge clk);
        release_edge = source.cycle;
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
      end
    join
    ring.receive(request, response);
    if (response[7:6] != KIND_RESPONSE)
      fail("a write ending in the first ring_clk cycle after rst_n rose got an error response");
    if (response[47:16] != 32'd77)
      fail($sformatf("the response to a write of 77 ending just after the core reset carries 0x%08h", response[47:16]));
    read_expect(ADDRESS_PANEL_LINES, 32'd77, "written in the first ring_clk cycle after rst_n rose");
    wait (source.accepted > 0);
    if (source.first_accept_cycle < release_edge + 3)
      fail($sformatf("the beat offered as rst_n rose was accepted %0d edges later", source.first_accept_cycle - release_edge));
    $display("beat offered as rst_n rose accepted %0d clk edges later", source.first_accept_cycle - release_edge);

    // A second core reset while that panel runs, then a fresh panel checked word by word.
    target = LINE_WORDS + next_random() % LINE_WORDS;
    traffic_due = 1'b1;
    wait (loader.words >= target);
    traffic_due = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    on_core_reset();
    expect_error(KIND_WRITE, ADDRESS_SHADOW_VWEIGHT, 32'd3, "core in reset");
    repeat (40) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    ring.wait_cycles(6);
    check_reset_values("after a core reset");

    grid_write_sweep();
  endtask

  // GRID WRITE AGAINST A CORE RESET
  task automatic sweep_write(input logic [7:0] address, input logic [31:0] data, input string point);
    logic [1:0] kind;
    logic [31:0] reply;
    ring.access(KIND_WRITE, address, data, kind, reply);
    if (kind !== KIND_RESPONSE)
      fail($sformatf("the write of 0x%08h to %s got an error response, %s", data, ring.register_name(address), point));
    if (reply !== data)
      fail($sformatf("the response to the write of 0x%08h to %s carries 0x%08h, %s", data,
                     ring.register_name(address), reply, point));
  endtask

  // Returns 1 when the cut write was answered with an error response. The grid memory keeps its contents through
  // a core reset, so the word read afterwards tells whether the write was performed.
  task automatic grid_write_against_reset(input real delay_ns, input string point, output bit refused);
    logic [47:0] request;
    logic [47:0] response;
    logic [1:0] kind;
    logic [31:0] value;
    int unsigned first_cycle;
    int unsigned reset_cycle;
    sweep_write(ADDRESS_GRID_ADDR, SWEEP_WORD_ADDRESS, point);
    sweep_write(ADDRESS_GRID_DATA, SWEEP_OLD_DATA, point);
    sweep_write(ADDRESS_GRID_ADDR, SWEEP_WORD_ADDRESS, point);
    if (plane_ready !== 1'b1 || traffic_due || s_axis_tvalid)
      fail($sformatf("stream traffic or a plane stall during the grid write sweep, %s", point));

    // Cut write, its bytes on consecutive edges
    ring.quiet("before a grid write cut by a core reset");
    request = {SWEEP_NEW_DATA, ADDRESS_GRID_DATA, KIND_WRITE, 6'd0};
    ring.send(request, 0, 1);
    first_cycle = ring.last_byte_cycle;
    ring.send(request, 1, 4);
    fork
      begin
        ring.send(request, 5, 1);
        ring.receive(request, response);
      end
      begin
        @(posedge ring_clk);
        reset_cycle = ring.cycle;
        #(delay_ns);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
      end
    join
    if (reset_cycle != ring.last_byte_cycle || ring.last_byte_cycle != first_cycle + 5)
      fail($sformatf("the cut write's bytes were not on six consecutive edges ending at the one rst_n is timed from, %s",
                     point));

    sweep_write(ADDRESS_GRID_ADDR, SWEEP_WORD_ADDRESS, point);
    ring.access(KIND_READ, ADDRESS_GRID_DATA, next_random(), kind, value);
    if (kind !== KIND_RESPONSE)
      fail($sformatf("the read of GRID_DATA after a cut grid write got an error response, %s", point));
    refused = response[7:6] === KIND_ERROR;
    if (value !== SWEEP_OLD_DATA && value !== SWEEP_NEW_DATA)
      fail($sformatf("grid word 0x%02h reads 0x%08h after a cut write of 0x%08h over 0x%08h, %s", SWEEP_WORD_ADDRESS,
                     value, SWEEP_NEW_DATA, SWEEP_OLD_DATA, point));
    if (refused && value === SWEEP_NEW_DATA)
      fail($sformatf("a grid write was answered with an error response and was performed, %s", point));
    if (!refused && value === SWEEP_OLD_DATA)
      fail($sformatf("a grid write was answered normally and the word is unchanged, %s", point));
    if (!refused && response[47:16] !== SWEEP_NEW_DATA)
      fail($sformatf("the response to a cut grid write carries 0x%08h, %s", response[47:16], point));
  endtask

  // rst_n falls D after the edge that takes the last byte of a grid write, D from 0 to 6 ring_clk cycles in
  // eighths, each point from a fresh word. Early resets must drop the write and late ones find it done.
  task automatic grid_write_sweep();
    real ring_period_ns;
    real start_ns;
    real delay_ns;
    int saved_ready_mode;
    int saved_gap_percent;
    int refused_count;
    int served_count;
    real last_refused_ns;
    real first_served_ns;
    string point;
    bit refused;

    // Quiet stream, plane_ready high, bytes without gaps
    traffic_due = 1'b0;
    source.stop();
    saved_ready_mode = loader.ready_mode;
    saved_gap_percent = ring.gap_percent;
    loader.ready_mode = READY_ALWAYS;
    ring.gap_percent = 0;
    @(posedge ring_clk);
    start_ns = $realtime;
    @(posedge ring_clk);
    ring_period_ns = $realtime - start_ns;

    refused_count = 0;
    served_count = 0;
    last_refused_ns = -1.0;
    first_served_ns = -1.0;
    for (int step = 0; step <= 8 * SWEEP_RING_CYCLES; step++) begin
      delay_ns = step * ring_period_ns / 8.0;
      point = $sformatf("D = %0.1f ns (%0d/8 ring_clk cycle)", delay_ns, step);
      ring.situation = point;
      grid_write_against_reset(delay_ns, point, refused);
      if (refused) begin
        refused_count++;
        last_refused_ns = delay_ns;
      end else begin
        served_count++;
        if (first_served_ns < 0.0)
          first_served_ns = delay_ns;
      end
    end
    ring.situation = "";
    $display("grid write cut by a core reset at D = 0 to %0.1f ns in %0d points: %0d error responses (last at %s), %0d normal responses (first at %s)",
             SWEEP_RING_CYCLES * ring_period_ns, 8 * SWEEP_RING_CYCLES + 1, refused_count,
             refused_count > 0 ? $sformatf("%0.1f ns", last_refused_ns) : "none", served_count,
             served_count > 0 ? $sformatf("%0.1f ns", first_served_ns) : "none");
    if (refused_count == 0 || served_count == 0)
      fail("the grid write sweep did not see both an early reset that drops the write and a late one that finds it done");

    loader.ready_mode = saved_ready_mode;
    ring.gap_percent = saved_gap_percent;
  endtask

  // RING RESET
  task automatic ring_reset_after(input logic [47:0] request, input int count, input int hold, input bit noise);
    ring.quiet("before a request cut by a ring reset");
    ring.send(request, 0, count);
    ring.hold_reset(hold, noise);
    ring.release_reset(noise);
  endtask

  task automatic ring_reset_sequence();
    logic [31:0] pattern [4];
    int free_row;
    int base;
    int words_before;
    int target;
    wait (switches_done);
    target = LINE_WORDS + next_random() % LINE_WORDS;
    wait (loader.words >= target);
    free_row = -1;
    for (int row = 7; row >= 0; row--)
      if (!grid_mask[row])
        free_row = row;
    if (free_row < 0)
      fail("the reset case uses every grid row, so none is free for the ring reset checks");
    base = 32 * free_row;
    write(ADDRESS_GRID_ADDR, base, MASK_GRID_ADDR);
    for (int index = 0; index < 4; index++) begin
      pattern[index] = next_random();
      write(ADDRESS_GRID_DATA, pattern[index], MASK_ALL);
    end
    write(ADDRESS_GRID_ADDR, base + 1, MASK_GRID_ADDR);

    // In the middle of a write, held long with bytes arriving, while planes keep flowing.
    if (loader.words >= total_words)
      fail("the reset case ended before the first ring reset");
    words_before = loader.words_total;
    ring_reset_after({32'h0000_005A, ADDRESS_GRID_ADDR, KIND_WRITE, 6'd0}, 3, 40, 1'b1);
    if (loader.words_total == words_before)
      fail("no plane word arrived during a ring reset of 40 ring_clk cycles");
    read_expect(ADDRESS_GRID_ADDR, base + 1, "first access after a ring reset cut a write");
    $display("%0d plane words arrived during a ring reset of 40 ring_clk cycles", loader.words_total - words_before);

    // In the cycle after the last byte of a write.
    ring_reset_after({32'h0000_00C3, ADDRESS_GRID_ADDR, KIND_WRITE, 6'd0}, 6, 8, 1'b0);
    read_expect(ADDRESS_GRID_ADDR, base + 1, "the core sees no write from an access dropped by a ring reset");

    // In the middle of a read, whose side effect would move GRID_ADDR.
    ring_reset_after({next_random(), ADDRESS_GRID_DATA, KIND_READ, 6'd0}, 4, 5, 1'b0);
    read_expect(ADDRESS_GRID_ADDR, base + 1, "a read cut by a ring reset");

    // After an odd and after an even number of accesses, a ring reset must not replay the last one.
    write(ADDRESS_GRID_ADDR, base + 2, MASK_GRID_ADDR);
    write(ADDRESS_GRID_DATA, 32'hDEAD_0001, MASK_ALL);
    ring.hold_reset(5, 1'b0);
    ring.release_reset(1'b0);
    read_expect(ADDRESS_GRID_ADDR, base + 3, "no access replayed after a ring reset (odd count)");
    read_expect(ADDRESS_GRID_DATA, pattern[3], "no grid write replayed after a ring reset (odd count)");
    ring.hold_reset(5, 1'b0);
    ring.release_reset(1'b0);
    read_expect(ADDRESS_GRID_ADDR, base + 4, "no access replayed after a ring reset (even count)");
    write(ADDRESS_GRID_ADDR, base + 2, MASK_GRID_ADDR);
    read_expect(ADDRESS_GRID_DATA, 32'hDEAD_0001, "grid word written before the ring resets");

    // In the cycle after the last byte of a read, which the core must never see.
    write(ADDRESS_GRID_ADDR, base + 3, MASK_GRID_ADDR);
    ring_reset_after({next_random(), ADDRESS_GRID_DATA, KIND_READ, 6'd0}, 6, 6, 1'b0);
    read_expect(ADDRESS_GRID_ADDR, base + 3, "the core sees no read from an access dropped by a ring reset");
    ring.forward(KIND_READ, 6'd2, ADDRESS_LINE, next_random());
    ring.forward(KIND_RESPONSE, 6'd0, ADDRESS_ID, next_random());

    // The core registers are untouched by the ring resets.
    read_expect(ADDRESS_PANEL_LINES, panel_lines & MASK_PANEL_LINES, "after ring resets");
    if (switch_count > 0) begin
      read_expect(ADDRESS_SHADOW_GAIN, switch_gain(switch_count - 1) & MASK_GAIN, "after ring resets");
      read_expect(ADDRESS_SHADOW_GRID_BASE, switch_grid_base(switch_count - 1) & MASK_GRID_BASE, "after ring resets");
      read_expect(ADDRESS_SHADOW_VWEIGHT, switch_vweight(switch_count - 1) & MASK_VWEIGHT, "after ring resets");
      read_expect(ADDRESS_SHADOW_LINE, switch_line(switch_count - 1) & MASK_LINE, "after ring resets");
    end
    if (loader.words >= total_words)
      fail("the reset case ended before the ring reset checks did");
  endtask

  // RING
  task automatic check_register_bits(input logic [7:0] address, input logic [31:0] mask);
    logic [31:0] value;
    write(address, MASK_ALL, mask);
    read_expect(address, mask, "all ones written");
    write(address, 0, mask);
    read_expect(address, 0, "zero written");
    value = next_random();
    write(address, value, mask);
    read_expect(address, value & mask, "random value written");
  endtask

  task automatic check_ring_registers();
    logic [31:0] value;
    logic [31:0] words [4];
    logic [31:0] row_words [8];
    check_reset_values("after reset");

    check_register_bits(ADDRESS_PANEL_LINES, MASK_PANEL_LINES);
    check_register_bits(ADDRESS_SHADOW_GAIN, MASK_GAIN);
    check_register_bits(ADDRESS_SHADOW_GRID_BASE, MASK_GRID_BASE);
    check_register_bits(ADDRESS_SHADOW_VWEIGHT, MASK_VWEIGHT);
    check_register_bits(ADDRESS_SHADOW_LINE, MASK_LINE);
    check_register_bits(ADDRESS_GRID_ADDR, MASK_GRID_ADDR);
    write(ADDRESS_STATUS, MASK_ALL, MASK_STATUS);
    read_expect(ADDRESS_STATUS, 0, "no flag set yet");

    // Read-only and unmapped addresses
    expect_error(KIND_WRITE, ADDRESS_ID, next_random(), "read-only");
    expect_error(KIND_WRITE, ADDRESS_LINE, next_random(), "read-only");
    expect_error(KIND_WRITE, ADDRESS_GAIN, 32'h155, "read-only");
    expect_error(KIND_WRITE, ADDRESS_GRID_BASE, 32'h5, "read-only");
    expect_error(KIND_WRITE, ADDRESS_VWEIGHT, 32'h21, "read-only");
    expect_error(KIND_WRITE, ADDRESS_REVISION, ~expected_revision, "read-only");
    read_expect(ADDRESS_ID, ID_BASE + lanes, "refused write");
    read_expect(ADDRESS_LINE, 0, "refused write");
    read_expect(ADDRESS_GAIN, RESET_GAIN, "refused write");
    read_expect(ADDRESS_GRID_BASE, 0, "refused write");
    read_expect(ADDRESS_VWEIGHT, 0, "refused write");
    read_expect(ADDRESS_REVISION, expected_revision, "refused write");
    expect_error(KIND_READ, 8'h3C, next_random(), "unmapped");
    expect_error(KIND_WRITE, 8'h3C, next_random(), "unmapped");
    expect_error(KIND_READ, 8'h40, next_random(), "unmapped");
    expect_error(KIND_WRITE, 8'h80, next_random(), "unmapped");
    expect_error(KIND_READ, 8'hC4, next_random(), "unmapped");
    expect_error(KIND_WRITE, 8'hFC, next_random(), "unmapped");

    // Packets for other nodes
    ring.read(ADDRESS_SHADOW_GAIN, value);
    ring.forward(KIND_WRITE, 6'd1, ADDRESS_SHADOW_GAIN, ~value);
    ring.forward(KIND_READ, 6'd2, ADDRESS_ID, next_random());
    ring.forward(KIND_WRITE, 6'd17, ADDRESS_SHADOW_GAIN, next_random());
    ring.forward(KIND_READ, 6'd63, 8'hFC, next_random());
    ring.forward(KIND_RESPONSE, 6'd0, ADDRESS_STATUS, next_random());
    ring.forward(KIND_RESPONSE, 6'd5, ADDRESS_LINE, next_random());
    ring.forward(KIND_ERROR, 6'd0, ADDRESS_ARM, next_random());
    ring.forward(KIND_ERROR, 6'd63, ADDRESS_ID, next_random());
    read_expect(ADDRESS_SHADOW_GAIN, value, "writes for other nodes change nothing here");

    // Grid address wraps after word 255
    write(ADDRESS_GRID_ADDR, 32'hFE, MASK_GRID_ADDR);
    for (int index = 0; index < 4; index++) begin
      words[index] = next_random();
      write(ADDRESS_GRID_DATA, words[index], MASK_ALL);
    end
    read_expect(ADDRESS_GRID_ADDR, 32'h02, "four grid writes from 0xFE");
    write(ADDRESS_GRID_ADDR, 32'hFE, MASK_GRID_ADDR);
    for (int index = 0; index < 4; index++)
      read_expect(ADDRESS_GRID_DATA, words[index], $sformatf("grid word 0x%02h", (254 + index) % 256));
    read_expect(ADDRESS_GRID_ADDR, 32'h02, "four grid reads from 0xFE");

    // One node in every grid row, each with a value of its own
    for (int row = 0; row < 8; row++) begin
      write(ADDRESS_GRID_ADDR, 32 * row + 13, MASK_GRID_ADDR);
      row_words[row] = next_random();
      write(ADDRESS_GRID_DATA, row_words[row], MASK_ALL);
    end
    for (int row = 0; row < 8; row++) begin
      write(ADDRESS_GRID_ADDR, 32 * row + 13, MASK_GRID_ADDR);
      read_expect(ADDRESS_GRID_DATA, row_words[row], $sformatf("grid row %0d node 13", row));
    end
  endtask

  function automatic logic [67:0] first_beat(input int y0, input int y1, input int xl0);
    return {8'd0, 20'(xl0), 20'(y1), 20'(y0)};
  endfunction

  function automatic logic [67:0] second_beat(input int xr0, input int xl1, input int xr1, input bit last);
    return {3'd0, last, 4'd0, 20'(xr1), 20'(xl1), 20'(xr0)};
  endfunction

  // A panel that renders nothing and sets two flags: a record of zero width, one that starts above it (ORDER)
  // and one with y0 equal to y1 (BAD_RECORD). Every word of its lines is zero.
  task automatic send_flag_panel();
    logic [67:0] panel [6];
    panel[0] = first_beat(64, 100, 64000);
    panel[1] = second_beat(64000, 64000, 64000, 1'b0);
    panel[2] = first_beat(10, 20, 64000);
    panel[3] = second_beat(64000, 64000, 64000, 1'b0);
    panel[4] = first_beat(80, 80, 64000);
    panel[5] = second_beat(64000, 64000, 64000, 1'b1);
    source.replace(panel);
    loader.load_zero_lines(panel_lines);
    loader.restart(1'b1);
    source.restart(source.cycle + 1);
    traffic_due = 1'b1;
    wait (loader.words >= panel_lines * LINE_WORDS);
    repeat (500) @(posedge clk);
    traffic_due = 1'b0;
    if (loader.words != panel_lines * LINE_WORDS || !source.done())
      fail($sformatf("the flag panel gave %0d words for %0d lines", loader.words, panel_lines));
    read_expect(ADDRESS_LINE, (total_lines + panel_lines) & MASK_LINE, "lines started after the flag panel");
  endtask

  // The flags are cleared one at a time.
  task automatic check_status_clear();
    logic [31:0] status;
    send_flag_panel();
    status = expected_status | 32'h3;
    write(ADDRESS_STATUS, 32'd0, MASK_STATUS);
    read_expect(ADDRESS_STATUS, status, "writing 0 clears nothing");
    write(ADDRESS_STATUS, ~status & MASK_STATUS, MASK_STATUS);
    read_expect(ADDRESS_STATUS, status, "writing 1 to a clear flag changes nothing");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (status[bit_index]) begin
        write(ADDRESS_STATUS, 32'd1 << bit_index, MASK_STATUS);
        status[bit_index] = 1'b0;
        read_expect(ADDRESS_STATUS, status, $sformatf("flag %0d written with 1", bit_index));
      end
    end
    $display("STATUS 0x%02h cleared one flag at a time", expected_status | 32'h3);
  endtask

  // MAIN
  initial begin : main
    int ready_mode;
    int gap_percent;
    int gap_longest;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("cases=%s", case_root));
    ready_mode = READY_RANDOM;
    gap_percent = 5;
    gap_longest = 4;
    case (test_name)
      "workload": begin
        case_name = "workload";
        ready_mode = READY_ALWAYS;
        gap_percent = 2;
        gap_longest = 3;
      end
      "backpressure", "param_switch": begin
        case_name = test_name;
        gap_percent = 10;
        gap_longest = 8;
      end
      "reset_core", "reset_ring": case_name = "reset";
      "ring", "limits", "line_budget": begin
        case_name = test_name;
        ready_mode = READY_ALWAYS;
      end
      "miss": begin
        case_name = "miss";
        ready_mode = READY_TOGGLE;
        gap_percent = 10;
        gap_longest = 8;
      end
      "copies": begin
        case_name = "copies";
        gap_percent = 25;
        gap_longest = 20;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    ring.seed(seed_value);
    source.seed(seed_value);
    loader.seed(seed_value);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, period_ns);
    load_case(case_name);
    // A panel's planes depend only on its own records, PANEL_LINES, the grid and the parameter set, so a case
    // without switches gives the same words each time it is sent.
    if ((test_name == "backpressure" || test_name == "reset_ring") && switch_count == 0)
      passes = (REPLAY_LINES + case_lines - 1) / case_lines;
    total_words = expected_words * passes;
    total_lines = case_lines * passes;
    source.passes = passes;
    loader.passes = passes;
    cycle_limit = 64'd400_000 + 64'd8_000 * total_lines;
    if (passes > 1)
      $display("case sent %0d times, %0d lines", passes, total_lines);
    if (test_name == "param_switch") begin
      for (int index = switch_count - 1; index >= 0; index--)
        if (switch_line(index) >= 2)
          stall_after_apply = index;
      if (stall_after_apply < 0)
        fail("the param_switch case has no switch at line 2 or later to hold in flight");
    end

    setup_traffic(ready_mode, gap_percent, gap_longest);
    bring_up();
    if (test_name == "ring")
      check_ring_registers();
    for (int pass = 0; pass < (test_name == "reset_core" ? 2 : 1); pass++) begin
      start_case();
      if (test_name == "reset_core" && pass == 0) begin
        core_reset_sequence();
      end else begin
        if (test_name == "reset_ring")
          ring_reset_sequence();
        finish_case();
      end
    end

    case (test_name)
      "workload": report_line_time();
      "line_budget": check_line_budget();
      "backpressure": report_stalls(1'b1);
      "param_switch", "ring": check_arm_window();
      default: ;
    endcase
    if (test_name == "ring")
      check_status_clear();
    if (test_name == "param_switch" || test_name == "miss")
      report_stalls(1'b0);
    $display("BENCH PASS");
    $finish;
  end

endmodule

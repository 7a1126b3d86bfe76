// Miter of a slice slot and its changed copy, on shared free inputs.
module slot_miter #(
  parameter  int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_SHIFT = 6 + LANE_BITS
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [10-LANE_BITS:0] group,
  input  logic                  slice_valid,
  input  logic [17:0]           left_low,
  input  logic [17:0]           left_high,
  input  logic [17:0]           right_low,
  input  logic [17:0]           right_high
);

  logic [LANES-1:0] ref_full [2];
  logic [LANES-1:0] ref_crossing [2];
  logic [LANES-1:0] ref_start [2];
  logic [12:0]      ref_reach [2];
  logic [LANES-1:0] mut_full [2];
  logic [LANES-1:0] mut_crossing [2];
  logic [LANES-1:0] mut_start [2];
  logic [12:0]      mut_reach [2];

  coverage_slot #(
    .LANES (LANES)
  ) u_ref (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .load        (load),
    .group       (group),
    .slice_valid (slice_valid),
    .left_low    (left_low),
    .left_high   (left_high),
    .right_low   (right_low),
    .right_high  (right_high),
    .full        (ref_full),
    .crossing    (ref_crossing),
    .start       (ref_start),
    .reach       (ref_reach)
  );

  coverage_slot_mutant #(
    .LANES (LANES)
  ) u_mut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .load        (load),
    .group       (group),
    .slice_valid (slice_valid),
    .left_low    (left_low),
    .left_high   (left_high),
    .right_low   (right_low),
    .right_high  (right_high),
    .full        (mut_full),
    .crossing    (mut_crossing),
    .start       (mut_start),
    .reach       (mut_reach)
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      assert (ref_full[e] == mut_full[e]);
      assert (ref_crossing[e] == mut_crossing[e]);
      assert (ref_start[e] == mut_start[e]);
      assert (ref_reach[e] == mut_reach[e]);
    end
  end

`ifdef SLICE_IN_GROUP
  // A valid slice reaches past the left boundary of the group it is offered for, because the group is at
  // most the slice's last group, floor((right_high - 1) / 2^GROUP_SHIFT).
  always_comb begin
    if (slice_valid) begin
      assume (right_high > (18'(group) << GROUP_SHIFT));
    end
  end
`endif

`ifdef STRENGTHEN
  // The clock gates of both copies hold the same state
  always_comb begin
    assert (u_ref.u_slot_gate.u_cell.open_q == u_mut.u_slot_gate.u_cell.open_q);
  end
`endif

endmodule

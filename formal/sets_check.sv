// Checks that the slice cells offer a slot only slices that reach past the left boundary of the round's group.
module sets_check #(
  parameter  int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_BITS = 11 - LANE_BITS,
  localparam int GROUP_SHIFT = 6 + LANE_BITS
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic                  scan_en,
  input  logic                  list_take,
  input  logic                  list_take_empty,
  input  logic                  slice_valid,
  input  logic                  slice_end,
  input  logic [1:0]            slice_list,
  input  logic [4:0]            slice_bucket,
  input  logic                  slice_parity,
  input  logic [17:0]           left_low,
  input  logic [17:0]           left_high,
  input  logic [11:0]           left_mantissa,
  input  logic [3:0]            left_shift,
  input  logic [17:0]           right_low,
  input  logic [17:0]           right_high,
  input  logic [11:0]           right_mantissa,
  input  logic [3:0]            right_shift,
  input  logic [6:0]            height,
  input  logic [GROUP_BITS-1:0] last_group,
  input  logic                  line_start,
  input  logic                  round_accept,
  input  logic                  group_idle
);

  // UNIT CLOCK
  // As in the coverage: the root clock gated by the enable, and held open in reset
  logic unit_clk;

  windward_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  logic                  list_free;
  logic [1:0]            list_id;
  logic [4:0]            free_cells;
  logic                  round_valid;
  logic [GROUP_BITS-1:0] round_group;
  logic                  round_first;
  logic                  round_last;
  logic [7:0]            slot_valid;
  logic [17:0]           slot_left_low [8];
  logic [17:0]           slot_left_high [8];
  logic [17:0]           slot_right_low [8];
  logic [17:0]           slot_right_high [8];
  logic [5:0]            group_fraction [8][2];
  logic [11:0]           group_mantissa [8][2];
  logic [3:0]            group_shift [8][2];
  logic [6:0]            group_height [8];
  logic                  flag_overflow;

  coverage_sets #(
    .LANES (LANES)
  ) u_sets (
    .clk             (clk),
    .unit_clk        (unit_clk),
    .reset_n         (reset_n),
    .enable          (enable),
    .scan_en         (scan_en),
    .list_free       (list_free),
    .list_id         (list_id),
    .list_take       (list_take),
    .list_take_empty (list_take_empty),
    .free_cells      (free_cells),
    .slice_valid     (slice_valid),
    .slice_end       (slice_end),
    .slice_list      (slice_list),
    .slice_bucket    (slice_bucket),
    .slice_parity    (slice_parity),
    .left_low        (left_low),
    .left_high       (left_high),
    .left_mantissa   (left_mantissa),
    .left_shift      (left_shift),
    .right_low       (right_low),
    .right_high      (right_high),
    .right_mantissa  (right_mantissa),
    .right_shift     (right_shift),
    .height          (height),
    .last_group      (last_group),
    .line_start      (line_start),
    .round_valid     (round_valid),
    .round_accept    (round_accept),
    .round_group     (round_group),
    .round_first     (round_first),
    .round_last      (round_last),
    .group_idle      (group_idle),
    .slot_valid      (slot_valid),
    .slot_left_low   (slot_left_low),
    .slot_left_high  (slot_left_high),
    .slot_right_low  (slot_right_low),
    .slot_right_high (slot_right_high),
    .group_fraction  (group_fraction),
    .group_mantissa  (group_mantissa),
    .group_shift     (group_shift),
    .group_height    (group_height),
    .flag_overflow   (flag_overflow)
  );

  // ENVIRONMENT
  // The slice setup gives last_group = floor((right_high - 1) / 2^GROUP_SHIFT), or the last group of the line
  // for a high end past it, and drops a slice whose high end is 0. The walk issues a record only while a cell
  // is free for it, and the group stage accepts only a round on offer.
  always_comb begin
    assume (!scan_en);
    assume (!round_accept || round_valid);
    if (slice_valid) begin
`ifdef LAST_GROUP_ROUNDED_DOWN
      // A last group of floor(right_high / 2^GROUP_SHIFT), one too many where the high end is on a boundary
      assume (right_high >= (18'(last_group) << GROUP_SHIFT));
`else
      assume (right_high > (18'(last_group) << GROUP_SHIFT));
`endif
      assume (free_cells != 5'd0);
    end
  end

  // SLOT PROPERTY
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (slot_valid[k]) begin
        assert (slot_right_high[k] > (18'(round_group) << GROUP_SHIFT));
      end
    end
  end

`ifdef STRENGTHEN
  // STRENGTHENING INVARIANTS
  // A live or protected cell holds a consistent slice, the offered round lies within each of its cells, and
  // a group select keeps to cells that reach the group. Sweep state 2 is SWEEP_SELECT_GROUP.
  for (genvar c = 0; c < 24; c++) begin : g_cell
    always_comb begin
      if (u_sets.cell_valid_q[c] || u_sets.protect[c]) begin
        assert (u_sets.cell_right_high[c] > (18'(u_sets.cell_last_group[c]) << GROUP_SHIFT));
      end
      if (u_sets.f1_valid_q && u_sets.f1_mask_q[c]) begin
        assert (u_sets.cell_last_group[c] >= u_sets.f1_group_q);
      end
      if ((u_sets.sweep_state_q == 2'd2) && (u_sets.selected_q[c] || u_sets.undecided_q[c])) begin
        assert (u_sets.cell_valid_q[c] && (u_sets.cell_last_group[c] >= u_sets.group_q));
      end
    end
  end
`endif

endmodule

// Slice cells of the coverage with the bucket and carry sets, and the group selection of the sweep.
module coverage_sets #(
  parameter  int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_BITS = 11 - LANE_BITS
) (
  input  logic                  clk,             // root clock, for the clock gates
  input  logic                  unit_clk,        // unit clock, stopped while the enable is low
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic                  scan_en,

  // Bucket lists for the walk
  output logic                  list_free,
  output logic [1:0]            list_id,
  input  logic                  list_take,
  input  logic                  list_take_empty,
  output logic [4:0]            free_cells,

  // Slices from the slice setup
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

  // Sweep
  input  logic                  line_start,
  output logic                  round_valid,
  input  logic                  round_accept,
  output logic [GROUP_BITS-1:0] round_group,
  output logic                  round_first,
  output logic                  round_last,
  input  logic                  group_idle,      // the group stage ends its round and takes none
  output logic [7:0]            slot_valid,      // round being offered, one slot a column
  output logic [17:0]           slot_left_low [8],
  output logic [17:0]           slot_left_high [8],
  output logic [17:0]           slot_right_low [8],
  output logic [17:0]           slot_right_high [8],
  output logic [5:0]            group_fraction [8][2],   // round in the group stage, per slot and edge
  output logic [11:0]           group_mantissa [8][2],
  output logic [3:0]            group_shift [8][2],
  output logic [6:0]            group_height [8],

  output logic                  flag_overflow
);

  localparam int CELLS = 24;
  localparam int COLUMNS = 8;                    // one slot of the group stage each
  localparam int ROWS = 3;
  localparam int GROUP_SHIFT = 6 + LANE_BITS;
  localparam int BUCKET_GROUP_BITS = 6 - LANE_BITS;
  localparam int BUCKET_SLICES = 12;
  localparam int GROUP_SLICES = 8;
  localparam int CARRY_SLICES = 8;

  // Cell c sits in column c mod 8 and row c / 8; a column feeds one slot of the group stage.
  function automatic int cell_of(input int row, input int column);
    return row * COLUMNS + column;
  endfunction

  function automatic logic [4:0] count_cells(input logic [CELLS-1:0] cells);
    logic [4:0] total;
    total = 5'd0;
    for (int c = 0; c < CELLS; c++) begin
      total = total + 5'(cells[c]);
    end
    return total;
  endfunction

  // CELL STORAGE
  logic [17:0]           cell_left_low [CELLS];
  logic [17:0]           cell_left_high [CELLS];
  logic [11:0]           cell_left_mantissa [CELLS];
  logic [3:0]            cell_left_shift [CELLS];
  logic [17:0]           cell_right_low [CELLS];
  logic [17:0]           cell_right_high [CELLS];
  logic [11:0]           cell_right_mantissa [CELLS];
  logic [3:0]            cell_right_shift [CELLS];
  logic [6:0]            cell_height [CELLS];
  logic [GROUP_BITS-1:0] cell_first_group [CELLS];
  logic [GROUP_BITS-1:0] cell_last_group [CELLS];
  logic [1:0]            cell_list [CELLS];
  logic [8:0]            cell_key [CELLS];       // bucket and place in it: the order of the sets
  logic                  cell_parity [CELLS];
  logic [CELLS-1:0]      cell_valid_q;
  logic [CELLS-1:0]      cell_carry_q;
  logic [CELLS-1:0]      cell_write;

  logic [3:0]            list_count_q [4];

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic                  cell_clk;
    logic [17:0]           left_low_q;
    logic [17:0]           left_high_q;
    logic [11:0]           left_mantissa_q;
    logic [3:0]            left_shift_q;
    logic [17:0]           right_low_q;
    logic [17:0]           right_high_q;
    logic [11:0]           right_mantissa_q;
    logic [3:0]            right_shift_q;
    logic [6:0]            height_q;
    logic [GROUP_BITS-1:0] last_group_q;
    logic [1:0]            list_q;
    logic [8:0]            key_q;
    logic                  parity_q;

    windward_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (enable && cell_write[c]),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      left_low_q <= left_low;
      left_high_q <= left_high;
      left_mantissa_q <= left_mantissa;
      left_shift_q <= left_shift;
      right_low_q <= right_low;
      right_high_q <= right_high;
      right_mantissa_q <= right_mantissa;
      right_shift_q <= right_shift;
      height_q <= height;
      last_group_q <= last_group;
      list_q <= slice_list;
      key_q <= {slice_bucket, list_count_q[slice_list]};
      parity_q <= slice_parity;
    end

    assign cell_left_low[c] = left_low_q;
    assign cell_left_high[c] = left_high_q;
    assign cell_left_mantissa[c] = left_mantissa_q;
    assign cell_left_shift[c] = left_shift_q;
    assign cell_right_low[c] = right_low_q;
    assign cell_right_high[c] = right_high_q;
    assign cell_right_mantissa[c] = right_mantissa_q;
    assign cell_right_shift[c] = right_shift_q;
    assign cell_height[c] = height_q;
    assign cell_last_group[c] = last_group_q;
    assign cell_list[c] = list_q;
    assign cell_key[c] = key_q;
    assign cell_parity[c] = parity_q;
    assign cell_first_group[c] = left_low_q[16:GROUP_SHIFT];
  end

  // PLACEMENT
  // A slice goes to a free cell, preferably in a column with no live slice of its line that
  // reaches its first group, so that the slices of one group seldom share a column.
  logic [CELLS-1:0]   protect;
  logic [CELLS-1:0]   cell_free;
  logic [CELLS-1:0]   cell_reaching;
  logic [COLUMNS-1:0] column_free;
  logic [COLUMNS-1:0] column_reached;
  logic [COLUMNS-1:0] column_preferred;
  logic [2:0]         column_choice;
  logic [1:0]         row_choice;
  logic               place;
  logic               place_drop;
  logic [GROUP_BITS-1:0] slice_first_group;

  assign slice_first_group = left_low[16:GROUP_SHIFT];
  assign cell_free = ~cell_valid_q & ~protect;
  assign place = slice_valid && (list_count_q[slice_list] < 4'(BUCKET_SLICES));
  assign place_drop = slice_valid && !place;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      cell_reaching[c] = cell_valid_q[c] && (cell_parity[c] == slice_parity)
                      && (cell_last_group[c] >= slice_first_group);
    end
    for (int k = 0; k < COLUMNS; k++) begin
      column_free[k] = 1'b0;
      column_reached[k] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        column_free[k] = column_free[k] | cell_free[cell_of(r, k)];
        column_reached[k] = column_reached[k] | cell_reaching[cell_of(r, k)];
      end
    end
    column_preferred = column_free & ~column_reached;

    column_choice = 3'd0;
    for (int k = COLUMNS - 1; k >= 0; k--) begin
      if (column_free[k]) begin
        column_choice = 3'(k);
      end
    end
    for (int k = COLUMNS - 1; k >= 0; k--) begin
      if (column_preferred[k]) begin
        column_choice = 3'(k);
      end
    end

    row_choice = 2'd0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (cell_free[cell_of(r, 0) + int'(column_choice)]) begin
        row_choice = 2'(r);
      end
    end

    cell_write = '0;
    cell_write[cell_of(int'(row_choice), int'(column_choice))] = place;
  end

  assign free_cells = count_cells(cell_free);

  // BUCKET LISTS
  // Four lists let the walk run up to three buckets ahead of the sweep, which covers the
  // latency of the slice setup.
  logic [3:0] list_busy_q;
  logic [3:0] list_complete_q;
  logic [1:0] walk_list_q;
  logic [1:0] sweep_list_q;
  logic       bucket_done;                        // the sweep leaves its bucket

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      list_busy_q <= 4'd0;
      list_complete_q <= 4'd0;
      walk_list_q <= 2'd0;
      sweep_list_q <= 2'd0;
      for (int l = 0; l < 4; l++) begin
        list_count_q[l] <= 4'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (list_take && (walk_list_q == 2'(l))) begin
          list_busy_q[l] <= 1'b1;
          list_complete_q[l] <= list_take_empty;
          list_count_q[l] <= 4'd0;
        end else begin
          if (bucket_done && (sweep_list_q == 2'(l))) begin
            list_busy_q[l] <= 1'b0;
          end
          if (slice_end && (slice_list == 2'(l))) begin
            list_complete_q[l] <= 1'b1;
          end
          if (place && (slice_list == 2'(l))) begin
            list_count_q[l] <= list_count_q[l] + 4'd1;
          end
        end
      end
      if (list_take) begin
        walk_list_q <= walk_list_q + 2'd1;
      end
      if (bucket_done) begin
        sweep_list_q <= sweep_list_q + 2'd1;
      end
    end
  end

  assign list_free = !list_busy_q[walk_list_q];
  assign list_id = walk_list_q;

  // GROUP SELECTION
  // The candidates of a group are the carry set and the bucket set. Both are in order of
  // bucket and place in the bucket, the order kept in each cell's key, so only an overflow
  // needs the order: the radix select then picks the eight smallest keys of a set.
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_GROUP,
    SWEEP_SELECT_GROUP,
    SWEEP_SELECT_CARRY
  } sweep_state_t;

  sweep_state_t          sweep_state_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [CELLS-1:0]      candidate;
  logic [CELLS-1:0]      overlap;
  logic [CELLS-1:0]      keep;
  logic                  list_ready;
  logic                  bucket_last;
  logic                  line_last_group;
  logic                  group_overflow;
  logic                  carry_overflow;
  logic                  f1_take;
  logic                  offer;
  logic [CELLS-1:0]      offer_mask;
  logic [CELLS-1:0]      selected_q;
  logic [CELLS-1:0]      undecided_q;
  logic [3:0]            select_step_q;
  logic [CELLS-1:0]      select_result;
  logic                  select_done;
  logic                  carry_apply;
  logic [CELLS-1:0]      carry_next;

  assign list_ready = list_busy_q[sweep_list_q] && list_complete_q[sweep_list_q];
  assign bucket_last = (group_q[BUCKET_GROUP_BITS-1:0] == '1);
  assign line_last_group = (group_q == '1);

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      candidate[c] = cell_valid_q[c] && (cell_carry_q[c] || (cell_list[c] == sweep_list_q));
      overlap[c] = candidate[c] && (cell_first_group[c] <= group_q) && (group_q <= cell_last_group[c]);
      keep[c] = candidate[c] && (cell_last_group[c] > group_q);
    end
  end

  assign group_overflow = (count_cells(overlap) > 5'(GROUP_SLICES));
  assign carry_overflow = (count_cells(keep) > 5'(CARRY_SLICES));

  // Radix select, most significant key bit first, then a last step for a tie at the boundary
  logic [CELLS-1:0] zeros;
  logic [CELLS-1:0] ones;
  logic [5:0]       select_sum;

  logic [CELLS-1:0] key_bit;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      key_bit[c] = 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (select_step_q == 4'(8 - i)) begin
          key_bit[c] = cell_key[c][i];
        end
      end
      zeros[c] = undecided_q[c] && !key_bit[c];
      ones[c] = undecided_q[c] && key_bit[c];
    end
    select_sum = {1'b0, count_cells(selected_q)} + {1'b0, count_cells(zeros)};
    select_done = (select_step_q == 4'd9);
    if (count_cells(selected_q) < 5'd8) begin
      select_result = selected_q | undecided_q;
    end else begin
      select_result = selected_q;
    end
  end

  // The sweep starts in the cycle of line_start; the group count is 0 between lines.
  logic sweeping;

  assign sweeping = (sweep_state_q == SWEEP_GROUP) || ((sweep_state_q == SWEEP_IDLE) && line_start);
  assign offer = (sweeping && list_ready && !group_overflow)
              || ((sweep_state_q == SWEEP_SELECT_GROUP) && select_done);
  assign offer_mask = sweeping ? overlap : select_result;

  // A group handed to the round stage at the end of its bucket updates the carry set at once,
  // unless more than eight slices reach on, which first runs the select.
  assign carry_apply = (offer && f1_take && bucket_last && !carry_overflow)
                    || ((sweep_state_q == SWEEP_SELECT_CARRY) && select_done);
  assign carry_next = (sweep_state_q == SWEEP_SELECT_CARRY) ? select_result : keep;
  assign bucket_done = carry_apply;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_state_q <= SWEEP_IDLE;
      group_q <= '0;
      selected_q <= '0;
      undecided_q <= '0;
      select_step_q <= 4'd0;
    end else begin
      case (sweep_state_q)
        SWEEP_IDLE, SWEEP_GROUP: begin
          if (sweeping) begin
            sweep_state_q <= SWEEP_GROUP;
          end
          if (sweeping && list_ready && group_overflow) begin
            sweep_state_q <= SWEEP_SELECT_GROUP;
            selected_q <= '0;
            undecided_q <= overlap;
            select_step_q <= 4'd0;
          end else if (offer && f1_take) begin
            if (bucket_last && carry_overflow) begin
              sweep_state_q <= SWEEP_SELECT_CARRY;
              selected_q <= '0;
              undecided_q <= keep;
              select_step_q <= 4'd0;
            end else if (line_last_group) begin
              sweep_state_q <= SWEEP_IDLE;
              group_q <= '0;
            end else begin
              group_q <= group_q + 1'b1;
            end
          end
        end

        SWEEP_SELECT_GROUP, SWEEP_SELECT_CARRY: begin
          if (!select_done) begin
            select_step_q <= select_step_q + 4'd1;
            if (select_sum <= 6'd8) begin
              selected_q <= selected_q | zeros;
              undecided_q <= ones;
            end else begin
              undecided_q <= zeros;
            end
          end else if (sweep_state_q == SWEEP_SELECT_CARRY) begin
            if (line_last_group) begin
              sweep_state_q <= SWEEP_IDLE;
              group_q <= '0;
            end else begin
              sweep_state_q <= SWEEP_GROUP;
              group_q <= group_q + 1'b1;
            end
          end else if (f1_take) begin
            if (bucket_last && carry_overflow) begin
              sweep_state_q <= SWEEP_SELECT_CARRY;
              selected_q <= '0;
              undecided_q <= keep;
              select_step_q <= 4'd0;
            end else if (line_last_group) begin
              sweep_state_q <= SWEEP_IDLE;
              group_q <= '0;
            end else begin
              sweep_state_q <= SWEEP_GROUP;
              group_q <= group_q + 1'b1;
            end
          end
        end

        default: begin
          sweep_state_q <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // Cell state: placement sets a cell, the carry update keeps or frees the candidates
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      cell_valid_q <= '0;
      cell_carry_q <= '0;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (cell_write[c]) begin
          cell_valid_q[c] <= 1'b1;
          cell_carry_q[c] <= 1'b0;
        end else if (carry_apply && candidate[c]) begin
          cell_valid_q[c] <= carry_next[c];
          cell_carry_q[c] <= carry_next[c];
        end
      end
    end
  end

  // ROUNDS
  // Each column gives at most one slice a round, so a group whose slices share a column takes
  // a round for each. The cells of the group stay protected from placement until read.
  logic                  f1_valid_q;
  logic [CELLS-1:0]      f1_mask_q;
  logic [GROUP_BITS-1:0] f1_group_q;
  logic                  f1_first_q;
  logic [CELLS-1:0]      picked;
  logic [1:0]            pick_row [COLUMNS];
  logic [1:0]            group_row_q [COLUMNS];
  logic [CELLS-1:0]      group_cells_q;

  always_comb begin
    picked = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      pick_row[k] = 2'd0;
      slot_valid[k] = 1'b0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (f1_mask_q[cell_of(r, k)]) begin
          pick_row[k] = 2'(r);
          slot_valid[k] = f1_valid_q;
        end
      end
      if (slot_valid[k]) begin
        picked[cell_of(int'(pick_row[k]), k)] = 1'b1;
      end
    end
  end

  assign round_valid = f1_valid_q;
  assign round_group = f1_group_q;
  assign round_first = f1_first_q;
  assign round_last = ((f1_mask_q & ~picked) == '0);
  assign f1_take = !f1_valid_q || (round_accept && round_last);
  assign protect = (f1_valid_q ? f1_mask_q : '0) | group_cells_q;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      f1_valid_q <= 1'b0;
      f1_mask_q <= '0;
      f1_group_q <= '0;
      f1_first_q <= 1'b0;
    end else if (offer && f1_take) begin
      f1_valid_q <= 1'b1;
      f1_mask_q <= offer_mask;
      f1_group_q <= group_q;
      f1_first_q <= 1'b1;
    end else if (round_accept) begin
      f1_valid_q <= !round_last;
      f1_mask_q <= f1_mask_q & ~picked;
      f1_first_q <= 1'b0;
    end
  end

  // Cells of the round in the group stage, whose operands are read from them there
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      group_cells_q <= '0;
    end else if (round_accept) begin
      group_cells_q <= picked;
    end else if (group_idle) begin
      group_cells_q <= '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (round_accept) begin
      group_row_q <= pick_row;
    end
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic [4:0] source;
    logic [4:0] held;

    assign source = 5'(cell_of(int'(pick_row[k]), k));
    assign held = 5'(cell_of((group_row_q[k] == 2'd3) ? ROWS - 1 : int'(group_row_q[k]), k));
    assign slot_left_low[k] = cell_left_low[source];
    assign slot_left_high[k] = cell_left_high[source];
    assign slot_right_low[k] = cell_right_low[source];
    assign slot_right_high[k] = cell_right_high[source];
    assign group_fraction[k][0] = cell_left_low[held][5:0];
    assign group_fraction[k][1] = cell_right_low[held][5:0];
    assign group_mantissa[k][0] = cell_left_mantissa[held];
    assign group_mantissa[k][1] = cell_right_mantissa[held];
    assign group_shift[k][0] = cell_left_shift[held];
    assign group_shift[k][1] = cell_right_shift[held];
    assign group_height[k] = cell_height[held];

    // Cell indices in range
    // The check also runs in reset, because a disable on reset_n makes the lint report a synchronous use of it.
    assert property (@(posedge clk) (source < 5'(CELLS)) && (held < 5'(CELLS)))
      else $fatal(1, "coverage_sets column %0d: cell index past the last cell (source %0d, held %0d)", k, source, held);
  end

  // FLAGS
  logic overflow_q;

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= place_drop
                 || (sweeping && list_ready && group_overflow)
                 || (offer && f1_take && bucket_last && carry_overflow);
    end
  end

  assign flag_overflow = overflow_q;

endmodule

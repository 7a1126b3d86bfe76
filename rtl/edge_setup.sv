// Edge setup: checks records, computes slopes and bucket keys, and builds the band lists.
module edge_setup (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Record stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic [14:0] panel_lines,

  // Edge bank writes
  output logic        edge_write_access,
  output logic        edge_write_bank,
  output logic [7:0]  edge_write_address,
  output logic [63:0] edge_write_data,
  output logic [63:0] edge_write_mask,

  // Bucket heads
  input  logic        head_bank,
  input  logic [4:0]  head_bucket,
  output logic [6:0]  head_index,

  // Band descriptors
  output logic        band_valid,
  output logic        band_bank,
  output logic [7:0]  band_index,
  output logic [6:0]  band_lines,
  output logic        band_first,
  output logic        band_last,
  input  logic        band_take,
  input  logic        band_release,
  input  logic        copy_pass_done,

  // Copies from the coverage
  input  logic        coverage_enable,
  input  logic        copy_valid,
  input  logic [19:0] copy_y0,
  input  logic [19:0] copy_y1,
  input  logic [19:0] copy_xl0,
  input  logic [30:0] copy_slope_left,
  input  logic [19:0] copy_xr0,
  input  logic [30:0] copy_slope_right,
  input  logic [7:0]  copy_band_index,
  output logic        copy_ready,

  // Flags
  output logic        flag_bad_record,
  output logic        flag_order,
  output logic        flag_list_full
);

  localparam logic [6:0] EMPTY = 7'd127;
  localparam logic [6:0] CAPACITY = 7'd85;

  // Offset from y0 to the line where the left edge lies furthest left in the band, which is the
  // clipped top for a rising edge and the clipped bottom for a falling one. The differences are
  // formed side by side and then selected, to keep one adder in the path.
  function automatic logic [19:0] key_offset(input logic [19:0] y0, input logic [19:0] y1,
                                             input logic [7:0] band, input logic negative);
    logic [20:0] top;
    logic [20:0] bottom;
    logic [20:0] to_top;
    logic [20:0] to_bottom;
    logic [19:0] to_end;
    top = {1'b0, band, 12'd0};
    bottom = {band + 9'd1, 12'd0};
    to_top = top - {1'b0, y0};
    to_bottom = bottom - {1'b0, y0};
    to_end = y1 - y0;
    if (negative) begin
      return ({1'b0, y1} < bottom) ? to_end : to_bottom[19:0];
    end
    return to_top[20] ? 20'd0 : to_top[19:0];
  endfunction

  typedef enum logic [1:0] {
    BAND_IDLE,     // between panels
    BAND_WAIT,     // next band waits for its bank and the copy pass
    BAND_OPEN,     // stream records go to the open band
    BAND_CLOSE     // open band waits to be handed over
  } band_state_t;

  // STREAM INPUT

  logic        ready_q;
  logic        second_beat_q;
  logic        panel_start_q;
  logic        record_full_q;
  logic        record_checked_q;
  logic        take_q;              // the checked record moves on to division in this cycle
  logic        beat_accept;
  logic        beat_end;
  logic        record_full_next;

  logic        beat0_clk;
  logic        beat1_clk;
  logic [19:0] record_y0;
  logic [19:0] record_y1;
  logic [19:0] record_xl0;
  logic [19:0] record_xr0;
  logic [19:0] record_xl1;
  logic [19:0] record_xr1;
  logic        record_first;
  logic        record_last;
  logic [13:0] record_last_line;    // PANEL_LINES - 1, sampled with a panel's first beat
  logic [13:0] sampled_last_line;

  assign beat_accept = s_axis_tvalid && ready_q;
  assign beat_end = beat_accept && second_beat_q;
  assign record_full_next = (record_full_q && !take_q) || beat_end;

  // Zero and values above the limit both stand for 16384 lines
  assign sampled_last_line = (panel_lines == 15'd0 || panel_lines[14]) ? 14'h3fff : 14'(panel_lines - 15'd1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      second_beat_q <= 1'b0;
      panel_start_q <= 1'b1;
      record_full_q <= 1'b0;
    end else begin
      ready_q <= !record_full_next;
      record_full_q <= record_full_next;
      if (beat_accept) begin
        second_beat_q <= !second_beat_q;
      end
      if (beat_end) begin
        panel_start_q <= s_axis_tlast;
      end
    end
  end

  // Beat registers load on every ready cycle of their beat, so their gates never wait on tvalid.
  // A cycle without a beat loads data that the accepted beat overwrites later.
  windward_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (ready_q && !second_beat_q),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  windward_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (ready_q && second_beat_q),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    record_y0 <= s_axis_tdata[19:0];
    record_y1 <= s_axis_tdata[39:20];
    record_xl0 <= s_axis_tdata[59:40];
    record_first <= panel_start_q;
    record_last_line <= sampled_last_line;
  end

  always_ff @(posedge beat1_clk) begin
    record_xr0 <= s_axis_tdata[19:0];
    record_xl1 <= s_axis_tdata[39:20];
    record_xr1 <= s_axis_tdata[59:40];
    record_last <= s_axis_tlast;
  end

  // RECORD CHECK

  logic        record_check;
  logic        check_clk;
  logic [19:0] height;
  logic        left_negative;
  logic        right_negative;
  logic [19:0] left_magnitude;
  logic [19:0] right_magnitude;
  logic [13:0] line_limit;
  logic        bad_record;
  logic        out_of_order;

  logic [13:0] panel_last_line_q;
  logic [19:0] previous_y0_q;
  logic        flag_bad_record_q;
  logic        flag_order_q;

  logic [19:0] checked_height;
  logic [19:0] checked_left_magnitude;
  logic [19:0] checked_right_magnitude;
  logic        checked_left_negative;
  logic        checked_right_negative;
  logic        checked_discard;

  assign record_check = record_full_q && !record_checked_q;

  assign height = record_y1 - record_y0;
  assign left_negative = (record_xl1 < record_xl0);
  assign right_negative = (record_xr1 < record_xr0);
  assign left_magnitude = left_negative ? (record_xl0 - record_xl1) : (record_xl1 - record_xl0);
  assign right_magnitude = right_negative ? (record_xr0 - record_xr1) : (record_xr1 - record_xr0);
  assign line_limit = record_first ? record_last_line : panel_last_line_q;

  // Contract rules. An edge is too flat when |dx| >= 64 dy, which is floor(|dx| / 64) >= dy.
  assign bad_record = (record_y1 <= record_y0)
                   || (record_xl0 > record_xr0)
                   || (record_xl1 > record_xr1)
                   || ({6'd0, left_magnitude[19:6]} >= height)
                   || ({6'd0, right_magnitude[19:6]} >= height)
                   || (record_y0[19:6] > line_limit);

  // Order against the last accepted record of the panel
  assign out_of_order = !record_first && (record_y0 < previous_y0_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_checked_q <= 1'b0;
      panel_last_line_q <= 14'd0;
      previous_y0_q <= 20'd0;
      flag_bad_record_q <= 1'b0;
      flag_order_q <= 1'b0;
    end else begin
      flag_bad_record_q <= record_check && bad_record;
      flag_order_q <= record_check && out_of_order;
      if (take_q) begin
        record_checked_q <= 1'b0;
      end else if (record_check) begin
        record_checked_q <= 1'b1;
      end
      if (record_check && record_first) begin
        panel_last_line_q <= record_last_line;
      end
      if (record_check && record_first) begin
        previous_y0_q <= bad_record ? 20'd0 : record_y0;
      end else if (record_check && !bad_record && !out_of_order) begin
        previous_y0_q <= record_y0;
      end
    end
  end

  windward_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (record_check),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    checked_height <= height;
    checked_left_magnitude <= left_magnitude;
    checked_right_magnitude <= right_magnitude;
    checked_left_negative <= left_negative;
    checked_right_negative <= right_negative;
    checked_discard <= bad_record || out_of_order;
  end

  // SLOPE DIVISION

  logic        divide_full_q;
  logic        divide_first_q;      // record opens a panel that has not been started yet
  logic        leave_q;             // the divided record goes to the key stage or is dropped in this cycle
  logic        divide_start_q;      // the divider takes the checked record in this cycle
  logic        divide_done;
  logic        divide_clk;

  logic        record_checked_next;
  logic        discard_next;
  logic        divide_full_next;
  logic        divide_member;
  logic        key_empty_next;
  logic        leave_next;
  logic        take_next;

  logic [19:0] divide_y0;
  logic [19:0] divide_y1;
  logic [19:0] divide_xl0;
  logic [19:0] divide_xr0;
  logic        divide_left_negative;
  logic        divide_right_negative;
  logic        divide_last;
  logic        divide_discard;
  logic [13:0] divide_last_line;
  logic [7:0]  divide_band;

  logic [3:0]  divide_count_q;      // step cycles run on the record
  logic        divide_advance;
  logic        divide_last_step;
  logic        divide_finished;
  logic [29:0] left_quotient;
  logic [29:0] right_quotient;
  logic        left_round;
  logic        right_round;

  logic        gate_start;
  logic        gate_pass;
  logic        band_is_open;
  logic [7:0]  band_current_q;
  logic        key_full_q;
  logic        key_leave;
  logic        key_load;

  // HAND-OVER PLAN
  // Take and leave are decided a cycle ahead, so the divider's operand select and the key stage's
  // load come straight from registers. A record leaves in the cycle its last step ends, and the
  // next one starts in the same cycle, which keeps one record every ten cycles.
  // The start is registered apart from take_q, with the discard decision that checked_discard will
  // hold, because the select of 140 operand bits in front of three subtract steps sets the clock.
  assign divide_advance = (divide_count_q != 4'd0) && (divide_count_q != 4'd10);
  assign divide_last_step = (divide_count_q == 4'd9);
  assign divide_finished = (divide_count_q == 4'd10);
  assign divide_done = divide_discard || divide_finished;
  assign divide_band = divide_y0[19:12];

  assign record_checked_next = (record_checked_q && !take_q) || record_check;
  assign discard_next = record_check ? (bad_record || out_of_order) : checked_discard;
  assign divide_full_next = (divide_full_q && !leave_q) || take_q;
  assign divide_member = divide_full_q && !leave_q && (!divide_first_q || gate_start);
  assign key_empty_next = (!key_full_q || key_leave) && !key_load;
  assign leave_next = divide_member
                   && (divide_discard
                       || ((divide_last_step || divide_finished) && band_is_open
                           && divide_band == band_current_q && key_empty_next));
  assign take_next = record_checked_next && (!divide_full_next || leave_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divide_full_q <= 1'b0;
      divide_first_q <= 1'b0;
      divide_count_q <= 4'd0;
      take_q <= 1'b0;
      divide_start_q <= 1'b0;
      leave_q <= 1'b0;
    end else begin
      take_q <= take_next;
      divide_start_q <= take_next && !discard_next;
      leave_q <= leave_next;
      divide_full_q <= divide_full_next;
      if (divide_start_q) begin
        divide_count_q <= 4'd1;
      end else if (divide_advance) begin
        divide_count_q <= divide_count_q + 4'd1;
      end
      if (take_q) begin
        divide_first_q <= record_first;
      end else if (gate_start) begin
        divide_first_q <= 1'b0;
      end
    end
  end

  windward_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (take_q),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    divide_y0 <= record_y0;
    divide_y1 <= record_y1;
    divide_xl0 <= record_xl0;
    divide_xr0 <= record_xr0;
    divide_left_negative <= checked_left_negative;
    divide_right_negative <= checked_right_negative;
    divide_last <= record_last;
    divide_discard <= checked_discard;
    divide_last_line <= record_last_line;
  end

  slope_divider u_left_divider (
    .clk       (clk),
    .scan_en   (scan_en),
    .start     (divide_start_q),
    .advance   (divide_advance),
    .magnitude (checked_left_magnitude),
    .divisor   (checked_height),
    .quotient  (left_quotient),
    .round_up  (left_round)
  );

  slope_divider u_right_divider (
    .clk       (clk),
    .scan_en   (scan_en),
    .start     (divide_start_q),
    .advance   (divide_advance),
    .magnitude (checked_right_magnitude),
    .divisor   (checked_height),
    .quotient  (right_quotient),
    .round_up  (right_round)
  );

  // BAND SEQUENCE

  band_state_t band_state_q;
  logic        band_current_first_q;
  logic        band_current_bank_q;
  logic [7:0]  last_band_q;
  logic [6:0]  last_band_lines_q;
  logic        panel_rest_q;          // the panel's last record has passed
  logic        next_bank_q;
  logic [1:0]  bank_busy_q;
  logic        release_bank_q;
  logic [1:0]  copy_passes_due_q;     // closed bands whose copy pass has not ended

  logic        band_valid_q;
  logic        band_bank_q;
  logic [7:0]  band_index_q;
  logic [6:0]  band_lines_q;
  logic        band_first_q;
  logic        band_last_q;

  logic        gate_item;
  logic        gate_discard;
  logic        gate_later;
  logic        band_open;
  logic        band_close;
  logic        drained;
  logic        current_is_last;
  logic        copy_take;
  logic        store_full_q;
  logic        write_access_q;

  assign gate_item = divide_full_q && divide_done;
  assign gate_start = gate_item && divide_first_q && (band_state_q == BAND_IDLE);
  assign gate_pass = leave_q && !divide_discard;
  assign gate_discard = leave_q && divide_discard;
  assign gate_later = gate_item && !leave_q && !divide_first_q && !divide_discard && band_is_open
                   && (divide_band != band_current_q);
  assign band_is_open = (band_state_q == BAND_OPEN);

  assign band_open = (band_state_q == BAND_WAIT) && !bank_busy_q[next_bank_q]
                  && (band_current_first_q || copy_passes_due_q == 2'd0);
  assign drained = !key_full_q && !store_full_q && !write_access_q;
  assign band_close = (band_state_q == BAND_CLOSE) && drained && (!band_valid_q || band_take);
  assign current_is_last = (band_current_q == last_band_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_state_q <= BAND_IDLE;
      band_current_q <= 8'd0;
      band_current_first_q <= 1'b0;
      band_current_bank_q <= 1'b0;
      last_band_q <= 8'd0;
      last_band_lines_q <= 7'd64;
      panel_rest_q <= 1'b0;
      next_bank_q <= 1'b0;
      bank_busy_q <= 2'b00;
      release_bank_q <= 1'b0;
      copy_passes_due_q <= 2'd0;
    end else begin
      case (band_state_q)
        BAND_IDLE: begin
          if (gate_start) begin
            band_state_q <= BAND_WAIT;
            band_current_q <= 8'd0;
            band_current_first_q <= 1'b1;
            last_band_q <= divide_last_line[13:6];
            last_band_lines_q <= {1'b0, divide_last_line[5:0]} + 7'd1;
          end
        end
        BAND_WAIT: begin
          if (band_open) begin
            band_state_q <= BAND_OPEN;
            band_current_bank_q <= next_bank_q;
            next_bank_q <= !next_bank_q;
          end
        end
        BAND_OPEN: begin
          if (panel_rest_q || gate_later) begin
            band_state_q <= BAND_CLOSE;
          end
        end
        BAND_CLOSE: begin
          if (band_close) begin
            if (current_is_last) begin
              band_state_q <= BAND_IDLE;
            end else begin
              band_state_q <= BAND_WAIT;
              band_current_q <= band_current_q + 8'd1;
              band_current_first_q <= 1'b0;
            end
          end
        end
      endcase

      if (band_close && current_is_last) begin
        panel_rest_q <= 1'b0;
      end else if ((gate_pass || gate_discard) && divide_last) begin
        panel_rest_q <= 1'b1;
      end

      if (band_release) begin
        release_bank_q <= !release_bank_q;
      end
      for (int b = 0; b < 2; b++) begin
        if (band_open && next_bank_q == 1'(b)) begin
          bank_busy_q[b] <= 1'b1;
        end else if (band_release && release_bank_q == 1'(b)) begin
          bank_busy_q[b] <= 1'b0;
        end
      end

      if (band_close && !copy_pass_done) begin
        copy_passes_due_q <= copy_passes_due_q + 2'd1;
      end else if (!band_close && copy_pass_done) begin
        copy_passes_due_q <= copy_passes_due_q - 2'd1;
      end
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      band_valid_q <= 1'b0;
      band_bank_q <= 1'b0;
      band_index_q <= 8'd0;
      band_lines_q <= 7'd0;
      band_first_q <= 1'b0;
      band_last_q <= 1'b0;
    end else begin
      if (band_close) begin
        band_valid_q <= 1'b1;
        band_bank_q <= band_current_bank_q;
        band_index_q <= band_current_q;
        band_lines_q <= current_is_last ? last_band_lines_q : 7'd64;
        band_first_q <= band_current_first_q;
        band_last_q <= current_is_last;
      end else if (band_take) begin
        band_valid_q <= 1'b0;
      end
    end
  end

  assign band_valid = band_valid_q;
  assign band_bank = band_bank_q;
  assign band_index = band_index_q;
  assign band_lines = band_lines_q;
  assign band_first = band_first_q;
  assign band_last = band_last_q;

  // BUCKET KEY

  logic        key_busy;
  logic        key_clk;
  logic [4:0]  key_bucket;
  logic        store_free;

  logic [30:0] divided_left_slope;
  logic [30:0] divided_right_slope;
  logic [19:0] load_y0;
  logic [19:0] load_y1;
  logic [19:0] load_xl0;
  logic [19:0] load_xr0;
  logic [19:0] copy_offset;
  logic [19:0] copy_offset_q;
  logic        copy_seen_q;         // copy_valid was high without a transfer in the last cycle
  logic [19:0] divided_offset;
  logic [19:0] load_offset;
  logic [30:0] load_left_slope;
  logic [30:0] load_right_slope;

  logic [19:0] key_y0;
  logic [19:0] key_y1;
  logic [19:0] key_xl0;
  logic [19:0] key_xr0;
  logic [30:0] key_left_slope;
  logic [30:0] key_right_slope;
  logic        key_copy;
  logic        key_bank;

  // A stream record never reaches a band that still takes copies, so copies only yield to a
  // planned stream hand-over. A copy is taken in its second valid cycle at the earliest, from an
  // empty stage, so its offset comes from a register and the list writes stay out of the path
  // to the load select. The coverage holds a copy until it is taken.
  assign key_leave = key_full_q && !key_busy && store_free;
  assign copy_ready = !key_full_q && !gate_pass && copy_seen_q;
  assign copy_take = copy_valid && coverage_enable && copy_ready;
  assign key_load = copy_take || gate_pass;

  assign load_y0 = copy_take ? copy_y0 : divide_y0;
  assign load_y1 = copy_take ? copy_y1 : divide_y1;
  assign load_xl0 = copy_take ? copy_xl0 : divide_xl0;
  assign load_xr0 = copy_take ? copy_xr0 : divide_xr0;
  assign load_left_slope = copy_take ? copy_slope_left : divided_left_slope;

  assign copy_offset = key_offset(copy_y0, copy_y1, copy_band_index, copy_slope_left[30]);
  assign divided_offset = key_offset(divide_y0, divide_y1, divide_band, divide_left_negative);
  assign load_offset = copy_take ? copy_offset_q : divided_offset;
  assign load_right_slope = copy_take ? copy_slope_right : divided_right_slope;

  // SIGNED SLOPES
  // A falling edge takes -(q + r), which is ~q + !r, so one incrementer serves both signs.
  assign divided_left_slope = ({1'b0, left_quotient} ^ {31{divide_left_negative}})
                            + {30'd0, left_round ^ divide_left_negative};
  assign divided_right_slope = ({1'b0, right_quotient} ^ {31{divide_right_negative}})
                             + {30'd0, right_round ^ divide_right_negative};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      key_full_q <= 1'b0;
      copy_seen_q <= 1'b0;
    end else begin
      copy_seen_q <= copy_valid && !copy_take;
      if (key_load) begin
        key_full_q <= 1'b1;
      end else if (key_leave) begin
        key_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_offset_q <= copy_offset;
  end

  windward_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  // Copies go to the bank of the band that opens next, stream records to the open band
  always_ff @(posedge key_clk) begin
    key_y0 <= load_y0;
    key_y1 <= load_y1;
    key_xl0 <= load_xl0;
    key_xr0 <= load_xr0;
    key_left_slope <= load_left_slope;
    key_right_slope <= load_right_slope;
    key_copy <= copy_take;
    key_bank <= copy_take ? next_bank_q : band_current_bank_q;
  end

  edge_setup_key u_key (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (key_load),
    .start_offset   (load_offset),
    .start_negative (load_left_slope[30]),
    .x0             (key_xl0),
    .slope          (key_left_slope),
    .busy           (key_busy),
    .bucket         (key_bucket)
  );

  // LIST WRITES

  logic        store_leave;
  logic        store_clk;
  logic [1:0]  store_step_q;
  logic [6:0]  store_index_q;
  logic        store_link_q;        // an append behind an existing tail
  logic [6:0]  store_tail_q;

  logic [19:0] store_y0;
  logic [19:0] store_y1;
  logic [19:0] store_xl0;
  logic [19:0] store_xr0;
  logic [30:0] store_left_slope;
  logic [30:0] store_right_slope;
  logic        store_copy;
  logic        store_bank;
  logic [4:0]  store_bucket;

  logic [6:0]  allocated_q [2];
  logic [6:0]  allocated;
  logic        list_full;
  logic        store_first_step;
  logic [6:0]  record_index;
  logic [7:0]  record_address;
  logic [7:0]  tail_address;
  logic [6:0]  bank_head;
  logic [6:0]  bank_tail;
  logic        write_head;
  logic        write_tail;

  logic        write_clk;
  logic        write_bank_q;
  logic [7:0]  write_address_q;
  logic [50:0] write_data_q;
  logic        write_link_q;
  logic        flag_list_full_q;

  assign store_first_step = store_full_q && (store_step_q == 2'd0);
  assign allocated = allocated_q[store_bank];
  assign list_full = (allocated == CAPACITY);
  assign record_index = store_first_step ? allocated : store_index_q;
  assign record_address = {record_index, 1'b0} + {1'b0, record_index};
  assign tail_address = {store_tail_q, 1'b0} + {1'b0, store_tail_q};

  assign store_leave = store_full_q && ((store_first_step && list_full)
                    || (store_step_q == 2'd2 && !store_link_q)
                    || (store_step_q == 2'd3));
  assign store_free = !store_full_q || store_leave;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_full_q <= 1'b0;
      store_step_q <= 2'd0;
      store_index_q <= 7'd0;
      store_link_q <= 1'b0;
      store_tail_q <= 7'd0;
      allocated_q[0] <= 7'd0;
      allocated_q[1] <= 7'd0;
    end else begin
      if (key_leave) begin
        store_full_q <= 1'b1;
      end else if (store_leave) begin
        store_full_q <= 1'b0;
      end

      if (store_leave || !store_full_q) begin
        store_step_q <= 2'd0;
      end else begin
        store_step_q <= store_step_q + 2'd1;
      end

      if (store_first_step && !list_full) begin
        store_index_q <= allocated;
        store_link_q <= !store_copy && (bank_tail != EMPTY);
        store_tail_q <= bank_tail;
      end

      for (int b = 0; b < 2; b++) begin
        if (band_release && release_bank_q == 1'(b)) begin
          allocated_q[b] <= 7'd0;
        end else if (store_first_step && !list_full && store_bank == 1'(b)) begin
          allocated_q[b] <= allocated_q[b] + 7'd1;
        end
      end
    end
  end

  windward_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (key_leave),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_y0 <= key_y0;
    store_y1 <= key_y1;
    store_xl0 <= key_xl0;
    store_xr0 <= key_xr0;
    store_left_slope <= key_left_slope;
    store_right_slope <= key_right_slope;
    store_copy <= key_copy;
    store_bank <= key_bank;
    store_bucket <= key_bucket;
  end

  // BUCKET LINKS
  // A copy goes in front of its bucket's head. A stream record goes behind the tail, whose link
  // field is rewritten under the bit mask in the last step.
  assign write_head = store_first_step && !list_full && (store_copy || bank_tail == EMPTY);
  assign write_tail = store_first_step && !list_full && (!store_copy || bank_head == EMPTY);

  edge_setup_buckets u_buckets (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .head_bank   (head_bank),
    .head_bucket (head_bucket),
    .head_index  (head_index),
    .bank        (store_bank),
    .bucket      (store_bucket),
    .lookup      (store_first_step),
    .bank_head   (bank_head),
    .bank_tail   (bank_tail),
    .write_head  (write_head),
    .write_tail  (write_tail),
    .write_index (allocated),
    .clear_heads ({band_release && release_bank_q, band_release && !release_bank_q}),
    .clear_tails (band_close)
  );

  // WRITE PORT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_access_q <= 1'b0;
      flag_list_full_q <= 1'b0;
    end else begin
      write_access_q <= store_full_q && !(store_first_step && list_full);
      flag_list_full_q <= store_first_step && list_full;
    end
  end

  windward_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_full_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= store_bank;
    write_link_q <= (store_step_q == 2'd3);
    case (store_step_q)
      2'd0: begin
        write_address_q <= record_address;
        write_data_q <= {4'd0, store_copy ? bank_head : EMPTY, store_y1, store_y0};
      end
      2'd1: begin
        write_address_q <= record_address + 8'd1;
        write_data_q <= {store_left_slope, store_xl0};
      end
      2'd2: begin
        write_address_q <= record_address + 8'd2;
        write_data_q <= {store_right_slope, store_xr0};
      end
      default: begin
        write_address_q <= tail_address;
        write_data_q <= {4'd0, store_index_q, 40'd0};
      end
    endcase
  end

  assign edge_write_access = write_access_q;
  assign edge_write_bank = write_bank_q;
  assign edge_write_address = write_address_q;
  assign edge_write_data = {13'd0, write_data_q};
  assign edge_write_mask = write_link_q ? {17'd0, 7'h7f, 40'd0} : {64{1'b1}};

  // FLAGS AND READY

  assign flag_bad_record = flag_bad_record_q;
  assign flag_order = flag_order_q;
  assign flag_list_full = flag_list_full_q;
  assign s_axis_tready = ready_q;

endmodule

// Line sequencer: starts coverage, warp and output lines, rotates the banks and issues the parameter apply.
module sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,

  // Coverage
  input  logic        line_request,
  input  logic        line_first,
  input  logic        line_last,
  output logic        line_start,
  input  logic        line_done,
  output logic [1:0]  coverage_bank,
  output logic        coverage_busy,        // coverage owns coverage_bank

  // Warp
  output logic        warp_start,
  output logic [1:0]  warp_bank_above,
  output logic [1:0]  warp_bank_center,
  output logic [1:0]  warp_bank_below,
  output logic        warp_row_above_valid,
  output logic        warp_row_below_valid,
  output logic        warp_start_apply,
  output logic [9:0]  apply_gain,
  output logic [2:0]  apply_grid_base,
  output logic [6:0]  apply_vweight,
  input  logic        warp_fetch_done,

  // Corner turn and plane output
  input  logic        corner_line_done,
  output logic        out_start,
  output logic        out_bank,
  input  logic        out_line_done,

  // Register file
  input  logic        arm_request,
  input  logic        arm_value,
  input  logic [15:0] arm_line,
  input  logic [9:0]  shadow_gain,
  input  logic [2:0]  shadow_grid_base,
  input  logic [6:0]  shadow_vweight,
  output logic        arm_response,
  output logic        arm_error,
  output logic        armed,
  output logic        in_flight,
  input  logic        apply_reached,
  output logic [15:0] line_count
);

  // EVENTS
  // The fetch runs on its own enable, so its done pulse is taken by its rising edge in every cycle.
  logic fetch_done_seen_q;
  logic fetch_done;
  logic coverage_done;
  logic corner_done;
  logic output_done;

  assign fetch_done = warp_fetch_done & ~fetch_done_seen_q;
  assign coverage_done = enable & line_done;
  assign corner_done = enable & corner_line_done;
  assign output_done = enable & out_line_done;

  // LINE STATE
  logic        coverage_busy_q;
  logic [1:0]  coverage_lead_q;             // coverage lines started less warp fetches done
  logic [1:0]  covered_ahead_q;             // coverage lines done less warp lines started
  logic        warp_fetching_q;
  logic [1:0]  warp_lead_q;                 // warp lines started less output lines done
  logic [1:0]  corner_lead_q;               // corner lines done less output lines started
  logic        output_busy_q;
  logic [1:0]  coverage_line_q;
  logic [3:0]  first_q;
  logic [3:0]  last_q;
  logic [15:0] line_count_q;
  logic        output_line_q;
  logic        arm_pending_q;               // arm check under way
  logic        arm_decide_q;

  // START CONDITIONS
  logic start_coverage;
  logic start_warp;
  logic start_output;
  logic warp_rows_ready;

  assign warp_rows_ready = (covered_ahead_q >= 2'd2) | ((covered_ahead_q != 2'd0) & last_q[line_count_q[1:0]]);
  assign start_coverage = enable & ~coverage_busy_q & line_request & (coverage_lead_q != 2'd3);
  assign start_output = enable & ~output_busy_q & (corner_lead_q != 2'd0);

  if (LANES == 8) begin : g_early_warp
    // Warp line y may start while line y-2 is still read from the plane buffer that line y is written to. Its first
    // write comes 16 enabled cycles after its start at the earliest, so a start decided in cycle 240 of the output
    // writes in cycle 257, after the last read (255) and its capture (256).
    logic [7:0] output_count_q;             // enabled cycles since the output's first read
    logic       output_tail_q;              // output of the oldest line at cycle 240 or later

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        output_count_q <= 8'd0;
        output_tail_q <= 1'b0;
      end else if (start_output | output_done) begin
        output_count_q <= 8'd0;
        output_tail_q <= 1'b0;
      end else if (enable & output_busy_q & ~output_tail_q) begin
        output_count_q <= output_count_q + 8'd1;
        output_tail_q <= output_count_q == 8'd239;
      end
    end

    assign start_warp = enable & ~warp_fetching_q & warp_rows_ready &
                        ((warp_lead_q <= 2'd1) | ((warp_lead_q == 2'd2) & output_tail_q)) & ~arm_pending_q &
                        ~arm_decide_q;
  end else begin : g_warp
    assign start_warp = enable & ~warp_fetching_q & warp_rows_ready & (warp_lead_q <= 2'd1) & ~arm_pending_q &
                        ~arm_decide_q;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_done_seen_q <= 1'b0;
      coverage_busy_q <= 1'b0;
      coverage_lead_q <= 2'd0;
      covered_ahead_q <= 2'd0;
      warp_fetching_q <= 1'b0;
      warp_lead_q <= 2'd0;
      corner_lead_q <= 2'd0;
      output_busy_q <= 1'b0;
    end else begin
      fetch_done_seen_q <= warp_fetch_done;

      if (start_coverage) begin
        coverage_busy_q <= 1'b1;
      end else if (coverage_done) begin
        coverage_busy_q <= 1'b0;
      end

      if (start_coverage & ~fetch_done) begin
        coverage_lead_q <= coverage_lead_q + 2'd1;
      end else if (fetch_done & ~start_coverage) begin
        coverage_lead_q <= coverage_lead_q - 2'd1;
      end

      if (coverage_done & ~start_warp) begin
        covered_ahead_q <= covered_ahead_q + 2'd1;
      end else if (start_warp & ~coverage_done) begin
        covered_ahead_q <= covered_ahead_q - 2'd1;
      end

      if (start_warp) begin
        warp_fetching_q <= 1'b1;
      end else if (fetch_done) begin
        warp_fetching_q <= 1'b0;
      end

      if (start_warp & ~output_done) begin
        warp_lead_q <= warp_lead_q + 2'd1;
      end else if (output_done & ~start_warp) begin
        warp_lead_q <= warp_lead_q - 2'd1;
      end

      if (corner_done & ~start_output) begin
        corner_lead_q <= corner_lead_q + 2'd1;
      end else if (start_output & ~corner_done) begin
        corner_lead_q <= corner_lead_q - 2'd1;
      end

      if (start_output) begin
        output_busy_q <= 1'b1;
      end else if (output_done) begin
        output_busy_q <= 1'b0;
      end
    end
  end

  // BANKS AND PANEL EDGES
  logic [1:0] coverage_bank_q;
  logic [1:0] bank_above_q;
  logic [1:0] bank_center_q;
  logic [1:0] bank_below_q;
  logic       row_above_valid_q;
  logic       row_below_valid_q;
  logic       out_bank_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coverage_line_q <= 2'd0;
      coverage_bank_q <= 2'd0;
      first_q <= 4'd0;
      last_q <= 4'd0;
      bank_above_q <= 2'd0;
      bank_center_q <= 2'd0;
      bank_below_q <= 2'd0;
      row_above_valid_q <= 1'b0;
      row_below_valid_q <= 1'b0;
      output_line_q <= 1'b0;
      out_bank_q <= 1'b0;
    end else begin
      if (start_coverage) begin
        coverage_line_q <= coverage_line_q + 2'd1;
        coverage_bank_q <= coverage_line_q;
        first_q[coverage_line_q] <= line_first;
        last_q[coverage_line_q] <= line_last;
      end

      if (start_warp) begin
        bank_above_q <= line_count_q[1:0] - 2'd1;
        bank_center_q <= line_count_q[1:0];
        bank_below_q <= line_count_q[1:0] + 2'd1;
        row_above_valid_q <= ~first_q[line_count_q[1:0]];
        row_below_valid_q <= ~last_q[line_count_q[1:0]];
      end

      if (start_output) begin
        output_line_q <= ~output_line_q;
        out_bank_q <= output_line_q;
      end
    end
  end

  // START PULSES
  // Held through a stall, so each is seen in exactly one enabled cycle.
  logic line_start_q;
  logic warp_start_q;
  logic out_start_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_start_q <= 1'b0;
      warp_start_q <= 1'b0;
      out_start_q <= 1'b0;
    end else if (enable) begin
      line_start_q <= start_coverage;
      warp_start_q <= start_warp;
      out_start_q <= start_output;
    end
  end

  // ARM AND APPLY
  // An arm is taken in, then checked over two cycles, the distance to LINE first and the decision next. No warp line
  // starts in those two cycles, so the check and the apply both see the same line_count_q and an arm is either in
  // time or refused.
  logic        armed_q;
  logic        in_flight_q;
  logic [15:0] arm_line_q;
  logic [15:0] line_distance_q;
  logic        arm_response_q;
  logic        arm_error_q;
  logic        warp_start_apply_q;
  logic [9:0]  apply_gain_q;
  logic [2:0]  apply_grid_base_q;
  logic [6:0]  apply_vweight_q;
  logic        arm_late;
  logic        arm_refused;
  logic        apply_now;
  (* keep *) logic apply_done;  // kept for metal changes that follow the apply

  assign arm_late = (line_distance_q != 16'd0) & (~line_distance_q[15] | (line_distance_q[14:0] == 15'd0));
  assign arm_refused = in_flight_q | (arm_value & (armed_q | arm_late));
  assign apply_now = start_warp & armed_q & (arm_line_q == line_count_q);
  assign apply_done = in_flight_q & enable & apply_reached;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed_q <= 1'b0;
      in_flight_q <= 1'b0;
      arm_line_q <= 16'd0;
      arm_pending_q <= 1'b0;
      arm_decide_q <= 1'b0;
      line_distance_q <= 16'd0;
      arm_response_q <= 1'b0;
      arm_error_q <= 1'b0;
      line_count_q <= 16'd0;
    end else begin
      arm_pending_q <= arm_request;
      arm_decide_q <= arm_pending_q;
      if (arm_pending_q) begin
        line_distance_q <= line_count_q - arm_line;
      end

      arm_response_q <= arm_decide_q;
      arm_error_q <= arm_decide_q & arm_refused;

      if (arm_decide_q & ~arm_refused) begin
        armed_q <= arm_value;
        arm_line_q <= arm_line;
      end else if (apply_now) begin
        armed_q <= 1'b0;
      end

      if (apply_now) begin
        in_flight_q <= 1'b1;
      end else if (apply_done) begin
        in_flight_q <= 1'b0;
      end

      if (start_warp) begin
        line_count_q <= line_count_q + 16'd1;
      end
    end
  end

  // Pending set, carried by the warp alongside the line's first group
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      warp_start_apply_q <= 1'b0;
      apply_gain_q <= 10'h200;
      apply_grid_base_q <= 3'd0;
      apply_vweight_q <= 7'd0;
    end else if (enable) begin
      warp_start_apply_q <= apply_now;
      if (apply_now) begin
        apply_gain_q <= shadow_gain;
        apply_grid_base_q <= shadow_grid_base;
        apply_vweight_q <= (shadow_vweight > 7'd64) ? 7'd64 : shadow_vweight;
      end
    end
  end

  // OUTPUTS
  assign line_start = line_start_q;
  assign coverage_bank = coverage_bank_q;
  assign coverage_busy = coverage_busy_q;
  assign warp_start = warp_start_q;
  assign warp_bank_above = bank_above_q;
  assign warp_bank_center = bank_center_q;
  assign warp_bank_below = bank_below_q;
  assign warp_row_above_valid = row_above_valid_q;
  assign warp_row_below_valid = row_below_valid_q;
  assign warp_start_apply = warp_start_apply_q;
  assign apply_gain = apply_gain_q;
  assign apply_grid_base = apply_grid_base_q;
  assign apply_vweight = apply_vweight_q;
  assign out_start = out_start_q;
  assign out_bank = out_bank_q;
  assign arm_response = arm_response_q;
  assign arm_error = arm_error_q;
  assign armed = armed_q;
  assign in_flight = in_flight_q;
  assign line_count = line_count_q;

endmodule

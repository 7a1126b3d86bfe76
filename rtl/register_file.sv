// Core-side register file, serving the ring node's requests across the clock crossing.
module register_file #(
  parameter int LANES = 8,
  parameter logic [7:0] METAL_REVISION = 8'h00  // which tie cell of each pair drives its bit
) (
  input  logic        clk,
  input  logic        reset_n,

  // Crossing from the ring node
  input  logic        ring_reset_n,         // ring reset after its own synchronizer
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

  // Edge setup
  output logic [14:0] panel_lines,

  // Sequencer
  output logic [9:0]  shadow_gain,
  output logic [2:0]  shadow_grid_base,
  output logic [6:0]  shadow_vweight,
  output logic [15:0] shadow_line,
  output logic        arm_request,
  output logic        arm_value,
  input  logic        arm_response,
  input  logic        arm_error,
  input  logic        armed,
  input  logic        in_flight,
  input  logic [15:0] line_count,

  // Parameters in use
  input  logic [9:0]  active_gain,
  input  logic [2:0]  active_grid_base,
  input  logic [6:0]  active_vweight,

  // Grid port of the warp
  output logic        grid_request,
  output logic        grid_request_write,
  output logic [7:0]  grid_request_address,
  output logic [31:0] grid_request_data,
  input  logic        grid_done,
  input  logic [31:0] grid_done_data,
  input  logic        grid_written,         // the grid macro takes a ring write in this edge

  // Sticky flags
  input  logic        flag_bad_record,
  input  logic        flag_order,
  input  logic        flag_list_full,
  input  logic        flag_slice_overflow,
  input  logic        flag_window_clamp,
  input  logic        flag_disp_clamp
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_PANEL_LINES = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_LINE = 4'd3;
  localparam logic [3:0] REG_SHADOW_GAIN = 4'd4;
  localparam logic [3:0] REG_SHADOW_GRID_BASE = 4'd5;
  localparam logic [3:0] REG_SHADOW_VWEIGHT = 4'd6;
  localparam logic [3:0] REG_SHADOW_LINE = 4'd7;
  localparam logic [3:0] REG_ARM = 4'd8;
  localparam logic [3:0] REG_GAIN = 4'd9;
  localparam logic [3:0] REG_GRID_BASE = 4'd10;
  localparam logic [3:0] REG_VWEIGHT = 4'd11;
  localparam logic [3:0] REG_GRID_ADDR = 4'd12;
  localparam logic [3:0] REG_GRID_DATA = 4'd13;
  localparam logic [3:0] REG_REVISION = 4'd14;

  localparam logic [31:0] IDENTIFIER = 32'h5752_4400 + LANES;
  localparam logic [7:0] BASE_REVISION = 8'd1;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARM = 2'd1;
  localparam logic [1:0] STATE_GRID = 2'd2;

  // RING LINK
  // The toggles and the held response belong to the link. The ring reset clears them through ring_up_q, and the
  // core reset leaves them alone, so an acknowledge that has moved is never taken back. The request passes three
  // stages, one more than the ring reset, so a toggle cleared by a ring reset is never taken as a request.
  logic ring_up_meta_q;
  logic ring_up_q;
  logic [1:0] request_sync_q;
  logic       request_q;

  always_ff @(posedge clk) begin
    ring_up_meta_q <= ring_reset_n;
    ring_up_q <= ring_up_meta_q;
    request_sync_q <= {request_sync_q[0], request_toggle};
  end

  // DECODE
  logic [1:0] state_q;
  logic       request_seen_q;
  logic       new_request;
  logic       address_valid;
  logic [3:0] register_index;
  logic       parameters_locked;

  assign new_request = reset_n & ring_up_q & (state_q == STATE_IDLE) & (request_q != request_seen_q);
  assign register_index = request_address[5:2];
  assign address_valid = (request_address[7:6] == 2'd0) & (request_address[1:0] == 2'd0) &
                         (register_index <= REG_REVISION);
  assign parameters_locked = armed | in_flight;

  logic write_panel_lines;
  (* keep *) logic write_status;  // kept for metal changes to STATUS
  logic write_shadow;
  logic write_grid_address;
  logic start_arm;
  logic start_grid;
  logic write_refused;

  always_comb begin
    write_panel_lines = 1'b0;
    write_status = 1'b0;
    write_shadow = 1'b0;
    write_grid_address = 1'b0;
    start_arm = 1'b0;
    start_grid = 1'b0;
    write_refused = 1'b0;
    if (new_request & address_valid) begin
      if (register_index == REG_GRID_DATA) begin
        start_grid = 1'b1;
      end else if (request_write) begin
        case (register_index)
          REG_PANEL_LINES: write_panel_lines = 1'b1;
          REG_STATUS: write_status = 1'b1;
          REG_SHADOW_GAIN, REG_SHADOW_GRID_BASE, REG_SHADOW_VWEIGHT, REG_SHADOW_LINE: begin
            write_shadow = ~parameters_locked;
            write_refused = parameters_locked;
          end
          REG_ARM: start_arm = 1'b1;
          REG_GRID_ADDR: write_grid_address = 1'b1;
          default: write_refused = 1'b1;
        endcase
      end
    end
  end

  // METAL REVISION
  // Each bit has its own pair of tie cells, and a metal change moves the bit's net from one to the other. The bit
  // reaches the read data through a kept AND-OR gate, so synthesis cannot fold it to a constant. The gate's OR input
  // is tied low and is free for a later metal change to bring another read bit in.
  (* keep *) logic       revision_selected;
  (* keep *) logic       status_selected;  // kept for metal changes to STATUS
  logic [7:0] revision_high;
  logic [7:0] revision_low;
  logic [7:0] revision_metal;
  logic [7:0] read_hook;
  logic [7:0] revision_read;

  assign revision_selected = (register_index == REG_REVISION);
  assign status_selected = (register_index == REG_STATUS);
  assign read_hook = 8'd0;

  (* keep *) sg13g2_tiehi u_rev_metal_0_hi (.L_HI(revision_high[0]));
  (* keep *) sg13g2_tielo u_rev_metal_0_lo (.L_LO(revision_low[0]));
  (* keep *) sg13g2_tiehi u_rev_metal_1_hi (.L_HI(revision_high[1]));
  (* keep *) sg13g2_tielo u_rev_metal_1_lo (.L_LO(revision_low[1]));
  (* keep *) sg13g2_tiehi u_rev_metal_2_hi (.L_HI(revision_high[2]));
  (* keep *) sg13g2_tielo u_rev_metal_2_lo (.L_LO(revision_low[2]));
  (* keep *) sg13g2_tiehi u_rev_metal_3_hi (.L_HI(revision_high[3]));
  (* keep *) sg13g2_tielo u_rev_metal_3_lo (.L_LO(revision_low[3]));
  (* keep *) sg13g2_tiehi u_rev_metal_4_hi (.L_HI(revision_high[4]));
  (* keep *) sg13g2_tielo u_rev_metal_4_lo (.L_LO(revision_low[4]));
  (* keep *) sg13g2_tiehi u_rev_metal_5_hi (.L_HI(revision_high[5]));
  (* keep *) sg13g2_tielo u_rev_metal_5_lo (.L_LO(revision_low[5]));
  (* keep *) sg13g2_tiehi u_rev_metal_6_hi (.L_HI(revision_high[6]));
  (* keep *) sg13g2_tielo u_rev_metal_6_lo (.L_LO(revision_low[6]));
  (* keep *) sg13g2_tiehi u_rev_metal_7_hi (.L_HI(revision_high[7]));
  (* keep *) sg13g2_tielo u_rev_metal_7_lo (.L_LO(revision_low[7]));

  assign revision_metal = (METAL_REVISION & revision_high) | (~METAL_REVISION & revision_low);

  (* keep *) sg13g2_a21o_1 u_rev_read_0 (.A1(revision_selected), .A2(revision_metal[0]), .B1(read_hook[0]), .X(revision_read[0]));
  (* keep *) sg13g2_a21o_1 u_rev_read_1 (.A1(revision_selected), .A2(revision_metal[1]), .B1(read_hook[1]), .X(revision_read[1]));
  (* keep *) sg13g2_a21o_1 u_rev_read_2 (.A1(revision_selected), .A2(revision_metal[2]), .B1(read_hook[2]), .X(revision_read[2]));
  (* keep *) sg13g2_a21o_1 u_rev_read_3 (.A1(revision_selected), .A2(revision_metal[3]), .B1(read_hook[3]), .X(revision_read[3]));
  (* keep *) sg13g2_a21o_1 u_rev_read_4 (.A1(revision_selected), .A2(revision_metal[4]), .B1(read_hook[4]), .X(revision_read[4]));
  (* keep *) sg13g2_a21o_1 u_rev_read_5 (.A1(revision_selected), .A2(revision_metal[5]), .B1(read_hook[5]), .X(revision_read[5]));
  (* keep *) sg13g2_a21o_1 u_rev_read_6 (.A1(revision_selected), .A2(revision_metal[6]), .B1(read_hook[6]), .X(revision_read[6]));
  (* keep *) sg13g2_a21o_1 u_rev_read_7 (.A1(revision_selected), .A2(revision_metal[7]), .B1(read_hook[7]), .X(revision_read[7]));

  // READ DATA
  logic [14:0] panel_lines_q;
  logic [5:0]  status_q;
  logic [9:0]  shadow_gain_q;
  logic [2:0]  shadow_grid_base_q;
  logic [6:0]  shadow_vweight_q;
  logic [15:0] shadow_line_q;
  logic [7:0]  grid_address_q;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (register_index)
      REG_ID: read_value = IDENTIFIER;
      REG_PANEL_LINES: read_value[14:0] = panel_lines_q;
      REG_STATUS: read_value[5:0] = status_q;
      REG_LINE: read_value[15:0] = line_count;
      REG_SHADOW_GAIN: read_value[9:0] = shadow_gain_q;
      REG_SHADOW_GRID_BASE: read_value[2:0] = shadow_grid_base_q;
      REG_SHADOW_VWEIGHT: read_value[6:0] = shadow_vweight_q;
      REG_SHADOW_LINE: read_value[15:0] = shadow_line_q;
      REG_ARM: read_value[1:0] = {in_flight, armed};
      REG_GAIN: read_value[9:0] = active_gain;
      REG_GRID_BASE: read_value[2:0] = active_grid_base;
      REG_VWEIGHT: read_value[6:0] = active_vweight;
      REG_GRID_ADDR: read_value[7:0] = grid_address_q;
      REG_REVISION: read_value[15:8] = BASE_REVISION;
      default: ;
    endcase
    read_value[7:0] = read_value[7:0] | revision_read;
  end

  // ACCESS SEQUENCE
  logic arm_request_q;
  logic grid_write_q;
  logic acknowledge_toggle_q;
  logic finish_arm;
  logic finish_grid;
  logic grid_write_done;
  logic drop_request;

  assign finish_arm = (state_q == STATE_ARM) & arm_response;
  assign finish_grid = (state_q == STATE_GRID) & grid_done;
  assign grid_write_done = (state_q == STATE_GRID) & grid_write_q & grid_written;
  assign drop_request = ~reset_n & (request_q != acknowledge_toggle_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
      arm_request_q <= 1'b0;
      grid_write_q <= 1'b0;
    end else begin
      arm_request_q <= start_arm;
      if (new_request & start_arm) begin
        state_q <= STATE_ARM;
      end else if (new_request & start_grid) begin
        state_q <= STATE_GRID;
        grid_write_q <= request_write;
      end else if (finish_arm | finish_grid) begin
        state_q <= STATE_IDLE;
      end
    end
  end

  // ANSWER
  // The acknowledge moves in the edge that performs the access: at once for a register, with the sequencer's
  // answer for ARM, with the macro write or the captured word for GRID_DATA. While the core is in reset an access
  // not yet answered is dropped with an error.
  always_ff @(posedge clk) begin
    if (!ring_up_q) begin
      request_q <= 1'b0;
      request_seen_q <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
    end else begin
      request_q <= request_sync_q[1];
      if (drop_request) begin
        request_seen_q <= request_q;
        acknowledge_toggle_q <= request_q;
      end else if (new_request) begin
        request_seen_q <= request_q;
        if (~start_arm & ~start_grid) begin
          acknowledge_toggle_q <= request_q;
        end
      end else if (finish_arm | finish_grid | grid_write_done) begin
        acknowledge_toggle_q <= request_seen_q;
      end
    end
  end

  // RESPONSE
  // Held for the ring side, which reads it only after the acknowledge toggle has crossed.
  logic        held_error_q;
  logic [31:0] held_data_q;

  always_ff @(posedge clk) begin
    if (drop_request) begin
      held_error_q <= 1'b1;
    end else if (new_request & ~start_arm & ~start_grid) begin
      held_error_q <= ~address_valid | write_refused;
      held_data_q <= read_value;
    end else if (finish_arm) begin
      held_error_q <= arm_error;
    end else if (grid_write_done) begin
      held_error_q <= 1'b0;
    end else if (finish_grid & ~grid_write_q) begin
      held_error_q <= 1'b0;
      held_data_q <= grid_done_data;
    end
  end

  // REGISTERS
  logic [5:0] flags;

  assign flags = {flag_disp_clamp, flag_window_clamp, flag_slice_overflow, flag_list_full, flag_order,
                  flag_bad_record};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      panel_lines_q <= 15'd2048;
      status_q <= 6'd0;
      shadow_gain_q <= 10'h200;
      shadow_grid_base_q <= 3'd0;
      shadow_vweight_q <= 7'd0;
      shadow_line_q <= 16'd0;
      grid_address_q <= 8'd0;
    end else begin
      if (write_panel_lines) begin
        panel_lines_q <= request_data[14:0];
      end

      // A flag raised in the cycle of a clear stays set
      if (write_status) begin
        status_q <= (status_q & ~request_data[5:0]) | flags;
      end else begin
        status_q <= status_q | flags;
      end

      if (write_shadow) begin
        case (register_index)
          REG_SHADOW_GAIN: shadow_gain_q <= request_data[9:0];
          REG_SHADOW_GRID_BASE: shadow_grid_base_q <= request_data[2:0];
          REG_SHADOW_VWEIGHT: shadow_vweight_q <= request_data[6:0];
          default: shadow_line_q <= request_data[15:0];
        endcase
      end

      if (write_grid_address) begin
        grid_address_q <= request_data[7:0];
      end else if (finish_grid) begin
        grid_address_q <= grid_address_q + 8'd1;
      end
    end
  end

  // OUTPUTS
  assign acknowledge_toggle = acknowledge_toggle_q;
  assign response_error = held_error_q;
  assign response_data = held_data_q;
  assign panel_lines = panel_lines_q;
  assign shadow_gain = shadow_gain_q;
  assign shadow_grid_base = shadow_grid_base_q;
  assign shadow_vweight = shadow_vweight_q;
  assign shadow_line = shadow_line_q;
  assign arm_request = arm_request_q;
  assign arm_value = request_data[0];
  assign grid_request = (state_q == STATE_GRID);
  assign grid_request_write = grid_write_q;
  assign grid_request_address = grid_address_q;
  assign grid_request_data = request_data;

endmodule

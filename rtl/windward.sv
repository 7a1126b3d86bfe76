// Windward-RDP exposure datapath: units, memories and port muxes.
`ifndef WINDWARD_LANES
`define WINDWARD_LANES 4
`endif
`ifndef WINDWARD_METAL_REVISION
`define WINDWARD_METAL_REVISION 8'h00
`endif

module windward #(
  parameter int LANES = `WINDWARD_LANES,
  parameter logic [7:0] METAL_REVISION = `WINDWARD_METAL_REVISION
) (
  input  logic        clk,
  input  logic        rst_n,

  // Record stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Loader port
  output logic [63:0] plane_data,
  output logic        plane_valid,
  output logic        plane_last,
  input  logic        plane_ready,

  // Configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,              // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESETS
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;                            // core reset, clk, and sampled by the ring link
  logic ring_reset_n;                       // ring reset, ring_clk, and sampled by the register file
  /* verilator lint_on SYNCASYNCNET */

  windward_reset_align u_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (reset_n)
  );

  windward_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = 16'd0;

  // STALL
  logic ready_q;
  logic miss_q;
  logic coverage_enable;
  logic sequencer_enable;
  logic warp_enable;
  logic dose_enable;
  logic corner_enable;
  logic output_enable;
  logic fetch_enable;

  windward_stall u_stall (
    .clk              (clk),
    .reset_n          (reset_n),
    .plane_ready      (plane_ready),
    .miss_q           (miss_q),
    .ready_q          (ready_q),
    .coverage_enable  (coverage_enable),
    .sequencer_enable (sequencer_enable),
    .warp_enable      (warp_enable),
    .dose_enable      (dose_enable),
    .corner_enable    (corner_enable),
    .output_enable    (output_enable),
    .fetch_enable     (fetch_enable)
  );

  // RING AND REGISTERS
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_data;

  ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  logic [14:0] panel_lines;
  logic [9:0]  shadow_gain;
  logic [2:0]  shadow_grid_base;
  logic [6:0]  shadow_vweight;
  logic [15:0] shadow_line;
  logic        arm_request;
  logic        arm_value;
  logic        arm_response;
  logic        arm_error;
  logic        armed;
  logic        in_flight;
  logic        apply_reached;
  logic [15:0] line_count;
  logic [9:0]  active_gain;
  logic [2:0]  active_grid_base;
  logic [6:0]  active_vweight;
  logic        grid_request;
  logic        grid_request_write;
  logic [7:0]  grid_request_address;
  logic [31:0] grid_request_data;
  logic        grid_done;
  logic [31:0] grid_done_data;
  logic        grid_written;
  logic        flag_bad_record;
  logic        flag_order;
  logic        flag_list_full;
  logic        flag_slice_overflow;
  logic        flag_window_clamp;
  logic        flag_disp_clamp;

  register_file #(
    .LANES          (LANES),
    .METAL_REVISION (METAL_REVISION)
  ) u_regs (
    .clk                  (clk),
    .reset_n              (reset_n),
    .ring_reset_n         (ring_reset_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_error       (response_error),
    .response_data        (response_data),
    .panel_lines          (panel_lines),
    .shadow_gain          (shadow_gain),
    .shadow_grid_base     (shadow_grid_base),
    .shadow_vweight       (shadow_vweight),
    .shadow_line          (shadow_line),
    .arm_request          (arm_request),
    .arm_value            (arm_value),
    .arm_response         (arm_response),
    .arm_error            (arm_error),
    .armed                (armed),
    .in_flight            (in_flight),
    .line_count           (line_count),
    .active_gain          (active_gain),
    .active_grid_base     (active_grid_base),
    .active_vweight       (active_vweight),
    .grid_request         (grid_request),
    .grid_request_write   (grid_request_write),
    .grid_request_address (grid_request_address),
    .grid_request_data    (grid_request_data),
    .grid_done            (grid_done),
    .grid_done_data       (grid_done_data),
    .grid_written         (grid_written),
    .flag_bad_record      (flag_bad_record),
    .flag_order           (flag_order),
    .flag_list_full       (flag_list_full),
    .flag_slice_overflow  (flag_slice_overflow),
    .flag_window_clamp    (flag_window_clamp),
    .flag_disp_clamp      (flag_disp_clamp)
  );

  // EDGE SETUP
  logic        edge_write_access;
  logic        edge_write_bank;
  logic [7:0]  edge_write_address;
  logic [63:0] edge_write_data;
  logic [63:0] edge_write_mask;
  logic        head_bank;
  logic [4:0]  head_bucket;
  logic [6:0]  head_index;
  logic        band_valid;
  logic        band_bank;
  logic [7:0]  band_index;
  logic [6:0]  band_lines;
  logic        band_first;
  logic        band_last;
  logic        band_take;
  logic        band_release;
  logic        copy_pass_done;
  logic        copy_valid;
  logic [19:0] copy_y0;
  logic [19:0] copy_y1;
  logic [19:0] copy_xl0;
  logic [30:0] copy_slope_left;
  logic [19:0] copy_xr0;
  logic [30:0] copy_slope_right;
  logic [7:0]  copy_band_index;
  logic        copy_ready;

  edge_setup u_edge_setup (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .panel_lines        (panel_lines),
    .edge_write_access  (edge_write_access),
    .edge_write_bank    (edge_write_bank),
    .edge_write_address (edge_write_address),
    .edge_write_data    (edge_write_data),
    .edge_write_mask    (edge_write_mask),
    .head_bank          (head_bank),
    .head_bucket        (head_bucket),
    .head_index         (head_index),
    .band_valid         (band_valid),
    .band_bank          (band_bank),
    .band_index         (band_index),
    .band_lines         (band_lines),
    .band_first         (band_first),
    .band_last          (band_last),
    .band_take          (band_take),
    .band_release       (band_release),
    .copy_pass_done     (copy_pass_done),
    .coverage_enable    (coverage_enable),
    .copy_valid         (copy_valid),
    .copy_y0            (copy_y0),
    .copy_y1            (copy_y1),
    .copy_xl0           (copy_xl0),
    .copy_slope_left    (copy_slope_left),
    .copy_xr0           (copy_xr0),
    .copy_slope_right   (copy_slope_right),
    .copy_band_index    (copy_band_index),
    .copy_ready         (copy_ready),
    .flag_bad_record    (flag_bad_record),
    .flag_order         (flag_order),
    .flag_list_full     (flag_list_full)
  );

  // COVERAGE
  logic        edge_read_access;
  logic        edge_read_bank;
  logic [7:0]  edge_read_address;
  logic [63:0] edge_read_data;
  logic        line_request;
  logic        line_first;
  logic        line_last;
  logic        line_start;
  logic        line_done;
  logic        strip_write_valid;
  logic [7:0]  strip_write_address;
  logic [63:0] strip_write_data;

  coverage #(
    .LANES (LANES)
  ) u_coverage (
    .clk                 (clk),
    .reset_n             (reset_n),
    .enable              (coverage_enable),
    .scan_en             (scan_en),
    .band_valid          (band_valid),
    .band_bank           (band_bank),
    .band_index          (band_index),
    .band_lines          (band_lines),
    .band_first          (band_first),
    .band_last           (band_last),
    .band_take           (band_take),
    .band_release        (band_release),
    .copy_pass_done      (copy_pass_done),
    .copy_valid          (copy_valid),
    .copy_y0             (copy_y0),
    .copy_y1             (copy_y1),
    .copy_xl0            (copy_xl0),
    .copy_slope_left     (copy_slope_left),
    .copy_xr0            (copy_xr0),
    .copy_slope_right    (copy_slope_right),
    .copy_band_index     (copy_band_index),
    .copy_ready          (copy_ready),
    .edge_read_access    (edge_read_access),
    .edge_read_bank      (edge_read_bank),
    .edge_read_address   (edge_read_address),
    .edge_read_data      (edge_read_data),
    .head_bank           (head_bank),
    .head_bucket         (head_bucket),
    .head_index          (head_index),
    .line_request        (line_request),
    .line_first          (line_first),
    .line_last           (line_last),
    .line_start          (line_start),
    .line_done           (line_done),
    .strip_write_valid   (strip_write_valid),
    .strip_write_address (strip_write_address),
    .strip_write_data    (strip_write_data),
    .flag_slice_overflow (flag_slice_overflow)
  );

  // SEQUENCER
  logic [1:0] coverage_bank;
  logic       coverage_busy;
  logic       warp_start;
  logic [1:0] warp_bank_above;
  logic [1:0] warp_bank_center;
  logic [1:0] warp_bank_below;
  logic       warp_row_above_valid;
  logic       warp_row_below_valid;
  logic       warp_start_apply;
  logic [9:0] apply_gain;
  logic [2:0] apply_grid_base;
  logic [6:0] apply_vweight;
  logic       warp_fetch_done;
  logic       corner_line_done;
  logic       out_start;
  logic       out_bank;
  logic       out_line_done;

  sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk                  (clk),
    .reset_n              (reset_n),
    .enable               (sequencer_enable),
    .line_request         (line_request),
    .line_first           (line_first),
    .line_last            (line_last),
    .line_start           (line_start),
    .line_done            (line_done),
    .coverage_bank        (coverage_bank),
    .coverage_busy        (coverage_busy),
    .warp_start           (warp_start),
    .warp_bank_above      (warp_bank_above),
    .warp_bank_center     (warp_bank_center),
    .warp_bank_below      (warp_bank_below),
    .warp_row_above_valid (warp_row_above_valid),
    .warp_row_below_valid (warp_row_below_valid),
    .warp_start_apply     (warp_start_apply),
    .apply_gain           (apply_gain),
    .apply_grid_base      (apply_grid_base),
    .apply_vweight        (apply_vweight),
    .warp_fetch_done      (warp_fetch_done),
    .corner_line_done     (corner_line_done),
    .out_start            (out_start),
    .out_bank             (out_bank),
    .out_line_done        (out_line_done),
    .arm_request          (arm_request),
    .arm_value            (arm_value),
    .arm_line             (shadow_line),
    .shadow_gain          (shadow_gain),
    .shadow_grid_base     (shadow_grid_base),
    .shadow_vweight       (shadow_vweight),
    .arm_response         (arm_response),
    .arm_error            (arm_error),
    .armed                (armed),
    .in_flight            (in_flight),
    .apply_reached        (apply_reached),
    .line_count           (line_count)
  );

  // WARP
  logic [3:0]         warp_strip_access;
  logic [31:0]        warp_strip_address;
  logic [255:0]       strip_read_data;
  logic               grid_access;
  logic               grid_write;
  logic [7:0]         grid_address;
  logic [31:0]        grid_write_data;
  logic               grid_enable;
  logic [31:0]        grid_read_data;
  logic               warp_valid;
  logic [LANES*8-1:0] warp_pixels;
  logic               warp_first;
  logic               warp_last;
  logic               warp_apply;
  logic [9:0]         warp_apply_gain;

  warp #(
    .LANES (LANES)
  ) u_warp (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .enable               (warp_enable),
    .fetch_enable         (fetch_enable),
    .ready_q              (ready_q),
    .warp_start           (warp_start),
    .warp_bank_above      (warp_bank_above),
    .warp_bank_center     (warp_bank_center),
    .warp_bank_below      (warp_bank_below),
    .warp_row_above_valid (warp_row_above_valid),
    .warp_row_below_valid (warp_row_below_valid),
    .warp_start_apply     (warp_start_apply),
    .apply_gain           (apply_gain),
    .apply_grid_base      (apply_grid_base),
    .apply_vweight        (apply_vweight),
    .warp_fetch_done      (warp_fetch_done),
    .warp_strip_access    (warp_strip_access),
    .warp_strip_address   (warp_strip_address),
    .strip_read_data      (strip_read_data),
    .grid_access          (grid_access),
    .grid_write           (grid_write),
    .grid_address         (grid_address),
    .grid_write_data      (grid_write_data),
    .grid_enable          (grid_enable),
    .grid_read_data       (grid_read_data),
    .grid_request         (grid_request),
    .grid_request_write   (grid_request_write),
    .grid_request_address (grid_request_address),
    .grid_request_data    (grid_request_data),
    .grid_done            (grid_done),
    .grid_done_data       (grid_done_data),
    .active_grid_base     (active_grid_base),
    .active_vweight       (active_vweight),
    .flag_window_clamp    (flag_window_clamp),
    .flag_disp_clamp      (flag_disp_clamp),
    .miss_q               (miss_q),
    .warp_valid           (warp_valid),
    .warp_pixels          (warp_pixels),
    .warp_first           (warp_first),
    .warp_last            (warp_last),
    .warp_apply           (warp_apply),
    .warp_apply_gain      (warp_apply_gain)
  );

  // DOSE
  logic               dose_valid;
  logic [LANES*8-1:0] dose_pixels;
  logic               dose_first;
  logic               dose_last;

  dose #(
    .LANES (LANES)
  ) u_dose (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .enable          (dose_enable),
    .warp_valid      (warp_valid),
    .warp_pixels     (warp_pixels),
    .warp_first      (warp_first),
    .warp_last       (warp_last),
    .warp_apply      (warp_apply),
    .warp_apply_gain (warp_apply_gain),
    .dose_valid      (dose_valid),
    .dose_pixels     (dose_pixels),
    .dose_first      (dose_first),
    .dose_last       (dose_last),
    .apply_reached   (apply_reached),
    .active_gain     (active_gain)
  );

  // CORNER TURN
  logic        corner_write_access;
  logic        corner_write_bank;
  logic [7:0]  corner_write_address;
  logic [63:0] corner_write_data;

  corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .enable               (corner_enable),
    .dose_valid           (dose_valid),
    .dose_pixels          (dose_pixels),
    .dose_first           (dose_first),
    .dose_last            (dose_last),
    .corner_write_access  (corner_write_access),
    .corner_write_bank    (corner_write_bank),
    .corner_write_address (corner_write_address),
    .corner_write_data    (corner_write_data),
    .corner_line_done     (corner_line_done)
  );

  // PLANE OUTPUT
  logic        out_read_access;
  logic        out_read_bank;
  logic [7:0]  out_read_address;
  logic [63:0] out_read_data;

  plane_out u_plane_out (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .enable           (output_enable),
    .out_start        (out_start),
    .out_bank         (out_bank),
    .out_line_done    (out_line_done),
    .out_read_access  (out_read_access),
    .out_read_bank    (out_read_bank),
    .out_read_address (out_read_address),
    .out_read_data    (out_read_data),
    .plane_data       (plane_data),
    .plane_valid      (plane_valid),
    .plane_last       (plane_last)
  );

  // EDGE BANKS
  // The edge setup writes the bank of an open band while the coverage reads a closed one. A write takes its bank's
  // port outright and ignores the coverage's enable, because the edge setup never stalls.
  logic [1:0]  edge_write_selected;
  logic [1:0]  edge_read_selected;
  logic [15:0] edge_address;
  logic [63:0] edge_mem0_data;
  logic [63:0] edge_mem1_data;
  logic        edge_select_q;
  logic        edge_select_late_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      edge_write_selected[bank] = edge_write_access & (edge_write_bank == bank[0]);
      edge_read_selected[bank] = edge_read_access & (edge_read_bank == bank[0]);
      edge_address[8*bank +: 8] = edge_write_selected[bank] ? edge_write_address : edge_read_address;
    end
  end

  windward_sram_256x64 u_edge_mem0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (edge_write_selected[0] | coverage_enable),
    .access     (edge_write_selected[0] | edge_read_selected[0]),
    .write      (edge_write_selected[0]),
    .address    (edge_address[7:0]),
    .write_data (edge_write_data),
    .write_mask (edge_write_mask),
    .read_data  (edge_mem0_data)
  );

  windward_sram_256x64 u_edge_mem1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (edge_write_selected[1] | coverage_enable),
    .access     (edge_write_selected[1] | edge_read_selected[1]),
    .write      (edge_write_selected[1]),
    .address    (edge_address[15:8]),
    .write_data (edge_write_data),
    .write_mask (edge_write_mask),
    .read_data  (edge_mem1_data)
  );

  // Read data select follows the two-cycle read latency and freezes with the coverage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      edge_select_q <= 1'b0;
      edge_select_late_q <= 1'b0;
    end else if (coverage_enable) begin
      edge_select_q <= edge_read_bank;
      edge_select_late_q <= edge_select_q;
    end
  end

  assign edge_read_data = edge_select_late_q ? edge_mem1_data : edge_mem0_data;

  // STRIP BANKS
  // A bank belongs to the coverage from its line start to its line done, and to the warp's fetch otherwise. The
  // sequencer hands a bank over only after the other side's last access has been captured.
  logic [3:0]  strip_owned;
  logic [3:0]  strip_access;
  logic [3:0]  strip_enable;
  logic [31:0] strip_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      strip_owned[bank] = coverage_busy & (coverage_bank == bank[1:0]);
      strip_access[bank] = strip_owned[bank] ? strip_write_valid : warp_strip_access[bank];
      strip_enable[bank] = strip_owned[bank] ? coverage_enable : fetch_enable;
      strip_address[8*bank +: 8] = strip_owned[bank] ? strip_write_address : warp_strip_address[8*bank +: 8];
    end
  end

  windward_sram_256x64 u_strip_mem0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (strip_enable[0]),
    .access     (strip_access[0]),
    .write      (strip_owned[0]),
    .address    (strip_address[7:0]),
    .write_data (strip_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (strip_read_data[63:0])
  );

  windward_sram_256x64 u_strip_mem1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (strip_enable[1]),
    .access     (strip_access[1]),
    .write      (strip_owned[1]),
    .address    (strip_address[15:8]),
    .write_data (strip_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (strip_read_data[127:64])
  );

  windward_sram_256x64 u_strip_mem2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (strip_enable[2]),
    .access     (strip_access[2]),
    .write      (strip_owned[2]),
    .address    (strip_address[23:16]),
    .write_data (strip_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (strip_read_data[191:128])
  );

  windward_sram_256x64 u_strip_mem3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (strip_enable[3]),
    .access     (strip_access[3]),
    .write      (strip_owned[3]),
    .address    (strip_address[31:24]),
    .write_data (strip_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (strip_read_data[255:192])
  );

  // GRID MEMORY
  // The register file answers a ring write in the edge that writes the macro
  assign grid_written = grid_access & grid_enable & grid_write;

  windward_sram_256x32 u_grid_mem (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (grid_enable),
    .access     (grid_access),
    .write      (grid_write),
    .address    (grid_address),
    .write_data (grid_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (grid_read_data)
  );

  // PLANE BUFFERS
  // The corner turn writes line y into buffer y mod 2 while the plane output reads line y-1 from the other.
  logic [1:0]  plane_write_selected;
  logic [1:0]  plane_read_selected;
  logic [1:0]  plane_enable;
  logic [15:0] plane_address;
  logic [63:0] plane_mem0_data;
  logic [63:0] plane_mem1_data;
  logic        plane_select_q;
  logic        plane_select_late_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      plane_write_selected[bank] = corner_write_access & (corner_write_bank == bank[0]);
      plane_read_selected[bank] = out_read_access & (out_read_bank == bank[0]);
      plane_enable[bank] = plane_write_selected[bank] ? corner_enable : output_enable;
      plane_address[8*bank +: 8] = plane_write_selected[bank] ? corner_write_address : out_read_address;
    end
  end

  windward_sram_256x64 u_plane_mem0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (plane_enable[0]),
    .access     (plane_write_selected[0] | plane_read_selected[0]),
    .write      (plane_write_selected[0]),
    .address    (plane_address[7:0]),
    .write_data (corner_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (plane_mem0_data)
  );

  windward_sram_256x64 u_plane_mem1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (plane_enable[1]),
    .access     (plane_write_selected[1] | plane_read_selected[1]),
    .write      (plane_write_selected[1]),
    .address    (plane_address[15:8]),
    .write_data (corner_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (plane_mem1_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      plane_select_q <= 1'b0;
      plane_select_late_q <= 1'b0;
    end else if (output_enable) begin
      plane_select_q <= out_read_bank;
      plane_select_late_q <= plane_select_q;
    end
  end

  assign out_read_data = plane_select_late_q ? plane_mem1_data : plane_mem0_data;

endmodule

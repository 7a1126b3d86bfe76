// Miter of the list walk and its changed copy, on shared free inputs.
module walk_miter (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        band_valid,
  input  logic        band_bank,
  input  logic [7:0]  band_index,
  input  logic [6:0]  band_lines,
  input  logic        band_first,
  input  logic        band_last,
  input  logic        copy_ready,
  input  logic [63:0] edge_read_data,
  input  logic [6:0]  head_index,
  input  logic        list_free,
  input  logic [1:0]  list_id,
  input  logic [4:0]  free_cells,
  input  logic        record_exit,
  input  logic        next_line_taken
);

  // OUTPUTS OF BOTH COPIES
  // Each copy's outputs are packed into one vector in port order.
  localparam int OUT_BITS = 207;

  logic [OUT_BITS-1:0] ref_out;
  logic [OUT_BITS-1:0] mut_out;

  `define WALK_PORTS(PREFIX) \
    .clk (clk), .unit_clk (unit_clk), .reset_n (reset_n), .enable (enable), .scan_en (scan_en), \
    .band_valid (band_valid), .band_bank (band_bank), .band_index (band_index), .band_lines (band_lines), \
    .band_first (band_first), .band_last (band_last), \
    .band_take (PREFIX``_out[0]), .band_release (PREFIX``_out[1]), .copy_pass_done (PREFIX``_out[2]), \
    .copy_valid (PREFIX``_out[3]), .copy_y0 (PREFIX``_out[23:4]), .copy_y1 (PREFIX``_out[43:24]), \
    .copy_xl0 (PREFIX``_out[63:44]), .copy_slope_left (PREFIX``_out[94:64]), .copy_xr0 (PREFIX``_out[114:95]), \
    .copy_slope_right (PREFIX``_out[145:115]), .copy_band_index (PREFIX``_out[153:146]), .copy_ready (copy_ready), \
    .edge_read_access (PREFIX``_out[154]), .edge_read_bank (PREFIX``_out[155]), \
    .edge_read_address (PREFIX``_out[163:156]), .edge_read_data (edge_read_data), \
    .head_bank (PREFIX``_out[164]), .head_bucket (PREFIX``_out[169:165]), .head_index (head_index), \
    .list_free (list_free), .list_id (list_id), .list_take (PREFIX``_out[170]), \
    .list_take_empty (PREFIX``_out[171]), .free_cells (free_cells), .record_exit (record_exit), \
    .decide (PREFIX``_out[172]), .decide_live (PREFIX``_out[173]), .decide_end (PREFIX``_out[174]), \
    .decide_list (PREFIX``_out[176:175]), .decide_bucket (PREFIX``_out[181:177]), \
    .decide_parity (PREFIX``_out[182]), .line_top (PREFIX``_out[203:183]), \
    .next_line_valid (PREFIX``_out[204]), .next_line_first (PREFIX``_out[205]), \
    .next_line_last (PREFIX``_out[206]), .next_line_taken (next_line_taken)

  coverage_walk u_ref (`WALK_PORTS(ref));
  coverage_walk_mutant u_mut (`WALK_PORTS(mut));

  `undef WALK_PORTS

  always_comb begin
    assert (ref_out == mut_out);
  end

  // Functional mode only. A high scan_en opens every cache entry's gate, which then loads the staged stop entry
  // of whatever state the walk is in.
  always_comb begin
    assume (!scan_en);
  end

`ifdef REACH
  // The changed register does take another value
  always_comb begin
    cover (u_ref.stop_found_q != u_mut.stop_found_q);
  end
`endif

`ifdef STRENGTHEN
  // STRENGTHENING INVARIANTS
  // Every register but stop_found_q and the staged stop entry is equal. stop_found_q is equal wherever READ2 can
  // follow without a pass through LOOK, and the staged stop entry wherever it is about to be written.
  // State codes 2 to 5 are WAIT, READ0, READ1 and READ2
  logic reading;

  assign reading = (u_ref.state_q >= 3'd2) && (u_ref.state_q <= 3'd5);

  always_comb begin
    assert (u_ref.state_q == u_mut.state_q);
    assert (u_ref.bank_q == u_mut.bank_q);
    assert (u_ref.band_q == u_mut.band_q);
    assert (u_ref.lines_q == u_mut.lines_q);
    assert (u_ref.last_band_q == u_mut.last_band_q);
    assert (u_ref.line_q == u_mut.line_q);
    assert (u_ref.parity_q == u_mut.parity_q);
    assert (u_ref.bucket_q == u_mut.bucket_q);
    assert (u_ref.list_q == u_mut.list_q);
    assert (u_ref.record_q == u_mut.record_q);
    assert (u_ref.address_q == u_mut.address_q);
    assert (u_ref.access_q == u_mut.access_q);
    assert (u_ref.in_flight_q == u_mut.in_flight_q);
    assert (u_ref.stop_record_q == u_mut.stop_record_q);
    assert (u_ref.stop_line_q == u_mut.stop_line_q);
    assert (u_ref.first_found_q == u_mut.first_found_q);
    assert (u_ref.first_q == u_mut.first_q);
    assert (u_ref.stop_q == u_mut.stop_q);
    assert (u_ref.stop_at_q == u_mut.stop_at_q);
    assert (u_ref.cache_write_q == u_mut.cache_write_q);
    assert (u_ref.cache_bucket_q == u_mut.cache_bucket_q);
    assert (u_ref.cache_first_q == u_mut.cache_first_q);
    assert (u_ref.copy_valid_q == u_mut.copy_valid_q);
    assert (u_ref.copy_word1_q == u_mut.copy_word1_q);
    assert (u_ref.copy_word2_q == u_mut.copy_word2_q);
    assert (u_ref.copy_y0_q == u_mut.copy_y0_q);
    assert (u_ref.copy_y1_q == u_mut.copy_y1_q);
    assert (u_ref.copy_xl0_q == u_mut.copy_xl0_q);
    assert (u_ref.copy_slope_left_q == u_mut.copy_slope_left_q);
    assert (u_ref.copy_xr0_q == u_mut.copy_xr0_q);
    assert (u_ref.copy_slope_right_q == u_mut.copy_slope_right_q);
    assert (u_ref.copy_pass_q == u_mut.copy_pass_q);
    assert (u_ref.next_valid_q == u_mut.next_valid_q);
    assert (u_ref.next_first_q == u_mut.next_first_q);
    assert (u_ref.next_last_q == u_mut.next_last_q);
    if (reading) begin
      assert (u_ref.stop_found_q == u_mut.stop_found_q);
    end
    if (u_ref.cache_write_q) begin
      assert (u_ref.cache_stop_q == u_mut.cache_stop_q);
      assert (u_ref.cache_stop_line_q == u_mut.cache_stop_line_q);
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_entry
    always_comb begin
      assert (u_ref.g_cache[k].first_q == u_mut.g_cache[k].first_q);
      assert (u_ref.g_cache[k].stop_q == u_mut.g_cache[k].stop_q);
      assert (u_ref.g_cache[k].stop_line_q == u_mut.g_cache[k].stop_line_q);
      assert (u_ref.g_cache[k].u_entry_gate.u_cell.open_q == u_mut.g_cache[k].u_entry_gate.u_cell.open_q);
    end
  end
`endif

endmodule

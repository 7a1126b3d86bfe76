// Checks that every slice leaves the slice setup with a high end past the left boundary of its last group.
module slice_check #(
  parameter  int LANES = 8,
  localparam int LANE_BITS = (LANES == 8) ? 3 : 2,
  localparam int GROUP_SHIFT = 6 + LANE_BITS
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        decide,
  input  logic        decide_live,
  input  logic        decide_end,
  input  logic [1:0]  decide_list,
  input  logic [4:0]  decide_bucket,
  input  logic        decide_parity,
  input  logic [20:0] line_top,
  input  logic [63:0] read_data
);

  logic                  record_exit;
  logic                  slice_valid;
  logic                  slice_end;
  logic [1:0]            slice_list;
  logic [4:0]            slice_bucket;
  logic                  slice_parity;
  logic [17:0]           left_low;
  logic [17:0]           left_high;
  logic [11:0]           left_mantissa;
  logic [3:0]            left_shift;
  logic [17:0]           right_low;
  logic [17:0]           right_high;
  logic [11:0]           right_mantissa;
  logic [3:0]            right_shift;
  logic [6:0]            height;
  logic [10-LANE_BITS:0] last_group;

  slice_setup #(
    .LANES (LANES)
  ) u_setup (.*);

  always_comb begin
    if (slice_valid) begin
      assert (right_high > (18'(last_group) << GROUP_SHIFT));
    end
  end

endmodule

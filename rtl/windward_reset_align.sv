// Active-low reset taken on clock edges at both assertion and release, with a scan bypass.
module windward_reset_align (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic meta_q;
  logic sync_q;

  // No clear here: the logic behind enters and leaves reset on the same clock edge, so no access is cut
  // between two of its registers
  always_ff @(posedge clk) begin
    meta_q <= raw_reset_n;
    sync_q <= meta_q;
  end

  // Scan drives the reset straight from the pin
  assign reset_n = test_mode ? raw_reset_n : sync_q;

endmodule

// Reset synchronizer

module cta_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hold the reset inactive in scan test so that shifting cannot reset the logic behind it
  assign sync_rst_n = stage2_q | test_mode;

endmodule

// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,   // passes async_reset_n straight through
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign reset_n = test_mode ? async_reset_n : stage2_q;

endmodule

// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,   // passes async_reset_n straight through
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;
  logic bypass;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // TEST BYPASS
  // The bypass is a kit AND gate that synthesis keeps, so that the raw reset enters the domain only through
  // test_mode. A free mux was built with a consensus term that let the raw reset past test_mode held low.
  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(async_reset_n),
    .Y(bypass)
  );

  assign reset_n = bypass | (!test_mode & stage2_q);

endmodule

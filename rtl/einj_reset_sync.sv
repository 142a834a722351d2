module einj_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic settle_q;
  logic timed_q;

  // asynchronous assertion, two-flop release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // assertion is asynchronous at stage2_q; two plain flops hand both edges
  // of the reset to the logic on a clock edge, so no register sees half a reset
  always_ff @(posedge clk) begin
    settle_q <= !stage2_q;
    timed_q <= settle_q;
  end

  // scan controls the reset from the pin
  assign rst = test_mode ? !rst_n : timed_q;

endmodule

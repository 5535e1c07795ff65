module lane_check (
  input          clk,
  input          reset,
  input          load_complete,
  input          drain_done,
  input  [19:0]  schedule_forward,
  input  [17:0]  schedule_inverse,
  input          bypass,
  input  [127:0] coef_low,
  input  [127:0] coef_high,
  input  [127:0] operand_a,
  input  [127:0] operand_b
);

  wire [7:0]   result_valid_d;
  wire [7:0]   result_valid_x;
  wire [255:0] result_d;
  wire [255:0] result_x;

  lane_harness harness (
    .clk (clk), .reset (reset), .load_complete (load_complete), .drain_done (drain_done),
    .schedule_forward (schedule_forward), .schedule_inverse (schedule_inverse), .bypass (bypass),
    .coef_low (coef_low), .coef_high (coef_high), .operand_a (operand_a), .operand_b (operand_b),
    .result_valid_d (result_valid_d), .result_valid_x (result_valid_x),
    .result_d (result_d), .result_x (result_x)
  );

  integer o;
  always @* begin
    assert (result_valid_x == 8'd0);
    for (o = 0; o < 8; o = o + 1) begin
      if (result_valid_d[o]) begin
        assert (result_x[32 * o +: 32] == 32'd0);
      end
    end
  end

endmodule

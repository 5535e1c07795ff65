module factor_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [7:0]   exponent,
  input  logic         exponent_valid,

  input  logic         operation_valid,
  input  logic [1:0]   operation_mode,
  input  logic         operation_ypol,
  input  logic [1:0]   operation_shift,
  input  logic         factor_inverse,
  input  logic         factor_coefficient,
  input  logic         coefficient_high,
  input  logic [1:0]   coefficient_lane,
  input  logic         bypass,
  input  logic [127:0] coef_low,
  input  logic [127:0] coef_high,

  output logic         op_valid,
  output logic [1:0]   op_mode,
  output logic         op_ypol,
  output logic [1:0]   op_shift,
  output logic [31:0]  factor
);

  logic [15:0]  cosine;
  logic [15:0]  sine;
  logic [15:0]  cosine_q;
  logic [15:0]  sine_q;
  logic         gated_clk;
  logic [127:0] coefficient_word;
  logic [31:0]  factor_next;

  twiddle_rom rom (
    .exponent (exponent),
    .cosine   (cosine),
    .sine     (sine)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end
    else begin
      op_valid <= operation_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_mode <= operation_mode;
    op_ypol <= operation_ypol;
    op_shift <= operation_shift;
  end

  clock_gate factor_gate (
    .clk         (clk),
    .enable      (exponent_valid | operation_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
  end

  // forward takes c - j s, inverse c + j s, separation a coefficient lane
  assign coefficient_word = coefficient_high ? coef_high : coef_low;

  always_comb begin
    if (factor_coefficient) begin
      factor_next = bypass ? 32'h0000_2000 : coefficient_word[32 * coefficient_lane +: 32];
    end
    else if (factor_inverse) begin
      factor_next = {sine_q, cosine_q};
    end
    else begin
      factor_next = {16'd0 - sine_q, cosine_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    factor <= factor_next;
  end

endmodule

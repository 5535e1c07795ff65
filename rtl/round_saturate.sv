module round_saturate (
  input  logic [20:0] value,
  input  logic [1:0]  shift,
  input  logic        round,
  output logic [15:0] result
);

  logic [20:0] shifted;
  logic        half;
  logic [20:0] rounded;
  logic        overflow;

  assign shifted = $signed(value) >>> shift;

  // highest dropped bit
  assign half = (shift != 2'd0) & value[5'(shift) - 5'd1];

  prefix_adder #(.WIDTH(21)) increment (
    .first     (shifted),
    .second    (21'd0),
    .carry_in  (half & round),
    .sum       (rounded),
    .carry_out ()
  );

  assign overflow = rounded[20:15] != {6{rounded[20]}};
  assign result = overflow ? {rounded[20], {15{~rounded[20]}}} : rounded[15:0];

endmodule

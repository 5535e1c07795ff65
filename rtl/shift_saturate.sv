module shift_saturate (
  input  logic [20:0] value,
  input  logic [1:0]  shift,
  output logic [15:0] result
);

  logic [20:0] shifted;
  logic        overflow;

  assign shifted = $signed(value) >>> shift;

  assign overflow = shifted[20:15] != {6{shifted[20]}};
  assign result = overflow ? {shifted[20], {15{~shifted[20]}}} : shifted[15:0];

endmodule

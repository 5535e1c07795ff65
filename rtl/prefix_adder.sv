module prefix_adder #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]           half_sum;
  logic [LEVELS:0][WIDTH-1:0] generate_term;
  logic [LEVELS:0][WIDTH-1:0] propagate_term;

  assign half_sum = first ^ second;

  // carry-in folded into bit 0
  assign generate_term[0] = (first & second) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_term[0] = half_sum;

  // sklansky tree
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    for (genvar i = 0; i < WIDTH; i++) begin : position
      if ((i >> level) % 2 == 1) begin : combine
        localparam int SOURCE = ((i >> level) << level) - 1;
        assign generate_term[level+1][i] = generate_term[level][i] | (propagate_term[level][i] & generate_term[level][SOURCE]);
        assign propagate_term[level+1][i] = propagate_term[level][i] & propagate_term[level][SOURCE];
      end else begin : pass
        assign generate_term[level+1][i] = generate_term[level][i];
        assign propagate_term[level+1][i] = propagate_term[level][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_term[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_term[LEVELS][WIDTH-1];

endmodule

module product_adder (
  input  logic [20:0] left,
  input  logic [20:0] sum_row,
  input  logic [20:0] carry_row,
  input  logic        low_carry,
  input  logic        use_product,
  input  logic        subtract,
  output logic [20:0] result
);

  logic [20:0] sum_term;
  logic [20:0] carry_term;
  logic [20:0] partial_sum;
  logic [20:0] partial_carry;
  logic [20:0] shifted_carry;
  logic        spare_bit;
  logic        carry_in;

  assign sum_term = ({21{use_product}} & sum_row) ^ {21{subtract}};
  assign carry_term = ({21{use_product}} & carry_row) ^ {21{subtract}};

  carry_save_adder #(.WIDTH(21)) merge (
    .first  (left),
    .second (sum_term),
    .third  (carry_term),
    .sum    (partial_sum),
    .carry  (partial_carry)
  );

  // The product is s + c + k.  Subtracting it adds ~s + ~c + 1 + ~k, so both
  // the empty low carry bit and the carry-in take part in the negation.
  assign spare_bit = subtract | (use_product & low_carry);
  assign carry_in = subtract & ~low_carry;
  assign shifted_carry = {partial_carry[20:1], spare_bit};

  prefix_adder #(.WIDTH(21)) final_adder (
    .first     (partial_sum),
    .second    (shifted_carry),
    .carry_in  (carry_in),
    .sum       (result),
    .carry_out ()
  );

endmodule

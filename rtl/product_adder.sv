module product_adder (
  input  logic [20:0] left,
  input  logic [20:0] sum_row,
  input  logic [20:0] carry_row,
  input  logic        spare_bit,
  input  logic        carry_in,
  output logic [20:0] result
);

  logic [20:0] partial_sum;
  logic [20:0] partial_carry;
  logic [20:0] shifted_carry;

  carry_save_adder #(.WIDTH(21)) merge (
    .first  (left),
    .second (sum_row),
    .third  (carry_row),
    .sum    (partial_sum),
    .carry  (partial_carry)
  );

  // the carry row leaves bit 0 free for one more input bit
  assign shifted_carry = {partial_carry[20:1], spare_bit};

  prefix_adder #(.WIDTH(21)) final_adder (
    .first     (partial_sum),
    .second    (shifted_carry),
    .carry_in  (carry_in),
    .sum       (result),
    .carry_out ()
  );

endmodule

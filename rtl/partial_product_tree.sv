module partial_product_tree (
  input  logic [16:0]      first_multiplicand,
  input  logic [7:0]       first_negative,
  input  logic [7:0]       first_one,
  input  logic [7:0]       first_two,
  input  logic [16:0]      second_multiplicand,
  input  logic [7:0]       second_negative,
  input  logic [7:0]       second_one,
  input  logic [7:0]       second_two,
  input  logic [34:0]      constant_row,
  output logic [3:0][34:0] rows
);

  logic [7:0][34:0]  first_rows;
  logic [7:0][34:0]  second_rows;
  logic [17:0][34:0] level0;
  logic [11:0][34:0] level1;
  logic [7:0][34:0]  level2;
  logic [8:0][34:0]  level2_rows;
  logic [5:0][34:0]  level3;

  booth_rows first_booth (
    .multiplicand (first_multiplicand),
    .negative     (first_negative),
    .times_one    (first_one),
    .times_two    (first_two),
    .rows         (first_rows)
  );

  booth_rows second_booth (
    .multiplicand (second_multiplicand),
    .negative     (second_negative),
    .times_one    (second_one),
    .times_two    (second_two),
    .rows         (second_rows)
  );

  // last negate bits
  assign level0[8:0] = {35'(second_negative[7]) << 14, second_rows};
  assign level0[17:9] = {35'(first_negative[7]) << 14, first_rows};

  // 18 rows to 12
  for (genvar i = 0; i < 6; i++) begin : level1_adders
    carry_save_adder #(.WIDTH(35)) adder (
      .first  (level0[3*i]),
      .second (level0[3*i+1]),
      .third  (level0[3*i+2]),
      .sum    (level1[2*i]),
      .carry  (level1[2*i+1])
    );
  end

  // 12 rows to 8
  for (genvar i = 0; i < 4; i++) begin : level2_adders
    carry_save_adder #(.WIDTH(35)) adder (
      .first  (level1[3*i]),
      .second (level1[3*i+1]),
      .third  (level1[3*i+2]),
      .sum    (level2[2*i]),
      .carry  (level2[2*i+1])
    );
  end

  // constant joins late
  assign level2_rows = {constant_row, level2};

  // 9 rows to 6
  for (genvar i = 0; i < 3; i++) begin : level3_adders
    carry_save_adder #(.WIDTH(35)) adder (
      .first  (level2_rows[3*i]),
      .second (level2_rows[3*i+1]),
      .third  (level2_rows[3*i+2]),
      .sum    (level3[2*i]),
      .carry  (level3[2*i+1])
    );
  end

  // 6 rows to 4
  for (genvar i = 0; i < 2; i++) begin : level4_adders
    carry_save_adder #(.WIDTH(35)) adder (
      .first  (level3[3*i]),
      .second (level3[3*i+1]),
      .third  (level3[3*i+2]),
      .sum    (rows[2*i]),
      .carry  (rows[2*i+1])
    );
  end

endmodule

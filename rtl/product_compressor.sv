module product_compressor (
  input  logic [3:0][34:0] rows,
  output logic [20:0]      sum_row,
  output logic [20:0]      carry_row,
  output logic             low_carry
);

  logic [2:0][34:0] level5_rows;
  logic [1:0][34:0] level5;
  logic [1:0][34:0] level6;

  // 4 rows to 3
  carry_save_adder #(.WIDTH(35)) level5_adder (
    .first  (rows[0]),
    .second (rows[1]),
    .third  (rows[2]),
    .sum    (level5[0]),
    .carry  (level5[1])
  );

  assign level5_rows = {rows[3], level5};

  // 3 rows to 2
  carry_save_adder #(.WIDTH(35)) level6_adder (
    .first  (level5_rows[0]),
    .second (level5_rows[1]),
    .third  (level5_rows[2]),
    .sum    (level6[0]),
    .carry  (level6[1])
  );

  // Only the carry out of the 14 rounded-off bits is resolved here; the upper
  // bits stay in carry-save form and are added together with the butterfly sum.
  prefix_adder #(.WIDTH(14)) low_adder (
    .first     (level6[0][13:0]),
    .second    (level6[1][13:0]),
    .carry_in  (1'b0),
    .sum       (),
    .carry_out (low_carry)
  );

  assign sum_row = level6[0][34:14];
  assign carry_row = level6[1][34:14];

endmodule

module booth_rows (
  input  logic [16:0]      multiplicand,
  input  logic [7:0]       negative,
  input  logic [7:0]       times_one,
  input  logic [7:0]       times_two,
  output logic [7:0][34:0] rows
);

  logic [7:0][17:0] selected;
  logic [7:0][17:0] partial;

  // The sign bit of each row is inverted so that no sign extension is needed.
  // The caller adds the matching constant (-2^17 per row, at its offset) and
  // the last row's negate bit, which has no free slot here.
  for (genvar i = 0; i < 8; i++) begin : digit
    assign selected[i] = ({18{times_one[i]}} & {multiplicand[16], multiplicand}) | ({18{times_two[i]}} & {multiplicand, 1'b0});
    assign partial[i] = selected[i] ^ {18{negative[i]}};

    if (i == 0) begin : lowest
      assign rows[i] = 35'({~partial[i][17], partial[i][16:0]});
    end else begin : shifted
      assign rows[i] = 35'({~partial[i][17], partial[i][16:0], 1'b0, negative[i-1]}) << (2 * i - 2);
    end
  end

endmodule

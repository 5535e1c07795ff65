module bin_table
  import cdeq_pkg::*;
(
  input  logic [7:0] word,
  output logic [7:0] low_bin
);

  logic [255:0][7:0] entries;

  for (genvar i = 0; i < 256; i++) begin : entry
    localparam logic [7:0] VALUE = pm_512(8'(i));
    assign entries[i] = VALUE;
  end

  assign low_bin = entries[word];

endmodule

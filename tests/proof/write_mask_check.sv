module write_mask_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic [7:0]       write_enable;
  logic [7:0][63:0] write_mask;
  logic [7:0]       write_half;

  cdeq_engine engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_write_enable (write_enable),
    .bank_write_mask   (write_mask),
    .write_half        (write_half)
  );

  // a bank on the compute port writes whole words
  for (genvar i = 0; i < 8; i++) begin : bank
    always_comb begin
      if (write_enable[i] && write_half[i] == (i >= 4)) begin
        whole_word: assert (write_mask[i] == {64{1'b1}});
      end
    end
  end

  // The first block computes in half 1, and the next swap lies thousands of
  // cycles later, so only banks 4 to 7 are covered.
  for (genvar i = 4; i < 8; i++) begin : reach
    always_comb begin
      compute_write: cover (write_enable[i] && write_half[i]);
    end
  end

endmodule

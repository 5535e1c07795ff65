module butterfly_check (
  input         clk,
  input         reset,
  input         scan_en,
  input         op_valid,
  input  [1:0]  op_mode,
  input         op_ypol,
  input  [1:0]  op_shift,
  input  [31:0] a,
  input  [31:0] b,
  input  [31:0] factor,
  input         partner_valid,
  input  [85:0] partner_product
);

  wire product_valid_equal;
  wire product_equal;
  wire y_valid_equal;
  wire y0_equal;
  wire y1_equal;

  butterfly_miter miter (
    .clk (clk), .reset (reset), .scan_en (scan_en), .op_valid (op_valid), .op_mode (op_mode),
    .op_ypol (op_ypol), .op_shift (op_shift), .a (a), .b (b), .factor (factor),
    .partner_valid (partner_valid), .partner_product (partner_product),
    .product_valid_equal (product_valid_equal), .product_equal (product_equal),
    .y_valid_equal (y_valid_equal), .y0_equal (y0_equal), .y1_equal (y1_equal)
  );

  always @* begin
    product_valid: assert (product_valid_equal);
    product: assert (product_equal);
    y_valid: assert (y_valid_equal);
    y0: assert (y0_equal);
    y1: assert (y1_equal);
  end

endmodule

module butterfly_miter #(
  parameter bit TAKES_PRODUCT = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [1:0]  op_mode,
  input  logic        op_ypol,
  input  logic [1:0]  op_shift,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] factor,
  input  logic        partner_valid,
  input  logic [85:0] partner_product,
  output logic        product_valid_equal,
  output logic        product_equal,
  output logic        y_valid_equal,
  output logic        y0_equal,
  output logic        y1_equal
);

  typedef struct packed {
    logic        product_valid;
    logic [85:0] product;
    logic        y_valid;
    logic [31:0] y0;
    logic [31:0] y1;
  } ports_t;

  ports_t current_ports;
  ports_t reference_ports;

  butterfly #(.TAKES_PRODUCT(TAKES_PRODUCT)) current (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_mode         (op_mode),
    .op_ypol         (op_ypol),
    .op_shift        (op_shift),
    .a               (a),
    .b               (b),
    .factor          (factor),
    .product_valid   (current_ports.product_valid),
    .product         (current_ports.product),
    .partner_valid   (partner_valid),
    .partner_product (partner_product),
    .y_valid         (current_ports.y_valid),
    .y0              (current_ports.y0),
    .y1              (current_ports.y1)
  );

  butterfly_reference #(.TAKES_PRODUCT(TAKES_PRODUCT)) reference (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_mode         (op_mode),
    .op_ypol         (op_ypol),
    .op_shift        (op_shift),
    .a               (a),
    .b               (b),
    .factor          (factor),
    .product_valid   (reference_ports.product_valid),
    .product         (reference_ports.product),
    .partner_valid   (partner_valid),
    .partner_product (partner_product),
    .y_valid         (reference_ports.y_valid),
    .y0              (reference_ports.y0),
    .y1              (reference_ports.y1)
  );

  assign product_valid_equal = current_ports.product_valid == reference_ports.product_valid;
  // The partner adds the product only in a cycle in which product_valid is
  // high (its take bit), so the product is compared in those cycles alone.
  // Every other output is compared in every cycle.
  assign product_equal = !reference_ports.product_valid || current_ports.product == reference_ports.product;
  assign y_valid_equal = current_ports.y_valid == reference_ports.y_valid;
  assign y0_equal = current_ports.y0 == reference_ports.y0;
  assign y1_equal = current_ports.y1 == reference_ports.y1;

endmodule

module butterfly_tb;

  localparam int LATENCY = 5;
  localparam int PRODUCT_LATENCY = 3;
  localparam int ERROR_LIMIT = 20;

  typedef struct packed {
    logic        valid;
    logic [1:0]  mode;
    logic        ypol;
    logic [1:0]  shift;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] factor;
  } operation_t;

  typedef struct packed {
    logic        shown;
    logic [31:0] y0;
    logic [31:0] y1;
    logic        product;
  } outcome_t;

  logic clk;
  logic reset;
  logic scan_en;

  operation_t  even_op;
  operation_t  odd_op;
  logic        even_product_valid;
  logic        odd_product_valid;
  logic [85:0] even_product;
  logic [85:0] odd_product;
  logic        even_y_valid;
  logic        odd_y_valid;
  logic [31:0] even_y0;
  logic [31:0] even_y1;
  logic [31:0] odd_y0;
  logic [31:0] odd_y1;

  // queues of packed vectors rather than structs, which Icarus does not queue
  logic                          stimulus_reset [$];
  logic [$bits(operation_t)-1:0] stimulus_even [$];
  logic [$bits(operation_t)-1:0] stimulus_odd [$];
  logic [$bits(outcome_t)-1:0]   expected_even [$];
  logic [$bits(outcome_t)-1:0]   expected_odd [$];

  int cycles;
  int results;
  int products;
  int errors;
  int edge_count;

  // the pair as cdeq_engine wires butterflies 2m and 2m + 1
  butterfly #(
    .TAKES_PRODUCT (1'b1)
  ) even (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (even_op.valid),
    .op_mode         (even_op.mode),
    .op_ypol         (even_op.ypol),
    .op_shift        (even_op.shift),
    .a               (even_op.a),
    .b               (even_op.b),
    .factor          (even_op.factor),
    .product_valid   (even_product_valid),
    .product         (even_product),
    .partner_valid   (odd_product_valid),
    .partner_product (odd_product),
    .y_valid         (even_y_valid),
    .y0              (even_y0),
    .y1              (even_y1)
  );

  butterfly #(
    .TAKES_PRODUCT (1'b0)
  ) odd (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (odd_op.valid),
    .op_mode         (odd_op.mode),
    .op_ypol         (odd_op.ypol),
    .op_shift        (odd_op.shift),
    .a               (odd_op.a),
    .b               (odd_op.b),
    .factor          (odd_op.factor),
    .product_valid   (odd_product_valid),
    .product         (odd_product),
    .partner_valid   (even_product_valid),
    .partner_product (even_product),
    .y_valid         (odd_y_valid),
    .y0              (odd_y0),
    .y1              (odd_y1)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector files
  initial begin
    string directory;
    int stimulus_file;
    int expected_file;
    int fields;
    logic [3:0]  field_reset;
    logic [3:0]  field_valid [2];
    logic [3:0]  field_mode [2];
    logic [3:0]  field_ypol [2];
    logic [3:0]  field_shift [2];
    logic [31:0] field_a [2];
    logic [31:0] field_b [2];
    logic [31:0] field_factor [2];
    logic [3:0]  field_shown [2];
    logic [31:0] field_y0 [2];
    logic [31:0] field_y1 [2];
    logic [3:0]  field_product [2];
    operation_t  operation [2];
    outcome_t    outcome [2];

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory given");
    end
    stimulus_file = $fopen({directory, "/butterfly_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/butterfly_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open vector files in %s", directory);
    end

    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", field_reset,
                       field_valid[0], field_mode[0], field_ypol[0], field_shift[0], field_a[0], field_b[0], field_factor[0],
                       field_valid[1], field_mode[1], field_ypol[1], field_shift[1], field_a[1], field_b[1], field_factor[1]);
      if (fields == 15) begin
        for (int i = 0; i < 2; i++) begin
          operation[i] = {field_valid[i][0], field_mode[i][1:0], field_ypol[i][0], field_shift[i][1:0],
                          field_a[i], field_b[i], field_factor[i]};
        end
        stimulus_reset.push_back(field_reset[0]);
        stimulus_even.push_back(operation[0]);
        stimulus_odd.push_back(operation[1]);
      end else if (fields > 0) begin
        $fatal(1, "unparsed stimulus line %0d", stimulus_reset.size() + 1);
      end
    end

    while (!$feof(expected_file)) begin
      fields = $fscanf(expected_file, "%h %h %h %h %h %h %h %h\n",
                       field_shown[0], field_y0[0], field_y1[0], field_product[0],
                       field_shown[1], field_y0[1], field_y1[1], field_product[1]);
      if (fields == 8) begin
        for (int i = 0; i < 2; i++) begin
          outcome[i] = {field_shown[i][0], field_y0[i], field_y1[i], field_product[i][0]};
        end
        expected_even.push_back(outcome[0]);
        expected_odd.push_back(outcome[1]);
      end else if (fields > 0) begin
        $fatal(1, "unparsed expected line %0d", expected_even.size() + 1);
      end
    end

    $fclose(stimulus_file);
    $fclose(expected_file);
    cycles = stimulus_reset.size();
    if (cycles == 0 || expected_even.size() != cycles) begin
      $fatal(1, "vector files hold %0d and %0d lines", cycles, expected_even.size());
    end
  end

  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    even_op = '0;
    odd_op = '0;
    edge_count = 0;
    results = 0;
    products = 0;
    errors = 0;
  end

  // drive as a register would
  always @(posedge clk) begin
    if (cycles > 0) begin
      if (edge_count < cycles) begin
        reset <= stimulus_reset[edge_count];
        even_op <= stimulus_even[edge_count];
        odd_op <= stimulus_odd[edge_count];
      end else begin
        even_op.valid <= 1'b0;
        odd_op.valid <= 1'b0;
      end
      edge_count <= edge_count + 1;
    end
  end

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%s", message);
    end
  endtask

  task automatic check_result(input string name, input int line, input operation_t operation, input outcome_t expected,
                              input logic y_valid, input logic [31:0] y0, input logic [31:0] y1);
    if (y_valid !== expected.shown) begin
      report($sformatf("line %0d: %s y_valid %b, expected %b", line + 1, name, y_valid, expected.shown));
    end else if (expected.shown) begin
      results++;
      if (y0 !== expected.y0 || y1 !== expected.y1) begin
        report($sformatf("line %0d: %s y0 %h y1 %h, expected %h %h (mode %0d shift %0d)", line + 1, name,
                         y0, y1, expected.y0, expected.y1, operation.mode, operation.shift));
      end
    end
  endtask

  task automatic check_product(input string name, input int line, input outcome_t expected, input logic product_valid);
    if (product_valid !== expected.product) begin
      report($sformatf("line %0d: %s product_valid %b, expected %b", line + 1, name, product_valid, expected.product));
    end else if (expected.product) begin
      products++;
    end
  endtask

  // line k is sampled at edge k + 1, its product leaves at edge k + 3, its results at edge k + 5
  always @(negedge clk) begin
    int line;
    line = edge_count - 1 - PRODUCT_LATENCY;
    if (line >= 0 && line < cycles) begin
      check_product("even", line, expected_even[line], even_product_valid);
      check_product("odd", line, expected_odd[line], odd_product_valid);
    end
    line = edge_count - 1 - LATENCY;
    if (line >= 0 && line < cycles) begin
      check_result("even", line, stimulus_even[line], expected_even[line], even_y_valid, even_y0, even_y1);
      check_result("odd", line, stimulus_odd[line], expected_odd[line], odd_y_valid, odd_y0, odd_y1);
    end
    if (errors >= ERROR_LIMIT && line < cycles) begin
      $display("FAIL: stopped at %0d errors, line %0d of %0d", errors, line + 1, cycles);
      $finish;
    end
    if (line == cycles) begin
      if (errors == 0 && results > 0 && products > 0) begin
        $display("PASS: %0d results and %0d products checked over %0d cycles", results, products, cycles);
      end else begin
        $display("FAIL: %0d errors, %0d results and %0d products checked over %0d cycles", errors, results, products, cycles);
      end
      $finish;
    end
  end

endmodule

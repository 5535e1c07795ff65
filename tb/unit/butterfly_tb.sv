module butterfly_tb;

  localparam int LATENCY = 5;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        op_valid;
  logic [1:0]  op_mode;
  logic        op_ypol;
  logic [1:0]  op_shift;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] factor;
  logic        y_valid;
  logic [31:0] y0;
  logic [31:0] y1;

  logic        stimulus_reset [$];
  logic        stimulus_valid [$];
  logic [1:0]  stimulus_mode [$];
  logic        stimulus_ypol [$];
  logic [1:0]  stimulus_shift [$];
  logic [31:0] stimulus_a [$];
  logic [31:0] stimulus_b [$];
  logic [31:0] stimulus_factor [$];
  logic        expected_valid [$];
  logic [31:0] expected_y0 [$];
  logic [31:0] expected_y1 [$];

  int cycles;
  int checked;
  int errors;
  int edge_count;

  butterfly dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .op_valid (op_valid),
    .op_mode  (op_mode),
    .op_ypol  (op_ypol),
    .op_shift (op_shift),
    .a        (a),
    .b        (b),
    .factor   (factor),
    .y_valid  (y_valid),
    .y0       (y0),
    .y1       (y1)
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
    logic [3:0]  field_valid;
    logic [3:0]  field_mode;
    logic [3:0]  field_ypol;
    logic [3:0]  field_shift;
    logic [31:0] field_a;
    logic [31:0] field_b;
    logic [31:0] field_factor;
    logic [3:0]  field_shown;
    logic [31:0] field_y0;
    logic [31:0] field_y1;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory given");
    end
    stimulus_file = $fopen({directory, "/butterfly_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/butterfly_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open vector files in %s", directory);
    end

    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h\n", field_reset, field_valid, field_mode, field_ypol, field_shift, field_a, field_b, field_factor);
      if (fields == 8) begin
        stimulus_reset.push_back(field_reset[0]);
        stimulus_valid.push_back(field_valid[0]);
        stimulus_mode.push_back(field_mode[1:0]);
        stimulus_ypol.push_back(field_ypol[0]);
        stimulus_shift.push_back(field_shift[1:0]);
        stimulus_a.push_back(field_a);
        stimulus_b.push_back(field_b);
        stimulus_factor.push_back(field_factor);
      end else if (fields > 0) begin
        $fatal(1, "unparsed stimulus line %0d", stimulus_reset.size() + 1);
      end
    end

    while (!$feof(expected_file)) begin
      fields = $fscanf(expected_file, "%h %h %h\n", field_shown, field_y0, field_y1);
      if (fields == 3) begin
        expected_valid.push_back(field_shown[0]);
        expected_y0.push_back(field_y0);
        expected_y1.push_back(field_y1);
      end else if (fields > 0) begin
        $fatal(1, "unparsed expected line %0d", expected_valid.size() + 1);
      end
    end

    $fclose(stimulus_file);
    $fclose(expected_file);
    cycles = stimulus_reset.size();
    if (cycles == 0 || expected_valid.size() != cycles) begin
      $fatal(1, "vector files hold %0d and %0d lines", cycles, expected_valid.size());
    end
  end

  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    op_valid = 1'b0;
    op_mode = 2'd0;
    op_ypol = 1'b0;
    op_shift = 2'd0;
    a = '0;
    b = '0;
    factor = '0;
    edge_count = 0;
    checked = 0;
    errors = 0;
  end

  // drive as a register would
  always @(posedge clk) begin
    if (cycles > 0) begin
      if (edge_count < cycles) begin
        reset <= stimulus_reset[edge_count];
        op_valid <= stimulus_valid[edge_count];
        op_mode <= stimulus_mode[edge_count];
        op_ypol <= stimulus_ypol[edge_count];
        op_shift <= stimulus_shift[edge_count];
        a <= stimulus_a[edge_count];
        b <= stimulus_b[edge_count];
        factor <= stimulus_factor[edge_count];
      end else begin
        op_valid <= 1'b0;
      end
      edge_count <= edge_count + 1;
    end
  end

  // outputs of line k leave the register at edge k + 5
  always @(negedge clk) begin
    int line;
    line = edge_count - 1 - LATENCY;
    if (line >= 0 && line < cycles) begin
      if (y_valid !== expected_valid[line]) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("line %0d: y_valid %b, expected %b", line + 1, y_valid, expected_valid[line]);
        end
      end else if (expected_valid[line]) begin
        checked = checked + 1;
        if (y0 !== expected_y0[line] || y1 !== expected_y1[line]) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("line %0d: y0 %h y1 %h, expected %h %h", line + 1, y0, y1, expected_y0[line], expected_y1[line]);
          end
        end
      end
    end
    if (line == cycles) begin
      if (errors == 0 && checked > 0) begin
        $display("PASS: %0d results checked over %0d cycles", checked, cycles);
      end else begin
        $display("FAIL: %0d errors, %0d results checked over %0d cycles", errors, checked, cycles);
      end
      $finish;
    end
  end

endmodule

module twiddle_rom_tb;

  logic [7:0]  exponent;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] expected [0:255];
  string       expected_path;
  int          mismatches;

  twiddle_rom dut (
    .exponent(exponent),
    .cosine(cosine),
    .sine(sine)
  );

  initial begin
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $display("FAIL: no +expected file given");
      $fatal(1);
    end
    for (int t = 0; t < 256; t++) begin
      expected[t] = 32'hxxxxxxxx;
    end
    $readmemh(expected_path, expected);
    mismatches = 0;
    for (int t = 0; t < 256; t++) begin
      exponent = t[7:0];
      #1;
      if ({sine, cosine} !== expected[t]) begin
        if (mismatches < 8) begin
          $display("mismatch t=%0d: cosine %0d sine %0d, expected cosine %0d sine %0d", t, $signed(cosine), $signed(sine), $signed(expected[t][15:0]), $signed(expected[t][31:16]));
        end
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("PASS: twiddle_rom matches the model on 256 exponents");
    end else begin
      $display("FAIL: twiddle_rom differs from the model on %0d of 256 exponents", mismatches);
    end
    $finish;
  end

endmodule

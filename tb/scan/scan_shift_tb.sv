`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  // both clocks in phase
  cdeq_engine dut (
    .clk       (clock),
    .cfg_clk   (clock),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("MISS: no +pattern= or +cycles= given");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("MISS: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // clock gates open on the first low phase
    clock = 1'bx;
    scan_in = 'x;
    #0.5 clock = 1'b0;

    // scan_in after the fall, scan_out before the rise
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1.5 $display("out %0d %b", cycle, scan_out);
      #0.5 clock = 1'b1;
      #2.5 clock = 1'b0;
      #0.5;
    end
    $display("shifted %0d", cycles);
    $finish;
  end

endmodule

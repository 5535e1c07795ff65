package gate_watch;

  localparam int GATES = 64;
  localparam int MACROS = 16;

  int gate_count = 0;
  string gate_path [GATES];
  logic gate_enable [GATES];
  logic gate_test [GATES];

  int macro_count = 0;
  string macro_path [MACROS];
  logic macro_read [MACROS];
  logic [6:0] macro_read_row [MACROS];
  logic macro_write [MACROS];

  function automatic int enroll_gate(input string path);
    if (gate_count < GATES) begin
      gate_path[gate_count] = path;
    end
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int enroll_macro(input string path);
    if (macro_count < MACROS) begin
      macro_path[macro_count] = path;
    end
    macro_count++;
    return macro_count - 1;
  endfunction

endpackage

module clock_gate_watch (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  int index;

  initial begin
    index = gate_watch::enroll_gate($sformatf("%m"));
  end

  always @(posedge CLK) begin
    if (index < gate_watch::GATES) begin
      gate_watch::gate_enable[index] <= ENA;
      gate_watch::gate_test[index] <= SE;
    end
  end

endmodule

module bank_watch (
  input wire       rclk,
  input wire       ren_in,
  input wire [6:0] raddr_in,
  input wire       wen_in
);

  int index;

  initial begin
    index = gate_watch::enroll_macro($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (index < gate_watch::MACROS) begin
      gate_watch::macro_read[index] <= ren_in;
      gate_watch::macro_read_row[index] <= raddr_in;
      gate_watch::macro_write[index] <= wen_in;
    end
  end

endmodule

module coefficient_watch (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  int index;

  initial begin
    index = gate_watch::enroll_macro($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (index < gate_watch::MACROS) begin
      gate_watch::macro_read[index] <= ce_in & ~we_in;
      gate_watch::macro_read_row[index] <= '0;
      gate_watch::macro_write[index] <= ce_in & we_in;
    end
  end

endmodule

// The cells are watched through bind rather than by hierarchical names, so
// that the same bench reads them in the RTL and in a flattened netlist.
bind ICGx1_ASAP7_75t_R clock_gate_watch watch (.CLK(CLK), .ENA(ENA), .SE(SE));
bind fakeregfile_128x64 bank_watch watch (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .wen_in(wen_in));
bind fakeram_256x128 coefficient_watch watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module write_xbar
  import cdeq_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [2*BUTTERFLIES-1:0]        result_valid,
  input  logic [2*BUTTERFLIES-1:0][1:0]   result_bank,
  input  logic [2*BUTTERFLIES-1:0]        result_high,
  input  logic [2*BUTTERFLIES-1:0][6:0]   result_row,
  input  logic [2*BUTTERFLIES-1:0][31:0]  result,

  output logic [3:0]                      write_enable,
  output logic [3:0][6:0]                 write_row,
  output logic [3:0][63:0]                write_data,
  output logic [3:0][63:0]                write_mask
);

  localparam int OUTPUTS = 2 * BUTTERFLIES;

  logic [3:0][OUTPUTS-1:0] hit_low;
  logic [3:0][OUTPUTS-1:0] hit_high;
  logic [3:0][6:0]         row_next;
  logic [3:0][31:0]        low_next;
  logic [3:0][31:0]        high_next;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_next[m] = '0;
      low_next[m] = '0;
      high_next[m] = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        hit_low[m][o] = result_valid[o] & (result_bank[o] == 2'(m)) & ~result_high[o];
        hit_high[m][o] = result_valid[o] & (result_bank[o] == 2'(m)) & result_high[o];
        if (hit_low[m][o] || hit_high[m][o]) begin
          row_next[m] = row_next[m] | result_row[o];
        end
        if (hit_low[m][o]) begin
          low_next[m] = low_next[m] | result[o];
        end
        if (hit_high[m][o]) begin
          high_next[m] = high_next[m] | result[o];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int m = 0; m < 4; m++) begin
        assert ($countones(hit_low[m]) <= 1 && $countones(hit_high[m]) <= 1)
          else $error("write_xbar: two results for one half of bank %0d", m);
        for (int o = 0; o < OUTPUTS; o++) begin
          assert (!((hit_low[m][o] || hit_high[m][o]) && result_row[o] != row_next[m]))
            else $error("write_xbar: two rows requested from bank %0d", m);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end
    else begin
      for (int m = 0; m < 4; m++) begin
        write_enable[m] <= |{hit_low[m], hit_high[m]};
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : port
    logic        gated_clk;
    logic [6:0]  row;
    logic [63:0] data;
    logic [1:0]  half_enable;

    clock_gate data_gate (
      .clk         (clk),
      .enable      (|{hit_low[m], hit_high[m]} | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= row_next[m];
      data <= {high_next[m], low_next[m]};
      half_enable <= {|hit_high[m], |hit_low[m]};
    end

    assign write_row[m] = row;
    assign write_data[m] = data;
    assign write_mask[m] = {{32{half_enable[1]}}, {32{half_enable[0]}}};
  end

endmodule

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

  for (genvar m = 0; m < 4; m++) begin : port
    logic [OUTPUTS-1:0] hit_low;
    logic [OUTPUTS-1:0] hit_high;
    logic [6:0]         row_next;
    logic [31:0]        low_next;
    logic [31:0]        high_next;
    logic               hit;
    logic               gated_clk;
    logic [6:0]         row;
    logic [63:0]        data;
    logic [1:0]         half_enable;

    always_comb begin
      row_next = '0;
      low_next = '0;
      high_next = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        hit_low[o] = result_valid[o] & (result_bank[o] == 2'(m)) & ~result_high[o];
        hit_high[o] = result_valid[o] & (result_bank[o] == 2'(m)) & result_high[o];
        if (hit_low[o] || hit_high[o]) begin
          row_next = row_next | result_row[o];
        end
        if (hit_low[o]) begin
          low_next = low_next | result[o];
        end
        if (hit_high[o]) begin
          high_next = high_next | result[o];
        end
      end
    end

    assign hit = |{hit_low, hit_high};

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ($countones(hit_low) <= 1 && $countones(hit_high) <= 1)
          else $error("write_xbar: two results for one half of bank %0d", m);
        for (int o = 0; o < OUTPUTS; o++) begin
          assert (!((hit_low[o] || hit_high[o]) && result_row[o] != row_next))
            else $error("write_xbar: two rows requested from bank %0d", m);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end
      else begin
        write_enable[m] <= hit;
      end
    end

    clock_gate data_gate (
      .clk         (clk),
      .enable      (hit | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= row_next;
      data <= {high_next, low_next};
      half_enable <= {|hit_high, |hit_low};
    end

    assign write_row[m] = row;
    assign write_data[m] = data;
    assign write_mask[m] = {{32{half_enable[1]}}, {32{half_enable[0]}}};
  end

endmodule

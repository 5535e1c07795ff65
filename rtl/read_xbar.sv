module read_xbar
  import cdeq_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [BUTTERFLIES-1:0]          word_valid,
  input  logic [BUTTERFLIES-1:0][1:0]     word_bank,
  input  logic [BUTTERFLIES-1:0][6:0]     word_row,
  input  logic [2*BUTTERFLIES-1:0][1:0]   source_bank,
  input  logic [2*BUTTERFLIES-1:0]        source_high,

  output logic [3:0]                      read_enable,
  output logic [3:0][6:0]                 read_row,
  input  logic [3:0][63:0]                read_data,

  output logic [BUTTERFLIES-1:0][31:0]    a,
  output logic [BUTTERFLIES-1:0][31:0]    b
);

  localparam int INPUTS = 2 * BUTTERFLIES;
  localparam int DELAY = 3;

  logic [3:0]                        enable_next;
  logic [3:0][6:0]                   row_next;
  logic [DELAY-1:0]                  pending;
  logic [DELAY-1:0][INPUTS-1:0][1:0] bank_delay;
  logic [DELAY-1:0][INPUTS-1:0]      high_delay;
  logic [INPUTS-1:0][31:0]           operand_next;
  logic                              gated_clk;

  // bank ports
  always_comb begin
    enable_next = '0;
    row_next = '0;
    for (int w = 0; w < BUTTERFLIES; w++) begin
      if (word_valid[w]) begin
        enable_next[word_bank[w]] = 1'b1;
        row_next[word_bank[w]] = row_next[word_bank[w]] | word_row[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end
    else begin
      read_enable <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= row_next;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int w = 0; w < BUTTERFLIES; w++) begin
        for (int v = w + 1; v < BUTTERFLIES; v++) begin
          assert (!(word_valid[w] && word_valid[v] && word_bank[w] == word_bank[v]))
            else $error("read_xbar: words %0d and %0d both read bank %0d", w, v, word_bank[w]);
        end
      end
    end
  end

  // selects follow the data to the crossbar cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end
    else begin
      pending <= {pending[DELAY-2:0], |word_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[DELAY-2:0], source_bank};
    high_delay <= {high_delay[DELAY-2:0], source_high};
  end

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      logic [63:0] word;
      word = read_data[bank_delay[DELAY-1][i]];
      operand_next[i] = high_delay[DELAY-1][i] ? word[63:32] : word[31:0];
    end
  end

  clock_gate operand_gate (
    .clk         (clk),
    .enable      (pending[DELAY-1] | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < BUTTERFLIES; j++) begin
      a[j] <= operand_next[2*j];
      b[j] <= operand_next[2*j+1];
    end
  end

endmodule

module coef_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         coef_read,
  input  logic [7:0]   coef_bin,
  output logic [127:0] coef_low,
  output logic [127:0] coef_high,
  input  logic         firmware_start,
  input  logic         firmware_write,
  input  logic [8:0]   firmware_bin,
  input  logic [1:0]   firmware_lane,
  input  logic [31:0]  firmware_data,
  input  logic [3:0]   firmware_strobe,
  output logic         firmware_busy,
  output logic         firmware_done,
  output logic [31:0]  firmware_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FETCH,
    MERGE
  } firmware_state_t;

  firmware_state_t state;

  logic         firmware_read;
  logic         firmware_access;
  logic [127:0] firmware_word;
  logic [127:0] merged_word;
  logic         separation_read;
  logic         hop_load;
  logic         hop_clk;

  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_address;
  logic [1:0][127:0] macro_data;
  logic [1:0]        word_load;
  logic [1:0][127:0] word;

  // firmware read-merge-write
  // the fetched word stays in its register until the macro is read again. a
  // separation read lands there two edges after it is issued and the cycle
  // after it is always free, so the write never waits past that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (firmware_start) begin
            state <= READ;
          end
        end
        READ: begin
          if (!coef_read) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= MERGE;
        end
        MERGE: begin
          if (firmware_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign firmware_busy = (state != IDLE);
  assign firmware_read = (state == READ) & ~coef_read & ~reset;
  assign firmware_done = (state == MERGE) & ~(firmware_write & coef_read) & ~reset;
  assign firmware_access = firmware_read | (firmware_done & firmware_write);

  assign firmware_word = firmware_bin[8] ? word[1] : word[0];
  assign firmware_read_data = firmware_word[32 * firmware_lane +: 32];

  // byte merge
  // byte offsets are kept constant. a part-select written at the lane's
  // variable offset reaches the Yosys netlist as a select at a negative
  // offset, which Verilator evaluates as if the offset were zero.
  always_comb begin
    merged_word = firmware_word;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 4; b++) begin
        if (firmware_lane == 2'(lane) && firmware_strobe[b]) begin
          merged_word[32 * lane + 8 * b +: 8] = firmware_data[8 * b +: 8];
        end
      end
    end
  end

  // macros
  assign macro_address[0] = coef_read ? coef_bin : firmware_bin[7:0];
  assign macro_address[1] = coef_read ? 8'(-coef_bin) : firmware_bin[7:0];

  for (genvar i = 0; i < 2; i++) begin : coef
    logic word_clk;

    assign macro_enable[i] = coef_read | (firmware_access & (firmware_bin[8] == i));
    assign macro_write[i] = firmware_done & firmware_write & (firmware_bin[8] == i);

    coef_ram ram (
      .clk        (clk),
      .enable     (macro_enable[i]),
      .write      (macro_write[i]),
      .address    (macro_address[i]),
      .write_data (merged_word),
      .read_data  (macro_data[i])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        word_load[i] <= 1'b0;
      end else begin
        word_load[i] <= macro_enable[i] & ~macro_write[i];
      end
    end

    clock_gate word_gate (
      .clk         (clk),
      .enable      (word_load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[i] <= macro_data[i];
    end
  end

  // hop to the butterflies
  always_ff @(posedge clk) begin
    if (reset) begin
      separation_read <= 1'b0;
      hop_load <= 1'b0;
    end else begin
      separation_read <= coef_read;
      hop_load <= separation_read;
    end
  end

  clock_gate hop_gate (
    .clk         (clk),
    .enable      (hop_load | reset),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    coef_low <= word[0];
    coef_high <= word[1];
  end

endmodule

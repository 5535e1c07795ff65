module out_stage
  import cdeq_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_pin,
  input  logic             scan_en,

  input  logic             drain_start,
  input  logic             pending_valid,
  input  logic [6:0]       pending_row,
  output logic [7:0]       drain_count,
  output logic             drain_done,

  output logic             read_enable,
  output logic [6:0]       read_row,
  input  logic [3:0][63:0] read_data,

  input  logic             out_ready,
  input  logic             out_ready_pin,
  output logic             out_valid,
  output logic             out_first,
  output logic [79:0]      out_data,

  output logic [31:0]      blocks_out
);

  localparam int ENTRIES = 6;
  localparam int LATENCY = 3;

  logic [2:0] credits;
  logic [6:0] row;
  logic       issue;
  logic       pop;
  logic [2:0] settle;

  // drain beat d reads row (64 + d) mod 128 of all four banks
  assign row = {~drain_count[6], drain_count[5:0]};

  // A read is held back a cycle when the packer writes the same row at that
  // edge, because the macro returns x for a row read while it is written.
  assign issue = (drain_count != 8'(DRAIN_BEATS)) & (credits != 3'd0)
                 & ~(pending_valid & (pending_row == row));

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= 8'(DRAIN_BEATS);
      credits <= 3'(ENTRIES);
      settle <= '1;
      read_enable <= 1'b0;
    end
    else begin
      if (drain_start) begin
        drain_count <= '0;
      end
      else if (issue) begin
        drain_count <= drain_count + 8'd1;
      end
      credits <= credits - 3'(issue) + 3'(pop);
      settle <= drain_start ? 3'b000 : {settle[1:0], drain_count == 8'(DRAIN_BEATS)};
      read_enable <= issue;
    end
  end

  // the last read data has left the banks once settled
  assign drain_done = &settle;

  always_ff @(posedge clk) begin
    read_row <= row;
  end

  // beat attributes follow the read to the data
  logic [LATENCY-1:0] beat_valid;
  logic [LATENCY-1:0] beat_parity;
  logic [LATENCY-1:0] beat_high;
  logic [LATENCY-1:0] beat_first;
  logic [LATENCY-1:0] beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end
    else begin
      beat_valid <= {beat_valid[LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    beat_parity <= {beat_parity[LATENCY-2:0], ^row};
    beat_high <= {beat_high[LATENCY-2:0], drain_count >= 8'd64};
    beat_first <= {beat_first[LATENCY-2:0], drain_count == 8'd0};
    beat_last <= {beat_last[LATENCY-2:0], drain_count == 8'(DRAIN_BEATS - 1)};
  end

  // hop from the banks: X[n], X[n+1], Y[n], Y[n+1]
  logic [3:0][31:0] sample_next;
  logic [3:0][31:0] sample;
  logic             sample_valid;
  logic             sample_first;
  logic             sample_last;
  logic             hop_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0]  bank;
      logic [63:0] word;
      bank = {beat_parity[LATENCY-1] ^ i[1], i[0]};
      word = read_data[bank];
      sample_next[i] = beat_high[LATENCY-1] ? word[63:32] : word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end
    else begin
      sample_valid <= beat_valid[LATENCY-1];
    end
  end

  clock_gate hop_gate (
    .clk         (clk),
    .enable      (beat_valid[LATENCY-1] | reset),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    sample <= sample_next;
    sample_first <= beat_first[LATENCY-1];
    sample_last <= beat_last[LATENCY-1];
  end

  // round by 6 bits and saturate to 10
  function automatic logic [9:0] output_part(input logic [15:0] value);
    logic [10:0] rounded;
    rounded = 11'(({value[15], value} + 17'd32) >> 6);
    if (!rounded[10] && rounded[9]) begin
      return 10'h1ff;
    end
    return rounded[9:0];
  endfunction

  logic [79:0] beat_data;

  for (genvar offset = 0; offset < 2; offset++) begin : part
    logic [31:0] x;
    logic [31:0] y;

    assign x = sample[offset];
    assign y = sample[2 + offset];
    assign beat_data[40 * offset +: 10] = output_part(x[15:0]);
    assign beat_data[40 * offset + 10 +: 10] = output_part(x[31:16]);
    assign beat_data[40 * offset + 20 +: 10] = output_part(y[15:0]);
    assign beat_data[40 * offset + 30 +: 10] = output_part(y[31:16]);
  end

  // skid buffer of as many entries as reads in flight
  logic [ENTRIES-1:0][79:0] entry_data;
  logic [ENTRIES-1:0]       entry_first;
  logic [ENTRIES-1:0]       entry_last;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [2:0]               occupancy;
  logic                     out_last;

  assign pop = (occupancy != 3'd0) & (out_ready | ~out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end
    else begin
      if (sample_valid) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      occupancy <= occupancy + 3'(sample_valid) - 3'(pop);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic        entry_clk;
    logic [79:0] data;
    logic        first;
    logic        last;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      ((sample_valid & (write_pointer == 3'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      first <= sample_first;
      last <= sample_last;
    end

    assign entry_data[e] = data;
    assign entry_first[e] = first;
    assign entry_last[e] = last;
  end

  // out_ready feeds the load enable of the output registers directly: with only
  // the registered copy, a beat taken at an edge would still be shown in the
  // cycle after it and taken twice.
  always_ff @(posedge clk) begin
    if (reset | reset_pin) begin
      out_valid <= 1'b0;
    end
    else if (out_ready || !out_valid) begin
      out_valid <= occupancy != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end
    else if (pop) begin
      out_first <= entry_first[read_pointer];
      out_last <= entry_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= entry_data[read_pointer];
    end
  end

  // blocks counted when the last beat is taken
  logic valid_seen;
  logic last_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_seen <= 1'b0;
      blocks_out <= '0;
    end
    else begin
      valid_seen <= out_valid;
      if (valid_seen && last_seen && out_ready_pin) begin
        blocks_out <= blocks_out + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_seen <= out_last;
  end

endmodule

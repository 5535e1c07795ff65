module in_packer (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_pin,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [63:0]      in_data,
  output logic             in_ready,

  input  logic             swap,
  input  logic             free,
  input  logic [7:0]       drain_count,
  output logic             load_complete,
  output logic             load_idle,

  output logic             pending_valid,
  output logic [6:0]       pending_row,
  output logic [3:0]       write_enable,
  output logic [3:0][6:0]  write_row,
  output logic [3:0][63:0] write_data,
  output logic [3:0][63:0] write_mask,

  output logic [15:0]      dropped_beats,
  output logic [15:0]      frame_errors
);

  logic       ready_seen;
  logic       in_block;
  logic [7:0] count;
  logic       full;
  logic [1:0] complete_delay;

  logic       accept;
  logic       start_block;
  logic       next_beat;
  logic       drop;
  logic       write;
  logic [7:0] beat;
  logic       last;
  logic       in_block_next;
  logic [7:0] count_next;
  logic       full_next;
  logic [8:0] ahead;
  logic       ready_next;

  // handshake as seen at the pin registers
  assign accept = in_valid & ready_seen;
  assign start_block = accept & in_first;
  assign next_beat = accept & ~in_first & in_block;
  assign drop = accept & ~in_first & ~in_block;
  assign write = start_block | next_beat;
  assign beat = start_block ? 8'd0 : count;
  assign last = write & (beat == 8'd255);

  always_comb begin
    in_block_next = in_block;
    count_next = count;
    full_next = full;
    if (swap) begin
      full_next = 1'b0;
    end
    if (write) begin
      in_block_next = ~last;
      count_next = beat + 8'd1;
      full_next = last;
    end
  end

  // ready one cycle ahead, counting the beat that may be taken meanwhile
  assign ahead = (in_block_next ? {1'b0, count_next} : 9'd0) + {8'd0, in_ready};
  assign ready_next = ~full_next & (ahead < 9'd256)
                      & ((ahead < 9'd64) | free | ({1'b0, drain_count} + 9'd63 >= ahead));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      in_ready <= 1'b0;
      in_block <= 1'b0;
      count <= '0;
      full <= 1'b0;
      complete_delay <= '0;
    end
    else begin
      ready_seen <= in_ready;
      in_ready <= ready_next & ~reset_pin;
      in_block <= in_block_next;
      count <= count_next;
      full <= full_next;
      complete_delay <= swap ? 2'b00 : {complete_delay[0], full};
    end
  end

  // the last write lands two edges after full is set
  assign load_complete = complete_delay[1];
  assign load_idle = ~in_block & ~full;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_beats <= '0;
      frame_errors <= '0;
    end
    else begin
      if (drop && dropped_beats != 16'hffff) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
      if (start_block && in_block && frame_errors != 16'hffff) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // packing, samples n and n + 1 of z1 and z2 to banks {p ^ q, offset}
  logic [3:0][31:0] packed_sample;
  logic             parity;
  logic             first_valid;
  logic [6:0]       first_row;
  logic             first_high;
  logic [3:0][31:0] first_sample;
  logic             second_valid;
  logic [6:0]       second_row;
  logic             second_high;
  logic [3:0][31:0] second_sample;
  logic             first_clk;
  logic             second_clk;

  function automatic logic [15:0] scale(input logic [7:0] value);
    return {{2{value[7]}}, value, 6'd0};
  endfunction

  assign parity = ^beat[6:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [31:0] lanes;
      logic        sequence_bit;
      lanes = in_data[32 * (m % 2) +: 32];
      sequence_bit = m[1] ^ parity;
      if (sequence_bit) begin
        packed_sample[m] = {scale(lanes[31:24]), scale(lanes[15:8])};
      end
      else begin
        packed_sample[m] = {scale(lanes[23:16]), scale(lanes[7:0])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end
    else begin
      first_valid <= write;
      second_valid <= first_valid;
    end
  end

  clock_gate first_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_row <= beat[6:0];
    first_high <= beat[7];
    first_sample <= packed_sample;
  end

  clock_gate second_gate (
    .clk         (clk),
    .enable      (first_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_row <= first_row;
    second_high <= first_high;
    second_sample <= first_sample;
  end

  assign pending_valid = first_valid;
  assign pending_row = first_row;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = second_valid;
      write_row[m] = second_row;
      write_data[m] = {second_sample[m], second_sample[m]};
      write_mask[m] = {{32{second_high}}, {32{~second_high}}};
    end
  end

endmodule

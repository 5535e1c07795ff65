module pass_sequencer
  import cdeq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                load_complete,
  input  logic                                drain_done,
  output logic                                swap,
  output logic                                drain_start,
  output logic                                drain_ahead,
  output logic                                compute_half,
  output logic                                compute_loaded,
  output logic [7:0]                          write_half,
  output logic [3:0]                          compute_read_half,
  output logic [3:0]                          drain_read_half,
  output logic                                drain_port_half,

  input  logic [19:0]                         schedule_forward,
  input  logic [17:0]                         schedule_inverse,

  output logic [BUTTERFLIES-1:0]              word_valid,
  output logic [BUTTERFLIES-1:0][1:0]         word_bank,
  output logic [BUTTERFLIES-1:0][6:0]         word_row,
  output logic [2*BUTTERFLIES-1:0][1:0]       source_bank,
  output logic [2*BUTTERFLIES-1:0]            source_high,

  output logic [BUTTERFLIES-1:0][7:0]         exponent,
  output logic [BUTTERFLIES-1:0]              exponent_valid,

  output logic [BUTTERFLIES-1:0]              op_valid,
  output logic [BUTTERFLIES-1:0][1:0]         op_mode,
  output logic [BUTTERFLIES-1:0]              op_ypol,
  output logic [BUTTERFLIES-1:0][1:0]         op_shift,
  output logic [BUTTERFLIES-1:0]              factor_inverse,
  output logic [BUTTERFLIES-1:0]              factor_coefficient,
  output logic [BUTTERFLIES-1:0]              coefficient_high,
  output logic [BUTTERFLIES-1:0][1:0]         coefficient_lane,

  output logic [2*BUTTERFLIES-1:0]            result_valid,
  output logic [2*BUTTERFLIES-1:0][1:0]       result_bank,
  output logic [2*BUTTERFLIES-1:0]            result_high,
  output logic [2*BUTTERFLIES-1:0][6:0]       result_row,

  output logic                                coef_read,
  output logic [7:0]                          coef_bin
);

  localparam int B = BUTTERFLIES;
  localparam int QUADS = BUTTERFLIES / 2;
  localparam int WORD_BITS = $clog2(BUTTERFLIES);
  localparam int DEPTH = 8;
  localparam int GAP_CYCLES = 9;

  // E location of a quad: rank with a zero put in at bit 9 - stage
  function automatic logic [7:0] even_location(input logic [3:0] stage, input logic [6:0] rank);
    logic [3:0] p;
    logic [7:0] wide;
    logic [7:0] low_mask;
    p = 4'd9 - stage;
    wide = {1'b0, rank};
    low_mask = (8'd1 << p) - 8'd1;
    return ((wide >> p) << (p + 4'd1)) | (wide & low_mask);
  endfunction

  function automatic logic [7:0] odd_distance(input logic [3:0] stage);
    return 8'd1 << (4'd9 - stage);
  endfunction

  function automatic logic [6:0] quad_rank(input logic [9:0] index, input int quad);
    return 7'(index * QUADS + quad);
  endfunction

  function automatic logic [7:0] stage_one_location(input logic [9:0] index, input int word);
    return 8'(index * B + word);
  endfunction

  function automatic logic [7:0] pair_location(input logic [9:0] index);
    return 8'(index >> (B == 4 ? 1 : 2));
  endfunction

  // issue state
  logic       running;
  logic       in_gap;
  logic [3:0] gap_count;
  logic [1:0] pass;
  logic [3:0] stage;
  logic       sequence_bit;
  logic [9:0] index;

  logic       next_running;
  logic       next_gap;
  logic [3:0] next_gap_count;
  logic [1:0] next_pass;
  logic [3:0] next_stage;
  logic       next_sequence;
  logic [9:0] next_index;
  logic [9:0] last_index;
  logic       issue;

  logic       swap_ready;
  logic       ahead_ready;
  logic       start;

  assign issue = running & ~in_gap;
  assign last_index = (pass == PASS_SEPARATION) ? 10'(SEPARATION_CYCLES - 1) : 10'(STAGE_CYCLES - 1);

  always_comb begin
    next_running = running;
    next_gap = in_gap;
    next_gap_count = gap_count;
    next_pass = pass;
    next_stage = stage;
    next_sequence = sequence_bit;
    next_index = index;

    if (start) begin
      next_running = 1'b1;
      next_gap = 1'b0;
      next_pass = PASS_FORWARD;
      next_stage = 4'd1;
      next_sequence = 1'b0;
      next_index = '0;
    end
    else if (running && in_gap) begin
      next_gap_count = gap_count + 4'd1;
      if (gap_count == 4'(GAP_CYCLES - 1)) begin
        next_gap = 1'b0;
        next_index = '0;
        next_sequence = 1'b0;
        case (pass)
          PASS_FORWARD: begin
            next_pass = PASS_SEPARATION;
          end
          PASS_SEPARATION: begin
            next_pass = PASS_INVERSE;
            next_stage = 4'd9;
          end
          default: begin
            next_running = 1'b0;
          end
        endcase
      end
    end
    else if (running) begin
      next_index = index + 10'd1;
      if (index == last_index) begin
        next_index = '0;
        next_gap_count = '0;
        case (pass)
          PASS_FORWARD: begin
            next_sequence = ~sequence_bit;
            if (sequence_bit) begin
              if (stage == 4'd9) begin
                next_gap = 1'b1;
              end
              else begin
                next_stage = stage + 4'd1;
              end
            end
          end
          PASS_SEPARATION: begin
            next_gap = 1'b1;
          end
          default: begin
            next_sequence = ~sequence_bit;
            if (sequence_bit) begin
              if (stage == 4'd1) begin
                next_gap = 1'b1;
              end
              else begin
                next_stage = stage - 4'd1;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      in_gap <= 1'b0;
      gap_count <= '0;
      pass <= PASS_FORWARD;
      stage <= 4'd1;
      sequence_bit <= 1'b0;
      index <= '0;
    end
    else begin
      running <= next_running;
      in_gap <= next_gap;
      gap_count <= next_gap_count;
      pass <= next_pass;
      stage <= next_stage;
      sequence_bit <= next_sequence;
      index <= next_index;
    end
  end

  // coefficient read one edge ahead of the first bank read of a pair, held
  // for all the pair's results
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_read <= 1'b0;
    end
    else begin
      coef_read <= next_running & ~next_gap & (next_pass == PASS_SEPARATION)
                   & ((B == 4) ? ~next_index[0] : (next_index[1:0] == 2'd0));
    end
  end

  logic [7:0] next_bin;

  bin_table coefficient_table (
    .word    (pair_location(next_index)),
    .low_bin (next_bin)
  );

  always_ff @(posedge clk) begin
    coef_bin <= next_bin;
  end

  // half swap
  // A finished block whose successor has not finished loading is drained
  // from the computing half at once, so that no block waits for the next
  // one. The swap then follows the end of that load, and the drain goes on
  // in the half that has become the loading half.
  assign swap_ready = ~running & ~swap & load_complete & (drain_done | drain_ahead);
  assign ahead_ready = ~running & ~swap & compute_loaded & drain_done & ~load_complete;
  assign start = swap_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap <= 1'b0;
      drain_start <= 1'b0;
      drain_ahead <= 1'b0;
      compute_half <= 1'b0;
      compute_loaded <= 1'b0;
    end
    else begin
      swap <= 1'b0;
      drain_start <= 1'b0;
      if (swap_ready) begin
        swap <= 1'b1;
        drain_start <= compute_loaded;
        drain_ahead <= 1'b0;
        compute_half <= ~compute_half;
        compute_loaded <= 1'b1;
      end
      else if (ahead_ready) begin
        drain_start <= 1'b1;
        drain_ahead <= 1'b1;
        compute_loaded <= 1'b0;
      end
    end
  end

  // half select copies
  // Each group of select inputs takes its own copy of the half, placed near
  // it: compute_half alone drove over a thousand of them and bound setup at
  // sign-off. The keep sits on one-bit always_ff blocks, since yosys merges
  // equal flip-flops and ignores a keep on the variable.
  logic next_compute_half;
  logic next_drain_ahead;
  logic next_drain_half;

  assign next_compute_half = compute_half ^ swap_ready;
  assign next_drain_ahead = ~swap_ready & (drain_ahead | ahead_ready);
  assign next_drain_half = next_compute_half ^ ~next_drain_ahead;

  for (genvar i = 0; i < 8; i++) begin : bank_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        write_half[i] <= 1'b0;
      end
      else begin
        write_half[i] <= next_compute_half;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        compute_read_half[m] <= 1'b0;
      end
      else begin
        compute_read_half[m] <= next_compute_half;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        drain_read_half[m] <= 1'b1;
      end
      else begin
        drain_read_half[m] <= next_drain_half;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_port_half <= 1'b1;
    end
    else begin
      drain_port_half <= next_drain_half;
    end
  end

  // word requests of the issue cycle
  logic [B-1:0][7:0] word_location;
  logic [B-1:0]      word_sequence;
  logic [2*B-1:0][WORD_BITS-1:0] source_word;

  always_comb begin
    logic [7:0] even;
    logic       degenerate;
    logic       high_bin;
    even = '0;
    degenerate = 1'b0;
    high_bin = 1'b0;
    word_valid = '0;
    word_location = '0;
    word_sequence = '0;
    source_word = '0;
    source_high = '0;

    if (issue) begin
      if (pass == PASS_SEPARATION) begin
        // Both words of the pair in every cycle, z1 to butterfly 2m and z2
        // to butterfly 2m + 1, which form result r = 2 y + h together: X
        // (y = 0) or Y (y = 1) of bin k (h = 0) or 512 - k (h = 1). At
        // B = 4, cycle 2p forms results 0 and 1 on m = 0 and 1, cycle 2p + 1
        // results 2 and 3. At B = 2, cycle 4p + r forms result r. A result
        // of bin 512 - k takes the high half as a, and location 0 takes a
        // half with its own conjugate.
        for (int w = 0; w < 2; w++) begin
          word_valid[w] = 1'b1;
          word_location[w] = pair_location(index);
          word_sequence[w] = w[0];
        end
        for (int j = 0; j < B; j++) begin
          high_bin = (B == 4) ? 1'(j / 2) : index[0];
          source_word[2*j] = WORD_BITS'(j % 2);
          source_word[2*j+1] = WORD_BITS'(j % 2);
          source_high[2*j] = high_bin;
          source_high[2*j+1] = (pair_location(index) == 8'd0) ? high_bin : ~high_bin;
        end
      end
      else if (stage == 4'd1) begin
        for (int w = 0; w < B; w++) begin
          word_valid[w] = 1'b1;
          word_location[w] = stage_one_location(index, w);
          word_sequence[w] = sequence_bit;
          source_word[2*w] = WORD_BITS'(w);
          source_word[2*w+1] = WORD_BITS'(w);
          source_high[2*w] = 1'b0;
          source_high[2*w+1] = 1'b1;
        end
      end
      else begin
        for (int quad = 0; quad < QUADS; quad++) begin
          even = even_location(stage, quad_rank(index, quad));
          degenerate = (quad_rank(index, quad) >> (4'd9 - stage)) == 7'd0;
          word_valid[2*quad] = 1'b1;
          word_valid[2*quad+1] = 1'b1;
          word_location[2*quad] = even;
          word_location[2*quad+1] = even | odd_distance(stage);
          word_sequence[2*quad] = sequence_bit;
          word_sequence[2*quad+1] = sequence_bit;
          // inputs a, b of butterflies A (2 quad) and B (2 quad + 1), as word and half
          if (pass == PASS_FORWARD) begin
            source_word[4*quad] = WORD_BITS'(2*quad);
            source_high[4*quad] = 1'b0;
            source_word[4*quad+1] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+1] = 1'b0;
            source_word[4*quad+2] = WORD_BITS'(2*quad);
            source_high[4*quad+2] = 1'b1;
            source_word[4*quad+3] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+3] = 1'b1;
          end
          else if (degenerate) begin
            source_word[4*quad] = WORD_BITS'(2*quad);
            source_high[4*quad] = 1'b0;
            source_word[4*quad+1] = WORD_BITS'(2*quad);
            source_high[4*quad+1] = 1'b1;
            source_word[4*quad+2] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+2] = 1'b0;
            source_word[4*quad+3] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+3] = 1'b1;
          end
          else begin
            source_word[4*quad] = WORD_BITS'(2*quad);
            source_high[4*quad] = 1'b0;
            source_word[4*quad+1] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+1] = 1'b1;
            source_word[4*quad+2] = WORD_BITS'(2*quad + 1);
            source_high[4*quad+2] = 1'b0;
            source_word[4*quad+3] = WORD_BITS'(2*quad);
            source_high[4*quad+3] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < B; w++) begin
      logic [7:0] location;
      location = word_location[w];
      word_bank[w] = bank_of(location, word_sequence[w]);
      word_row[w] = location[7:1];
    end
    for (int i = 0; i < 2*B; i++) begin
      source_bank[i] = word_bank[source_word[i]];
    end
  end

  // operation descriptors, entry d issued d + 1 edges ago
  logic [DEPTH-1:0]      slot_valid;
  logic [DEPTH-1:0][1:0] slot_pass;
  logic [DEPTH-1:0][3:0] slot_stage;
  logic [DEPTH-1:0]      slot_sequence;
  logic [DEPTH-1:0][9:0] slot_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end
    else begin
      slot_valid <= {slot_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_pass <= {slot_pass[DEPTH-2:0], pass};
    slot_stage <= {slot_stage[DEPTH-2:0], stage};
    slot_sequence <= {slot_sequence[DEPTH-2:0], sequence_bit};
    slot_index <= {slot_index[DEPTH-2:0], index};
  end

  // low bins of the quads, one edge after the bank read
  logic [QUADS-1:0][7:0] low_bin;

  for (genvar quad = 0; quad < QUADS; quad++) begin : quad_bin
    logic [7:0] rank;
    logic [3:0] p;
    logic [7:0] bin;

    assign rank = {1'b0, quad_rank(slot_index[0], quad)};
    assign p = 4'd9 - slot_stage[0];

    bin_table table_lookup (
      .word    ((rank >> p) << (p + 4'd1)),
      .low_bin (bin)
    );

    always_ff @(posedge clk) begin
      low_bin[quad] <= bin;
    end
  end

  // twiddle exponents, formed in the cycle after the bank read
  always_comb begin
    for (int j = 0; j < B; j++) begin
      logic [7:0] exponent_a;
      exponent_a = low_bin[j/2] << (4'd9 - slot_stage[1]);
      exponent_valid[j] = slot_valid[1] & (slot_pass[1] != PASS_SEPARATION);
      if (slot_stage[1] == 4'd1 || slot_pass[1] == PASS_SEPARATION) begin
        exponent[j] = 8'd0;
      end
      else if (j % 2 == 0) begin
        exponent[j] = exponent_a;
      end
      else if (low_bin[j/2] == 8'd0) begin
        exponent[j] = 8'd128;
      end
      else begin
        exponent[j] = 8'd0 - exponent_a;
      end
    end
  end

  // operation controls, registered at the butterflies
  always_comb begin
    for (int j = 0; j < B; j++) begin
      logic separation;
      logic [4:0] stage_bit;
      separation = slot_pass[2] == PASS_SEPARATION;
      stage_bit = 5'(2 * slot_stage[2] - 2);
      op_valid[j] = slot_valid[2];
      op_ypol[j] = separation & ((B == 4) ? slot_index[2][0] : slot_index[2][1]);
      factor_inverse[j] = slot_pass[2] == PASS_INVERSE;
      factor_coefficient[j] = separation;
      // lanes XI and YI for the first operation, XQ and YQ for the second
      coefficient_high[j] = (B == 4) ? 1'(j / 2) : slot_index[2][0];
      coefficient_lane[j] = {op_ypol[j], j[0]};
      case (slot_pass[2])
        PASS_FORWARD: begin
          op_mode[j] = 2'd0;
          op_shift[j] = schedule_forward[stage_bit +: 2];
        end
        PASS_INVERSE: begin
          op_mode[j] = 2'd1;
          op_shift[j] = schedule_inverse[stage_bit +: 2];
        end
        default: begin
          op_mode[j] = {1'b1, j[0]};
          op_shift[j] = schedule_forward[19:18];
        end
      endcase
    end
  end

  // write-back targets, registered one edge ahead of the write crossbar
  logic [2*B-1:0]      target_valid;
  logic [2*B-1:0][7:0] target_location;
  logic [2*B-1:0]      target_sequence;
  logic [2*B-1:0]      target_high;

  always_comb begin
    logic [1:0] late_pass;
    logic [3:0] late_stage;
    logic [9:0] late_index;
    logic [7:0] even;
    logic [7:0] odd;
    logic       degenerate;
    late_pass = slot_pass[DEPTH-1];
    late_stage = slot_stage[DEPTH-1];
    late_index = slot_index[DEPTH-1];
    even = '0;
    odd = '0;
    degenerate = 1'b0;
    target_valid = '0;
    target_location = '0;
    target_sequence = {2*B{slot_sequence[DEPTH-1]}};
    target_high = '0;

    if (slot_valid[DEPTH-1]) begin
      if (late_pass == PASS_SEPARATION) begin
        // a result comes out of y0 of butterfly 2m, X into z1, Y into z2
        for (int j = 0; j < B; j += 2) begin
          target_valid[2*j] = 1'b1;
          target_location[2*j] = pair_location(late_index);
          target_sequence[2*j] = (B == 4) ? late_index[0] : late_index[1];
          target_high[2*j] = (B == 4) ? 1'(j / 2) : late_index[0];
        end
      end
      else if (late_stage == 4'd1) begin
        for (int j = 0; j < B; j++) begin
          target_valid[2*j] = 1'b1;
          target_valid[2*j+1] = 1'b1;
          target_location[2*j] = stage_one_location(late_index, j);
          target_location[2*j+1] = stage_one_location(late_index, j);
          target_high[2*j] = 1'b0;
          target_high[2*j+1] = 1'b1;
        end
      end
      else begin
        for (int quad = 0; quad < QUADS; quad++) begin
          even = even_location(late_stage, quad_rank(late_index, quad));
          odd = even | odd_distance(late_stage);
          degenerate = (quad_rank(late_index, quad) >> (4'd9 - late_stage)) == 7'd0;
          for (int i = 0; i < 4; i++) begin
            target_valid[4*quad+i] = 1'b1;
          end
          // outputs in order A.y0, A.y1, B.y0, B.y1
          if (late_pass == PASS_INVERSE) begin
            target_location[4*quad] = even;
            target_high[4*quad] = 1'b0;
            target_location[4*quad+1] = odd;
            target_high[4*quad+1] = 1'b0;
            target_location[4*quad+2] = even;
            target_high[4*quad+2] = 1'b1;
            target_location[4*quad+3] = odd;
            target_high[4*quad+3] = 1'b1;
          end
          else if (degenerate) begin
            target_location[4*quad] = even;
            target_high[4*quad] = 1'b0;
            target_location[4*quad+1] = even;
            target_high[4*quad+1] = 1'b1;
            target_location[4*quad+2] = odd;
            target_high[4*quad+2] = 1'b0;
            target_location[4*quad+3] = odd;
            target_high[4*quad+3] = 1'b1;
          end
          else begin
            target_location[4*quad] = even;
            target_high[4*quad] = 1'b0;
            target_location[4*quad+1] = odd;
            target_high[4*quad+1] = 1'b1;
            target_location[4*quad+2] = odd;
            target_high[4*quad+2] = 1'b0;
            target_location[4*quad+3] = even;
            target_high[4*quad+3] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end
    else begin
      result_valid <= target_valid;
    end
  end

  for (genvar o = 0; o < 2*B; o++) begin : target
    logic [7:0] location;

    assign location = target_location[o];

    always_ff @(posedge clk) begin
      result_bank[o] <= bank_of(location, target_sequence[o]);
      result_high[o] <= target_high[o];
      result_row[o] <= location[7:1];
    end
  end

endmodule

package cdeq_pkg;

  parameter int BUTTERFLIES = 4;

  localparam int STAGE_CYCLES = 256 / BUTTERFLIES;
  localparam int SEPARATION_CYCLES = 2048 / BUTTERFLIES;
  localparam int DRAIN_BEATS = 192;

  localparam logic [1:0] PASS_FORWARD = 2'd0;
  localparam logic [1:0] PASS_SEPARATION = 2'd1;
  localparam logic [1:0] PASS_INVERSE = 2'd2;

  // bank of a location within a half
  function automatic logic [1:0] bank_of(input logic [7:0] location, input logic sequence_bit);
    return {(^location[7:1]) ^ sequence_bit, location[0]};
  endfunction

  // low bin of word i of the 512-point mirrored pairing, built from the top bit down
  function automatic logic [7:0] pm_512(input logic [7:0] word);
    logic [8:0] value;
    logic [8:0] size;
    value = '0;
    for (int b = 7; b >= 0; b--) begin
      size = 9'd1 << (8 - b);
      if (word[b]) begin
        value = (value != 0) ? size - value : size >> 1;
      end
    end
    return value[7:0];
  endfunction

endpackage

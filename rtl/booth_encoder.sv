module booth_encoder (
  input  logic [15:0] multiplier,
  output logic [7:0]  negative,
  output logic [7:0]  times_one,
  output logic [7:0]  times_two
);

  logic [16:0] extended;

  assign extended = {multiplier, 1'b0};

  // radix-4 digits from overlapping bit triplets
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      negative[i] = extended[2*i+2];
      times_one[i] = extended[2*i+1] ^ extended[2*i];
      times_two[i] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    end
  end

endmodule

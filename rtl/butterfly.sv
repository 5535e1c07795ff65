module butterfly #(
  parameter bit TAKES_PRODUCT = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [1:0]  op_mode,
  input  logic        op_ypol,
  input  logic [1:0]  op_shift,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] factor,
  output logic        product_valid,
  output logic [85:0] product,
  input  logic        partner_valid,
  input  logic [85:0] partner_product,
  output logic        y_valid,
  output logic [31:0] y0,
  output logic [31:0] y1
);

  localparam logic [1:0] FORWARD = 2'd0;
  localparam logic [1:0] INVERSE = 2'd1;
  localparam logic [1:0] SEPARATION_FIRST = 2'd2;
  localparam logic [1:0] SEPARATION_SECOND = 2'd3;

  // Sign-extension constant of the 16 booth rows, -2^18 * 21845 modulo 2^35.
  localparam logic [34:0] SIGN_CONSTANT = 35'h6_aaac_0000;

  // The inverse product is formed negated, T = -v + 2^14 - 1 - 2^(13+h), so
  // that 0 - floor(T / 2^14) = floor((v + 2^(13+h)) / 2^14) and its y1 lane
  // always subtracts, like the forward one.
  localparam logic [34:0] ROUND_INVERSE_0 = SIGN_CONSTANT + 35'h3fff - 35'h2000;
  localparam logic [34:0] ROUND_INVERSE_1 = SIGN_CONSTANT + 35'h3fff - 35'h4000;
  localparam logic [34:0] ROUND_INVERSE_2 = SIGN_CONSTANT + 35'h3fff - 35'h8000;
  localparam logic [34:0] ROUND_INVERSE_3 = SIGN_CONSTANT + 35'h3fff - 35'h1_0000;

  logic        gated_clk;
  logic        pipeline_busy;

  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;

  logic [16:0] a_re;
  logic [16:0] a_im;
  logic [16:0] b_re;
  logic [16:0] b_im;
  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic [16:0] difference_re;
  logic [16:0] difference_im;
  logic [16:0] reverse_re;
  logic [16:0] multiplicand_re;
  logic [16:0] multiplicand_im;
  logic [16:0] addend_re;
  logic [16:0] addend_im;
  logic [7:0]  real_negative;
  logic [7:0]  real_one;
  logic [7:0]  real_two;
  logic [7:0]  imag_negative;
  logic [7:0]  imag_one;
  logic [7:0]  imag_two;

  logic [1:0]  s1_mode;
  logic [1:0]  s1_shift;
  logic [16:0] s1_multiplicand_re;
  logic [16:0] s1_multiplicand_im;
  logic [16:0] s1_addend_re;
  logic [16:0] s1_addend_im;
  logic [7:0]  s1_real_negative;
  logic [7:0]  s1_real_one;
  logic [7:0]  s1_real_two;
  logic [7:0]  s1_imag_negative;
  logic [7:0]  s1_imag_one;
  logic [7:0]  s1_imag_two;

  logic             round_bit;
  logic [34:0]      constant_row;
  logic [3:0][34:0] re_rows;
  logic [3:0][34:0] im_rows;

  logic [1:0]       s2_mode;
  logic [1:0]       s2_shift;
  logic [3:0][34:0] s2_re_rows;
  logic [3:0][34:0] s2_im_rows;
  logic [16:0]      s2_addend_re;
  logic [16:0]      s2_addend_im;

  logic [17:0] round_addend;
  logic [17:0] rounded_addend_re;
  logic [17:0] rounded_addend_im;
  logic [17:0] y0_left_next_re;
  logic [17:0] y0_left_next_im;
  logic [17:0] y1_left_next_re;
  logic [17:0] y1_left_next_im;

  logic [20:0] re_sum_row;
  logic [20:0] re_carry_row;
  logic        re_low_carry;
  logic [20:0] im_sum_row;
  logic [20:0] im_carry_row;
  logic        im_low_carry;

  logic [1:0]  s3_mode;
  logic [1:0]  s3_shift;
  logic [20:0] s3_re_sum_row;
  logic [20:0] s3_re_carry_row;
  logic        s3_re_low_carry;
  logic [20:0] s3_im_sum_row;
  logic [20:0] s3_im_carry_row;
  logic        s3_im_low_carry;
  logic [17:0] s3_y0_left_re;
  logic [17:0] s3_y0_left_im;
  logic [17:0] s3_y1_left_re;
  logic [17:0] s3_y1_left_im;

  logic        y0_takes_product;
  logic [20:0] y0_re_sum_row;
  logic [20:0] y0_re_carry_row;
  logic        y0_re_low_carry;
  logic [20:0] y0_im_sum_row;
  logic [20:0] y0_im_carry_row;
  logic        y0_im_low_carry;
  logic [20:0] y0_left_re;
  logic [20:0] y0_left_im;
  logic [20:0] y1_left_re;
  logic [20:0] y1_left_im;
  logic [20:0] y0_re_sum;
  logic [20:0] y0_im_sum;
  logic [20:0] y1_re_sum;
  logic [20:0] y1_im_sum;

  logic [1:0]  s4_mode;
  logic [1:0]  s4_shift;
  logic [20:0] s4_y0_re;
  logic [20:0] s4_y0_im;
  logic [20:0] s4_y1_re;
  logic [20:0] s4_y1_im;
  logic [20:0] r_re;
  logic [20:0] r_im;

  logic [15:0] y0_re;
  logic [15:0] y0_im;
  logic [15:0] y1_re;
  logic [15:0] y1_im;

  // clock gating
  assign pipeline_busy = op_valid | s1_valid | s2_valid | s3_valid | s4_valid | reset;

  clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      y_valid <= s4_valid & (s4_mode != SEPARATION_SECOND);
    end
  end

  // stage 1: pre-add and operand select
  assign a_re = {a[15], a[15:0]};
  assign a_im = {a[31], a[31:16]};
  assign b_re = {b[15], b[15:0]};
  assign b_im = {b[31], b[31:16]};

  prefix_adder #(.WIDTH(17)) sum_re_adder (
    .first     (a_re),
    .second    (b_re),
    .carry_in  (1'b0),
    .sum       (sum_re),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(17)) sum_im_adder (
    .first     (a_im),
    .second    (b_im),
    .carry_in  (1'b0),
    .sum       (sum_im),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(17)) difference_re_adder (
    .first     (a_re),
    .second    (~b_re),
    .carry_in  (1'b1),
    .sum       (difference_re),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(17)) difference_im_adder (
    .first     (a_im),
    .second    (~b_im),
    .carry_in  (1'b1),
    .sum       (difference_im),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(17)) reverse_re_adder (
    .first     (b_re),
    .second    (~a_re),
    .carry_in  (1'b1),
    .sum       (reverse_re),
    .carry_out ()
  );

  always_comb begin
    case (op_mode)
      FORWARD: begin
        multiplicand_re = b_re;
        multiplicand_im = b_im;
      end
      INVERSE: begin
        multiplicand_re = difference_re;
        multiplicand_im = difference_im;
      end
      default: begin
        if (op_ypol) begin
          multiplicand_re = sum_im;
          multiplicand_im = reverse_re;
        end else begin
          multiplicand_re = sum_re;
          multiplicand_im = difference_im;
        end
      end
    endcase
  end

  assign addend_re = (op_mode == FORWARD) ? a_re : sum_re;
  assign addend_im = (op_mode == FORWARD) ? a_im : sum_im;

  booth_encoder real_encoder (
    .multiplier (factor[15:0]),
    .negative   (real_negative),
    .times_one  (real_one),
    .times_two  (real_two)
  );

  booth_encoder imag_encoder (
    .multiplier (factor[31:16]),
    .negative   (imag_negative),
    .times_one  (imag_one),
    .times_two  (imag_two)
  );

  // the inverse forms its product negated
  always_ff @(posedge gated_clk) begin
    s1_mode <= op_mode;
    s1_shift <= op_shift;
    s1_multiplicand_re <= multiplicand_re;
    s1_multiplicand_im <= multiplicand_im;
    s1_addend_re <= addend_re;
    s1_addend_im <= addend_im;
    s1_real_negative <= real_negative ^ {8{op_mode == INVERSE}};
    s1_real_one <= real_one;
    s1_real_two <= real_two;
    s1_imag_negative <= imag_negative ^ {8{op_mode == INVERSE}};
    s1_imag_one <= imag_one;
    s1_imag_two <= imag_two;
  end

  // stage 2: partial products and the first four compression levels
  // Every output is rounded by h bits with 2^(h-1) added ahead of the final
  // shift.  Forward y0 and P1 take it inside the product, 2^(13+h) above the
  // 2^13 of the 14-bit rounding, which is exact because it is a multiple of
  // 2^14.  The inverse rounds once, at 14 + h bits.
  assign round_bit = (s1_shift != 2'd0) && s1_mode != SEPARATION_SECOND;

  always_comb begin
    if (s1_mode != INVERSE) begin
      constant_row = SIGN_CONSTANT | 35'h2000 | ({34'd0, round_bit} << (5'd13 + 5'(s1_shift)));
    end else begin
      case (s1_shift)
        2'd0: constant_row = ROUND_INVERSE_0;
        2'd1: constant_row = ROUND_INVERSE_1;
        2'd2: constant_row = ROUND_INVERSE_2;
        default: constant_row = ROUND_INVERSE_3;
      endcase
    end
  end

  // re = x.re fr - x.im fi, the subtraction by negated digits
  partial_product_tree re_tree (
    .first_multiplicand  (s1_multiplicand_re),
    .first_negative      (s1_real_negative),
    .first_one           (s1_real_one),
    .first_two           (s1_real_two),
    .second_multiplicand (s1_multiplicand_im),
    .second_negative     (~s1_imag_negative),
    .second_one          (s1_imag_one),
    .second_two          (s1_imag_two),
    .constant_row        (constant_row),
    .rows                (re_rows)
  );

  // im = x.re fi + x.im fr
  partial_product_tree im_tree (
    .first_multiplicand  (s1_multiplicand_re),
    .first_negative      (s1_imag_negative),
    .first_one           (s1_imag_one),
    .first_two           (s1_imag_two),
    .second_multiplicand (s1_multiplicand_im),
    .second_negative     (s1_real_negative),
    .second_one          (s1_real_one),
    .second_two          (s1_real_two),
    .constant_row        (constant_row),
    .rows                (im_rows)
  );

  always_ff @(posedge gated_clk) begin
    s2_mode <= s1_mode;
    s2_shift <= s1_shift;
    s2_re_rows <= re_rows;
    s2_im_rows <= im_rows;
    s2_addend_re <= s1_addend_re;
    s2_addend_im <= s1_addend_im;
  end

  // stage 3: compression to two rows above the rounding point
  product_compressor re_compressor (
    .rows      (s2_re_rows),
    .sum_row   (re_sum_row),
    .carry_row (re_carry_row),
    .low_carry (re_low_carry)
  );

  product_compressor im_compressor (
    .rows      (s2_im_rows),
    .sum_row   (im_sum_row),
    .carry_row (im_carry_row),
    .low_carry (im_low_carry)
  );

  // Rounding for the sums whose product carries none.  The forward y1
  // subtracts a product that already holds 2^(h-1), so it adds 2^h here.
  always_comb begin
    if (s2_shift == 2'd0) begin
      round_addend = '0;
    end else if (s2_mode == FORWARD) begin
      round_addend = 18'd1 << s2_shift;
    end else begin
      round_addend = 18'd1 << (s2_shift - 2'd1);
    end
  end

  prefix_adder #(.WIDTH(18)) rounded_re_adder (
    .first     ({s2_addend_re[16], s2_addend_re}),
    .second    (round_addend),
    .carry_in  (1'b0),
    .sum       (rounded_addend_re),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(18)) rounded_im_adder (
    .first     ({s2_addend_im[16], s2_addend_im}),
    .second    (round_addend),
    .carry_in  (1'b0),
    .sum       (rounded_addend_im),
    .carry_out ()
  );

  always_comb begin
    case (s2_mode)
      FORWARD: begin
        y0_left_next_re = {s2_addend_re[16], s2_addend_re};
        y0_left_next_im = {s2_addend_im[16], s2_addend_im};
        y1_left_next_re = rounded_addend_re;
        y1_left_next_im = rounded_addend_im;
      end
      INVERSE: begin
        y0_left_next_re = rounded_addend_re;
        y0_left_next_im = rounded_addend_im;
        y1_left_next_re = '0;
        y1_left_next_im = '0;
      end
      default: begin
        y0_left_next_re = '0;
        y0_left_next_im = '0;
        y1_left_next_re = '0;
        y1_left_next_im = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    s3_mode <= s2_mode;
    s3_shift <= s2_shift;
    s3_y0_left_re <= y0_left_next_re;
    s3_y0_left_im <= y0_left_next_im;
    s3_y1_left_re <= y1_left_next_re;
    s3_y1_left_im <= y1_left_next_im;
  end

  // The second separation operation passes j P2 to its partner, so that
  // R.re = P1.re - P2.im and R.im = P1.im + P2.re are sums of rows: its rows
  // are swapped and the real one is inverted before the register.  The y1
  // lane of a separation operation is not a result, so one set of rows serves
  // both lanes.
  always_ff @(posedge gated_clk) begin
    if (s2_mode == SEPARATION_SECOND) begin
      s3_re_sum_row <= ~im_sum_row;
      s3_re_carry_row <= ~im_carry_row;
      s3_re_low_carry <= im_low_carry;
      s3_im_sum_row <= re_sum_row;
      s3_im_carry_row <= re_carry_row;
      s3_im_low_carry <= re_low_carry;
    end else begin
      s3_re_sum_row <= re_sum_row;
      s3_re_carry_row <= re_carry_row;
      s3_re_low_carry <= re_low_carry;
      s3_im_sum_row <= im_sum_row;
      s3_im_carry_row <= im_carry_row;
      s3_im_low_carry <= im_low_carry;
    end
  end

  // The product leaves straight from the stage 3 registers, and the partner
  // registers it next to its own stage 4 registers.
  assign product_valid = s3_valid & (s3_mode == SEPARATION_SECOND);
  assign product = {s3_im_low_carry, s3_im_carry_row, s3_im_sum_row,
                    s3_re_low_carry, s3_re_carry_row, s3_re_sum_row};

  // stage 4: rounded product into the butterfly sums
  // the inverse y0 takes no product
  assign y0_takes_product = s3_mode != INVERSE;
  assign y0_re_sum_row = {21{y0_takes_product}} & s3_re_sum_row;
  assign y0_re_carry_row = {21{y0_takes_product}} & s3_re_carry_row;
  assign y0_re_low_carry = y0_takes_product & s3_re_low_carry;
  assign y0_im_sum_row = {21{y0_takes_product}} & s3_im_sum_row;
  assign y0_im_carry_row = {21{y0_takes_product}} & s3_im_carry_row;
  assign y0_im_low_carry = y0_takes_product & s3_im_low_carry;

  assign y0_left_re = {{3{s3_y0_left_re[17]}}, s3_y0_left_re};
  assign y0_left_im = {{3{s3_y0_left_im[17]}}, s3_y0_left_im};
  assign y1_left_re = {{3{s3_y1_left_re[17]}}, s3_y1_left_re};
  assign y1_left_im = {{3{s3_y1_left_im[17]}}, s3_y1_left_im};

  // Adding the product s + c + k needs k in the free low carry bit.  The
  // subtractions add ~s + ~c + 1 + ~k, with the 1 in that bit and ~k as the
  // carry-in.
  product_adder y0_re_adder (
    .left      (y0_left_re),
    .sum_row   (y0_re_sum_row),
    .carry_row (y0_re_carry_row),
    .spare_bit (y0_re_low_carry),
    .carry_in  (1'b0),
    .result    (y0_re_sum)
  );

  product_adder y0_im_adder (
    .left      (y0_left_im),
    .sum_row   (y0_im_sum_row),
    .carry_row (y0_im_carry_row),
    .spare_bit (y0_im_low_carry),
    .carry_in  (1'b0),
    .result    (y0_im_sum)
  );

  product_adder y1_re_adder (
    .left      (y1_left_re),
    .sum_row   (~s3_re_sum_row),
    .carry_row (~s3_re_carry_row),
    .spare_bit (1'b1),
    .carry_in  (~s3_re_low_carry),
    .result    (y1_re_sum)
  );

  product_adder y1_im_adder (
    .left      (y1_left_im),
    .sum_row   (~s3_im_sum_row),
    .carry_row (~s3_im_carry_row),
    .spare_bit (1'b1),
    .carry_in  (~s3_im_low_carry),
    .result    (y1_im_sum)
  );

  always_ff @(posedge gated_clk) begin
    s4_mode <= s3_mode;
    s4_shift <= s3_shift;
    s4_y0_re <= y0_re_sum;
    s4_y0_im <= y0_im_sum;
    s4_y1_re <= y1_re_sum;
    s4_y1_im <= y1_im_sum;
  end

  // stage 5: the partner's product, scheduled shift and saturation
  // A first separation operation adds j P2, which the partner's second
  // operation of the same cycle left in the partner registers, to its own
  // P1 in s4_y0.  The product takes no other logic between the two
  // butterflies' registers.
  if (TAKES_PRODUCT) begin : partner
    logic        load;
    logic        partner_clk;
    logic        take;
    logic [85:0] rows;
    logic [20:0] partner_re_sum_row;
    logic [20:0] partner_re_carry_row;
    logic [20:0] partner_im_sum_row;
    logic [20:0] partner_im_carry_row;

    assign load = s3_valid & (s3_mode == SEPARATION_FIRST);

    clock_gate partner_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (partner_clk)
    );

    always_ff @(posedge partner_clk) begin
      rows <= partner_product;
    end

    always_ff @(posedge gated_clk) begin
      take <= (s3_mode == SEPARATION_FIRST) & partner_valid;
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!load || partner_valid)
          else $error("butterfly: first separation operation without a second one in its partner");
      end
    end

    assign partner_re_sum_row = {21{take}} & rows[20:0];
    assign partner_re_carry_row = {21{take}} & rows[41:21];
    assign partner_im_sum_row = {21{take}} & rows[63:43];
    assign partner_im_carry_row = {21{take}} & rows[84:64];

    // R.re subtracts P2.im, whose rows arrive inverted
    product_adder r_re_adder (
      .left      (s4_y0_re),
      .sum_row   (partner_re_sum_row),
      .carry_row (partner_re_carry_row),
      .spare_bit (take),
      .carry_in  (take & ~rows[42]),
      .result    (r_re)
    );

    product_adder r_im_adder (
      .left      (s4_y0_im),
      .sum_row   (partner_im_sum_row),
      .carry_row (partner_im_carry_row),
      .spare_bit (take & rows[85]),
      .carry_in  (1'b0),
      .result    (r_im)
    );
  end else begin : alone
    // a butterfly that takes no product leaves its partner inputs open
    logic unused_partner;

    assign unused_partner = partner_valid ^ (^partner_product);
    assign r_re = s4_y0_re;
    assign r_im = s4_y0_im;
  end

  shift_saturate y0_re_output (
    .value  (r_re),
    .shift  (s4_shift),
    .result (y0_re)
  );

  shift_saturate y0_im_output (
    .value  (r_im),
    .shift  (s4_shift),
    .result (y0_im)
  );

  shift_saturate y1_re_output (
    .value  (s4_y1_re),
    .shift  (s4_shift),
    .result (y1_re)
  );

  shift_saturate y1_im_output (
    .value  (s4_y1_im),
    .shift  (s4_shift),
    .result (y1_im)
  );

  // separation leaves y1 at zero; y0 of a second operation is not a result
  always_ff @(posedge gated_clk) begin
    y0 <= {y0_im, y0_re};
    y1 <= s4_mode[1] ? '0 : {y1_im, y1_re};
  end

endmodule

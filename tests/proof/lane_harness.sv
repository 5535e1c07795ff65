module lane_harness
  import cdeq_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       load_complete,
  input  logic                       drain_done,
  input  logic [19:0]                schedule_forward,
  input  logic [17:0]                schedule_inverse,
  input  logic                       bypass,
  input  logic [127:0]               coef_low,
  input  logic [127:0]               coef_high,
  input  logic [BUTTERFLIES-1:0][31:0] operand_a,
  input  logic [BUTTERFLIES-1:0][31:0] operand_b,

  // replacements for the controls of a slot without an operation
  input  logic [BUTTERFLIES-1:0][7:0] other_exponent,
  input  logic [BUTTERFLIES-1:0][1:0] other_mode,
  input  logic [BUTTERFLIES-1:0]      other_ypol,
  input  logic [BUTTERFLIES-1:0][1:0] other_shift,
  input  logic [BUTTERFLIES-1:0]      other_inverse,
  input  logic [BUTTERFLIES-1:0]      other_coefficient,
  input  logic [BUTTERFLIES-1:0][1:0] other_lane,

  output logic [2*BUTTERFLIES-1:0]        result_valid,
  output logic [2*BUTTERFLIES-1:0][31:0] result
);

  localparam int B = BUTTERFLIES;

  logic [B-1:0]        word_valid;
  logic [B-1:0][1:0]   word_bank;
  logic [B-1:0][6:0]   word_row;
  logic [2*B-1:0][1:0] source_bank;
  logic [2*B-1:0]      source_high;
  logic [B-1:0][7:0]   exponent;
  logic [B-1:0]        exponent_valid;
  logic [B-1:0]        operation_valid;
  logic [B-1:0][1:0]   operation_mode;
  logic [B-1:0]        operation_ypol;
  logic [B-1:0][1:0]   operation_shift;
  logic [B-1:0]        factor_inverse;
  logic [B-1:0]        factor_coefficient;
  logic [B-1:0]        coefficient_high;
  logic [B-1:0][1:0]   coefficient_lane;
  logic [2*B-1:0][1:0] result_bank;
  logic [2*B-1:0]      result_high;
  logic [2*B-1:0][6:0] result_row;
  logic                swap;
  logic                drain_start;
  logic                drain_ahead;
  logic                compute_half;
  logic                compute_loaded;
  logic                coef_read;
  logic [7:0]          coef_bin;
  logic [B-1:0]        result_ready;
  logic [B-1:0]        product_valid;
  logic [B-1:0][85:0]  product;

  pass_sequencer pass_sequencer (
    .clk                (clk),
    .reset              (reset),
    .load_complete      (load_complete),
    .drain_done         (drain_done),
    .swap               (swap),
    .drain_start        (drain_start),
    .drain_ahead        (drain_ahead),
    .compute_half       (compute_half),
    .compute_loaded     (compute_loaded),
    .schedule_forward   (schedule_forward),
    .schedule_inverse   (schedule_inverse),
    .word_valid         (word_valid),
    .word_bank          (word_bank),
    .word_row           (word_row),
    .source_bank        (source_bank),
    .source_high        (source_high),
    .exponent           (exponent),
    .exponent_valid     (exponent_valid),
    .op_valid           (operation_valid),
    .op_mode            (operation_mode),
    .op_ypol            (operation_ypol),
    .op_shift           (operation_shift),
    .factor_inverse     (factor_inverse),
    .factor_coefficient (factor_coefficient),
    .coefficient_high   (coefficient_high),
    .coefficient_lane   (coefficient_lane),
    .result_valid       (result_valid),
    .result_bank        (result_bank),
    .result_high        (result_high),
    .result_row         (result_row),
    .coef_read          (coef_read),
    .coef_bin           (coef_bin)
  );

  // the pair's lanes as cdeq_engine wires them, with the replaced controls
  for (genvar j = 0; j < B; j++) begin : lane
    if (j / 2 != PAIR) begin : other
      assign product_valid[j] = 1'b0;
      assign product[j] = '0;
      assign result_ready[j] = 1'b0;
      assign result[2*j] = '0;
      assign result[2*j+1] = '0;
    end else begin : used
      logic        op_valid;
      logic [1:0]  op_mode;
      logic        op_ypol;
      logic [1:0]  op_shift;
      logic [31:0] factor;

      factor_stage factor_stage (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .exponent           (exponent_valid[j] ? exponent[j] : other_exponent[j]),
        .exponent_valid     (exponent_valid[j]),
        .operation_valid    (operation_valid[j]),
        .operation_mode     (operation_valid[j] ? operation_mode[j] : other_mode[j]),
        .operation_ypol     (operation_valid[j] ? operation_ypol[j] : other_ypol[j]),
        .operation_shift    (operation_valid[j] ? operation_shift[j] : other_shift[j]),
        .factor_inverse     (operation_valid[j] ? factor_inverse[j] : other_inverse[j]),
        .factor_coefficient (operation_valid[j] ? factor_coefficient[j] : other_coefficient[j]),
        .coefficient_high   (coefficient_high[j]),
        .coefficient_lane   (operation_valid[j] ? coefficient_lane[j] : other_lane[j]),
        .bypass             (bypass),
        .coef_low           (coef_low),
        .coef_high          (coef_high),
        .op_valid           (op_valid),
        .op_mode            (op_mode),
        .op_ypol            (op_ypol),
        .op_shift           (op_shift),
        .factor             (factor)
      );

      butterfly #(
        .TAKES_PRODUCT (j % 2 == 0)
      ) butterfly (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .op_valid        (op_valid),
        .op_mode         (op_mode),
        .op_ypol         (op_ypol),
        .op_shift        (op_shift),
        .a               (operand_a[j]),
        .b               (operand_b[j]),
        .factor          (factor),
        .product_valid   (product_valid[j]),
        .product         (product[j]),
        .partner_valid   (product_valid[j ^ 1]),
        .partner_product (product[j ^ 1]),
        .y_valid         (result_ready[j]),
        .y0              (result[2*j]),
        .y1              (result[2*j+1])
      );
    end
  end

endmodule

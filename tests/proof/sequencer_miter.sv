module sequencer_miter
  import cdeq_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        load_complete,
  input logic        drain_done,
  input logic [19:0] schedule_forward,
  input logic [17:0] schedule_inverse
);

  localparam int B = BUTTERFLIES;

  typedef struct packed {
    logic                  swap;
    logic                  drain_start;
    logic                  drain_ahead;
    logic                  compute_half;
    logic                  compute_loaded;
    logic [B-1:0]          word_valid;
    logic [B-1:0][1:0]     word_bank;
    logic [B-1:0][6:0]     word_row;
    logic [2*B-1:0][1:0]   source_bank;
    logic [2*B-1:0]        source_high;
    logic [B-1:0]          exponent_valid;
    logic [B-1:0]          op_valid;
    logic [B-1:0]          coefficient_high;
    logic [2*B-1:0]        result_valid;
    logic [2*B-1:0][1:0]   result_bank;
    logic [2*B-1:0]        result_high;
    logic [2*B-1:0][6:0]   result_row;
    logic                  coef_read;
    logic [7:0]            coef_bin;
  } plain_t;

  typedef struct packed {
    logic [B-1:0][7:0] exponent;
  } twiddle_t;

  typedef struct packed {
    logic [B-1:0][1:0] op_mode;
    logic [B-1:0]      op_ypol;
    logic [B-1:0][1:0] op_shift;
    logic [B-1:0]      factor_inverse;
    logic [B-1:0]      factor_coefficient;
    logic [B-1:0][1:0] coefficient_lane;
  } control_t;

  plain_t   design_plain;
  plain_t   mutant_plain;
  twiddle_t design_twiddle;
  twiddle_t mutant_twiddle;
  control_t design_control;
  control_t mutant_control;

  pass_sequencer original (
    .clk                (clk),
    .reset              (reset),
    .load_complete      (load_complete),
    .drain_done         (drain_done),
    .swap               (design_plain.swap),
    .drain_start        (design_plain.drain_start),
    .drain_ahead        (design_plain.drain_ahead),
    .compute_half       (design_plain.compute_half),
    .compute_loaded     (design_plain.compute_loaded),
    .schedule_forward   (schedule_forward),
    .schedule_inverse   (schedule_inverse),
    .word_valid         (design_plain.word_valid),
    .word_bank          (design_plain.word_bank),
    .word_row           (design_plain.word_row),
    .source_bank        (design_plain.source_bank),
    .source_high        (design_plain.source_high),
    .exponent           (design_twiddle.exponent),
    .exponent_valid     (design_plain.exponent_valid),
    .op_valid           (design_plain.op_valid),
    .op_mode            (design_control.op_mode),
    .op_ypol            (design_control.op_ypol),
    .op_shift           (design_control.op_shift),
    .factor_inverse     (design_control.factor_inverse),
    .factor_coefficient (design_control.factor_coefficient),
    .coefficient_high   (design_plain.coefficient_high),
    .coefficient_lane   (design_control.coefficient_lane),
    .result_valid       (design_plain.result_valid),
    .result_bank        (design_plain.result_bank),
    .result_high        (design_plain.result_high),
    .result_row         (design_plain.result_row),
    .coef_read          (design_plain.coef_read),
    .coef_bin           (design_plain.coef_bin)
  );

  pass_sequencer_mutant mutant (
    .clk                (clk),
    .reset              (reset),
    .load_complete      (load_complete),
    .drain_done         (drain_done),
    .swap               (mutant_plain.swap),
    .drain_start        (mutant_plain.drain_start),
    .drain_ahead        (mutant_plain.drain_ahead),
    .compute_half       (mutant_plain.compute_half),
    .compute_loaded     (mutant_plain.compute_loaded),
    .schedule_forward   (schedule_forward),
    .schedule_inverse   (schedule_inverse),
    .word_valid         (mutant_plain.word_valid),
    .word_bank          (mutant_plain.word_bank),
    .word_row           (mutant_plain.word_row),
    .source_bank        (mutant_plain.source_bank),
    .source_high        (mutant_plain.source_high),
    .exponent           (mutant_twiddle.exponent),
    .exponent_valid     (mutant_plain.exponent_valid),
    .op_valid           (mutant_plain.op_valid),
    .op_mode            (mutant_control.op_mode),
    .op_ypol            (mutant_control.op_ypol),
    .op_shift           (mutant_control.op_shift),
    .factor_inverse     (mutant_control.factor_inverse),
    .factor_coefficient (mutant_control.factor_coefficient),
    .coefficient_high   (mutant_plain.coefficient_high),
    .coefficient_lane   (mutant_control.coefficient_lane),
    .result_valid       (mutant_plain.result_valid),
    .result_bank        (mutant_plain.result_bank),
    .result_high        (mutant_plain.result_high),
    .result_row         (mutant_plain.result_row),
    .coef_read          (mutant_plain.coef_read),
    .coef_bin           (mutant_plain.coef_bin)
  );

  // The mutant may differ only in the controls of a slot that carries no
  // operation, and in the exponent of a slot that carries no twiddle.
  always_comb begin
    assert (design_plain == mutant_plain);
    for (int j = 0; j < B; j++) begin
      if (design_plain.exponent_valid[j]) begin
        assert (design_twiddle.exponent[j] == mutant_twiddle.exponent[j]);
      end
      if (design_plain.op_valid[j]) begin
        assert (design_control.op_mode[j] == mutant_control.op_mode[j]);
        assert (design_control.op_ypol[j] == mutant_control.op_ypol[j]);
        assert (design_control.op_shift[j] == mutant_control.op_shift[j]);
        assert (design_control.factor_inverse[j] == mutant_control.factor_inverse[j]);
        assert (design_control.factor_coefficient[j] == mutant_control.factor_coefficient[j]);
        assert (design_control.coefficient_lane[j] == mutant_control.coefficient_lane[j]);
      end
    end
  end

endmodule

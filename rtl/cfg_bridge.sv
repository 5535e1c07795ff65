module cfg_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,

  input  logic        window_start,
  input  logic        window_write,
  input  logic [8:0]  window_bin,
  input  logic [1:0]  window_lane,
  input  logic [31:0] window_data,
  input  logic [3:0]  window_strobe,
  output logic        window_idle,
  output logic        window_done,
  output logic        window_okay,
  output logic [31:0] window_read_data,

  input  logic        register_bypass,
  input  logic [19:0] register_schedule_forward,
  input  logic [17:0] register_schedule_inverse,
  input  logic        register_control_written,
  input  logic        register_forward_written,
  input  logic        register_inverse_written,

  output logic        status_core_active,
  output logic        status_busy,
  output logic [31:0] status_blocks_out,
  output logic [15:0] status_dropped_beats,
  output logic [15:0] status_frame_errors,

  input  logic        swap,
  output logic        bypass,
  output logic [19:0] schedule_forward,
  output logic [17:0] schedule_inverse,

  input  logic        core_active,
  input  logic        busy,
  input  logic [31:0] blocks_out,
  input  logic [15:0] dropped_beats,
  input  logic [15:0] frame_errors,

  output logic        firmware_start,
  output logic        firmware_write,
  output logic [8:0]  firmware_bin,
  output logic [1:0]  firmware_lane,
  output logic [31:0] firmware_data,
  output logic [3:0]  firmware_strobe,
  input  logic        firmware_busy,
  input  logic        firmware_done,
  input  logic [31:0] firmware_read_data
);

  logic        request;
  logic        request_clk;
  logic        acknowledge;
  logic        okay;
  logic        read_capture;
  logic        read_clk;
  logic [31:0] read_word;
  logic        copy_clk;

  // request, cfg side
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else if (window_start) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  // cfg_reset does not open this gate, because the clk side completes a write
  // that it has taken and reads these fields until then.
  clock_gate request_gate (
    .clk         (cfg_clk),
    .enable      (window_start & ~cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    firmware_write <= window_write;
    firmware_bin <= window_bin;
    firmware_lane <= window_lane;
    firmware_data <= window_data;
    firmware_strobe <= window_strobe;
  end

  assign window_idle = ~request & ~acknowledge & ~firmware_busy;
  assign window_done = request & acknowledge;
  assign window_okay = okay;
  assign window_read_data = read_word;

  // acknowledge, clk side
  // acknowledge and okay are not cleared by the core reset. a request pending
  // while reset is asserted is acknowledged at once, with okay kept only for a
  // write whose macro edge has passed. both follow request down, so a request
  // dropped by cfg_reset is never acknowledged.
  assign firmware_start = request & ~acknowledge & ~firmware_busy;

  always_ff @(posedge clk) begin
    acknowledge <= request & (acknowledge | firmware_done | reset);
    okay <= request & (okay | firmware_done) & ~(reset & ~firmware_write);
  end

  assign read_capture = firmware_done & ~firmware_write;

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_capture | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= firmware_read_data;
  end

  // clk copies of control and schedule
  // A copy loads only from a register written since cfg_reset, so that
  // cfg_reset alone leaves the settings of later blocks as they were.
  clock_gate copy_gate (
    .clk         (clk),
    .enable      (swap | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      bypass <= 1'b0;
      schedule_forward <= 20'h1_1111;
      schedule_inverse <= 18'h1_5400;
    end else begin
      if (register_control_written) begin
        bypass <= register_bypass;
      end
      if (register_forward_written) begin
        schedule_forward <= register_schedule_forward;
      end
      if (register_inverse_written) begin
        schedule_inverse <= register_schedule_inverse;
      end
    end
  end

  // status, read by the cfg side as timed paths
  assign status_core_active = core_active;
  assign status_busy = busy;
  assign status_blocks_out = blocks_out;
  assign status_dropped_beats = dropped_beats;
  assign status_frame_errors = frame_errors;

endmodule

module cdeq_engine
  import cdeq_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [79:0] out_data,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int B = BUTTERFLIES;

  if (BUTTERFLIES != 2 && BUTTERFLIES != 4) begin : illegal_butterflies
    $fatal(1, "cdeq_pkg::BUTTERFLIES is %0d, only 2 and 4 are supported", BUTTERFLIES);
  end

  // reset pin and distribution registers
  logic rst_n_pin;
  logic reset;
  logic cfg_rst_n_pin;
  logic cfg_reset;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    reset <= ~rst_n_pin;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_pin <= cfg_rst_n;
    cfg_reset <= ~cfg_rst_n_pin;
  end

  // ready and valid outputs drop one edge ahead of the distribution register,
  // so that none is still high at the edge at which the reset clears the logic
  // behind it
  logic reset_pin;
  logic cfg_reset_pin;

  assign reset_pin = ~rst_n_pin;
  assign cfg_reset_pin = ~cfg_rst_n_pin;

  // sample port registers
  logic        in_valid_pin;
  logic        in_first_pin;
  logic [63:0] in_data_pin;
  logic        out_ready_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_pin <= 1'b0;
      out_ready_pin <= 1'b0;
    end
    else begin
      in_valid_pin <= in_valid;
      out_ready_pin <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_first_pin <= in_first;
    in_data_pin <= in_data;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration
  logic        register_bypass;
  logic [19:0] register_schedule_forward;
  logic [17:0] register_schedule_inverse;
  logic        register_control_written;
  logic        register_forward_written;
  logic        register_inverse_written;
  logic        status_core_active;
  logic        status_busy;
  logic [31:0] status_blocks_out;
  logic [15:0] status_dropped_beats;
  logic [15:0] status_frame_errors;
  logic        window_start;
  logic        window_write;
  logic [8:0]  window_bin;
  logic [1:0]  window_lane;
  logic [31:0] window_data;
  logic [3:0]  window_strobe;
  logic        window_idle;
  logic        window_done;
  logic        window_okay;
  logic [31:0] window_read_data;

  logic        bypass;
  logic [19:0] schedule_forward;
  logic [17:0] schedule_inverse;
  logic        core_active;
  logic        busy;
  logic [31:0] blocks_out;
  logic [15:0] dropped_beats;
  logic [15:0] frame_errors;
  logic        firmware_start;
  logic        firmware_write;
  logic [8:0]  firmware_bin;
  logic [1:0]  firmware_lane;
  logic [31:0] firmware_data;
  logic [3:0]  firmware_strobe;
  logic        firmware_busy;
  logic        firmware_done;
  logic [31:0] firmware_read_data;

  logic         swap;
  logic         coef_read;
  logic [7:0]   coef_bin;
  logic [127:0] coef_low;
  logic [127:0] coef_high;

  axi_regs axi_regs (
    .cfg_clk                   (cfg_clk),
    .cfg_reset                 (cfg_reset),
    .cfg_reset_pin             (cfg_reset_pin),
    .scan_en                   (scan_en),
    .s_axi_awaddr              (s_axi_awaddr),
    .s_axi_awvalid             (s_axi_awvalid),
    .s_axi_awready             (s_axi_awready),
    .s_axi_wdata               (s_axi_wdata),
    .s_axi_wstrb               (s_axi_wstrb),
    .s_axi_wvalid              (s_axi_wvalid),
    .s_axi_wready              (s_axi_wready),
    .s_axi_bresp               (s_axi_bresp),
    .s_axi_bvalid              (s_axi_bvalid),
    .s_axi_bready              (s_axi_bready),
    .s_axi_araddr              (s_axi_araddr),
    .s_axi_arvalid             (s_axi_arvalid),
    .s_axi_arready             (s_axi_arready),
    .s_axi_rdata               (s_axi_rdata),
    .s_axi_rresp               (s_axi_rresp),
    .s_axi_rvalid              (s_axi_rvalid),
    .s_axi_rready              (s_axi_rready),
    .register_bypass           (register_bypass),
    .register_schedule_forward (register_schedule_forward),
    .register_schedule_inverse (register_schedule_inverse),
    .register_control_written  (register_control_written),
    .register_forward_written  (register_forward_written),
    .register_inverse_written  (register_inverse_written),
    .status_core_active        (status_core_active),
    .status_busy               (status_busy),
    .status_blocks_out         (status_blocks_out),
    .status_dropped_beats      (status_dropped_beats),
    .status_frame_errors       (status_frame_errors),
    .window_start              (window_start),
    .window_write              (window_write),
    .window_bin                (window_bin),
    .window_lane               (window_lane),
    .window_data               (window_data),
    .window_strobe             (window_strobe),
    .window_idle               (window_idle),
    .window_done               (window_done),
    .window_okay               (window_okay),
    .window_read_data          (window_read_data)
  );

  cfg_bridge cfg_bridge (
    .clk                       (clk),
    .reset                     (reset),
    .cfg_clk                   (cfg_clk),
    .cfg_reset                 (cfg_reset),
    .scan_en                   (scan_en),
    .window_start              (window_start),
    .window_write              (window_write),
    .window_bin                (window_bin),
    .window_lane               (window_lane),
    .window_data               (window_data),
    .window_strobe             (window_strobe),
    .window_idle               (window_idle),
    .window_done               (window_done),
    .window_okay               (window_okay),
    .window_read_data          (window_read_data),
    .register_bypass           (register_bypass),
    .register_schedule_forward (register_schedule_forward),
    .register_schedule_inverse (register_schedule_inverse),
    .register_control_written  (register_control_written),
    .register_forward_written  (register_forward_written),
    .register_inverse_written  (register_inverse_written),
    .status_core_active        (status_core_active),
    .status_busy               (status_busy),
    .status_blocks_out         (status_blocks_out),
    .status_dropped_beats      (status_dropped_beats),
    .status_frame_errors       (status_frame_errors),
    .swap                      (swap),
    .bypass                    (bypass),
    .schedule_forward          (schedule_forward),
    .schedule_inverse          (schedule_inverse),
    .core_active               (core_active),
    .busy                      (busy),
    .blocks_out                (blocks_out),
    .dropped_beats             (dropped_beats),
    .frame_errors              (frame_errors),
    .firmware_start            (firmware_start),
    .firmware_write            (firmware_write),
    .firmware_bin              (firmware_bin),
    .firmware_lane             (firmware_lane),
    .firmware_data             (firmware_data),
    .firmware_strobe           (firmware_strobe),
    .firmware_busy             (firmware_busy),
    .firmware_done             (firmware_done),
    .firmware_read_data        (firmware_read_data)
  );

  coef_store coef_store (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .coef_read          (coef_read),
    .coef_bin           (coef_bin),
    .coef_low           (coef_low),
    .coef_high          (coef_high),
    .firmware_start     (firmware_start),
    .firmware_write     (firmware_write),
    .firmware_bin       (firmware_bin),
    .firmware_lane      (firmware_lane),
    .firmware_data      (firmware_data),
    .firmware_strobe    (firmware_strobe),
    .firmware_busy      (firmware_busy),
    .firmware_done      (firmware_done),
    .firmware_read_data (firmware_read_data)
  );

  // sequencing and halves
  logic                load_complete;
  logic                load_idle;
  logic                drain_done;
  logic                drain_start;
  logic                drain_ahead;
  logic                compute_loaded;
  logic [7:0]          write_half;
  logic [3:0]          compute_read_half;
  logic [3:0]          drain_read_half;
  logic                drain_port_half;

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
  logic [2*B-1:0]      result_valid;
  logic [2*B-1:0][1:0] result_bank;
  logic [2*B-1:0]      result_high;
  logic [2*B-1:0][6:0] result_row;

  pass_sequencer pass_sequencer (
    .clk                (clk),
    .reset              (reset),
    .load_complete      (load_complete),
    .drain_done         (drain_done),
    .swap               (swap),
    .drain_start        (drain_start),
    .drain_ahead        (drain_ahead),
    .compute_half       (),
    .compute_loaded     (compute_loaded),
    .write_half         (write_half),
    .compute_read_half  (compute_read_half),
    .drain_read_half    (drain_read_half),
    .drain_port_half    (drain_port_half),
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

  // bank ports of the computing half
  logic [3:0]        compute_read_enable;
  logic [3:0][6:0]   compute_read_row;
  logic [3:0][63:0]  compute_read_data;
  logic [3:0]        compute_write_enable;
  logic [3:0][6:0]   compute_write_row;
  logic [3:0][63:0]  compute_write_data;
  logic [3:0][63:0]  compute_write_mask;
  logic [B-1:0][31:0] operand_a;
  logic [B-1:0][31:0] operand_b;
  logic [2*B-1:0][31:0] result;
  logic [B-1:0]       result_ready;
  logic [B-1:0]       product_valid;
  logic [B-1:0][85:0] product;

  read_xbar read_xbar (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_bank   (word_bank),
    .word_row    (word_row),
    .source_bank (source_bank),
    .source_high (source_high),
    .read_enable (compute_read_enable),
    .read_row    (compute_read_row),
    .read_data   (compute_read_data),
    .a           (operand_a),
    .b           (operand_b)
  );

  for (genvar j = 0; j < B; j++) begin : lane
    logic        op_valid;
    logic [1:0]  op_mode;
    logic        op_ypol;
    logic [1:0]  op_shift;
    logic [31:0] factor;

    factor_stage factor_stage (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .exponent           (exponent[j]),
      .exponent_valid     (exponent_valid[j]),
      .operation_valid    (operation_valid[j]),
      .operation_mode     (operation_mode[j]),
      .operation_ypol     (operation_ypol[j]),
      .operation_shift    (operation_shift[j]),
      .factor_inverse     (factor_inverse[j]),
      .factor_coefficient (factor_coefficient[j]),
      .coefficient_high   (coefficient_high[j]),
      .coefficient_lane   (coefficient_lane[j]),
      .bypass             (bypass),
      .coef_low           (coef_low),
      .coef_high          (coef_high),
      .op_valid           (op_valid),
      .op_mode            (op_mode),
      .op_ypol            (op_ypol),
      .op_shift           (op_shift),
      .factor             (factor)
    );

    // butterfly 2m + 1 passes the product of a second separation operation
    // to butterfly 2m
    butterfly #(
      .TAKES_PRODUCT (j % 2 == 0)
    ) butterfly (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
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

  write_xbar write_xbar (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_bank  (result_bank),
    .result_high  (result_high),
    .result_row   (result_row),
    .result       (result),
    .write_enable (compute_write_enable),
    .write_row    (compute_write_row),
    .write_data   (compute_write_data),
    .write_mask   (compute_write_mask)
  );

  // loading and draining half
  logic [7:0]       drain_count;
  logic             pending_valid;
  logic [6:0]       pending_row;
  logic [3:0]       load_write_enable;
  logic [3:0][6:0]  load_write_row;
  logic [3:0][63:0] load_write_data;
  logic [3:0][63:0] load_write_mask;
  logic             drain_read_enable;
  logic [6:0]       drain_read_row;
  logic [3:0][63:0] drain_read_data;

  in_packer in_packer (
    .clk           (clk),
    .reset         (reset),
    .reset_pin     (reset_pin),
    .scan_en       (scan_en),
    .in_valid      (in_valid_pin),
    .in_first      (in_first_pin),
    .in_data       (in_data_pin),
    .in_ready      (in_ready),
    .swap          (swap),
    .free          (drain_ahead),
    .drain_count   (drain_count),
    .load_complete (load_complete),
    .load_idle     (load_idle),
    .pending_valid (pending_valid),
    .pending_row   (pending_row),
    .write_enable  (load_write_enable),
    .write_row     (load_write_row),
    .write_data    (load_write_data),
    .write_mask    (load_write_mask),
    .dropped_beats (dropped_beats),
    .frame_errors  (frame_errors)
  );

  out_stage out_stage (
    .clk           (clk),
    .reset         (reset),
    .reset_pin     (reset_pin),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .pending_valid (pending_valid & ~drain_ahead),
    .pending_row   (pending_row),
    .drain_count   (drain_count),
    .drain_done    (drain_done),
    .read_enable   (drain_read_enable),
    .read_row      (drain_read_row),
    .read_data     (drain_read_data),
    .out_ready     (out_ready),
    .out_ready_pin (out_ready_pin),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_data      (out_data),
    .blocks_out    (blocks_out)
  );

  // bank port selection by half
  logic [7:0]       bank_read_enable;
  logic [7:0][6:0]  bank_read_row;
  logic [7:0][63:0] bank_read_data;
  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_write_mask;

  // The drain reads the computing half while it drains a finished block
  // ahead of the swap. Every select below takes a copy of compute_half or of
  // compute_half ^ ~drain_ahead from the sequencer.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (drain_port_half == i[2]) begin
        bank_read_enable[i] = drain_read_enable;
        bank_read_row[i] = drain_read_row;
      end
      else begin
        bank_read_enable[i] = compute_read_enable[i % 4];
        bank_read_row[i] = compute_read_row[i % 4];
      end
      if (write_half[i] == i[2]) begin
        bank_write_enable[i] = compute_write_enable[i % 4];
        bank_write_row[i] = compute_write_row[i % 4];
        bank_write_data[i] = compute_write_data[i % 4];
        bank_write_mask[i] = compute_write_mask[i % 4];
      end
      else begin
        bank_write_enable[i] = load_write_enable[i % 4];
        bank_write_row[i] = load_write_row[i % 4];
        bank_write_data[i] = load_write_data[i % 4];
        bank_write_mask[i] = load_write_mask[i % 4];
      end
    end
    for (int m = 0; m < 4; m++) begin
      compute_read_data[m] = compute_read_half[m] ? bank_read_data[4 + m] : bank_read_data[m];
      drain_read_data[m] = drain_read_half[m] ? bank_read_data[4 + m] : bank_read_data[m];
    end
  end

  bank_ram bank_0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[0]),
    .read_row     (bank_read_row[0]),
    .read_data    (bank_read_data[0]),
    .write_enable (bank_write_enable[0]),
    .write_row    (bank_write_row[0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (bank_write_mask[0])
  );

  bank_ram bank_1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[1]),
    .read_row     (bank_read_row[1]),
    .read_data    (bank_read_data[1]),
    .write_enable (bank_write_enable[1]),
    .write_row    (bank_write_row[1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (bank_write_mask[1])
  );

  bank_ram bank_2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[2]),
    .read_row     (bank_read_row[2]),
    .read_data    (bank_read_data[2]),
    .write_enable (bank_write_enable[2]),
    .write_row    (bank_write_row[2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (bank_write_mask[2])
  );

  bank_ram bank_3 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[3]),
    .read_row     (bank_read_row[3]),
    .read_data    (bank_read_data[3]),
    .write_enable (bank_write_enable[3]),
    .write_row    (bank_write_row[3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (bank_write_mask[3])
  );

  bank_ram bank_4 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[4]),
    .read_row     (bank_read_row[4]),
    .read_data    (bank_read_data[4]),
    .write_enable (bank_write_enable[4]),
    .write_row    (bank_write_row[4]),
    .write_data   (bank_write_data[4]),
    .write_mask   (bank_write_mask[4])
  );

  bank_ram bank_5 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[5]),
    .read_row     (bank_read_row[5]),
    .read_data    (bank_read_data[5]),
    .write_enable (bank_write_enable[5]),
    .write_row    (bank_write_row[5]),
    .write_data   (bank_write_data[5]),
    .write_mask   (bank_write_mask[5])
  );

  bank_ram bank_6 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[6]),
    .read_row     (bank_read_row[6]),
    .read_data    (bank_read_data[6]),
    .write_enable (bank_write_enable[6]),
    .write_row    (bank_write_row[6]),
    .write_data   (bank_write_data[6]),
    .write_mask   (bank_write_mask[6])
  );

  bank_ram bank_7 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (bank_read_enable[7]),
    .read_row     (bank_read_row[7]),
    .read_data    (bank_read_data[7]),
    .write_enable (bank_write_enable[7]),
    .write_row    (bank_write_row[7]),
    .write_data   (bank_write_data[7]),
    .write_mask   (bank_write_mask[7])
  );

  // status
  logic [1:0] active_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_delay <= '0;
      busy <= 1'b0;
    end
    else begin
      active_delay <= {active_delay[0], 1'b1};
      busy <= compute_loaded | ~drain_done | ~load_idle;
    end
  end

  assign core_active = active_delay[1];

  // every bank write lands nine edges after the read of its operation
  logic [8:0][3:0]      read_history_enable;
  logic [8:0][3:0][6:0] read_history_row;

  always_ff @(posedge clk) begin
    read_history_enable <= {read_history_enable[7:0], compute_read_enable & {4{~reset}}};
    read_history_row <= {read_history_row[7:0], compute_read_row};
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int m = 0; m < 4; m++) begin
        assert (!compute_write_enable[m]
                || (read_history_enable[8][m] && read_history_row[8][m] == compute_write_row[m])
                || (read_history_enable[8][m ^ 2] && read_history_row[8][m ^ 2] == compute_write_row[m]))
          else $error("bank write on port %0d without a read nine cycles before", m);
      end
      for (int j = 0; j < B; j++) begin
        assert (result_ready[j] == (result_valid[2*j] | result_valid[2*j+1]))
          else $error("butterfly %0d result out of step with its write-back", j);
      end
    end
  end

endmodule

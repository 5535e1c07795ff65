`timescale 1ps / 1ps

module config_tb;

  import cdeq_pkg::BUTTERFLIES;

  localparam int CLK_HALF = 457;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int TIMEOUT = 200;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CORE = 0;
  localparam int CONFIG = 1;
  localparam int BOTH = 2;

  int errors = 0;
  int checks = 0;
  logic [31:0] random_state = 32'h1d2c_3b4a;

  // clocks, cfg_clk rising on every second clk rising edge
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  function automatic int edge_now();
    return int'(($time - 64'(CLK_HALF)) / 64'(CLK_PERIOD));
  endfunction

  // pins and the top's reset registers
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst_pin;
  logic cfg_rst_pin;
  logic reset;
  logic cfg_reset;
  logic core_active;
  logic [1:0] active_delay;

  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
    reset <= ~rst_pin;
    if (reset) begin
      active_delay <= 2'b00;
    end else begin
      active_delay <= {active_delay[0], 1'b1};
    end
  end

  assign core_active = active_delay[1];

  always_ff @(posedge cfg_clk) begin
    cfg_rst_pin <= cfg_rst_n;
    cfg_reset <= ~cfg_rst_pin;
  end

  // status sources and sequencer stub
  logic        busy = 1'b0;
  logic [31:0] blocks_out = 32'd0;
  logic [15:0] dropped_beats = 16'd0;
  logic [15:0] frame_errors = 16'd0;
  logic        swap = 1'b0;
  logic        coef_read;
  logic [7:0]  coef_bin;
  int          stub_cycles = 0;
  bit          stub_random = 1'b0;
  logic        stub_phase;

  // a read in every second cycle while stub_cycles runs down, or at random
  // but never in two consecutive cycles
  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      coef_read <= 1'b0;
      coef_bin <= 8'd0;
      stub_phase <= 1'b0;
      stub_cycles = 0;
    end else if (stub_cycles > 0 && stub_random) begin
      coef_read <= ~coef_read & (next_random() % 3 != 0);
      coef_bin <= 8'(next_random());
      stub_cycles = stub_cycles - 1;
    end else if (stub_cycles > 0) begin
      coef_read <= ~stub_phase;
      stub_phase <= ~stub_phase;
      if (!stub_phase) begin
        coef_bin <= coef_bin + 8'd1;
      end
      stub_cycles = stub_cycles - 1;
    end else begin
      coef_read <= 1'b0;
      stub_phase <= 1'b0;
    end
  end

  // AXI master
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  // devices under test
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
  logic        firmware_start;
  logic        firmware_write;
  logic [8:0]  firmware_bin;
  logic [1:0]  firmware_lane;
  logic [31:0] firmware_data;
  logic [3:0]  firmware_strobe;
  logic        firmware_busy;
  logic        firmware_done;
  logic [31:0] firmware_read_data;
  logic [127:0] coef_low;
  logic [127:0] coef_high;

  axi_regs u_regs (
    .cfg_clk                   (cfg_clk),
    .cfg_reset                 (cfg_reset),
    .cfg_reset_pin             (~cfg_rst_pin),
    .scan_en                   (1'b0),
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

  cfg_bridge u_bridge (
    .clk                       (clk),
    .reset                     (reset),
    .cfg_clk                   (cfg_clk),
    .cfg_reset                 (cfg_reset),
    .scan_en                   (1'b0),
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

  coef_store u_store (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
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

  // helpers
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] merge_word(input logic [127:0] word, input logic [1:0] lane, input logic [31:0] data, input logic [3:0] strobe);
    logic [127:0] result;
    result = word;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[32 * lane + 8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return result;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_now(), message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  // AXI signals change only just after a cfg_clk edge, which is an even clk edge
  task automatic align_cfg();
    if (edge_now() % 2 != 0) begin
      clk_cycles(1);
    end
  endtask

  // coefficient contents as the macros should hold them
  logic [127:0] shadow [2][256];

  function automatic logic [127:0] macro_word(input logic [8:0] bin);
    if (bin[8]) begin
      return u_store.coef[1].ram.macro.memory[bin[7:0]];
    end
    return u_store.coef[0].ram.macro.memory[bin[7:0]];
  endfunction

  // window accesses in flight, as the macro monitor sees them
  bit          pending_write = 1'b0;
  logic [8:0]  pending_write_bin;
  logic [1:0]  pending_write_lane;
  logic [31:0] pending_write_data;
  logic [3:0]  pending_write_strobe;
  bit          pending_write_fetched;
  bit          pending_write_done;
  int          pending_write_edge;
  bit          pending_read = 1'b0;
  logic [8:0]  pending_read_bin;
  logic [1:0]  pending_read_lane;
  bit          pending_read_fetched;
  logic [31:0] pending_read_value;

  // macro monitor
  always @(posedge clk) begin : macro_monitor
    logic [8:0] bin;
    for (int i = 0; i < 2; i++) begin
      bin = {1'(i), u_store.macro_address[i]};
      if (coef_read === 1'b1) begin
        if (u_store.macro_enable[i] !== 1'b1 || u_store.macro_write[i] !== 1'b0) begin
          fail($sformatf("macro %0d: separation read not issued", i));
        end
        if (u_store.macro_address[i] !== (i == 0 ? coef_bin : 8'(-coef_bin))) begin
          fail($sformatf("macro %0d: firmware address in a separation slot", i));
        end
      end else if (u_store.macro_enable[i] === 1'b1 && u_store.macro_write[i] === 1'b0) begin
        if (firmware_write === 1'b1) begin
          if (!pending_write || bin !== pending_write_bin) begin
            fail($sformatf("firmware read of bin %0d without a pending write there", bin));
          end
          pending_write_fetched = 1'b1;
        end else begin
          if (!pending_read || bin !== pending_read_bin) begin
            fail($sformatf("firmware read of bin %0d without a pending read there", bin));
          end
          pending_read_fetched = 1'b1;
          pending_read_value = shadow[i][bin[7:0]][32 * pending_read_lane +: 32];
        end
      end
      if (u_store.macro_enable[i] === 1'b1 && u_store.macro_write[i] === 1'b1) begin
        if (reset !== 1'b0) begin
          fail("macro write while the core reset is asserted");
        end
        if (!pending_write || bin !== pending_write_bin) begin
          fail($sformatf("spurious macro write of bin %0d", bin));
        end else if (pending_write_done) begin
          fail($sformatf("second macro write of bin %0d for one access", bin));
        end else if (!pending_write_fetched) begin
          fail("macro write without its read");
        end else if (u_store.merged_word !== merge_word(shadow[i][bin[7:0]], pending_write_lane, pending_write_data, pending_write_strobe)) begin
          fail($sformatf("merged word of bin %0d is wrong", bin));
        end
        shadow[i][bin[7:0]] = u_store.merged_word;
        pending_write_done = 1'b1;
        pending_write_edge = edge_now();
      end
    end
  end

  // separation data at edge t+2, held to the next read
  bit           hop_known = 1'b0;
  logic [127:0] hop_low;
  logic [127:0] hop_high;
  bit           read_valid [3];
  logic [127:0] read_low [3];
  logic [127:0] read_high [3];
  int           separation_reads = 0;

  always @(posedge clk) begin : hop_monitor
    if (reset !== 1'b0) begin
      hop_known = 1'b0;
      for (int s = 0; s < 3; s++) begin
        read_valid[s] = 1'b0;
      end
    end else begin
      if (read_valid[2]) begin
        hop_known = 1'b1;
        hop_low = read_low[2];
        hop_high = read_high[2];
      end
      if (hop_known) begin
        checks++;
        if (coef_low !== hop_low || coef_high !== hop_high) begin
          fail("separation coefficients wrong or not held");
        end
      end
      for (int s = 2; s > 0; s--) begin
        read_valid[s] = read_valid[s - 1];
        read_low[s] = read_low[s - 1];
        read_high[s] = read_high[s - 1];
      end
      read_valid[0] = (coef_read === 1'b1);
      if (coef_read === 1'b1) begin
        separation_reads++;
        read_low[0] = shadow[0][coef_bin];
        read_high[0] = shadow[1][8'(-coef_bin)];
      end
    end
  end

  // reset history in clk edges
  int reset_first = -100;
  int reset_last = -100;
  logic reset_before = 1'b0;
  bit core_active_history [8];

  always @(posedge clk) begin : reset_monitor
    if (reset === 1'b1) begin
      if (reset_before !== 1'b1) begin
        reset_first = edge_now();
      end
      reset_last = edge_now();
    end
    reset_before = reset;
    core_active_history[edge_now() % 8] = (core_active === 1'b1);
  end

  // AXI monitor
  int  write_responses = 0;
  int  read_responses = 0;
  bit  write_expected = 1'b0;
  bit  read_expected = 1'b0;
  bit  cfg_reset_hit = 1'b0;
  int  write_answer_edge = -1;
  logic bvalid_before = 1'b0;
  logic awready_before = 1'b0;
  logic arready_before = 1'b0;
  logic cfg_reset_before = 1'b0;

  always @(posedge cfg_clk) begin : axi_monitor
    cfg_reset_hit = (cfg_reset === 1'b1);
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      write_responses++;
      if (!write_expected) begin
        fail("write response without a pending write");
      end
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_responses++;
      if (!read_expected) begin
        fail("read response without a pending read");
      end
    end
    if (cfg_reset_before === 1'b1) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("ready or response high during cfg_reset");
      end
    end
    if (s_axi_awready === 1'b1 && awready_before !== 1'b1 && s_axi_awaddr[13]) begin
      if (!core_active_history[(edge_now() + 6) % 8]) begin
        fail("window awready raised while core_active was 0");
      end
    end
    if (s_axi_arready === 1'b1 && arready_before !== 1'b1 && s_axi_araddr[13]) begin
      if (!core_active_history[(edge_now() + 6) % 8]) begin
        fail("window arready raised while core_active was 0");
      end
    end
    if (s_axi_awready !== s_axi_wready) begin
      fail("awready and wready differ");
    end
    if (s_axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
      write_answer_edge = edge_now() - 2;
    end
    bvalid_before = s_axi_bvalid;
    awready_before = s_axi_awready;
    arready_before = s_axi_arready;
    cfg_reset_before = cfg_reset;
  end

  // AXI transactions, run from one cycle to the next just after the cfg_clk edge
  // a transfer offered while cfg_reset is still asserted waits for ready. a
  // cfg_reset that starts later resets the master too, which then drops the
  // transfer and expects no response from that point.
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, output bit answered, output bit aborted);
    int waited;
    bit in_reset;
    align_cfg();
    in_reset = cfg_reset_hit;
    answered = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (1) begin
      in_reset &= cfg_reset_hit;
      if (cfg_reset_hit && !in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_awready === 1'b1) begin
        break;
      end
      if (waited++ > TIMEOUT) begin
        fail($sformatf("write to 0x%04h not accepted", address));
        aborted = 1'b1;
        break;
      end
      cfg_cycles(1);
    end
    if (!aborted) begin
      write_expected = 1'b1;
    end
    cfg_cycles(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 14'(next_random());
    s_axi_wdata = next_random();
    waited = 0;
    while (!aborted) begin
      if (cfg_reset_hit) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
        cfg_cycles(1);
        break;
      end
      if (waited++ > TIMEOUT) begin
        fail($sformatf("write to 0x%04h not answered", address));
        break;
      end
      cfg_cycles(1);
    end
    write_expected = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response, output bit answered, output bit aborted, output int accept_edge, output int answer_edge);
    int waited;
    bit in_reset;
    align_cfg();
    in_reset = cfg_reset_hit;
    answered = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    accept_edge = -1;
    answer_edge = -1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (1) begin
      in_reset &= cfg_reset_hit;
      if (cfg_reset_hit && !in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arready === 1'b1) begin
        accept_edge = edge_now() + 2;
        break;
      end
      if (waited++ > TIMEOUT) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        aborted = 1'b1;
        break;
      end
      cfg_cycles(1);
    end
    if (!aborted) begin
      read_expected = 1'b1;
    end
    cfg_cycles(1);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 14'(next_random());
    waited = 0;
    while (!aborted) begin
      if (cfg_reset_hit) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        answer_edge = edge_now();
        response = s_axi_rresp;
        data = s_axi_rdata;
        cfg_cycles(1);
        break;
      end
      if (waited++ > TIMEOUT) begin
        fail($sformatf("read of 0x%04h not answered", address));
        break;
      end
      cfg_cycles(1);
    end
    read_expected = 1'b0;
  endtask

  // plain accesses that must succeed
  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    bit aborted;
    axi_write(address, data, strobe, response, answered, aborted);
    check(answered && response === expected, $sformatf("write 0x%04h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_register(input logic [13:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    bit aborted;
    int accept_edge;
    int answer_edge;
    axi_read(address, data, response, answered, aborted, accept_edge, answer_edge);
    check(answered && response === expected && data === expected_data, $sformatf("read 0x%04h: %h %b, expected %h %b", address, data, response, expected_data, expected));
  endtask

  function automatic logic [13:0] window_address(input logic [8:0] bin, input logic [1:0] lane);
    return {1'b1, bin, lane, 2'b00};
  endfunction

  task automatic window_write_access(input logic [8:0] bin, input logic [1:0] lane, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, output bit answered, output bit aborted);
    pending_write_bin = bin;
    pending_write_lane = lane;
    pending_write_data = data;
    pending_write_strobe = strobe;
    pending_write_fetched = 1'b0;
    pending_write_done = 1'b0;
    pending_write = 1'b1;
    axi_write(window_address(bin, lane), data, strobe, response, answered, aborted);
  endtask

  task automatic window_read_access(input logic [8:0] bin, input logic [1:0] lane, output logic [31:0] data, output logic [1:0] response, output bit answered, output bit aborted, output int accept_edge, output int answer_edge);
    pending_read_bin = bin;
    pending_read_lane = lane;
    pending_read_fetched = 1'b0;
    pending_read = 1'b1;
    axi_read(window_address(bin, lane), data, response, answered, aborted, accept_edge, answer_edge);
  endtask

  task automatic write_coefficient(input logic [8:0] bin, input logic [1:0] lane, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit answered;
    bit aborted;
    logic [127:0] expected;
    expected = merge_word(shadow[bin[8]][bin[7:0]], lane, data, strobe);
    window_write_access(bin, lane, data, strobe, response, answered, aborted);
    check(answered && response === OKAY && pending_write_done, $sformatf("coefficient write bin %0d lane %0d failed", bin, lane));
    check(shadow[bin[8]][bin[7:0]] === expected && macro_word(bin) === expected, $sformatf("coefficient word of bin %0d wrong after write", bin));
    pending_write = 1'b0;
  endtask

  task automatic read_coefficient(input logic [8:0] bin, input logic [1:0] lane);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    bit aborted;
    int accept_edge;
    int answer_edge;
    window_read_access(bin, lane, data, response, answered, aborted, accept_edge, answer_edge);
    check(answered && response === OKAY && pending_read_fetched && data === pending_read_value, $sformatf("coefficient read bin %0d lane %0d: %h, expected %h", bin, lane, data, pending_read_value));
    pending_read = 1'b0;
  endtask

  task automatic wait_cfg_edge();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic check_copies(input logic expected_bypass, input logic [19:0] expected_forward, input logic [17:0] expected_inverse, input string when);
    check(bypass === expected_bypass && schedule_forward === expected_forward && schedule_inverse === expected_inverse, $sformatf("clk copies wrong %s: %b %h %h", when, bypass, schedule_forward, schedule_inverse));
  endtask

  task automatic check_registers(input logic expected_bypass, input logic [19:0] expected_forward, input logic [17:0] expected_inverse);
    read_register(14'h0004, {31'd0, expected_bypass}, OKAY);
    read_register(14'h000c, {12'd0, expected_forward}, OKAY);
    read_register(14'h0010, {14'd0, expected_inverse}, OKAY);
  endtask

  task automatic pulse_swap();
    clk_cycles(1);
    swap = 1'b1;
    clk_cycles(1);
    swap = 1'b0;
  endtask

  // resets at the pins, each held for its minimum length
  // rst_n falls at once and cfg_rst_n at the next cfg_clk edge.
  task automatic reset_pulse(input int kind);
    int core_left;
    int cfg_left;
    bit cfg_started;
    core_left = (kind != CONFIG) ? CORE_RESET_CYCLES : 0;
    cfg_left = (kind != CORE) ? 2 * CFG_RESET_CYCLES : 0;
    cfg_started = 1'b0;
    if (core_left > 0) begin
      rst_n = 1'b0;
    end
    while (core_left > 0 || cfg_left > 0) begin
      if (cfg_left > 0 && !cfg_started && edge_now() % 2 == 0) begin
        cfg_rst_n = 1'b0;
        cfg_started = 1'b1;
      end
      clk_cycles(1);
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) begin
          rst_n = 1'b1;
        end
      end
      if (cfg_started && cfg_left > 0) begin
        cfg_left--;
        if (cfg_left == 0) begin
          cfg_rst_n = 1'b1;
        end
      end
    end
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] id_value;
    id_value = {16'hCDE0, 8'h01, 8'(BUTTERFLIES)};
    busy = 1'b1;
    blocks_out = 32'h8765_4321;
    dropped_beats = 16'h0102;
    frame_errors = 16'hfedc;
    read_register(14'h0000, id_value, OKAY);
    read_register(14'h0003, id_value, OKAY);
    read_register(14'h0004, 32'h0, OKAY);
    read_register(14'h0008, 32'h3, OKAY);
    read_register(14'h000c, 32'h0001_1111, OKAY);
    read_register(14'h0010, 32'h0001_5400, OKAY);
    read_register(14'h0014, 32'h8765_4321, OKAY);
    read_register(14'h0018, 32'hfedc_0102, OKAY);
    busy = 1'b0;
    read_register(14'h0008, 32'h1, OKAY);

    write_register(14'h0004, 32'hffff_ffff, 4'hf, OKAY);
    read_register(14'h0004, 32'h1, OKAY);
    write_register(14'h0004, 32'hffff_fffe, 4'hf, OKAY);
    read_register(14'h0004, 32'h0, OKAY);
    write_register(14'h0004, 32'h0000_0001, 4'he, OKAY);
    read_register(14'h0004, 32'h0, OKAY);
    write_register(14'h000c, 32'hffff_ffff, 4'hf, OKAY);
    read_register(14'h000c, 32'h000f_ffff, OKAY);
    write_register(14'h000c, 32'h0000_a500, 4'h2, OKAY);
    read_register(14'h000c, 32'h000f_a5ff, OKAY);
    write_register(14'h000c, 32'h0003_0000, 4'h4, OKAY);
    read_register(14'h000c, 32'h0003_a5ff, OKAY);
    write_register(14'h0010, 32'hffff_ffff, 4'h9, OKAY);
    read_register(14'h0010, 32'h0001_54ff, OKAY);
    write_register(14'h0010, 32'h0002_3456, 4'h7, OKAY);
    read_register(14'h0010, 32'h0002_3456, OKAY);

    write_register(14'h0000, 32'h1234_5678, 4'hf, OKAY);
    write_register(14'h0008, 32'h1234_5678, 4'hf, OKAY);
    write_register(14'h0014, 32'h1234_5678, 4'hf, OKAY);
    write_register(14'h0018, 32'h1234_5678, 4'hf, OKAY);
    read_register(14'h0000, id_value, OKAY);
    read_register(14'h0014, 32'h8765_4321, OKAY);
    read_register(14'h0018, 32'hfedc_0102, OKAY);

    write_register(14'h001c, 32'h1, 4'hf, SLVERR);
    write_register(14'h0100, 32'h1, 4'hf, SLVERR);
    write_register(14'h1ffc, 32'h1, 4'hf, SLVERR);
    read_register(14'h001c, 32'h0, SLVERR);
    read_register(14'h0400, 32'h0, SLVERR);
    read_register(14'h1ffc, 32'h0, SLVERR);
  endtask

  // clk copies
  task automatic test_copies();
    reset_pulse(BOTH);
    wait (core_active === 1'b1);
    wait_cfg_edge();
    check_copies(1'b0, 20'h1_1111, 18'h1_5400, "after both resets");
    for (int n = 0; n < 3; n++) begin
      pulse_swap();
      check_copies(1'b0, 20'h1_1111, 18'h1_5400, $sformatf("at swap %0d after both resets", n));
    end
    check_registers(1'b0, 20'h1_1111, 18'h1_5400);

    // one register at a time
    write_register(14'h000c, 32'h000a_bcde, 4'hf, OKAY);
    clk_cycles(5);
    check_copies(1'b0, 20'h1_1111, 18'h1_5400, "before the swap after a SCHEDULE_FWD write");
    pulse_swap();
    check_copies(1'b0, 20'ha_bcde, 18'h1_5400, "at the swap after a SCHEDULE_FWD write");
    write_register(14'h0004, 32'h1, 4'hf, OKAY);
    pulse_swap();
    check_copies(1'b1, 20'ha_bcde, 18'h1_5400, "at the swap after a CONTROL write");
    write_register(14'h0010, 32'h0003_1234, 4'hf, OKAY);
    pulse_swap();
    check_copies(1'b1, 20'ha_bcde, 18'h3_1234, "at the swap after a SCHEDULE_INV write");

    // a write not yet swapped in is lost with cfg_rst_n
    write_register(14'h000c, 32'h0002_4680, 4'hf, OKAY);
    reset_pulse(CONFIG);
    clk_cycles(6);
    check_registers(1'b0, 20'h1_1111, 18'h1_5400);
    check_copies(1'b1, 20'ha_bcde, 18'h3_1234, "after cfg_rst_n alone");
    for (int n = 0; n < 3; n++) begin
      pulse_swap();
      check_copies(1'b1, 20'ha_bcde, 18'h3_1234, $sformatf("at swap %0d after cfg_rst_n alone", n));
    end

    // no strobe, no write
    write_register(14'h0004, 32'h0, 4'h0, OKAY);
    write_register(14'h000c, 32'h0007_7777, 4'h0, OKAY);
    write_register(14'h0010, 32'h0002_2222, 4'h0, OKAY);
    check_registers(1'b0, 20'h1_1111, 18'h1_5400);
    pulse_swap();
    check_copies(1'b1, 20'ha_bcde, 18'h3_1234, "at the swap after writes without strobes");

    // schedule_inv written alone
    write_register(14'h0010, 32'h0000_0f0f, 4'hf, OKAY);
    for (int n = 0; n < 2; n++) begin
      pulse_swap();
      check_copies(1'b1, 20'ha_bcde, 18'h0_0f0f, $sformatf("at swap %0d after a SCHEDULE_INV write alone", n));
    end

    // one byte counts, and the copy takes the whole register
    write_register(14'h000c, 32'h0006_0000, 4'h4, OKAY);
    pulse_swap();
    check_copies(1'b1, 20'h6_1111, 18'h0_0f0f, "at the swap after a one-byte SCHEDULE_FWD write");

    // swap held high across cfg_rst_n loads a copy at every clk edge
    write_register(14'h000c, 32'h0005_5555, 4'hf, OKAY);
    swap = 1'b1;
    reset_pulse(CONFIG);
    clk_cycles(4);
    swap = 1'b0;
    check_copies(1'b1, 20'h5_5555, 18'h0_0f0f, "after cfg_rst_n with swap held high");
    check_registers(1'b0, 20'h1_1111, 18'h1_5400);

    // rst_n alone resets the copies but not the written record
    write_register(14'h0004, 32'h1, 4'hf, OKAY);
    write_register(14'h0010, 32'h0002_0202, 4'hf, OKAY);
    reset_pulse(CORE);
    clk_cycles(4);
    check_copies(1'b0, 20'h1_1111, 18'h1_5400, "after core reset");
    check_registers(1'b1, 20'h1_1111, 18'h2_0202);
    wait (core_active === 1'b1);
    pulse_swap();
    check_copies(1'b1, 20'h1_1111, 18'h2_0202, "at the swap after core reset");
    wait_cfg_edge();
  endtask

  // fill every word, then partial strobes
  task automatic test_coefficients();
    logic [8:0] bin;
    logic [1:0] lane;
    for (int b = 0; b < 512; b++) begin
      for (int g = 0; g < 4; g++) begin
        write_coefficient(9'(b), 2'(g), next_random(), 4'hf);
      end
    end
    for (int b = 0; b < 512; b += 37) begin
      for (int g = 0; g < 4; g++) begin
        read_coefficient(9'(b), 2'(g));
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int n = 0; n < 4; n++) begin
        bin = (n == 0) ? 9'd0 : (n == 1) ? 9'd511 : 9'(next_random());
        lane = 2'(next_random());
        write_coefficient(bin, lane, next_random(), 4'(s));
        for (int g = 0; g < 4; g++) begin
          read_coefficient(bin, 2'(g));
        end
      end
    end
  endtask

  // firmware traffic against the separation reads
  task automatic test_separation();
    int reads_before;
    reads_before = separation_reads;
    stub_cycles = 512;
    fork
      begin
        for (int n = 0; n < 24; n++) begin
          write_coefficient(9'(next_random()), 2'(next_random()), next_random(), 4'(next_random()));
        end
      end
      begin
        for (int n = 0; n < 24; n++) begin
          read_coefficient(9'(next_random()), 2'(next_random()));
          read_register(14'h0014, blocks_out, OKAY);
        end
      end
    join
    wait (stub_cycles == 0);
    clk_cycles(4);
    check(separation_reads - reads_before == 256, $sformatf("%0d separation reads, expected 256", separation_reads - reads_before));

    stub_random = 1'b1;
    stub_cycles = 2048;
    fork
      begin
        for (int n = 0; n < 48; n++) begin
          write_coefficient(9'(next_random()), 2'(next_random()), next_random(), 4'(next_random()));
        end
      end
      begin
        for (int n = 0; n < 48; n++) begin
          read_coefficient(9'(next_random()), 2'(next_random()));
        end
      end
    join
    wait (stub_cycles == 0);
    stub_random = 1'b0;
    clk_cycles(4);
  endtask

  // window accesses offered while the core is in reset wait for it, and then
  // the write goes first
  task automatic test_window_during_core_reset();
    logic [8:0]  bin;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    bit          answered;
    bit          aborted;
    int          accept_edge;
    int          answer_edge;
    bin = 9'(next_random());
    data = next_random();
    rst_n = 1'b0;
    clk_cycles(4);
    read_register(14'h0008, {30'd0, busy, 1'b0}, OKAY);
    write_register(14'h0004, 32'h1, 4'hf, OKAY);
    check(core_active === 1'b0, "register accesses held up by the core reset");
    fork
      write_coefficient(bin, 2'd1, data, 4'hf);
      begin
        window_read_access(bin, 2'd1, read_data, response, answered, aborted, accept_edge, answer_edge);
        check(answered && response === OKAY && read_data === data, $sformatf("window read waiting beside a write gave %h, expected %h", read_data, data));
        pending_read = 1'b0;
      end
      begin
        clk_cycles(40);
        rst_n = 1'b1;
      end
    join
  endtask

  // a register write applies from the first swap after its response
  task automatic test_swap_boundary();
    logic [19:0] old_value;
    logic [19:0] new_value;
    int          swap_edge;
    for (int delay = 0; delay < 16; delay++) begin
      pulse_swap();
      old_value = schedule_forward;
      new_value = 20'(next_random());
      new_value[0] = ~old_value[0];
      wait_cfg_edge();
      fork
        write_register(14'h000c, {12'd0, new_value}, 4'hf, OKAY);
        begin
          clk_cycles(delay);
          swap = 1'b1;
          swap_edge = edge_now() + 1;
          clk_cycles(1);
          swap = 1'b0;
        end
      join
      check(schedule_forward === ((swap_edge > write_answer_edge) ? new_value : old_value), $sformatf("swap at edge %0d, write answered at edge %0d: copy %h", swap_edge, write_answer_edge, schedule_forward));
    end
  endtask

  // accesses offered in the first cycle after each reset
  task automatic test_first_cycle(input int kind);
    logic [8:0] bin;
    bin = 9'(next_random());
    reset_pulse(kind);
    fork
      write_coefficient(bin, 2'd2, next_random(), 4'hf);
      read_register(14'h0010, {14'd0, register_schedule_inverse}, OKAY);
    join
    clk_cycles(2);
    reset_pulse(kind);
    fork
      read_coefficient(bin, 2'd2);
      write_register(14'h000c, 32'h000a_aaaa, 4'hf, OKAY);
    join
    read_register(14'h000c, 32'h000a_aaaa, OKAY);
  endtask

  // one window access with a reset asserted a given number of clk cycles after it is offered
  int sweep_runs = 0;
  int sweep_okay = 0;
  int sweep_error = 0;
  int sweep_silent = 0;

  task automatic sweep_one(input int kind, input bit is_write, input int offset);
    logic [8:0]   bin;
    logic [1:0]   lane;
    logic [31:0]  data;
    logic [3:0]   strobe;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] final_word;
    logic [1:0]   response;
    logic [31:0]  read_data;
    bit           answered;
    bit           aborted;
    int           accept_edge;
    int           answer_edge;
    int           responses_before;
    bit           reset_inside;

    bin = 9'(next_random());
    lane = 2'(next_random());
    strobe = 4'(next_random() | 32'h1);
    old_word = shadow[bin[8]][bin[7:0]];
    data = next_random();
    data[7:0] = ~old_word[32 * lane +: 8];
    new_word = merge_word(old_word, lane, data, strobe);
    responses_before = is_write ? write_responses : read_responses;
    reset_first = -100;
    reset_last = -100;
    accept_edge = -1;
    answer_edge = -1;

    wait_cfg_edge();
    fork
      begin
        if (is_write) begin
          window_write_access(bin, lane, data, strobe, response, answered, aborted);
        end else begin
          window_read_access(bin, lane, read_data, response, answered, aborted, accept_edge, answer_edge);
        end
      end
      begin
        clk_cycles(offset);
        reset_pulse(kind);
      end
    join
    clk_cycles(30);
    if (kind != CONFIG) begin
      wait (core_active === 1'b1);
    end
    clk_cycles(4);

    sweep_runs++;
    final_word = shadow[bin[8]][bin[7:0]];
    check(macro_word(bin) === final_word, $sformatf("sweep %0d/%0d/%0d: macro word differs from the expected contents", kind, is_write, offset));
    check((is_write ? write_responses : read_responses) - responses_before == (answered ? 1 : 0), $sformatf("sweep %0d/%0d/%0d: %0d responses", kind, is_write, offset, (is_write ? write_responses : read_responses) - responses_before));
    if (kind == CORE) begin
      check(answered, $sformatf("sweep %0d/%0d/%0d: access never answered", kind, is_write, offset));
    end
    if ($test$plusargs("sweep_log")) begin
      $display("sweep kind %0d write %0d offset %2d: answered %0d response %b written %0d reset edges %0d..%0d accept %0d answer %0d", kind, is_write, offset, answered, response, pending_write_done, reset_first, reset_last, accept_edge, answer_edge);
    end
    if (!answered) begin
      sweep_silent++;
    end else if (response === OKAY) begin
      sweep_okay++;
    end else begin
      sweep_error++;
    end

    if (is_write) begin
      check(final_word === old_word || final_word === new_word, $sformatf("sweep %0d/%0d/%0d: mixed word", kind, is_write, offset));
      check(pending_write_done == (final_word === new_word), $sformatf("sweep %0d/%0d/%0d: write record mismatch", kind, is_write, offset));
      if (kind == CONFIG) begin
        check(pending_write_done == pending_write_fetched, $sformatf("sweep %0d/%0d/%0d: a taken write was not completed", kind, is_write, offset));
      end
      if (answered) begin
        check(response === (pending_write_done ? OKAY : SLVERR), $sformatf("sweep %0d/%0d/%0d: response %b with write %0d", kind, is_write, offset, response, pending_write_done));
        if (pending_write_done && reset_first >= 0) begin
          check(pending_write_edge < reset_first || pending_write_edge > reset_last, $sformatf("sweep %0d/%0d/%0d: write edge inside the reset", kind, is_write, offset));
        end
      end
      pending_write = 1'b0;
    end else begin
      if (answered) begin
        reset_inside = (reset_first >= 0) && (reset_first < answer_edge) && (reset_last > accept_edge);
        if (reset_inside) begin
          check(response === SLVERR && read_data === 32'd0, $sformatf("sweep %0d/%0d/%0d: read cut by reset gave %b %h", kind, is_write, offset, response, read_data));
        end else begin
          check(response === OKAY && pending_read_fetched && read_data === pending_read_value, $sformatf("sweep %0d/%0d/%0d: read gave %b %h, expected %h", kind, is_write, offset, response, read_data, pending_read_value));
        end
      end
      pending_read = 1'b0;
    end

    read_coefficient(bin, lane);
  endtask

  task automatic test_sweeps(input bit with_separation);
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int is_write = 1; is_write >= 0; is_write--) begin
        for (int offset = 0; offset <= 44; offset++) begin
          if (with_separation) begin
            stub_random = (offset % 2 == 1);
            stub_cycles = 200;
            clk_cycles(1 + offset % 2);
          end
          sweep_one(kind, is_write[0], offset);
        end
      end
    end
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("config_tb.vcd");
      $dumpvars(0, config_tb);
    end
    clk_cycles(20);
    rst_n = 1'b1;
    cfg_cycles(1);
    cfg_rst_n = 1'b1;
    wait (core_active === 1'b1);
    wait_cfg_edge();
    check((^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}) !== 1'bx, "AXI control outputs unknown after reset");
    check((^{window_idle, window_done, firmware_busy, bypass, schedule_forward, schedule_inverse}) !== 1'bx, "bridge state unknown after reset");

    test_registers();
    test_copies();
    test_swap_boundary();
    test_coefficients();
    test_separation();
    test_window_during_core_reset();
    test_first_cycle(CORE);
    test_first_cycle(CONFIG);
    test_first_cycle(BOTH);
    test_sweeps(1'b0);
    test_sweeps(1'b1);

    clk_cycles(20);
    $display("sweeps %0d: okay %0d, slverr %0d, no response %0d", sweep_runs, sweep_okay, sweep_error, sweep_silent);
    $display("separation reads %0d, checks %0d, errors %0d", separation_reads, checks, errors);
    if (errors == 0) begin
      $display("CONFIG_TB PASS");
    end else begin
      $display("CONFIG_TB FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("CONFIG_TB FAIL time-out");
    $finish;
  end

endmodule

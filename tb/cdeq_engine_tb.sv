module cdeq_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 2;
  localparam int MAX_BLOCKS = 16;
  localparam int IN_BEATS = 256;
  localparam int OUT_BEATS = 192;
  localparam int COEF_WORDS = 2048;
  localparam int MAX_ENTRIES = 64;
  localparam int AXI_TIMEOUT = 4000;
  localparam int SWAP_MARGIN = 128;

  localparam logic [13:0] ID_ADDRESS = 14'h0000;
  localparam logic [13:0] CONTROL_ADDRESS = 14'h0004;
  localparam logic [13:0] STATUS_ADDRESS = 14'h0008;
  localparam logic [13:0] SCHEDULE_FWD_ADDRESS = 14'h000C;
  localparam logic [13:0] SCHEDULE_INV_ADDRESS = 14'h0010;
  localparam logic [13:0] BLOCKS_OUT_ADDRESS = 14'h0014;
  localparam logic [13:0] DROPPED_ADDRESS = 14'h0018;
  localparam logic [13:0] COEF_BASE = 14'h2000;

  // withdrawn accesses
  localparam int WINDOW_TO_WINDOW = 0;
  localparam int WINDOW_TO_REGISTER = 1;
  localparam int REGISTER_TO_REGISTER = 2;
  localparam int REGISTER_TO_WINDOW = 3;
  localparam int READ_TO_WINDOW = 4;
  localparam int WITHDRAWALS = 5;
  localparam logic [13:0] OFFERED_ADDRESS = 14'h2648;
  localparam logic [31:0] OFFERED_OLD = 32'h1111_2222;
  localparam logic [31:0] OFFERED_NEW = 32'hBEEF_0002;
  localparam logic [13:0] MOVED_ADDRESS = 14'h32C4;
  localparam logic [31:0] MOVED_OLD = 32'h3333_4444;
  localparam logic [31:0] MOVED_DATA = 32'hDEAD_0002;

  // A window write whose lines move to a register address would land, if the
  // window decode took only the low address bits, on ALIAS_ADDRESS, so that
  // word is watched as well.
  localparam logic [13:0] ALIAS_ADDRESS = 14'h2010;
  localparam logic [31:0] ALIAS_OLD = 32'h5555_6666;

  localparam logic [31:0] CONTROL_MASK = 32'h0000_0001;
  localparam logic [31:0] SCHEDULE_FWD_MASK = 32'h000F_FFFF;
  localparam logic [31:0] SCHEDULE_INV_MASK = 32'h0003_FFFF;
  localparam logic [31:0] SCHEDULE_FWD_RESET = 32'h0001_1111;
  localparam logic [31:0] SCHEDULE_INV_RESET = 32'h0001_5400;

  localparam int CONTROL_SETTING = 0;
  localparam int FORWARD_SETTING = 1;
  localparam int INVERSE_SETTING = 2;
  localparam logic [13:0] SETTING_ADDRESS [3] = '{CONTROL_ADDRESS, SCHEDULE_FWD_ADDRESS, SCHEDULE_INV_ADDRESS};
  localparam logic [31:0] SETTING_MASK [3] = '{CONTROL_MASK, SCHEDULE_FWD_MASK, SCHEDULE_INV_MASK};
  localparam logic [31:0] SETTING_RESET [3] = '{32'h0, SCHEDULE_FWD_RESET, SCHEDULE_INV_RESET};
  localparam logic [3:0] SETTING_BYTES [3] = '{4'b0001, 4'b0111, 4'b0111};

  localparam int TOGETHER = 0;
  localparam int CORE_FIRST = 1;
  localparam int CFG_FIRST = 2;
  localparam int BY_CORE = 0;
  localparam int BY_CFG = 1;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic        in_first;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_first;
  logic [79:0] out_data;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cdeq_engine dut (.*);

  // run control
  string test_name = "smoke";
  string phase = "";
  int seed = 1;
  bit failed = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  real period_ns = 0.914;
  int butterflies = 0;

  // reset tracking, sampled at the clock edges. these start from their declared
  // values, which are set before any process runs, so a run with randomized
  // variables sees no false clock edge or reset state at time zero.
  int core_low_edges = 0;
  bit core_quiet = 0;
  longint core_release_edge = 0;
  int cfg_low_edges = 0;
  bit cfg_quiet = 0;

  // case data, two slots
  string case_name [SLOTS];
  int case_blocks [SLOTS];
  bit case_coefficients [SLOTS];
  logic [63:0] in_memory [SLOTS * MAX_BLOCKS * IN_BEATS];
  logic [79:0] out_memory [SLOTS * MAX_BLOCKS * OUT_BEATS];
  logic [31:0] coefficient_memory [SLOTS * COEF_WORDS];
  logic [31:0] settings_memory [SLOTS * MAX_BLOCKS * 3];
  logic [31:0] meta_file [4];
  logic [63:0] in_file [MAX_BLOCKS * IN_BEATS];
  logic [79:0] out_file [MAX_BLOCKS * OUT_BEATS];
  logic [31:0] coefficient_file [COEF_WORDS];
  logic [31:0] settings_file [MAX_BLOCKS * 3];
  int loaded_coefficients = -1;

  // register and window shadows. a clk copy is loaded at a half swap only from
  // a register written since the last cfg_rst_n, so the copy is kept apart.
  logic [31:0] setting_register [3] = SETTING_RESET;
  bit setting_written [3] = '{0, 0, 0};
  logic [31:0] setting_copy [3] = SETTING_RESET;
  bit cfg_reset_rewrite = 1;
  bit read_back_settings = 0;
  bit [2:0] unused_byte_writes [MAX_ENTRIES];
  bit [2:0] field_byte_writes [MAX_ENTRIES];
  logic [31:0] coefficient_shadow [COEF_WORDS];
  logic [3:0] coefficient_known [COEF_WORDS];

  // block plan, with position -1 for a cut block
  int plan_slot [MAX_ENTRIES];
  int plan_block [MAX_ENTRIES];
  int plan_length [MAX_ENTRIES];
  int plan_strays [MAX_ENTRIES];
  int plan_sequence [MAX_ENTRIES];
  int plan_count = 0;
  int full_slot [MAX_ENTRIES];
  int full_block [MAX_ENTRIES];
  int full_count = 0;
  bit first_seen [MAX_ENTRIES];
  bit last_beat_sent [MAX_ENTRIES];
  longint last_beat_edge [MAX_ENTRIES];

  // source state
  bit source_active = 0;
  int source_index = 0;
  int source_beat = 0;
  bit source_fire = 0;
  int gap_percent = 0;
  int released = 0;
  bit hold_last_beat = 0;
  bit source_pause = 0;
  int pause_entry = -1;
  int pause_beat = 0;
  longint beats_sent = 0;
  bit waiting_first = 1;
  bit partial_open = 0;
  int dropped_expected = 0;
  int frame_errors_expected = 0;

  // sink state
  bit stream_on = 0;
  int ready_percent = 100;
  longint stall_until = 0;
  int expected [$];
  int sink_beat = 0;
  int blocks_received = 0;
  int blocks_since_reset = 0;
  longint first_edges [$];

  // axi state
  bit axi_on = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  bit write_accepted = 0;
  longint write_accept_edge = 0;
  longint read_accept_edge = 0;
  bit read_accepted = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  bit stress_stop = 0;
  int outcomes [2][2][3];

  // clocks
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_quiet <= rst_n ? (core_low_edges >= 4) : (core_low_edges >= 3);
    if (rst_n) begin
      core_low_edges <= 0;
      if (core_low_edges > 0) begin
        core_release_edge <= cycle + 1;
      end
    end else begin
      core_low_edges <= core_low_edges + 1;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
    end
  end

  always @(posedge cfg_clk) begin
    cfg_quiet <= cfg_rst_n ? (cfg_low_edges >= 4) : (cfg_low_edges >= 3);
    if (cfg_rst_n) begin
      cfg_low_edges <= 0;
    end else begin
      cfg_low_edges <= cfg_low_edges + 1;
    end
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      if (phase == "") begin
        $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
      end else begin
        $display("BENCH FAIL %s, %s: %s (cycle %0d)", test_name, phase, reason, cycle);
      end
    end
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // the next clk falling edge before a cfg_clk rising edge
  task automatic cfg_tick();
    @(negedge clk);
    while (cfg_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_align();
    while (cfg_clk) begin
      @(negedge clk);
    end
  endtask

  // case files
  task automatic load_case(input int slot, input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      meta_file[i] = 32'hFFFF_FFFF;
    end
    $readmemh({path, "meta.hex"}, meta_file);
    if (meta_file[0] < 1 || meta_file[0] > MAX_BLOCKS || meta_file[1] > 1 || meta_file[2] != meta_file[0]) begin
      fail($sformatf("case %s has a bad meta.hex", name));
    end
    $readmemh({path, "in.hex"}, in_file);
    $readmemh({path, "out.hex"}, out_file);
    $readmemh({path, "coef.hex"}, coefficient_file);
    $readmemh({path, "settings.hex"}, settings_file);
    case_name[slot] = name;
    case_blocks[slot] = int'(meta_file[0]);
    case_coefficients[slot] = meta_file[1][0];
    for (int i = 0; i < MAX_BLOCKS * IN_BEATS; i++) begin
      in_memory[slot * MAX_BLOCKS * IN_BEATS + i] = in_file[i];
    end
    for (int i = 0; i < MAX_BLOCKS * OUT_BEATS; i++) begin
      out_memory[slot * MAX_BLOCKS * OUT_BEATS + i] = out_file[i];
    end
    for (int i = 0; i < COEF_WORDS; i++) begin
      coefficient_memory[slot * COEF_WORDS + i] = coefficient_file[i];
    end
    for (int i = 0; i < MAX_BLOCKS * 3; i++) begin
      settings_memory[slot * MAX_BLOCKS * 3 + i] = settings_file[i];
    end
    if (loaded_coefficients == slot) begin
      loaded_coefficients = -1;
    end
  endtask

  function automatic logic [31:0] block_setting(input int slot, input int block, input int index);
    logic [31:0] value;
    value = settings_memory[(slot * MAX_BLOCKS + block) * 3 + index];
    if (index == 0 && !case_coefficients[slot]) begin
      value[0] = 1'b1;
    end
    return value;
  endfunction

  // input source
  task automatic source_next(output logic offer, output logic first, output logic [63:0] data);
    int entry;
    int beat;
    offer = 0;
    first = 0;
    data = in_data;
    if (!source_active || source_index >= plan_count) begin
      return;
    end
    if (gap_percent > 0 && chance(gap_percent)) begin
      return;
    end
    if (source_pause && source_beat == 0) begin
      return;
    end
    entry = source_index;
    if (entry == pause_entry && source_beat == pause_beat) begin
      return;
    end
    if (source_beat < plan_strays[entry]) begin
      offer = 1;
      data = {$urandom, $urandom};
      return;
    end
    beat = source_beat - plan_strays[entry];
    if (plan_sequence[entry] >= 0 && beat == IN_BEATS - 1 && (plan_sequence[entry] >= released || hold_last_beat)) begin
      return;
    end
    offer = 1;
    first = beat == 0;
    data = in_memory[(plan_slot[entry] * MAX_BLOCKS + plan_block[entry]) * IN_BEATS + beat];
  endtask

  task automatic source_account();
    int entry;
    int position;
    entry = source_index;
    position = plan_sequence[entry];
    beats_sent++;
    if (in_first) begin
      if (partial_open) begin
        frame_errors_expected++;
      end
      partial_open = 0;
      waiting_first = 0;
      if (position >= 0) begin
        expected.push_back(position);
      end
    end else if (waiting_first) begin
      dropped_expected++;
    end
    source_beat++;
    if (source_beat == plan_strays[entry] + plan_length[entry]) begin
      if (position >= 0) begin
        waiting_first = 1;
        last_beat_sent[position] = 1;
        last_beat_edge[position] = cycle + 1;
      end else begin
        partial_open = 1;
      end
      source_index++;
      source_beat = 0;
    end
  endtask

  initial begin : source
    logic offer;
    logic first;
    logic [63:0] data;
    in_valid = 0;
    in_first = 0;
    in_data = '0;
    forever begin
      @(negedge clk);
      if (source_fire) begin
        source_account();
      end
      if (!in_valid || source_fire) begin
        source_next(offer, first, data);
        in_valid = offer;
        in_first = first;
        in_data = data;
      end
      source_fire = in_valid && in_ready;
    end
  end

  // output sink and checker
  task automatic sink_take();
    int position;
    int slot;
    int block;
    logic [79:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("output beat %h with no block expected", out_data));
      return;
    end
    position = expected[0];
    slot = full_slot[position];
    block = full_block[position];
    want = out_memory[(slot * MAX_BLOCKS + block) * OUT_BEATS + sink_beat];
    if (out_first !== (sink_beat == 0)) begin
      fail($sformatf("out_first %b on beat %0d of %s block %0d", out_first, sink_beat, case_name[slot], block));
    end
    if (out_data !== want) begin
      fail($sformatf("%s block %0d beat %0d: expected %h, got %h", case_name[slot], block, sink_beat, want, out_data));
    end
    if (sink_beat == 0) begin
      first_seen[position] = 1;
      first_edges.push_back(cycle + 1);
    end
    sink_beat++;
    if (sink_beat == OUT_BEATS) begin
      void'(expected.pop_front());
      sink_beat = 0;
      blocks_received++;
      blocks_since_reset++;
    end
  endtask

  initial begin : sink
    bit held;
    logic held_first;
    logic [79:0] held_data;
    held = 0;
    held_first = 0;
    held_data = '0;
    out_ready = 0;
    forever begin
      @(negedge clk);
      if (core_quiet && (out_valid || in_ready)) begin
        fail("in_ready or out_valid high while rst_n is asserted");
      end
      if (held && core_low_edges == 0 && !core_quiet) begin
        if (!out_valid || out_first !== held_first || out_data !== held_data) begin
          fail("output beat changed before it was taken");
        end
      end
      out_ready = stream_on && cycle >= stall_until && chance(ready_percent);
      if (stream_on && out_valid && out_ready) begin
        sink_take();
      end
      held = stream_on && out_valid && !out_ready;
      held_first = out_first;
      held_data = out_data;
    end
  end

  // axi protocol watch, just after each cfg_clk edge
  always @(negedge clk) begin
    if (cfg_clk) begin
      if (cfg_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("axi ready or response high while cfg_rst_n is asserted");
      end
      if (axi_on && !cfg_quiet && s_axi_bvalid && !write_accepted) begin
        fail("write response with no write outstanding");
      end
      if (axi_on && !cfg_quiet && s_axi_rvalid && !read_accepted) begin
        fail("read response with no read outstanding");
      end
    end
  end

  // ready and valid outputs low from the third edge that samples a reset low
  // until release, in runs that set entry_watch. The second edge only counts
  // them, since the logic set their values before it saw the reset.
  bit entry_watch = 0;
  int core_entries = 0;
  int in_ready_entries = 0;
  int out_valid_entries = 0;
  int cfg_entries = 0;
  int awready_entries = 0;
  int arready_entries = 0;
  int bvalid_entries = 0;
  int rvalid_entries = 0;

  always @(negedge clk) begin
    if (entry_watch && core_low_edges == 1) begin
      core_entries++;
      in_ready_entries += int'(in_ready === 1'b1);
      out_valid_entries += int'(out_valid === 1'b1);
    end
    if (entry_watch && core_low_edges >= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b and out_valid %b at the edge after E%0d of rst_n", in_ready, out_valid,
                     core_low_edges));
    end
    if (entry_watch && cfg_clk && cfg_low_edges == 1) begin
      cfg_entries++;
      awready_entries += int'(s_axi_awready === 1'b1 || s_axi_wready === 1'b1);
      arready_entries += int'(s_axi_arready === 1'b1);
      bvalid_entries += int'(s_axi_bvalid === 1'b1);
      rvalid_entries += int'(s_axi_rvalid === 1'b1);
    end
    if (entry_watch && cfg_clk && cfg_low_edges >= 2
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
      fail($sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b at the edge after E%0d of cfg_rst_n",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_low_edges));
    end
  end

`ifdef CLOCK_GATE_CHECKS
  // clock gates against the specification's table, every cycle
  localparam int BANK_READ = 0;
  localparam int OPERAND = 1;
  localparam int FACTOR = 2;
  localparam int PIPELINE = 3;
  localparam int PARTNER = 4;
  localparam int WRITE_DATA = 5;
  localparam int DRAIN_HOP = 6;
  localparam int OUTPUT_ENTRY = 7;
  localparam int PACKER_FIRST = 8;
  localparam int PACKER_SECOND = 9;
  localparam int COEFFICIENT_WORD = 10;
  localparam int COEFFICIENT_HOP = 11;
  localparam int WINDOW_READ = 12;
  localparam int SETTINGS_COPY = 13;
  localparam int REGISTER_WRITE = 14;
  localparam int RESPONSE_READ = 15;
  localparam int WINDOW_REQUEST = 16;
  localparam int HISTORY = 10;
  localparam int OUTPUT_ENTRIES = 6;

  string table_name [$];
  int table_kind [$];
  int table_unit [$];
  int gate_kind [gate_watch::GATES];
  int gate_unit [gate_watch::GATES];
  string gate_name [gate_watch::GATES];
  int bank_macro [8];
  int coefficient_macro [2];
  bit gates_mapped = 0;
  bit gates_absent = 0;
  int pair_cycles = 2;

  // pins sampled at the edges, bit n from n edges back
  logic [2:0] core_pins = '0;
  int core_pins_seen = 0;
  logic [2:0] cfg_pins = '0;
  int cfg_pins_seen = 0;
  logic sampled_in_valid = 0;
  logic sampled_in_ready = 0;
  logic sampled_in_first = 0;
  logic sampled_scan_en = 0;
  logic sampled_rvalid = 0;

  // transfers taken at the cfg_clk edges, bit n from n edges back
  bit [1:0] register_write_taken = '0;
  bit [1:0] window_write_taken = '0;
  bit [1:0] window_read_taken = '0;

  // events by age, bit n at the edge n edges back
  bit [HISTORY-1:0] computing_read = '0;
  bit [HISTORY-1:0] computing_half = '0;
  bit [HISTORY-1:0] separation_read = '0;
  bit [HISTORY-1:0] pair_read = '0;
  bit [HISTORY-1:0] drain_read = '0;
  bit [HISTORY-1:0] kept_beat = '0;
  bit [HISTORY-1:0] kept_first = '0;
  bit [HISTORY-1:0] window_fetch = '0;
  bit [HISTORY-1:0][1:0] coefficient_read = '0;
  bit [HISTORY-1:0][7:0] bank_read = '0;

  bit packer_in_block = 0;
  int packer_count = 0;
  int output_entry = 0;
  bit block_half_known = 0;
  bit block_half = 0;
  bit last_window_write = 0;
  bit late_ready = 0;
  bit reset_before = 0;
  logic [3:0] write_enable_before = '0;
  logic copy_enable_before = 0;

  function automatic string unit_path(input string path, input string tail);
    int start;
    int stop;
    start = -1;
    stop = -1;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (start < 0 && path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
      end
    end
    for (int i = 0; i + tail.len() <= path.len(); i++) begin
      if (path.substr(i, i + tail.len() - 1) == tail) begin
        stop = i;
      end
    end
    if (start < 0 || stop <= start) begin
      return path;
    end
    return path.substr(start, stop - 1);
  endfunction

  function automatic void table_add(input string name, input int kind, input int unit);
    table_name.push_back(name);
    table_kind.push_back(kind);
    table_unit.push_back(unit);
  endfunction

  function automatic void table_fill(input int count);
    for (int i = 0; i < 8; i++) begin
      table_add($sformatf("bank_%0d.read_gate", i), BANK_READ, i);
    end
    table_add("read_xbar.operand_gate", OPERAND, 0);
    for (int j = 0; j < count; j++) begin
      table_add($sformatf("lane[%0d].factor_stage.factor_gate", j), FACTOR, j);
      table_add($sformatf("lane[%0d].butterfly.pipeline_gate", j), PIPELINE, j);
      if (j % 2 == 0) begin
        table_add($sformatf("lane[%0d].butterfly.partner.partner_gate", j), PARTNER, j);
      end
    end
    for (int m = 0; m < 4; m++) begin
      table_add($sformatf("write_xbar.port[%0d].data_gate", m), WRITE_DATA, m);
    end
    table_add("out_stage.hop_gate", DRAIN_HOP, 0);
    for (int e = 0; e < OUTPUT_ENTRIES; e++) begin
      table_add($sformatf("out_stage.entry[%0d].entry_gate", e), OUTPUT_ENTRY, e);
    end
    table_add("in_packer.first_gate", PACKER_FIRST, 0);
    table_add("in_packer.second_gate", PACKER_SECOND, 0);
    for (int i = 0; i < 2; i++) begin
      table_add($sformatf("coef_store.coef[%0d].word_gate", i), COEFFICIENT_WORD, i);
    end
    table_add("coef_store.hop_gate", COEFFICIENT_HOP, 0);
    table_add("cfg_bridge.read_gate", WINDOW_READ, 0);
    table_add("cfg_bridge.copy_gate", SETTINGS_COPY, 0);
    table_add("axi_regs.register_gate", REGISTER_WRITE, 0);
    table_add("axi_regs.read_gate", RESPONSE_READ, 0);
    table_add("cfg_bridge.request_gate", WINDOW_REQUEST, 0);
  endfunction

  // every cell of the table found once, and no other
  task automatic map_gates();
    int count;
    int found;
    bit [63:0] seen;
    string name;
    if (gate_watch::gate_count == 0) begin
      gates_absent = 1;
      $display("clock gate checks not judged: the design holds no clock gate cell");
      return;
    end
    if (gate_watch::gate_count > gate_watch::GATES || gate_watch::macro_count > gate_watch::MACROS) begin
      fail($sformatf("%0d clock gate cells and %0d macros, more than the bench watches",
                     gate_watch::gate_count, gate_watch::macro_count));
      return;
    end
    count = 0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < gate_watch::gate_count; i++) begin
        if (unit_path(gate_watch::gate_path[i], ".latch_gate") == $sformatf("lane[%0d].butterfly.pipeline_gate", j)) begin
          count = j + 1;
        end
      end
    end
    if (count != 2 && count != 4) begin
      fail($sformatf("clock gates of %0d butterflies", count));
      return;
    end
    pair_cycles = 8 / count;
    table_fill(count);
    seen = '0;
    for (int i = 0; i < gate_watch::gate_count; i++) begin
      name = unit_path(gate_watch::gate_path[i], ".latch_gate");
      found = -1;
      foreach (table_name[t]) begin
        if (table_name[t] == name) begin
          found = t;
        end
      end
      if (found < 0) begin
        fail($sformatf("clock gate %s is not in the specification's table", gate_watch::gate_path[i]));
      end else if (seen[found]) begin
        fail($sformatf("clock gate %s found twice", name));
      end else begin
        seen[found] = 1;
        gate_name[i] = name;
        gate_kind[i] = table_kind[found];
        gate_unit[i] = table_unit[found];
      end
    end
    foreach (table_name[t]) begin
      if (!seen[t]) begin
        fail($sformatf("clock gate %s not found", table_name[t]));
      end
    end
    for (int i = 0; i < 8; i++) begin
      bank_macro[i] = -1;
    end
    coefficient_macro = '{-1, -1};
    for (int i = 0; i < gate_watch::macro_count; i++) begin
      name = unit_path(gate_watch::macro_path[i], ".watch");
      for (int b = 0; b < 8; b++) begin
        if (name == $sformatf("bank_%0d.regfile", b)) begin
          bank_macro[b] = i;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (name == $sformatf("coef_store.coef[%0d].ram.macro", c)) begin
          coefficient_macro[c] = i;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_macro[b] < 0) begin
        fail($sformatf("macro of bank %0d not found", b));
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (coefficient_macro[c] < 0) begin
        fail($sformatf("coefficient macro %0d not found", c));
      end
    end
    $display("clock gate checks on %0d cells, %0d butterflies", gate_watch::gate_count, count);
    gates_mapped = 1;
  endtask

  function automatic bit register_address(input logic [13:0] address);
    return address[13:2] <= 12'd6;
  endfunction

  // A master in reset drops its valids, so a ready cycle alone is no transfer,
  // and the slave drops a transfer taken while cfg_rst_n is low.
  function automatic bit write_transfer();
    return cfg_rst_n && s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid;
  endfunction

  function automatic bit read_transfer();
    return cfg_rst_n && s_axi_arready && s_axi_arvalid;
  endfunction

  function automatic string gate_state(input logic enable);
    if (enable) begin
      return "open";
    end
    return "closed";
  endfunction

  task automatic judge_enable(input int index, input logic enable, input bit want);
    if (enable !== want) begin
      fail($sformatf("clock gate %s %s, the specification has it %s", gate_name[index],
                     gate_state(enable), gate_state(want)));
    end
  endtask

  task automatic judge_test(input int index);
    if (gate_watch::gate_test[index] !== sampled_scan_en) begin
      fail($sformatf("clock gate %s test enable %b with scan_en %b", gate_name[index],
                     gate_watch::gate_test[index], sampled_scan_en));
    end
  endtask

  task automatic judge_gate(input int index, input bit want);
    judge_enable(index, gate_watch::gate_enable[index], want);
    judge_test(index);
  endtask

  always @(posedge clk) begin
    core_pins <= {core_pins[1:0], rst_n};
    core_pins_seen <= core_pins_seen < 3 ? core_pins_seen + 1 : 3;
    sampled_in_valid <= in_valid;
    sampled_in_ready <= in_ready;
    sampled_in_first <= in_first;
    sampled_scan_en <= scan_en;
  end

  always @(posedge cfg_clk) begin
    cfg_pins <= {cfg_pins[1:0], cfg_rst_n};
    cfg_pins_seen <= cfg_pins_seen < 3 ? cfg_pins_seen + 1 : 3;
    sampled_rvalid <= s_axi_rvalid;
    register_write_taken <= {register_write_taken[0], write_transfer() && register_address(s_axi_awaddr)};
    window_write_taken <= {window_write_taken[0], write_transfer() && window_address(s_axi_awaddr)};
    window_read_taken <= {window_read_taken[0], read_transfer() && window_address(s_axi_araddr)};
  end

  // clk gates, for the cycle that ended at the last edge; the write crossbar
  // and the settings copy a cycle later, once the edge that shows them is seen
  task automatic judge_core_gates();
    bit reset_now;
    bit drain_now;
    bit computing_now;
    bit half_now;
    bit pair_now;
    bit fetch_now;
    bit kept_now;
    bit block_start;
    bit written;
    bit [7:0] reads;
    bit [7:0] writes;
    bit [1:0] coefficient_reads;
    int beat;

    reset_now = !core_pins[2];

    // events at the last edge
    for (int b = 0; b < 8; b++) begin
      reads[b] = gate_watch::macro_read[bank_macro[b]];
      writes[b] = gate_watch::macro_write[bank_macro[b]];
    end
    for (int c = 0; c < 2; c++) begin
      coefficient_reads[c] = gate_watch::macro_read[coefficient_macro[c]];
    end
    // A drain beat reads all four banks of its half on one row, which no
    // cycle of a pass does.
    drain_now = 0;
    computing_now = 0;
    half_now = 0;
    for (int h = 0; h < 2; h++) begin
      bit same_row;
      same_row = 1;
      for (int m = 1; m < 4; m++) begin
        same_row &= gate_watch::macro_read_row[bank_macro[4 * h + m]] == gate_watch::macro_read_row[bank_macro[4 * h]];
      end
      if (reads[4 * h +: 4] == 4'hF && same_row) begin
        drain_now = 1;
      end else if (reads[4 * h +: 4] != 4'h0) begin
        computing_now = 1;
        half_now = h[0];
      end
    end
    pair_now = coefficient_reads == 2'b11;
    fetch_now = (coefficient_reads == 2'b01 || coefficient_reads == 2'b10) && !last_window_write;

    // packer write of the cycle that ended, then the beat taken at the last edge
    if (kept_beat[0] && !reset_now) begin
      beat = kept_first[0] ? 0 : packer_count;
      packer_in_block = beat != IN_BEATS - 1;
      packer_count = beat + 1;
    end
    kept_now = sampled_in_valid && sampled_in_ready && !reset_now && (sampled_in_first || packer_in_block);

    computing_read = {computing_read[HISTORY-2:0], computing_now};
    computing_half = {computing_half[HISTORY-2:0], half_now};
    pair_read = {pair_read[HISTORY-2:0], pair_now};

    // a separation pair's reads follow its coefficient read within 8 / B edges
    separation_read = {separation_read[HISTORY-2:0], computing_now && (pair_read & ((HISTORY'(1) << (pair_cycles + 1)) - 2)) != '0};
    drain_read = {drain_read[HISTORY-2:0], drain_now};
    kept_beat = {kept_beat[HISTORY-2:0], kept_now};
    kept_first = {kept_first[HISTORY-2:0], sampled_in_first};
    window_fetch = {window_fetch[HISTORY-2:0], fetch_now};
    coefficient_read = {coefficient_read[HISTORY-2:0], coefficient_reads};
    bank_read = {bank_read[HISTORY-2:0], reads};

    for (int i = 0; i < gate_watch::gate_count; i++) begin
      case (gate_kind[i])
        BANK_READ: judge_gate(i, reset_now || bank_read[1][gate_unit[i]]);
        OPERAND: judge_gate(i, reset_now || computing_read[2]);
        FACTOR: judge_gate(i, reset_now || (computing_read[1] && !separation_read[1]) || computing_read[2]);
        PIPELINE: judge_gate(i, reset_now || computing_read[7:3] != '0);
        PARTNER: judge_gate(i, reset_now || (computing_read[6] && separation_read[6]));
        DRAIN_HOP: judge_gate(i, reset_now || drain_read[2]);
        OUTPUT_ENTRY: judge_gate(i, reset_now || (drain_read[3] && output_entry == gate_unit[i]));
        PACKER_FIRST: judge_gate(i, reset_now || kept_beat[1]);
        PACKER_SECOND: judge_gate(i, reset_now || kept_beat[2]);
        COEFFICIENT_WORD: judge_gate(i, reset_now || coefficient_read[1][gate_unit[i]]);
        COEFFICIENT_HOP: judge_gate(i, reset_now || pair_read[2]);
        WINDOW_READ: judge_gate(i, reset_now || window_fetch[2]);
        default: begin
        end
      endcase
    end

    // A bank write or a block's first read in a cycle in which the core reset
    // acts is held off, so the cycle before it is not judged.
    block_start = computing_now && (!block_half_known || half_now != block_half);
    for (int i = 0; i < gate_watch::gate_count; i++) begin
      if (gate_kind[i] == WRITE_DATA) begin
        written = writes[gate_unit[i] + 4 * computing_half[9]];
        if (late_ready && (reset_before || !reset_now)) begin
          judge_enable(i, write_enable_before[gate_unit[i]], reset_before || (computing_read[9] && written));
        end
        write_enable_before[gate_unit[i]] = gate_watch::gate_enable[i];
        judge_test(i);
      end
      if (gate_kind[i] == SETTINGS_COPY) begin
        if (late_ready && (reset_before || !reset_now)) begin
          judge_enable(i, copy_enable_before, reset_before || block_start);
        end
        copy_enable_before = gate_watch::gate_enable[i];
        judge_test(i);
      end
    end
    late_ready = 1;
    reset_before = reset_now;

    if (computing_now) begin
      block_half_known = 1;
      block_half = half_now;
    end
    if (drain_read[3]) begin
      output_entry = (output_entry + 1) % OUTPUT_ENTRIES;
    end

    // the core reset drops whatever is in flight
    if (reset_now) begin
      computing_read = '0;
      separation_read = '0;
      pair_read = '0;
      drain_read = '0;
      kept_beat = '0;
      window_fetch = '0;
      coefficient_read = '0;
      bank_read = '0;
      packer_in_block = 0;
      packer_count = 0;
      output_entry = 0;
      block_half_known = 0;
    end
  endtask

  // cfg_clk gates, just after each cfg_clk edge, for the cycle that ended
  // there; that cycle begins at the edge before, whose transfers open the
  // register and request gates
  task automatic judge_cfg_gates();
    bit reset_now;
    reset_now = !cfg_pins[2];
    for (int i = 0; i < gate_watch::gate_count; i++) begin
      case (gate_kind[i])
        REGISTER_WRITE: judge_gate(i, reset_now || register_write_taken[1]);
        RESPONSE_READ: judge_gate(i, reset_now || (s_axi_rvalid && !sampled_rvalid));
        WINDOW_REQUEST: judge_gate(i, !reset_now && (window_write_taken[1] || window_read_taken[1]));
        default: begin
        end
      endcase
    end
    if (window_write_taken[0]) begin
      last_window_write = 1;
    end else if (window_read_taken[0]) begin
      last_window_write = 0;
    end
  endtask

  always @(negedge clk) begin
    if (!gates_mapped && !gates_absent) begin
      map_gates();
    end
    if (gates_mapped && core_pins_seen == 3) begin
      judge_core_gates();
    end
    if (gates_mapped && cfg_clk && cfg_pins_seen == 3) begin
      judge_cfg_gates();
    end
  end
`endif

  function automatic bit window_address(input logic [13:0] address);
    return address >= COEF_BASE;
  endfunction

  // ready is registered behind pin registers, so a window access offered before
  // rst_n took hold may still be taken in its first cycles. once the core is held
  // in reset with the ready low, nothing may be taken until two cycles after release.
  task automatic check_window_accept(input logic [13:0] address, input bit held_off, input longint edge_number);
    if (window_address(address) && held_off && (core_quiet || edge_number < core_release_edge + 2)) begin
      fail($sformatf("window access %h accepted at edge %0d while the core is inactive", address, edge_number));
    end
  endtask

  // settings registers as written; only a strobe on a byte that holds a field counts as a write
  task automatic note_register_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    for (int index = 0; index < 3; index++) begin
      if (address[13:2] == SETTING_ADDRESS[index][13:2]) begin
        setting_register[index] = merge(setting_register[index], data, strobe) & SETTING_MASK[index];
        if ((strobe & SETTING_BYTES[index]) != 4'h0) begin
          setting_written[index] = 1;
        end
      end
    end
  endtask

  // axi master
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit abortable, output bit answered, output logic [1:0] response,
                           input bit keep_offer = 0);
    int waited;
    bit taken;
    bit held;
    bit held_off;
    logic [1:0] held_response;
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1;
    cfg_align();
    answered = 0;
    response = 2'b11;
    write_accept_edge = -1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    taken = 0;
    waited = 0;
    held_off = core_quiet;
    forever begin
      if (s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (s_axi_awready && s_axi_wready) begin
        taken = 1;
        write_accept_edge = cycle + 1;
        write_accepted = 1;
        check_window_accept(address, held_off, write_accept_edge);
        note_register_write(address, data, strobe);
        break;
      end
      held_off = held_off || core_quiet;
      if (abortable && !keep_offer && !cfg_rst_n) begin
        break;
      end
      cfg_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
      end
    end
    if (taken) begin
      cfg_tick();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (!taken) begin
      write_busy = 0;
      return;
    end

    // response
    waited = 0;
    held = 0;
    held_response = 2'b00;
    forever begin
      if (held && cfg_low_edges == 0 && !cfg_quiet && (!s_axi_bvalid || s_axi_bresp !== held_response)) begin
        fail("write response changed before it was taken");
      end
      s_axi_bready = chance(bready_percent);
      if (s_axi_bvalid && s_axi_bready) begin
        answered = 1;
        response = s_axi_bresp;
        write_accepted = 0;
        break;
      end
      if (abortable && cfg_quiet) begin
        write_accepted = 0;
        break;
      end
      held = s_axi_bvalid;
      held_response = s_axi_bresp;
      cfg_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write to %h", address));
      end
    end
    cfg_tick();
    s_axi_bready = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [13:0] address, input bit abortable, output bit answered,
                          output logic [31:0] data, output logic [1:0] response, input bit keep_offer = 0);
    int waited;
    bit taken;
    bit held;
    bit held_off;
    logic [1:0] held_response;
    logic [31:0] held_data;
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1;
    cfg_align();
    answered = 0;
    data = '0;
    response = 2'b11;
    read_accept_edge = -1;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    taken = 0;
    waited = 0;
    held_off = core_quiet;
    forever begin
      if (s_axi_arready) begin
        taken = 1;
        read_accept_edge = cycle + 1;
        read_accepted = 1;
        check_window_accept(address, held_off, read_accept_edge);
        break;
      end
      held_off = held_off || core_quiet;
      if (abortable && !keep_offer && !cfg_rst_n) begin
        break;
      end
      cfg_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
      end
    end
    if (taken) begin
      cfg_tick();
    end
    s_axi_arvalid = 0;
    if (!taken) begin
      read_busy = 0;
      return;
    end

    // response
    waited = 0;
    held = 0;
    held_response = 2'b00;
    held_data = '0;
    forever begin
      if (held && cfg_low_edges == 0 && !cfg_quiet
          && (!s_axi_rvalid || s_axi_rresp !== held_response || s_axi_rdata !== held_data)) begin
        fail("read response changed before it was taken");
      end
      s_axi_rready = chance(rready_percent);
      if (s_axi_rvalid && s_axi_rready) begin
        answered = 1;
        response = s_axi_rresp;
        data = s_axi_rdata;
        read_accepted = 0;
        break;
      end
      if (abortable && cfg_quiet) begin
        read_accepted = 0;
        break;
      end
      held = s_axi_rvalid;
      held_response = s_axi_rresp;
      held_data = s_axi_rdata;
      cfg_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the read of %h", address));
      end
    end
    cfg_tick();
    s_axi_rready = 0;
    read_busy = 0;
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    bit answered;
    logic [1:0] response;
    axi_write(address, data, strobe, 0, answered, response);
    if (!answered || response !== want) begin
      fail($sformatf("write to %h answered %b, expected %b", address, response, want));
    end
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [1:0] want, output logic [31:0] data);
    bit answered;
    logic [1:0] response;
    axi_read(address, 0, answered, data, response);
    if (!answered || response !== want) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, want));
    end
  endtask

  task automatic register_write(input logic [13:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic register_check(input logic [13:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_expect(address, OKAY, data);
    if (data !== want) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, want));
    end
  endtask

  task automatic register_read(input logic [13:0] address, output logic [31:0] data);
    read_expect(address, OKAY, data);
  endtask

  // coefficient window
  task automatic window_write(input int word, input logic [31:0] data, input logic [3:0] strobe);
    write_expect(COEF_BASE + 14'(word * 4), data, strobe, OKAY);
    coefficient_shadow[word] = merge(coefficient_shadow[word], data, strobe);
    coefficient_known[word] = coefficient_known[word] | strobe;
    if (loaded_coefficients >= 0 && coefficient_shadow[word] !== coefficient_memory[loaded_coefficients * COEF_WORDS + word]) begin
      loaded_coefficients = -1;
    end
  endtask

  task automatic window_compare(input int word, input logic [31:0] data, input logic [31:0] want, input logic [3:0] known);
    logic [31:0] mask;
    mask = byte_mask(known);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("coefficient word %0d reads %h, expected %h under mask %h", word, data, want, mask));
    end
  endtask

  task automatic window_check(input int word);
    logic [31:0] data;
    read_expect(COEF_BASE + 14'(word * 4), OKAY, data);
    window_compare(word, data, coefficient_shadow[word], coefficient_known[word]);
  endtask

  task automatic load_coefficients(input int slot);
    if (!case_coefficients[slot] || loaded_coefficients == slot) begin
      return;
    end
    for (int word = 0; word < COEF_WORDS; word++) begin
      window_write(word, coefficient_memory[slot * COEF_WORDS + word], 4'hF);
    end
    for (int i = 0; i < 8; i++) begin
      window_check(int'($urandom_range(COEF_WORDS - 1, 0)));
    end
    loaded_coefficients = slot;
  endtask

  // settings registers
  function automatic string setting_name(input int index);
    case (index)
      CONTROL_SETTING: return "CONTROL";
      FORWARD_SETTING: return "SCHEDULE_FWD";
      default: return "SCHEDULE_INV";
    endcase
  endfunction

  function automatic logic [31:0] setting_next(input int index);
    return setting_written[index] ? setting_register[index] : setting_copy[index];
  endfunction

  task automatic settings_swapped();
    for (int index = 0; index < 3; index++) begin
      setting_copy[index] = setting_next(index);
    end
  endtask

  // byte 3 holds no field, so the register keeps its value and is not counted as written
  task automatic unused_byte_write(input int index);
    $display("register %h written on byte 3 alone, cycle %0d", SETTING_ADDRESS[index], cycle);
    write_expect(SETTING_ADDRESS[index], $urandom, 4'h8, OKAY);
    register_check(SETTING_ADDRESS[index], setting_register[index]);
  endtask

  // random strobe with at least one field byte, noise in the unused bits
  task automatic field_byte_write(input int index, input logic [31:0] value);
    logic [31:0] data;
    logic [3:0] strobe;
    data = ($urandom & ~SETTING_MASK[index]) | (value & SETTING_MASK[index]);
    do begin
      strobe = 4'($urandom_range(15, 1));
    end while ((strobe & SETTING_BYTES[index]) == 4'h0
               || (merge(setting_register[index], data, strobe) & SETTING_MASK[index]) !== (value & SETTING_MASK[index]));
    $display("register %h written on strobe %b, cycle %0d", SETTING_ADDRESS[index], strobe, cycle);
    write_expect(SETTING_ADDRESS[index], data, strobe, OKAY);
  endtask

  task automatic apply_setting(input int index, input logic [31:0] value, input bit field_byte);
    if ((value & SETTING_MASK[index]) === setting_next(index)) begin
      return;
    end
    if (field_byte) begin
      field_byte_write(index, value);
    end else begin
      register_write(SETTING_ADDRESS[index], value);
    end
  endtask

  task automatic apply_settings(input logic [31:0] control, input logic [31:0] forward, input logic [31:0] inverse,
                                input bit [2:0] field_bytes = '0);
    apply_setting(CONTROL_SETTING, control, field_bytes[CONTROL_SETTING]);
    apply_setting(FORWARD_SETTING, forward, field_bytes[FORWARD_SETTING]);
    apply_setting(INVERSE_SETTING, inverse, field_bytes[INVERSE_SETTING]);
  endtask

  function automatic bit settings_differ(input int position);
    for (int index = 0; index < 3; index++) begin
      if ((block_setting(full_slot[position], full_block[position], index) & SETTING_MASK[index])
          !== setting_next(index)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic apply_block_settings(input int position);
    apply_settings(block_setting(full_slot[position], full_block[position], 0),
                   block_setting(full_slot[position], full_block[position], 1),
                   block_setting(full_slot[position], full_block[position], 2), field_byte_writes[position]);
    for (int index = 0; index < 3; index++) begin
      if (unused_byte_writes[position][index]) begin
        unused_byte_write(index);
      end
    end
  endtask

  task automatic check_settings_registers();
    for (int index = 0; index < 3; index++) begin
      register_check(SETTING_ADDRESS[index], setting_register[index]);
    end
  endtask

  task automatic check_reset_registers();
    register_check(CONTROL_ADDRESS, 32'h0);
    register_check(SCHEDULE_FWD_ADDRESS, SCHEDULE_FWD_RESET);
    register_check(SCHEDULE_INV_ADDRESS, SCHEDULE_INV_RESET);
  endtask

  // resets
  task automatic core_reset(input int length);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
    setting_copy = SETTING_RESET;
    expected.delete();
    sink_beat = 0;
    waiting_first = 1;
    partial_open = 0;
    dropped_expected = 0;
    frame_errors_expected = 0;
    blocks_since_reset = 0;
  endtask

  task automatic cfg_reset(input int length);
    cfg_align();
    cfg_rst_n = 0;
    repeat (length) begin
      cfg_tick();
    end
    cfg_rst_n = 1;
    setting_register = SETTING_RESET;
    setting_written = '{0, 0, 0};
  endtask

  task automatic wait_core_active();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      register_read(STATUS_ADDRESS, status);
      if (status[0]) begin
        return;
      end
    end
    fail("STATUS.CORE_ACTIVE stays 0 after rst_n");
  endtask

  // both resets as at power-up, for a part of a run that starts afresh
  task automatic restart(input string label);
    phase = label;
    $display("both resets at cycle %0d, then %s", cycle, label);
    cfg_align();
    fork
      core_reset(16);
      cfg_reset(8);
    join
    wait_cycles(4);
    read_id();
  endtask

  // plan and play
  task automatic plan_clear();
    plan_count = 0;
    full_count = 0;
  endtask

  task automatic plan_add(input int slot, input int block, input int length, input int strays);
    plan_slot[plan_count] = slot;
    plan_block[plan_count] = block;
    plan_length[plan_count] = length;
    plan_strays[plan_count] = strays;
    if (length == IN_BEATS) begin
      plan_sequence[plan_count] = full_count;
      full_slot[full_count] = slot;
      full_block[full_count] = block;
      full_count++;
    end else begin
      plan_sequence[plan_count] = -1;
    end
    plan_count++;
  endtask

  task automatic plan_blocks(input int slot, input int count);
    for (int n = 0; n < count; n++) begin
      plan_add(slot, n % case_blocks[slot], IN_BEATS, 0);
    end
  endtask

  task automatic wait_first_seen(input int position);
    longint start;
    start = cycle;
    while (!first_seen[position]) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("block %0d of the plan never came out", position));
      end
    end
  endtask

  task automatic wait_last_beat(input int position);
    while (!last_beat_sent[position]) begin
      @(negedge clk);
    end
  endtask

  // block n-1 swaps in after its last beat and after block n-2 has finished,
  // which block n-2 leaving shows. the drain can start before that swap, so
  // leaving alone is no witness. no latency from the last beat to the swap is
  // promised, and the window opens a margin after it.
  task automatic settings_window(input int position, input int delay_max);
    if (position >= 1) begin
      wait_last_beat(position - 1);
      while (cycle < last_beat_edge[position - 1] + longint'(SWAP_MARGIN)) begin
        @(negedge clk);
      end
    end
    if (position >= 2) begin
      wait_first_seen(position - 2);
    end
    settings_swapped();
    if (delay_max > 0) begin
      wait_cycles(int'($urandom_range(delay_max, 0)));
    end
  endtask

  task automatic cfg_reset_in_flight(input int position);
    int completed;
    int started;
    logic [31:0] data;
    completed = blocks_since_reset;
    $display("cfg_rst_n before block %0d of the plan, cycle %0d, kept in use %h %h %h", position, cycle,
             setting_next(CONTROL_SETTING), setting_next(FORWARD_SETTING), setting_next(INVERSE_SETTING));
    cfg_reset(4);
    if (cfg_reset_rewrite) begin
      fork
        register_check(CONTROL_ADDRESS, 32'h0);
        register_write(SCHEDULE_INV_ADDRESS, block_setting(full_slot[position], full_block[position], 2));
      join
      register_check(SCHEDULE_FWD_ADDRESS, SCHEDULE_FWD_RESET);
    end else begin
      check_reset_registers();
    end
    register_check(ID_ADDRESS, {24'hCDE001, 8'(butterflies)});
    register_check(DROPPED_ADDRESS, {16'(frame_errors_expected), 16'(dropped_expected)});
    register_read(BLOCKS_OUT_ADDRESS, data);
    started = blocks_since_reset + (sink_beat > 0 ? 1 : 0);
    if (int'(data) < completed || int'(data) > started) begin
      fail($sformatf("BLOCKS_OUT reads %0d after cfg_rst_n, expected %0d to %0d", data, completed, started));
    end
    register_read(STATUS_ADDRESS, data);
    if (!data[0]) begin
      fail("STATUS.CORE_ACTIVE is 0 after cfg_rst_n alone");
    end
  endtask

  task automatic write_settings_loop(input int delay_max, input bit [MAX_ENTRIES-1:0] cfg_resets);
    for (int n = 0; n < full_count; n++) begin
      if (settings_differ(n) || cfg_resets[n]) begin
        settings_window(n, delay_max);
        if (cfg_resets[n]) begin
          cfg_reset_in_flight(n);
        end
        if (read_back_settings) begin
          check_settings_registers();
        end
        apply_block_settings(n);
      end
      released = n + 1;
    end
  endtask

  task automatic wait_idle();
    longint last_progress;
    longint last_beats;
    int last_received;
    last_progress = cycle;
    last_beats = beats_sent;
    last_received = blocks_received * OUT_BEATS + sink_beat;
    while ((source_active && source_index < plan_count) || in_valid || expected.size() > 0) begin
      @(negedge clk);
      if (beats_sent != last_beats || blocks_received * OUT_BEATS + sink_beat != last_received) begin
        last_progress = cycle;
        last_beats = beats_sent;
        last_received = blocks_received * OUT_BEATS + sink_beat;
      end
      if (cycle - last_progress > 20000) begin
        fail($sformatf("traffic stopped with %0d blocks outstanding", expected.size()));
      end
    end
    source_active = 0;
  endtask

  task automatic play(input int delay_max, input bit [MAX_ENTRIES-1:0] cfg_resets);
    for (int n = 0; n < MAX_ENTRIES; n++) begin
      first_seen[n] = 0;
      last_beat_sent[n] = 0;
      last_beat_edge[n] = 0;
    end
    for (int e = 0; e < plan_count; e++) begin
      if (plan_sequence[e] >= 0) begin
        load_coefficients(plan_slot[e]);
      end
    end
    released = 0;
    source_index = 0;
    source_beat = 0;
    source_active = 1;
    write_settings_loop(delay_max, cfg_resets);
    wait_idle();
    settings_swapped();
  endtask

  task automatic final_checks();
    logic [31:0] status;
    wait_cycles(32);
    for (int i = 0; i < 16; i++) begin
      register_read(STATUS_ADDRESS, status);
      if (status == 32'h1) begin
        break;
      end
    end
    if (status !== 32'h1) begin
      fail($sformatf("STATUS reads %h when idle, expected 00000001", status));
    end
    register_check(BLOCKS_OUT_ADDRESS, blocks_since_reset);
    register_check(DROPPED_ADDRESS, {16'(frame_errors_expected), 16'(dropped_expected)});
    check_settings_registers();
  endtask

  task automatic read_id();
    logic [31:0] id;
    register_read(ID_ADDRESS, id);
    if (id[31:8] !== 24'hCDE001 || (id[7:0] != 8'd2 && id[7:0] != 8'd4)) begin
      fail($sformatf("ID reads %h", id));
    end
    butterflies = int'(id[7:0]);
  endtask

  // with input offered without gaps and out_ready high
  task automatic check_block_intervals();
    int limit;
    limit = 11264 / butterflies + 256;
    for (int i = 1; i < first_edges.size(); i++) begin
      if (first_edges[i] - first_edges[i - 1] > longint'(limit)) begin
        fail($sformatf("blocks %0d and %0d leave %0d cycles apart, limit %0d", i - 1, i,
                       first_edges[i] - first_edges[i - 1], limit));
      end
    end
  endtask

  // every accepted block leaves without further input. the block ahead of the
  // last may still be computing when its input ends, hence two block times.
  task automatic wait_blocks_out(input int count, input longint start, input string label);
    longint deadline;
    deadline = start + longint'(2 * (11264 / butterflies + 256) + OUT_BEATS + SWAP_MARGIN);
    while (blocks_since_reset < count) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d of %0d blocks and %0d beats out %0d cycles after the last input beat", label,
                       blocks_since_reset, count, sink_beat, cycle - start));
      end
    end
  endtask

  // runs
  task automatic test_blocks(input string name);
    load_case(0, name);
    plan_clear();
    plan_blocks(0, case_blocks[0]);
    first_edges.delete();
    play(0, '0);
    check_block_intervals();
    final_checks();
  endtask

  task automatic test_workload();
    longint longest;
    int limit;
    realtime start_ns;
    realtime end_ns;
    load_case(0, "workload");
    plan_clear();
    plan_blocks(0, case_blocks[0]);
    load_coefficients(0);
    first_edges.delete();
    start_ns = $realtime;
    play(0, '0);
    end_ns = $realtime;
    longest = 0;
    for (int i = 1; i < first_edges.size(); i++) begin
      if (first_edges[i] - first_edges[i - 1] > longest) begin
        longest = first_edges[i] - first_edges[i - 1];
      end
    end
    limit = 11264 / butterflies + 256;
    $display("FIGURE block_cycles %0d", longest);
    $display("FIGURE butterflies %0d", butterflies);
    $display("FIGURE traffic_start_ns %0d", longint'(start_ns));
    $display("FIGURE traffic_end_ns %0d", longint'(end_ns));
    if (first_edges.size() < 2 || longest > longint'(limit)) begin
      fail($sformatf("block interval %0d cycles, limit %0d", longest, limit));
    end
    final_checks();
  endtask

  task automatic burst_end();
    phase = "burst end";
    load_case(0, "smoke");
    plan_clear();
    plan_blocks(0, 2);
    first_edges.delete();
    fork
      play(0, '0);
      begin
        while (!source_active) begin
          @(negedge clk);
        end
        wait_last_beat(1);
        wait_blocks_out(2, last_beat_edge[1], "burst of two blocks");
      end
    join
    check_block_intervals();
    final_checks();
  endtask

  task automatic input_pause(input int position);
    int hold;
    load_case(0, "workload");
    plan_clear();
    plan_blocks(0, 3 + int'($urandom_range(1, 0)));
    pause_entry = 2;

    // within the first 64 beats, which load freely, past them, or short of the last beat only
    case (position)
      0: pause_beat = int'($urandom_range(63, 1));
      1: pause_beat = int'($urandom_range(IN_BEATS - 2, 64));
      default: pause_beat = IN_BEATS - 1;
    endcase
    hold = int'($urandom_range(2000, 0));
    restart($sformatf("pause after %0d beats of block 2", pause_beat));
    fork
      play(0, '0);
      begin
        while (!source_active) begin
          @(negedge clk);
        end
        while (source_index != pause_entry || source_beat != pause_beat || in_valid) begin
          @(negedge clk);
        end
        $display("block 2 paused after %0d beats, cycle %0d", pause_beat, cycle);

        // blocks 0 and 1 leave while block 2 waits
        wait_blocks_out(2, last_beat_edge[1], "blocks 0 and 1 with block 2 paused");
        wait_cycles(hold);
        if (blocks_since_reset != 2 || sink_beat != 0) begin
          fail($sformatf("output of block 2 while its input is paused, %0d blocks and %0d beats out",
                         blocks_since_reset, sink_beat));
        end
        pause_entry = -1;

        wait_last_beat(full_count - 1);
        wait_blocks_out(full_count, last_beat_edge[full_count - 1], "blocks after the pause");
      end
    join
    final_checks();
  endtask

  task automatic test_input_end();
    burst_end();
    for (int position = 0; position < 3; position++) begin
      input_pause(position);
    end
  endtask

  task automatic stall_output(input int delay, input int length);
    wait_cycles(delay);
    stall_until = cycle + longint'(length);
    wait_cycles(length - 1);
    if (in_valid && in_ready) begin
      fail($sformatf("input still taken after %0d cycles of out_ready low", length));
    end
  endtask

  task automatic backpressure_round(input int round);
    phase = $sformatf("round %0d", round);
    gap_percent = int'($urandom_range(40, 10));
    ready_percent = int'($urandom_range(80, 30));
    $display("round %0d, %0d%% input gaps, %0d%% out_ready, cycle %0d", round, gap_percent, ready_percent, cycle);

    // strays, a cut block and a long output stall
    plan_clear();
    plan_add(0, 0, IN_BEATS, int'($urandom_range(6, 1)));
    plan_add(0, 1, IN_BEATS, 0);
    plan_add(0, 0, IN_BEATS, int'($urandom_range(9, 1)));
    plan_add(0, 1, int'($urandom_range(IN_BEATS - 1, 1)), 0);
    plan_add(0, 1, IN_BEATS, 0);
    plan_add(0, 0, IN_BEATS, 0);
    plan_add(0, 1, IN_BEATS, 0);
    fork
      play(0, '0);
      stall_output(int'($urandom_range(6000, 2000)), 5000);
    join

    plan_clear();
    plan_add(1, 0, IN_BEATS, int'($urandom_range(3, 1)));
    plan_add(1, 1, IN_BEATS, 0);
    plan_add(1, 0, IN_BEATS, 0);
    play(0, '0);
    final_checks();
  endtask

  task automatic test_backpressure();
    load_case(0, "bypass");
    load_case(1, "smoke");
    bready_percent = 60;
    rready_percent = 60;
    backpressure_round(1);
    backpressure_round(2);
  endtask

  task automatic register_tests();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] forward;
    logic [31:0] inverse;
    logic [3:0] strobe;
    logic [13:0] address;

    // reset values
    register_check(ID_ADDRESS, {24'hCDE001, 8'(butterflies)});
    check_reset_registers();
    register_check(STATUS_ADDRESS, 32'h1);
    register_check(BLOCKS_OUT_ADDRESS, 32'h0);
    register_check(DROPPED_ADDRESS, 32'h0);

    // read and write with strobes
    register_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    register_check(CONTROL_ADDRESS, 32'h1);
    write_expect(CONTROL_ADDRESS, 32'h0, 4'hE, OKAY);
    register_check(CONTROL_ADDRESS, 32'h1);
    write_expect(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY);
    register_check(CONTROL_ADDRESS, 32'h0);
    register_write(SCHEDULE_FWD_ADDRESS, 32'hFFFF_FFFF);
    register_check(SCHEDULE_FWD_ADDRESS, SCHEDULE_FWD_MASK);
    register_write(SCHEDULE_INV_ADDRESS, 32'hFFFF_FFFF);
    register_check(SCHEDULE_INV_ADDRESS, SCHEDULE_INV_MASK);
    forward = SCHEDULE_FWD_MASK;
    inverse = SCHEDULE_INV_MASK;
    for (int i = 0; i < 12; i++) begin
      value = $urandom;
      strobe = 4'($urandom_range(15, 0));
      address = i % 2 == 0 ? SCHEDULE_FWD_ADDRESS : SCHEDULE_INV_ADDRESS;
      write_expect(address, value, strobe, OKAY);
      if (i % 2 == 0) begin
        forward = merge(forward, value, strobe) & SCHEDULE_FWD_MASK;
        register_check(address, forward);
      end else begin
        inverse = merge(inverse, value, strobe) & SCHEDULE_INV_MASK;
        register_check(address, inverse);
      end
    end

    // read-only registers ignore writes
    register_write(ID_ADDRESS, 32'h0);
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_write(BLOCKS_OUT_ADDRESS, 32'h1234_5678);
    register_write(DROPPED_ADDRESS, 32'hFFFF_FFFF);
    register_check(ID_ADDRESS, {24'hCDE001, 8'(butterflies)});
    register_check(STATUS_ADDRESS, 32'h1);
    register_check(BLOCKS_OUT_ADDRESS, 32'h0);
    register_check(DROPPED_ADDRESS, 32'h0);

    // address bits 1:0 are ignored
    register_check(14'h0003, {24'hCDE001, 8'(butterflies)});
    register_write(14'h0006, 32'h1);
    register_check(14'h0005, 32'h1);

    // unmapped addresses
    for (int i = 0; i < 10; i++) begin
      case (i)
        0: address = 14'h001C;
        1: address = 14'h0020;
        2: address = 14'h1FFC;
        3: address = 14'h1FFF;
        default: address = 14'($urandom_range(14'h1FFF, 14'h001C));
      endcase
      read_expect(address, SLVERR, data);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped read of %h returns %h", address, data));
      end
      write_expect(address, $urandom, 4'hF, SLVERR);
    end
    check_settings_registers();
    apply_settings(32'h0, SCHEDULE_FWD_RESET, SCHEDULE_INV_RESET);
    check_reset_registers();
  endtask

  task automatic window_simultaneous(input int word);
    logic [31:0] value;
    logic [3:0] strobe;
    logic [31:0] old;
    logic [3:0] known;
    logic [31:0] data;
    bit write_answered;
    bit read_answered;
    logic [1:0] write_response;
    logic [1:0] read_response;
    value = $urandom;
    strobe = 4'($urandom_range(15, 1));
    old = coefficient_shadow[word];
    known = coefficient_known[word];
    fork
      axi_write(COEF_BASE + 14'(word * 4), value, strobe, 0, write_answered, write_response);
      axi_read(COEF_BASE + 14'(word * 4), 0, read_answered, data, read_response);
    join
    if (!write_answered || !read_answered || write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("window write and read of word %0d answered %b and %b", word, write_response, read_response));
    end
    coefficient_shadow[word] = merge(old, value, strobe);
    coefficient_known[word] = known | strobe;
    loaded_coefficients = -1;
    if (read_accept_edge < write_accept_edge) begin
      window_compare(word, data, old, known);
    end else begin
      window_compare(word, data, coefficient_shadow[word], coefficient_known[word]);
    end
  endtask

  // identity writes keep the loaded set, and their unselected bytes carry noise
  task automatic window_stress(input bit identity);
    int word;
    int operation;
    logic [3:0] strobe;
    while (!stress_stop) begin
      word = int'($urandom_range(COEF_WORDS - 1, 0));
      operation = int'($urandom_range(3, 0));
      strobe = 4'($urandom_range(15, 1));
      if (identity && coefficient_known[word] != 4'hF) begin
        operation = 2;
      end
      case (operation)
        0, 1: begin
          if (identity) begin
            window_write(word, merge($urandom, coefficient_shadow[word], strobe), strobe);
          end else begin
            window_write(word, $urandom, strobe);
          end
        end
        2: window_check(word);
        default: begin
          if (identity) begin
            window_check(word);
          end else begin
            window_simultaneous(word);
          end
        end
      endcase
    end
  endtask

  task automatic check_busy_during(input int position);
    logic [31:0] status;
    wait_last_beat(position);
    register_read(STATUS_ADDRESS, status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("STATUS reads %h while a block is held", status));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int word;
    int lane_word;
    logic [31:0] value;
    bit answered;
    logic [1:0] response;

    load_case(0, "bypass");
    load_case(1, "smoke");
    register_tests();

    // window words and lanes
    for (int i = 0; i < 8; i++) begin
      word = int'($urandom_range(COEF_WORDS - 1, 0));
      window_write(word, $urandom, 4'hF);
    end
    window_write(0, $urandom, 4'hF);
    window_write(COEF_WORDS - 1, $urandom, 4'hF);
    window_check(0);
    window_check(COEF_WORDS - 1);
    word = 4 * int'($urandom_range(511, 0));
    for (int lane = 0; lane < 4; lane++) begin
      window_write(word + lane, $urandom, 4'hF);
    end
    for (int strobe = 1; strobe < 16; strobe++) begin
      lane_word = word + int'($urandom_range(3, 0));
      window_write(lane_word, $urandom, 4'(strobe));
      for (int lane = 0; lane < 4; lane++) begin
        window_check(word + lane);
      end
    end
    for (int i = 0; i < 8; i++) begin
      window_simultaneous(word + int'($urandom_range(3, 0)));
    end

    // long core reset with a window write held off
    register_write(CONTROL_ADDRESS, 32'h1);
    fork
      core_reset(40);
      begin
        wait_cycles(8);
        register_read(STATUS_ADDRESS, data);
        if (data[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %h during rst_n", data));
        end
        value = $urandom;
        axi_write(COEF_BASE + 14'(word * 4), value, 4'hF, 0, answered, response);
        if (!answered || response !== OKAY) begin
          fail($sformatf("window write after rst_n answered %b", response));
        end
        coefficient_shadow[word] = value;
        loaded_coefficients = -1;
      end
    join
    window_check(word);
    register_check(STATUS_ADDRESS, 32'h1);
    check_settings_registers();

    // traffic with bypass against random window traffic
    bready_percent = 70;
    rready_percent = 70;
    plan_clear();
    plan_blocks(0, 4);
    stress_stop = 0;
    fork
      begin
        play(0, '0);
        stress_stop = 1;
      end
      window_stress(0);
      check_busy_during(1);
    join

    // coefficient traffic against identity writes
    plan_clear();
    plan_blocks(1, 4);
    load_coefficients(1);
    stress_stop = 0;
    fork
      begin
        play(0, '0);
        stress_stop = 1;
      end
      window_stress(1);
    join
    bready_percent = 100;
    rready_percent = 100;
    final_checks();
  endtask

  task automatic test_schedule();
    load_case(0, "schedule");
    load_case(1, "saturation");
    plan_clear();
    plan_blocks(0, case_blocks[0]);
    plan_add(0, 0, IN_BEATS, 0);
    play(2500, '0);
    plan_clear();
    plan_blocks(1, case_blocks[1]);
    play(2500, '0);
    final_checks();
  endtask

  // window accesses held over an 8-cycle rst_n, and accesses in the first cycle after it
  task automatic core_reset_in_traffic(input int round);
    int word;
    bit window_done;
    bit at_boundary;
    bit answered;
    logic [1:0] response;
    logic [31:0] data;
    logic [3:0] strobe;
    word = int'($urandom_range(COEF_WORDS - 1, 0));
    strobe = 4'($urandom_range(15, 1));
    at_boundary = round % 4 == 3;
    window_done = at_boundary;

    // the first beat of the next block waits out the reset
    if (at_boundary) begin
      source_pause = 1;
      while (in_valid || source_beat != 0) begin
        @(negedge clk);
      end
    end

    fork
      begin
        if (!at_boundary) begin
          while (!core_quiet) begin
            @(negedge clk);
          end
          if (round % 2 == 0) begin
            axi_write(COEF_BASE + 14'(word * 4), merge($urandom, coefficient_shadow[word], strobe), strobe, 0,
                      answered, response);
          end else begin
            axi_read(COEF_BASE + 14'(word * 4), 0, answered, data, response);
            window_compare(word, data, coefficient_shadow[word], coefficient_known[word]);
          end
          if (!answered || response !== OKAY) begin
            fail($sformatf("window access held over rst_n answered %b", response));
          end
          window_done = 1;
        end
      end
    join_none
    $display("rst_n at input beat %0d, cycle %0d", beats_sent, cycle);
    fork
      core_reset(8);
      begin
        if (at_boundary) begin
          wait_cycles(6);
          source_pause = 0;
        end
      end
    join

    // first cycle after the reset
    case (round % 4)
      0, 2: register_check(SCHEDULE_FWD_ADDRESS, setting_register[FORWARD_SETTING]);
      1: register_write(SCHEDULE_INV_ADDRESS, setting_register[INVERSE_SETTING]);
      default: begin
        axi_read(COEF_BASE + 14'(word * 4), 0, answered, data, response);
        if (!answered || response !== OKAY) begin
          fail($sformatf("window read offered as rst_n ends answered %b", response));
        end
        window_compare(word, data, coefficient_shadow[word], coefficient_known[word]);
      end
    endcase
    while (!window_done) begin
      @(negedge clk);
    end
    window_check(word);
    while (waiting_first && source_index < plan_count) begin
      @(negedge clk);
    end
    wait_cycles(16);
    register_check(DROPPED_ADDRESS, {16'(frame_errors_expected), 16'(dropped_expected)});
  endtask

  task automatic test_rst_core();
    longint target;
    load_case(0, "workload");
    plan_clear();
    plan_blocks(0, 16);
    fork
      play(0, '0);
      begin
        while (!source_active) begin
          @(negedge clk);
        end
        for (int round = 0; round < 4; round++) begin
          target = beats_sent + longint'($urandom_range(600, 64));
          while (beats_sent < target && source_index < plan_count) begin
            @(negedge clk);
          end
          if (source_index >= plan_count - 2) begin
            break;
          end
          core_reset_in_traffic(round);
        end
      end
    join
    final_checks();
  endtask

  // responses held by bready and rready low when cfg_rst_n comes
  task automatic cfg_reset_responses_held(input int round);
    bit write_answered;
    bit read_answered;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit want_write;
    bit want_read;
    int waited;
    want_write = round % 3 != 1;
    want_read = round % 3 != 0;
    write_answered = 0;
    read_answered = 0;
    bready_percent = 0;
    rready_percent = 0;
    fork
      begin
        if (want_write) begin
          axi_write(round % 2 == 0 ? CONTROL_ADDRESS : SCHEDULE_FWD_ADDRESS, $urandom, 4'hF, 1, write_answered,
                    write_response);
        end
      end
      begin
        if (want_read) begin
          axi_read(round % 2 == 0 ? ID_ADDRESS : SCHEDULE_INV_ADDRESS, 1, read_answered, data, read_response);
        end
      end
      begin
        waited = 0;
        while ((want_write && !s_axi_bvalid) || (want_read && !s_axi_rvalid)) begin
          cfg_tick();
          waited++;
          if (waited > 64) begin
            fail("no write or read response to hold before cfg_rst_n");
          end
        end
        repeat (round % 4) begin
          cfg_tick();
        end
        cfg_reset(4);
      end
    join
    if (write_answered || read_answered) begin
      fail("a response held over cfg_rst_n was taken");
    end

    // nothing is left to take once the reset is over
    for (int i = 0; i < 8; i++) begin
      cfg_tick();
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail("a response held before cfg_rst_n is still valid after it");
      end
    end
    bready_percent = 100;
    rready_percent = 100;
    check_reset_registers();
  endtask

  // block 4 repeats the settings of block 3 and is computed with the CONTROL
  // and SCHEDULE_FWD kept over the cfg_rst_n before it
  task automatic test_rst_cfg();
    load_case(0, "schedule");
    plan_clear();
    plan_add(0, 0, IN_BEATS, 0);
    plan_add(0, 1, IN_BEATS, int'($urandom_range(5, 1)));
    plan_add(0, 2, IN_BEATS, 0);
    plan_add(0, 3, IN_BEATS, 0);
    plan_add(0, 3, IN_BEATS, 0);
    plan_add(0, 0, IN_BEATS, 0);
    plan_add(0, 1, IN_BEATS, 0);
    play(2500, (64'b1 << 2) | (64'b1 << 4));
    for (int round = 0; round < 6; round++) begin
      cfg_reset_responses_held(round);
    end
    final_checks();
  endtask

  task automatic one_register_at_a_time();
    bit [MAX_ENTRIES-1:0] resets;
    int kept;
    phase = "one register at a time";
    kept = int'($urandom_range(2, 1));
    resets = '0;
    plan_clear();

    // bypass and both schedules off their reset values, kept over cfg_rst_n
    plan_add(0, 3, IN_BEATS, 0);
    resets[full_count] = 1;
    plan_add(0, 3, IN_BEATS, 0);
    repeat (kept) begin
      plan_add(0, 3, IN_BEATS, 0);
    end

    // all three written, CONTROL with the 0 it reads, kept over a second cfg_rst_n
    plan_add(0, 0, IN_BEATS, 0);
    resets[full_count] = 1;
    plan_add(0, 0, IN_BEATS, 0);
    repeat (kept) begin
      plan_add(0, 0, IN_BEATS, 0);
    end

    // SCHEDULE_FWD alone written, SCHEDULE_INV 0 kept while it reads 0x15400
    plan_add(1, 0, IN_BEATS, 0);
    plan_add(1, 3, IN_BEATS, 0);

    // SCHEDULE_INV written with the 0x15400 it reads
    plan_add(1, 1, IN_BEATS, 0);

    play(2500, resets);
    final_checks();
  endtask

  // after cfg_rst_n alone, a write to byte 3 alone leaves the kept setting in
  // use for the next block, and a write on a field byte then puts the reset
  // value in use for the block after
  task automatic unused_byte(input int index);
    int kept_block;
    int probe_slot;
    int probe_block;
    int kept;
    int probe;
    bit [MAX_ENTRIES-1:0] resets;
    restart({"byte 3 of ", setting_name(index)});

    // schedule block 3 keeps BYPASS set for schedule block 0, and schedule
    // block 0 keeps both schedules off reset for saturation block 1
    kept_block = index == CONTROL_SETTING ? 3 : 0;
    probe_slot = index == CONTROL_SETTING ? 0 : 1;
    probe_block = index == CONTROL_SETTING ? 0 : 1;
    resets = '0;
    plan_clear();
    plan_add(0, kept_block, IN_BEATS, 0);
    kept = full_count;
    resets[kept] = 1;
    unused_byte_writes[kept][index] = 1;
    plan_add(0, kept_block, IN_BEATS, 0);
    probe = full_count;
    field_byte_writes[probe][index] = 1;
    plan_add(probe_slot, probe_block, IN_BEATS, 0);

    play(2500, resets);
    final_checks();
    unused_byte_writes[kept] = '0;
    field_byte_writes[probe] = '0;
  endtask

  // settings kept over cfg_rst_n alone, read back before each block's writes
  task automatic test_rst_cfg_settings();
    load_case(0, "schedule");
    load_case(1, "saturation");
    cfg_reset_rewrite = 0;
    read_back_settings = 1;
    one_register_at_a_time();
    unused_byte(CONTROL_SETTING);
    unused_byte(FORWARD_SETTING);
    unused_byte(INVERSE_SETTING);
    cfg_reset_rewrite = 1;
    read_back_settings = 0;
  endtask

  task automatic both_resets(input int order);
    int lead;
    lead = int'($urandom_range(6, 1));
    $display("both resets, order %0d, at input beat %0d, cycle %0d", order, beats_sent, cycle);
    hold_last_beat = 1;
    cfg_align();
    fork
      begin
        if (order == CFG_FIRST) begin
          wait_cycles(lead);
        end
        core_reset(8);
      end
      begin
        if (order == CORE_FIRST) begin
          wait_cycles(lead);
        end
        cfg_reset(4);
      end
    join

    // first cycle after both
    check_reset_registers();
    register_check(BLOCKS_OUT_ADDRESS, 32'h0);
    register_check(ID_ADDRESS, {24'hCDE001, 8'(butterflies)});
    apply_block_settings(0);
    hold_last_beat = 0;
    while (waiting_first && source_index < plan_count) begin
      @(negedge clk);
    end
    wait_cycles(16);
    register_check(DROPPED_ADDRESS, {16'(frame_errors_expected), 16'(dropped_expected)});
  endtask

  task automatic resets_in_traffic(input int rounds, input int first_order);
    longint target;
    while (!source_active) begin
      @(negedge clk);
    end
    for (int round = 0; round < rounds; round++) begin
      target = beats_sent + longint'($urandom_range(700, 64));
      while (beats_sent < target && source_index < plan_count) begin
        @(negedge clk);
      end
      if (source_index >= plan_count - 1) begin
        break;
      end
      both_resets((first_order + round) % 3);
    end
  endtask

  task automatic test_rst_both();
    load_case(0, "bypass");
    load_case(1, "smoke");
    plan_clear();
    plan_blocks(0, 10);
    fork
      play(0, '0);
      resets_in_traffic(3, TOGETHER);
    join

    // the coefficient macros keep their words through both resets
    plan_clear();
    plan_blocks(1, 5);
    fork
      play(0, '0);
      resets_in_traffic(1, int'($urandom_range(2, 0)));
    join
    final_checks();
  endtask

  // one window transfer cut by a reset
  task automatic cut_transfer(input int kind, input bit is_write, input int offset);
    int word;
    int other;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] want;
    logic [3:0] strobe;
    logic [31:0] data;
    logic [31:0] after;
    bit answered;
    logic [1:0] response;
    word = int'($urandom_range(COEF_WORDS - 1, 0));
    other = (word + 1 + int'($urandom_range(COEF_WORDS - 2, 0))) % COEF_WORDS;
    old = $urandom;
    value = $urandom;
    strobe = 4'($urandom_range(15, 1));
    window_write(word, old, 4'hF);
    window_write(other, $urandom, 4'hF);
    want = merge(old, value, strobe);
    fork
      begin
        if (is_write) begin
          axi_write(COEF_BASE + 14'(word * 4), value, strobe, kind == BY_CFG, answered, response);
        end else begin
          axi_read(COEF_BASE + 14'(word * 4), kind == BY_CFG, answered, data, response);
        end
      end
      begin
        if (kind == BY_CORE) begin
          wait_cycles(offset);
          core_reset(8);
        end else begin
          repeat (offset) begin
            cfg_tick();
          end
          cfg_reset(4);
        end
      end
    join
    if (kind == BY_CORE) begin
      wait_core_active();
    end

    // outcome
    read_expect(COEF_BASE + 14'(word * 4), OKAY, after);
    if (is_write) begin
      if (answered && response === OKAY) begin
        if (after !== want) begin
          fail($sformatf("write answered OKAY across a reset, word %0d holds %h, expected %h", word, after, want));
        end
      end else if (answered && response === SLVERR && kind == BY_CORE) begin
        if (after !== old) begin
          fail($sformatf("write answered SLVERR across rst_n, word %0d holds %h, expected %h", word, after, old));
        end
      end else if (!answered && kind == BY_CFG) begin
        if (after !== old && after !== want) begin
          fail($sformatf("word %0d holds %h after cfg_rst_n, neither %h nor %h", word, after, old, want));
        end
      end else begin
        fail($sformatf("window write cut by reset kind %0d: answered %b, response %b", kind, answered, response));
      end
    end else begin
      if (answered && response === OKAY) begin
        if (data !== old) begin
          fail($sformatf("read answered OKAY across a reset returns %h, expected %h", data, old));
        end
      end else if (answered && response === SLVERR && kind == BY_CORE) begin
        if (data !== 32'h0) begin
          fail($sformatf("read answered SLVERR returns %h", data));
        end
      end else if (!(kind == BY_CFG && !answered)) begin
        fail($sformatf("window read cut by reset kind %0d: answered %b, response %b", kind, answered, response));
      end
      if (after !== old) begin
        fail($sformatf("word %0d changed to %h by a read", word, after));
      end
    end
    coefficient_shadow[word] = after;
    coefficient_known[word] = 4'hF;
    loaded_coefficients = -1;
    outcomes[kind][is_write][!answered ? 2 : response === OKAY ? 0 : 1]++;

    // nothing stale afterwards
    wait_cycles(24);
    window_check(word);
    window_check(other);
  endtask

  task automatic test_rst_transfer();
    longint start;
    int write_span;
    int read_span;

    // spans of undisturbed window transfers, in clk cycles
    window_write(0, 32'h0, 4'hF);
    cfg_align();
    start = cycle;
    window_write(0, $urandom, 4'h3);
    write_span = int'(cycle - start);
    start = cycle;
    window_check(0);
    read_span = int'(cycle - start);

    for (int offset = 0; offset <= write_span + 2; offset++) begin
      cut_transfer(BY_CORE, 1, offset);
    end
    for (int offset = 0; offset <= read_span + 2; offset++) begin
      cut_transfer(BY_CORE, 0, offset);
    end
    for (int offset = 0; offset <= write_span / 2 + 1; offset++) begin
      cut_transfer(BY_CFG, 1, offset);
    end
    for (int offset = 0; offset <= read_span / 2 + 1; offset++) begin
      cut_transfer(BY_CFG, 0, offset);
    end

    $display("window write and read spans %0d and %0d cycles", write_span, read_span);
    for (int kind = 0; kind < 2; kind++) begin
      for (int is_write = 1; is_write >= 0; is_write--) begin
        $display("cut by %0s, %0s: %0d OKAY, %0d SLVERR, %0d without response", kind == BY_CORE ? "rst_n" : "cfg_rst_n",
                 is_write != 0 ? "write" : "read", outcomes[kind][is_write][0], outcomes[kind][is_write][1],
                 outcomes[kind][is_write][2]);
      end
    end

    // the engine still runs
    test_blocks("bypass");
  endtask

  // rst_n with a beat on offer or one pending, swept over the cycles around it
  task automatic core_entry_round(input int round);
    longint target;
    longint start;
    int shift;
    shift = (round / 2) % 4;
    start = cycle;
    phase = $sformatf("rst_n round %0d", round);
    if (round % 2 == 0) begin
      target = beats_sent + longint'($urandom_range(200, 1));
      while (beats_sent < target || !(in_valid && in_ready)) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail("no input beat on offer to reset against");
        end
      end
    end else begin
      ready_percent = (round / 2) % 3 == 0 ? 100 : 50;
      target = longint'($urandom_range(OUT_BEATS - 8, 0));
      while (!(out_valid && sink_beat >= target)) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail("no output beat pending to reset against");
        end
      end
    end
    wait_cycles(shift);
    $display("rst_n at input beat %0d, output beat %0d, in_ready %b, out_valid %b, out_ready %b, cycle %0d",
             beats_sent, sink_beat, in_ready, out_valid, out_ready, cycle);
    core_reset(8);
    ready_percent = 100;
  endtask

  // cfg_rst_n some cycles after a write, a read or both are offered, with the
  // responses held or taken and the offers dropped at the reset or kept over it
  task automatic cfg_entry_round(input int access, input bit to_window, input bit held, input bit keep,
                                 input int offset);
    int word;
    int other;
    logic [13:0] write_address;
    logic [13:0] read_address;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] want_read;
    logic [31:0] data;
    logic [31:0] after;
    bit write_answered;
    bit read_answered;
    logic [1:0] write_response;
    logic [1:0] read_response;
    string offered;
    word = int'($urandom_range(COEF_WORDS - 1, 0));
    other = (word + 1 + int'($urandom_range(COEF_WORDS - 2, 0))) % COEF_WORDS;
    old = $urandom;
    value = $urandom;
    if (to_window) begin
      window_write(word, old, 4'hF);
      window_write(other, $urandom, 4'hF);
      write_address = COEF_BASE + 14'(word * 4);
      read_address = COEF_BASE + 14'(other * 4);
      want_read = coefficient_shadow[other];
    end else begin
      write_address = offset % 2 == 0 ? CONTROL_ADDRESS : SCHEDULE_FWD_ADDRESS;
      read_address = offset % 2 == 0 ? ID_ADDRESS : STATUS_ADDRESS;
      want_read = offset % 2 == 0 ? {24'hCDE001, 8'(butterflies)} : 32'h1;
    end
    case (access)
      0: offered = "a write";
      1: offered = "a read";
      default: offered = "a write and a read";
    endcase
    if (to_window) begin
      offered = {offered, " to the window"};
    end
    phase = $sformatf("cfg_rst_n %0d cycles after %s, offers %s, responses %s", offset, offered,
                      keep ? "kept" : "dropped", held ? "held" : "taken");
    bready_percent = held ? 0 : 100;
    rready_percent = held ? 0 : 100;
    write_answered = 0;
    read_answered = 0;
    fork
      begin
        if (access != 1) begin
          axi_write(write_address, value, 4'hF, 1, write_answered, write_response, keep);
        end
      end
      begin
        if (access != 0) begin
          axi_read(read_address, 1, read_answered, data, read_response, keep);
        end
      end
      begin
        repeat (offset) begin
          cfg_tick();
        end
        cfg_reset(4);
        bready_percent = 100;
        rready_percent = 100;
      end
    join

    // outcome
    if (write_answered && write_response !== OKAY) begin
      fail($sformatf("write to %h answered %b", write_address, write_response));
    end
    if (read_answered && (read_response !== OKAY || data !== want_read)) begin
      fail($sformatf("read of %h answered %b with %h, expected %h", read_address, read_response, data, want_read));
    end
    if (to_window) begin
      read_expect(write_address, OKAY, after);
      if (access == 1 && after !== old) begin
        fail($sformatf("word %0d changed from %h to %h with no write", word, old, after));
      end
      if (after !== old && after !== value || (write_answered && after !== value)) begin
        fail($sformatf("word %0d holds %h, written %h over %h, answered %b", word, after, value, old,
                       write_answered));
      end
      coefficient_shadow[word] = after;
      coefficient_known[word] = 4'hF;
      loaded_coefficients = -1;
      window_check(other);
    end
    check_settings_registers();
  endtask

  task automatic test_rst_entry();
    load_case(0, "bypass");
    plan_clear();
    plan_blocks(0, 40);
    entry_watch = 1;
    fork
      play(0, '0);
      begin
        while (!source_active) begin
          @(negedge clk);
        end
        for (int round = 0; round < 20 && source_index < plan_count - 3; round++) begin
          core_entry_round(round);
        end
      end
    join
    final_checks();

    for (int offset = 0; offset < 10; offset++) begin
      for (int mode = 0; mode < 8; mode++) begin
        cfg_entry_round((offset + mode) % 3, mode[0], mode[1], mode[2], offset);
      end
    end
    phase = "";
    final_checks();
    entry_watch = 0;

    $display("rst_n: %0d entries, in_ready high at E2 in %0d, out_valid in %0d", core_entries, in_ready_entries,
             out_valid_entries);
    $display("cfg_rst_n: %0d entries, awready high at E2 in %0d, arready in %0d, bvalid in %0d, rvalid in %0d",
             cfg_entries, awready_entries, arready_entries, bvalid_entries, rvalid_entries);
    if (in_ready_entries == 0 || out_valid_entries == 0 || awready_entries == 0 || arready_entries == 0
        || bvalid_entries == 0 || rvalid_entries == 0) begin
      fail("a ready or valid output was never high at E2");
    end
  endtask

  // Offered for a given number of cfg_clk edges, then withdrawn as cfg_rst_n
  // is asserted, with the lines moved to another address and other data.
  // bready stays low so that a response stays in view.
  task automatic withdrawn_write(input logic [13:0] address, input logic [31:0] data,
                                 input logic [13:0] moved_address, input logic [31:0] moved_data, input int edges,
                                 output bit accepted, output bit answered, output logic [1:0] response);
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1;
    accepted = 0;
    answered = 0;
    response = 2'b11;
    s_axi_bready = 0;
    cfg_align();
    cfg_tick();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    repeat (edges) begin
      if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
        accepted = 1;
        write_accepted = 1;
        note_register_write(address, data, 4'hF);
      end
      cfg_tick();
      if (accepted) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (s_axi_bvalid && !accepted) begin
        fail($sformatf("response to the write to %h before it was accepted", address));
      end
      if (s_axi_bvalid) begin
        answered = 1;
        response = s_axi_bresp;
      end
    end

    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = moved_address;
    s_axi_wdata = moved_data;
    cfg_reset(4);
    write_accepted = 0;
    repeat (16) begin
      cfg_tick();
      if (s_axi_bvalid) begin
        fail($sformatf("write response after cfg_rst_n, write to %h %s", address,
                       accepted ? "accepted before it" : "withdrawn"));
      end
    end
    write_busy = 0;
  endtask

  task automatic withdrawn_read(input logic [13:0] address, input logic [13:0] moved_address, input int edges,
                                output bit accepted, output bit answered, output logic [31:0] data);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1;
    accepted = 0;
    answered = 0;
    data = '0;
    s_axi_rready = 0;
    cfg_align();
    cfg_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    repeat (edges) begin
      if (s_axi_arvalid && s_axi_arready) begin
        accepted = 1;
        read_accepted = 1;
      end
      cfg_tick();
      if (accepted) begin
        s_axi_arvalid = 0;
      end
      if (s_axi_rvalid && !accepted) begin
        fail($sformatf("response to the read of %h before it was accepted", address));
      end
      if (s_axi_rvalid && !answered) begin
        answered = 1;
        data = s_axi_rdata;
      end
    end

    s_axi_arvalid = 0;
    s_axi_araddr = moved_address;
    cfg_reset(4);
    read_accepted = 0;
    repeat (16) begin
      cfg_tick();
      if (s_axi_rvalid) begin
        fail($sformatf("read response after cfg_rst_n, read of %h %s", address,
                       accepted ? "accepted before it" : "withdrawn"));
      end
    end
    read_busy = 0;
  endtask

  function automatic int window_word(input logic [13:0] address);
    return int'(address[12:2]);
  endfunction

  task automatic window_expect(input logic [13:0] address, input logic [31:0] want, input string label);
    logic [31:0] data;
    read_expect(address, OKAY, data);
    if (data !== want) begin
      fail($sformatf("%h reads %h %s, expected %h", address, data, label, want));
    end
  endtask

  task automatic window_preset(input logic [13:0] address, input logic [31:0] value);
    if (coefficient_shadow[window_word(address)] !== value || coefficient_known[window_word(address)] != 4'hF) begin
      window_write(window_word(address), value, 4'hF);
      window_expect(address, value, "after its write");
    end
  endtask

  task automatic withdrawal(input int kind, input int edges);
    logic [13:0] address;
    logic [13:0] moved_address;
    logic [31:0] data;
    logic [31:0] after;
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] read_data;
    window_preset(OFFERED_ADDRESS, OFFERED_OLD);
    window_preset(MOVED_ADDRESS, MOVED_OLD);
    window_preset(ALIAS_ADDRESS, ALIAS_OLD);
    address = kind inside {REGISTER_TO_REGISTER, REGISTER_TO_WINDOW} ? SCHEDULE_FWD_ADDRESS : OFFERED_ADDRESS;
    moved_address = kind inside {WINDOW_TO_REGISTER, REGISTER_TO_REGISTER} ? SCHEDULE_INV_ADDRESS : MOVED_ADDRESS;
    data = address == OFFERED_ADDRESS ? OFFERED_NEW : 32'h000F_0F0F;

    if (kind == READ_TO_WINDOW) begin
      phase = $sformatf("read of %h withdrawn after %0d edges, address moved to %h", address, edges, moved_address);
      withdrawn_read(address, moved_address, edges, accepted, answered, read_data);
      if (answered && read_data !== OFFERED_OLD) begin
        fail($sformatf("read of %h answered with %h, expected %h", address, read_data, OFFERED_OLD));
      end
      window_expect(OFFERED_ADDRESS, OFFERED_OLD, "after its read was withdrawn");
      window_expect(MOVED_ADDRESS, MOVED_OLD, $sformatf("after a read of %h was withdrawn", address));
    end else begin
      phase = $sformatf("write to %h withdrawn after %0d edges, lines moved to %h", address, edges, moved_address);
      withdrawn_write(address, data, moved_address, MOVED_DATA, edges, accepted, answered, response);
      if (answered && response !== OKAY) begin
        fail($sformatf("write to %h answered %b", address, response));
      end
      window_expect(MOVED_ADDRESS, MOVED_OLD, $sformatf("after a write to %h was withdrawn", address));
      window_expect(ALIAS_ADDRESS, ALIAS_OLD, $sformatf("after a write to %h was withdrawn", address));
      if (address == OFFERED_ADDRESS) begin
        read_expect(OFFERED_ADDRESS, OKAY, after);
        if (after !== OFFERED_OLD && after !== OFFERED_NEW || answered && after !== OFFERED_NEW) begin
          fail($sformatf("%h reads %h after its write of %h over %h was withdrawn, answered %b", address, after,
                         OFFERED_NEW, OFFERED_OLD, answered));
        end
        coefficient_shadow[window_word(OFFERED_ADDRESS)] = after;
      end else begin
        window_expect(OFFERED_ADDRESS, OFFERED_OLD, $sformatf("after a write to %h was withdrawn", address));
      end
    end
    check_settings_registers();
    $display("%s: %s, %s", phase, accepted ? "accepted" : "not accepted", answered ? "answered" : "no response");
  endtask

  // with the engine idle, a window write, a register write and a window read
  // each withdrawn with cfg_rst_n at several edges before and after the ready
  task automatic test_rst_withdraw();
    for (int edges = 1; edges <= 6; edges++) begin
      for (int kind = 0; kind < WITHDRAWALS; kind++) begin
        withdrawal(kind, edges);
      end
    end
    phase = "";
    final_checks();
  endtask

  // main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    for (int i = 0; i < COEF_WORDS; i++) begin
      coefficient_shadow[i] = '0;
      coefficient_known[i] = '0;
    end
    for (int i = 0; i < 12; i++) begin
      outcomes[i / 6][(i / 3) % 2][i % 3] = 0;
    end

    // both resets from power-up
    wait_cycles(16);
    cfg_align();
    rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(4);
    stream_on = 1;
    axi_on = 1;
    read_id();

    tests_started = 1;
    wait (tests_finished);

    wait_cycles(8);
    $display("checked %0d blocks, %0d input beats, %0d cycles", blocks_received, beats_sent, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // one initial block a run, so that each compiles as a function of its own
  bit tests_started;
  bit tests_finished;

  initial begin : run_smoke
    wait (tests_started);
    if (test_name == "smoke") begin
      test_blocks("smoke");
      tests_finished = 1;
    end
  end

  initial begin : run_workload
    wait (tests_started);
    if (test_name == "workload") begin
      test_workload();
      tests_finished = 1;
    end
  end

  initial begin : run_backpressure
    wait (tests_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      tests_finished = 1;
    end
  end

  initial begin : run_axi
    wait (tests_started);
    if (test_name == "axi") begin
      test_axi();
      tests_finished = 1;
    end
  end

  initial begin : run_schedule
    wait (tests_started);
    if (test_name == "schedule") begin
      test_schedule();
      tests_finished = 1;
    end
  end

  initial begin : run_tones
    wait (tests_started);
    if (test_name == "tones") begin
      test_blocks("tones");
      tests_finished = 1;
    end
  end

  initial begin : run_rst_core
    wait (tests_started);
    if (test_name == "rst_core") begin
      test_rst_core();
      tests_finished = 1;
    end
  end

  initial begin : run_rst_cfg
    wait (tests_started);
    if (test_name == "rst_cfg") begin
      test_rst_cfg();
      tests_finished = 1;
    end
  end

  initial begin : run_rst_cfg_settings
    wait (tests_started);
    if (test_name == "rst_cfg_settings") begin
      test_rst_cfg_settings();
      tests_finished = 1;
    end
  end

  initial begin : run_rst_both
    wait (tests_started);
    if (test_name == "rst_both") begin
      test_rst_both();
      test_rst_entry();
      tests_finished = 1;
    end
  end

  initial begin : run_rst_transfer
    wait (tests_started);
    if (test_name == "rst_transfer") begin
      test_rst_transfer();
      test_rst_withdraw();
      tests_finished = 1;
    end
  end

  initial begin : run_input_end
    wait (tests_started);
    if (test_name == "input_end") begin
      test_input_end();
      tests_finished = 1;
    end
  end

  initial begin : run_unknown
    wait (tests_started);
    if (!(test_name inside {"smoke", "workload", "backpressure", "axi", "schedule", "tones", "rst_core", "rst_cfg", "rst_cfg_settings", "rst_both", "rst_transfer", "input_end"})) begin
      fail("unknown +test");
      tests_finished = 1;
    end
  end

endmodule

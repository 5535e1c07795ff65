`timescale 1ps / 1ps

module four_state_tb;

  localparam int HALF_PERIOD = 457;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONFIG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int BEATS = 16;
  localparam int TIMEOUT = 32;
  localparam int OUTPUTS = 10;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_first;
  logic [79:0] out_data;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cdeq_engine dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_first     (out_first),
    .out_data      (out_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, cfg_clk rising on every other clk rising edge
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // unknown control outputs, sampled in the middle of every clk cycle
  int cycle = 0;
  bit checking = 0;
  int checked = 0;
  int first_check = -1;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int failures = 0;

  task automatic sample(input int index, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (first_check < 0) begin
        first_check = cycle;
      end
      sample(0, {1'b0, in_ready});
      sample(1, {1'b0, out_valid});
      sample(2, {1'b0, out_first});
      sample(3, {1'b0, s_axi_awready});
      sample(4, {1'b0, s_axi_wready});
      sample(5, {1'b0, s_axi_bvalid});
      sample(6, s_axi_bresp);
      sample(7, {1'b0, s_axi_arready});
      sample(8, {1'b0, s_axi_rvalid});
      sample(9, s_axi_rresp);
      checked++;
    end
  end

  task automatic miss(input string text);
    $display("MISS: %s", text);
    failures++;
  endtask

  task automatic report(input int index, input string name);
    if (unknown_cycles[index] > 0) begin
      miss($sformatf("%s unknown in %0d cycles, first in cycle %0d", name, unknown_cycles[index], first_unknown[index]));
    end
  endtask

  // the clk falling edge just ahead of a cfg_clk rising edge
  task automatic before_cfg_edge();
    @(negedge clk);
    while (cfg_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int waited;
    before_cfg_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < TIMEOUT) begin
      before_cfg_edge();
      waited++;
    end
    before_cfg_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited == TIMEOUT) begin
      miss($sformatf("write to %h not accepted", address));
      return;
    end

    s_axi_bready = 1'b1;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT) begin
      before_cfg_edge();
      waited++;
    end
    if (waited == TIMEOUT) begin
      miss($sformatf("no response to the write to %h", address));
    end
    else if (s_axi_bresp !== 2'b00) begin
      miss($sformatf("write to %h answered %b", address, s_axi_bresp));
    end
    before_cfg_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, input logic [31:0] expected);
    int waited;
    before_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < TIMEOUT) begin
      before_cfg_edge();
      waited++;
    end
    before_cfg_edge();
    s_axi_arvalid = 1'b0;
    if (waited == TIMEOUT) begin
      miss($sformatf("read of %h not accepted", address));
      return;
    end

    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      before_cfg_edge();
      waited++;
    end
    if (waited == TIMEOUT) begin
      miss($sformatf("no response to the read of %h", address));
    end
    else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      miss($sformatf("read of %h gave %h, response %b, expected %h", address, s_axi_rdata, s_axi_rresp, expected));
    end
    before_cfg_edge();
    s_axi_rready = 1'b0;
  endtask

  // a few beats of a block, which stays incomplete
  task automatic send_beats();
    int waited;
    for (int beat = 0; beat < BEATS; beat++) begin
      in_valid = 1'b1;
      in_first = beat == 0;
      in_data = {8{8'(beat + 1)}};
      waited = 0;
      while (in_ready !== 1'b1 && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (waited == TIMEOUT) begin
        miss($sformatf("input beat %0d not taken", beat));
        break;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  // both resets at their minimum lengths from an unknown state, checks from
  // the cycle after the distribution registers have let go
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
      end
      begin
        repeat (CONFIG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;
        repeat (2) @(posedge cfg_clk);
      end
    join
    @(negedge clk);
    checking = 1;

    repeat (IDLE_CYCLES) @(negedge clk);
    axi_write(14'h0004, 32'h0000_0001);
    axi_read(14'h0004, 32'h0000_0001);
    send_beats();
    repeat (TAIL_CYCLES) @(negedge clk);
    checking = 0;

    report(0, "in_ready");
    report(1, "out_valid");
    report(2, "out_first");
    report(3, "s_axi_awready");
    report(4, "s_axi_wready");
    report(5, "s_axi_bvalid");
    report(6, "s_axi_bresp");
    report(7, "s_axi_arready");
    report(8, "s_axi_rvalid");
    report(9, "s_axi_rresp");
    $display("checked %0d clk cycles from cycle %0d", checked, first_check);
    $display("FOUR-STATE %s", failures == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule

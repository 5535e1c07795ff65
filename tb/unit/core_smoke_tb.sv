`timescale 1ps / 1ps

module core_smoke_tb;

  localparam int HALF_PERIOD = 457;
  localparam int MAX_BLOCKS = 16;
  localparam int CYCLE_LIMIT = 12000;

  logic        clk;
  logic        cfg_clk;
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

  logic [31:0] meta [4];
  logic [31:0] settings [3 * MAX_BLOCKS];
  logic [31:0] coefficients [2048];
  logic [63:0] in_beats [256 * MAX_BLOCKS];
  logic [79:0] out_beats [192 * MAX_BLOCKS];

  int blocks;
  int beats_in;
  int beats_out;
  int mismatches;
  int cycles;
  int first_errors;
  logic configured;
  int feed_limit;
  int starts;
  bit stream;
  bit jitter;
  bit slow;
  longint first_time;
  longint longest;
  string case_dir;

  // clk and cfg_clk rise together on every other clk edge
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD) clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // stimulus changes and checks run just after each rising edge, so every
  // handshake is decided on values that are stable up to the next edge
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(posedge cfg_clk);
      #1;
    end
    @(posedge cfg_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    if (s_axi_bresp != 2'b00) begin
      $display("ERROR: write to 0x%04h answered %0d", address, s_axi_bresp);
      mismatches++;
    end
    @(posedge cfg_clk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  // a block starts computing at a swap into a loaded half
  always @(posedge clk) begin
    if (dut.swap && dut.compute_loaded) begin
      starts++;
    end
  end

  // input beats, offered back to back
  logic input_taken;
  logic output_taken;
  logic [79:0] output_data;
  logic output_first;

  always begin
    @(posedge clk);
    #1;
    if (input_taken) begin
      beats_in++;
    end
    if (configured && beats_in < feed_limit && !(jitter && $urandom_range(3) == 0)
        && !(slow && $urandom_range(7) != 0)) begin
      in_valid = 1'b1;
      in_first = (beats_in % 256) == 0;
      in_data = in_beats[beats_in];
    end
    else begin
      in_valid = 1'b0;
    end
    input_taken = in_valid && in_ready;
  end

  // output beats against the model
  always begin
    @(posedge clk);
    #1;
    if (output_taken) begin
      if (beats_out < 192 * blocks) begin
        if (output_data !== out_beats[beats_out]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("ERROR: block %0d beat %0d got %020h expected %020h", beats_out / 192, beats_out % 192,
                     output_data, out_beats[beats_out]);
          end
        end
        if (output_first !== ((beats_out % 192) == 0)) begin
          first_errors++;
          if (first_errors <= 10) begin
            $display("ERROR: block %0d beat %0d out_first %b", beats_out / 192, beats_out % 192, output_first);
          end
        end
      end
      beats_out++;
    end
    if (output_taken && (beats_out - 1) % 192 == 0) begin
      if (beats_out > 1 && $time - first_time > longest) begin
        longest = $time - first_time;
      end
      first_time = $time;
    end
    if (jitter) begin
      out_ready = $urandom_range(2) != 0;
    end
    output_taken = rst_n && out_valid && out_ready;
    output_data = out_data;
    output_first = out_first;
  end

  initial begin
    stream = $test$plusargs("stream");
    jitter = $test$plusargs("jitter");
    slow = $test$plusargs("slow");
    longest = 0;
    first_time = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/bypass";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    blocks = meta[0];
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/in.hex"}, in_beats);
    $readmemh({case_dir, "/out.hex"}, out_beats);
    $readmemh({case_dir, "/coef.hex"}, coefficients);
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("CORE_SMOKE FAIL: case %s has %0d blocks", case_dir, blocks);
      $finish;
    end

    configured = 1'b0;
    feed_limit = 0;
    starts = 0;
    input_taken = 1'b0;
    output_taken = 1'b0;
    beats_in = 0;
    beats_out = 0;
    mismatches = 0;
    first_errors = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    if (meta[1] != 0) begin
      for (int w = 0; w < 2048; w++) begin
        axi_write(14'h2000 + 14'(4 * w), coefficients[w]);
      end
    end

    // each block's settings are written once the block before it has started
    configured = 1'b1;
    for (int block = 0; block < blocks; block++) begin
      while (starts < block && !stream) begin
        @(posedge clk);
      end
      if (block == 0 || !stream) begin
        axi_write(14'h0004, settings[3 * block]);
        axi_write(14'h000c, settings[3 * block + 1]);
        axi_write(14'h0010, settings[3 * block + 2]);
      end
      feed_limit = 256 * (block + 1);
      while (beats_in < feed_limit) begin
        @(posedge clk);
      end
    end

    cycles = 0;
    while (beats_out < 192 * blocks && cycles < CYCLE_LIMIT * (blocks + 1)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    $display("core smoke: case %s, %0d blocks, %0d beats in, %0d beats out, %0d mismatches, %0d out_first errors",
             case_dir, blocks, beats_in, beats_out, mismatches, first_errors);
    if (blocks > 1) begin
      $display("core smoke: longest interval between first output beats %0d cycles", longest / (2 * HALF_PERIOD));
    end
    if (stream && blocks > 2 && longest / (2 * HALF_PERIOD) > 11264 / cdeq_pkg::BUTTERFLIES + 256) begin
      $display("ERROR: blocks %0d cycles apart, more than %0d", longest / (2 * HALF_PERIOD),
               11264 / cdeq_pkg::BUTTERFLIES + 256);
      mismatches++;
    end
    if (beats_out == 192 * blocks && mismatches == 0 && first_errors == 0) begin
      $display("CORE_SMOKE PASS");
    end
    else begin
      $display("CORE_SMOKE FAIL");
    end
    $finish;
  end

endmodule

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
  logic [63:0] in_beats [256 * MAX_BLOCKS];
  logic [79:0] out_beats [192 * MAX_BLOCKS];

  int blocks;
  int beats_in;
  int beats_out;
  int mismatches;
  int cycles;
  int first_errors;
  logic configured;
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

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!s_axi_bvalid);
    s_axi_bready <= 1'b0;
    if (s_axi_bresp != 2'b00) begin
      $display("ERROR: write to 0x%04h answered %0d", address, s_axi_bresp);
      mismatches++;
    end
  endtask

  // input beats, offered back to back
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beats_in++;
    end
  end

  always @(posedge clk) begin
    if (!configured || beats_in + (in_valid && in_ready ? 1 : 0) >= 256 * blocks) begin
      in_valid <= 1'b0;
    end
    else begin
      int next;
      next = beats_in + (in_valid && in_ready ? 1 : 0);
      in_valid <= 1'b1;
      in_first <= (next % 256) == 0;
      in_data <= in_beats[next];
    end
  end

  // output beats against the model
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (beats_out < 192 * blocks) begin
        if (out_data !== out_beats[beats_out]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("ERROR: block %0d beat %0d got %020h expected %020h", beats_out / 192, beats_out % 192,
                     out_data, out_beats[beats_out]);
          end
        end
        if (out_first !== ((beats_out % 192) == 0)) begin
          first_errors++;
          if (first_errors <= 10) begin
            $display("ERROR: block %0d beat %0d out_first %b", beats_out / 192, beats_out % 192, out_first);
          end
        end
      end
      beats_out++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/bypass";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    blocks = meta[0];
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/in.hex"}, in_beats);
    $readmemh({case_dir, "/out.hex"}, out_beats);
    if (blocks < 1 || blocks > MAX_BLOCKS || meta[1] != 0) begin
      $display("CORE_SMOKE FAIL: case %s is not a bypass case of 1 to %0d blocks", case_dir, MAX_BLOCKS);
      $finish;
    end

    configured = 1'b0;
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
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    axi_write(14'h0004, settings[0]);
    axi_write(14'h000c, settings[1]);
    axi_write(14'h0010, settings[2]);
    configured <= 1'b1;

    cycles = 0;
    while (beats_out < 192 * blocks && cycles < CYCLE_LIMIT * (blocks + 1)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    $display("core smoke: case %s, %0d blocks, %0d beats in, %0d beats out, %0d mismatches, %0d out_first errors, %0d cycles",
             case_dir, blocks, beats_in, beats_out, mismatches, first_errors, cycles);
    if (beats_out == 192 * blocks && mismatches == 0 && first_errors == 0) begin
      $display("CORE_SMOKE PASS");
    end
    else begin
      $display("CORE_SMOKE FAIL");
    end
    $finish;
  end

endmodule

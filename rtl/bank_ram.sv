module bank_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_pending;
  logic        gated_clk;
  logic [63:0] macro_data;
  logic        macro_read;
  logic        macro_write;

  // the enables come from unreset pipeline registers, so the macro is kept
  // idle until reset has cleared them
  assign macro_read = read_enable & ~reset;
  assign macro_write = write_enable & ~reset;

  fakeregfile_128x64 regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_row),
    .ren_in    (macro_read),
    .rdata_out (macro_data),
    .waddr_in  (write_row),
    .wen_in    (macro_write),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_enable;
    end
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= macro_data;
  end

endmodule

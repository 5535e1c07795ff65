module axi_regs
  import cdeq_pkg::BUTTERFLIES;
(
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_pin,
  input  logic        scan_en,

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

  output logic        register_bypass,
  output logic [19:0] register_schedule_forward,
  output logic [17:0] register_schedule_inverse,
  output logic        register_control_written,
  output logic        register_forward_written,
  output logic        register_inverse_written,

  input  logic        status_core_active,
  input  logic        status_busy,
  input  logic [31:0] status_blocks_out,
  input  logic [15:0] status_dropped_beats,
  input  logic [15:0] status_frame_errors,

  output logic        window_start,
  output logic        window_write,
  output logic [8:0]  window_bin,
  output logic [1:0]  window_lane,
  output logic [31:0] window_data,
  output logic [3:0]  window_strobe,
  input  logic        window_idle,
  input  logic        window_done,
  input  logic        window_okay,
  input  logic [31:0] window_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] SCHEDULE_FWD = 3'd3;
  localparam logic [2:0] SCHEDULE_INV = 3'd4;
  localparam logic [2:0] BLOCKS_OUT = 3'd5;
  localparam logic [2:0] DROPPED = 3'd6;

  localparam logic [31:0] ID_VALUE = {16'hCDE0, 8'h01, 8'(BUTTERFLIES)};

  logic [13:2] write_address;
  logic        write_address_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_valid;
  logic [13:2] read_address;
  logic        read_address_valid;

  logic        write_accepted;
  logic        read_accepted;
  logic        write_taking;
  logic        read_taking;
  logic        write_to_window;
  logic        read_to_window;
  logic        write_waiting;
  logic        read_waiting;
  logic        window_free;
  logic        write_can_start;
  logic        read_can_start;

  logic        write_mapped;
  logic        read_mapped;
  logic        register_write;
  logic        register_clk;
  logic        read_load;
  logic        read_clk;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  // pin registers
  always_ff @(posedge cfg_clk) begin
    write_address <= s_axi_awaddr[13:2];
    write_address_valid <= s_axi_awvalid;
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    write_data_valid <= s_axi_wvalid;
    read_address <= s_axi_araddr[13:2];
    read_address_valid <= s_axi_arvalid;
  end

  // acceptance
  // the pin registers show valid one cycle late, so in the cycle after a ready
  // pulse they still hold the valid of the transfer just taken. write_taking
  // and read_taking mask that cycle.
  assign window_free = window_idle & ~((s_axi_awready | write_taking) & write_to_window)
                       & ~((s_axi_arready | read_taking) & read_to_window);

  assign write_can_start = write_address_valid & write_data_valid & ~s_axi_awready & ~write_taking & ~s_axi_bvalid & ~write_waiting & (~write_address[13] | (status_core_active & window_free));

  assign read_can_start = read_address_valid & ~s_axi_arready & ~read_taking & ~s_axi_rvalid & ~read_waiting & (~read_address[13] | (status_core_active & window_free & ~(write_can_start & write_address[13])));

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset | cfg_reset_pin) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
      write_taking <= 1'b0;
      read_taking <= 1'b0;
    end else begin
      s_axi_awready <= write_can_start;
      s_axi_arready <= read_can_start;
      write_taking <= s_axi_awready;
      read_taking <= s_axi_arready;
    end
  end

  assign s_axi_wready = s_axi_awready;

  always_ff @(posedge cfg_clk) begin
    if (write_can_start) begin
      write_to_window <= write_address[13];
    end
    if (read_can_start) begin
      read_to_window <= read_address[13];
    end
  end

  // a transfer is taken at the edge that ends a ready cycle, if the valids are
  // still high there. a master in reset drops them and may then move the other
  // lines, so the slave acts in the cycle after, on the pin registers of that
  // edge, and drops the transfer once the reset pin is seen low.
  assign write_accepted = write_taking & write_address_valid & write_data_valid & ~cfg_reset_pin;
  assign read_accepted = read_taking & read_address_valid & ~cfg_reset_pin;

  // window requests
  assign window_start = (write_accepted & write_to_window) | (read_accepted & read_to_window);
  assign window_write = write_accepted & write_to_window;
  assign window_bin = window_write ? write_address[12:4] : read_address[12:4];
  assign window_lane = window_write ? write_address[3:2] : read_address[3:2];
  assign window_data = write_data;
  assign window_strobe = write_strobe;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      write_waiting <= (write_waiting & ~window_done) | (write_accepted & write_to_window);
      read_waiting <= (read_waiting & ~window_done) | (read_accepted & read_to_window);
    end
  end

  // registers
  assign write_mapped = (write_address[12:5] == 8'd0) & (write_address[4:2] != 3'd7);
  assign register_write = write_accepted & ~write_to_window & write_mapped;

  clock_gate register_gate (
    .clk         (cfg_clk),
    .enable      (register_write | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (cfg_reset) begin
      register_bypass <= 1'b0;
      register_schedule_forward <= 20'h1_1111;
      register_schedule_inverse <= 18'h1_5400;
      register_control_written <= 1'b0;
      register_forward_written <= 1'b0;
      register_inverse_written <= 1'b0;
    end else begin
      case (write_address[4:2])
        CONTROL: begin
          if (write_strobe[0]) begin
            register_bypass <= write_data[0];
            register_control_written <= 1'b1;
          end
        end
        SCHEDULE_FWD: begin
          if (|write_strobe[2:0]) begin
            register_forward_written <= 1'b1;
          end
          if (write_strobe[0]) begin
            register_schedule_forward[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            register_schedule_forward[15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            register_schedule_forward[19:16] <= write_data[19:16];
          end
        end
        SCHEDULE_INV: begin
          if (|write_strobe[2:0]) begin
            register_inverse_written <= 1'b1;
          end
          if (write_strobe[0]) begin
            register_schedule_inverse[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            register_schedule_inverse[15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            register_schedule_inverse[17:16] <= write_data[17:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // write response
  // bready and rready reach bvalid and rvalid through one gate, because a
  // response must drop in the cycle after it is taken.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset | cfg_reset_pin) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_accepted & ~write_to_window) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end else if (write_waiting & window_done) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= window_okay ? OKAY : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  assign read_mapped = (read_address[12:5] == 8'd0) & (read_address[4:2] != 3'd7);

  always_comb begin
    case (read_address[4:2])
      ID: register_value = ID_VALUE;
      CONTROL: register_value = {31'd0, register_bypass};
      STATUS: register_value = {30'd0, status_busy, status_core_active};
      SCHEDULE_FWD: register_value = {12'd0, register_schedule_forward};
      SCHEDULE_INV: register_value = {14'd0, register_schedule_inverse};
      BLOCKS_OUT: register_value = status_blocks_out;
      DROPPED: register_value = {status_frame_errors, status_dropped_beats};
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    if (read_waiting) begin
      read_value = window_okay ? window_read_data : 32'd0;
      read_response = window_okay ? OKAY : SLVERR;
    end else begin
      read_value = read_mapped ? register_value : 32'd0;
      read_response = read_mapped ? OKAY : SLVERR;
    end
  end

  assign read_load = (read_accepted & ~read_to_window) | (read_waiting & window_done & ~cfg_reset_pin);

  clock_gate read_gate (
    .clk         (cfg_clk),
    .enable      (read_load | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cfg_reset) begin
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rresp <= read_response;
    end
    s_axi_rdata <= read_value;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset | cfg_reset_pin) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_load) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule

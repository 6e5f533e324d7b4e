// SPI register port in mode 0. The shift logic runs on the SPI clock and is cleared while chip select is high.
// When a read command is in, a toggle asks the core for the register value, which comes back in a held register
// with a toggle of its own. A write is held after its 48th bit and a toggle tells the core to write it.
module olv_spi_slave (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int TRANSFER_BITS = 48;
  localparam int COMMAND_BITS = 8;
  localparam int DATA_START = 16;

  // bit counter and input shifter
  logic [5:0]  bit_count;
  logic [30:0] shift_in;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'(TRANSFER_BITS)) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
    end
  end

  // Command and write data are held past the end of the transfer, so they are cleared by the chip reset only and
  // never by chip select. The core reads them a few core cycles after the matching toggle.
  logic        command_done;
  logic        transfer_done;
  logic [7:0]  command;
  logic        command_write;
  logic        read_toggle;
  logic        write_toggle;

  assign command_done = bit_count == 6'(COMMAND_BITS - 1);
  assign transfer_done = bit_count == 6'(TRANSFER_BITS - 1);
  assign command_write = command[7];

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else if (command_done) begin
      command <= {shift_in[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
    end else if (command_done && !shift_in[6]) begin
      read_toggle <= !read_toggle;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
    end else if (transfer_done && command_write) begin
      write_toggle <= !write_toggle;
    end
  end

  // held write data
  logic write_data_clk;

  olv_clock_gate u_gate_write_data (
    .clk_i(spi_clk),
    .enable_i(transfer_done && command_write),
    .test_enable_i(test_enable),
    .gclk_o(write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wdata <= '0;
    end else begin
      reg_wdata <= {shift_in, spi_mosi};
    end
  end

  // requests into the core
  logic read_toggle_core;
  logic write_toggle_core;
  logic read_toggle_seen;
  logic write_toggle_seen;
  logic read_request;
  logic write_request;

  olv_sync u_sync_read (
    .clk(clk),
    .rst_n(rst_n),
    .data_i(read_toggle),
    .data_o(read_toggle_core)
  );

  olv_sync u_sync_write (
    .clk(clk),
    .rst_n(rst_n),
    .data_i(write_toggle),
    .data_o(write_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen <= 1'b0;
      write_toggle_seen <= 1'b0;
    end else begin
      read_toggle_seen <= read_toggle_core;
      write_toggle_seen <= write_toggle_core;
    end
  end

  assign read_request = read_toggle_core != read_toggle_seen;
  assign write_request = write_toggle_core != write_toggle_seen;

  // register access
  logic reg_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= '0;
    end else if (read_request || write_request) begin
      reg_address <= command[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_read <= read_request;
      reg_write <= write_request;
    end
  end

  // held read data and answer
  logic        read_data_clk;
  logic [31:0] read_data;
  logic        read_ack;

  olv_clock_gate u_gate_read_data (
    .clk_i(clk),
    .enable_i(reg_read),
    .test_enable_i(test_enable),
    .gclk_o(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= reg_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else if (reg_read) begin
      read_ack <= !read_ack;
    end
  end

  // answer back in the SPI domain
  logic read_ack_spi;
  logic read_ready;

  olv_sync u_sync_ack (
    .clk(spi_clk),
    .rst_n(rst_n),
    .data_i(read_ack),
    .data_o(read_ack_spi)
  );

  assign read_ready = read_ack_spi == read_toggle;

  // output shifter
  logic        shift_out_load;
  logic        shift_out_enable;
  logic        shift_out_clk;
  logic [31:0] shift_out;
  logic        data_phase;

  assign shift_out_load = bit_count == 6'(DATA_START - 1);
  assign shift_out_enable = !command_write && bit_count >= 6'(DATA_START - 1) && bit_count < 6'(TRANSFER_BITS - 1);
  assign data_phase = !command_write && bit_count >= 6'(DATA_START) && bit_count < 6'(TRANSFER_BITS);

  olv_clock_gate u_gate_shift_out (
    .clk_i(spi_clk),
    .enable_i(shift_out_enable),
    .test_enable_i(test_enable),
    .gclk_o(shift_out_clk)
  );

  // A core that has not answered by bit 16 gives zeros rather than a half-settled value.
  always_ff @(posedge shift_out_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_out <= '0;
    end else if (shift_out_load) begin
      shift_out <= read_ready ? read_data : '0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // MISO launches on the falling edge, half an SCK period ahead of the host's sampling edge.
  always_ff @(negedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= data_phase && shift_out[31];
    end
  end

endmodule

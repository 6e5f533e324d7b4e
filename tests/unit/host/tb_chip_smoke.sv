// Chip-level wiring check through the pads: SPI, registers, memories, BIST and the frame timer
`timescale 1ps / 1ps

module tb_chip_smoke;

  localparam int CORE_PERIOD = 7143;
  localparam int SENSOR_PERIOD = 20000;
  localparam int SCK_HALF = 50000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       sensor_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        sensor_conv;
  wire        pose_clk;
  wire [7:0]  pose_data;
  wire        pose_valid;
  wire        pose_irq;
  wire [3:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(SENSOR_PERIOD / 2) sensor_clk = !sensor_clk;

  olivinex_pe dut (
    .clk_i(clk),
    .rst_n_i(rst_n),
    .spi_sck_i(spi_sck),
    .spi_cs_n_i(spi_cs_n),
    .spi_mosi_i(spi_mosi),
    .spi_miso_o(spi_miso),
    .sensor_clk_i(sensor_clk),
    .sensor_strobe_i(1'b0),
    .sensor_data_i(4'd0),
    .sensor_conv_o(sensor_conv),
    .pose_clk_o(pose_clk),
    .pose_data_o(pose_data),
    .pose_valid_o(pose_valid),
    .pose_irq_o(pose_irq),
    .test_mode_i(1'b0),
    .scan_en_i(1'b0),
    .scan_in_i(4'd0),
    .scan_out_o(scan_out)
  );

  int errors = 0;
  logic [31:0] value;

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    if (seen !== expected) begin
      errors++;
      $display("FAIL %0t ps: %s read 0x%08h, expected 0x%08h", $time, what, seen, expected);
    end
  endtask

  task automatic spi_transfer(input logic write, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] read_value);
    logic [47:0] frame;
    frame = {write, address, 8'h00, data};
    read_value = '0;
    #($urandom_range(CORE_PERIOD * 3));
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      spi_mosi = frame[47 - bit_index];
      if (write && address == 7'h06 && bit_index == 40 && $test$plusargs("corrupt")) begin
        spi_mosi = !spi_mosi;
      end
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (bit_index >= 16) begin
        read_value[47 - bit_index] = spi_miso;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(150000);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_transfer(1'b0, address, 32'h0, value);
    check_value(value, expected, what);
  endtask

  // frame timer
  int conv_rises = 0;
  time first_rise = 0;
  time last_rise = 0;

  always @(posedge sensor_conv) begin
    conv_rises++;
    if (conv_rises == 1) begin
      first_rise = $time;
    end
    last_rise = $time;
  end

  // The reset is released for a few cycles first: the register banks behind clock gates only see a reset edge
  // once the reset synchronizer has been high, as every flop starts at 0 in Verilator.
  initial begin
    #(CORE_PERIOD * 4);
    rst_n = 1'b0;
    #(200000);
    rst_n = 1'b1;
    #(100000);

    // registers through the pads
    expect_read(7'h00, 32'h4F50_0001, "ID");
    expect_read(7'h04, 32'd5000, "FRAME_PERIOD");
    spi_write(7'h06, 32'h0000_0321);
    expect_read(7'h06, 32'h0000_0321, "FIT_DAMPING");

    // table write and read back through the memory system
    spi_write(7'h08, 32'h0000_0105);
    spi_write(7'h09, 32'h3333_4444);
    spi_write(7'h0A, 32'h0000_2222);
    spi_write(7'h0D, 32'h2);
    spi_write(7'h08, 32'h0000_0305);
    spi_write(7'h09, 32'h5555_6666);
    spi_write(7'h0D, 32'h2);
    spi_write(7'h08, 32'h0000_0105);
    spi_write(7'h0D, 32'h1);
    expect_read(7'h0B, 32'h3333_4444, "offset word, low half");
    expect_read(7'h0C, 32'h0000_2222, "offset word, high half");
    spi_write(7'h08, 32'h0000_0305);
    spi_write(7'h0D, 32'h1);
    expect_read(7'h0B, 32'h5555_6666, "trim word");
    expect_read(7'h0C, 32'h0000_0000, "trim word, high half");
    expect_read(7'h02, 32'h0000_0000, "STATUS after the accesses");

    // frame timer at a short period
    spi_write(7'h04, 32'd2000);
    spi_write(7'h01, 32'h4);
    #(SENSOR_PERIOD * 2000 * 3 + SENSOR_PERIOD * 10);
    if (conv_rises < 2 || (last_rise - first_rise) % (SENSOR_PERIOD * 2000) != 0) begin
      errors++;
      $display("FAIL sensor_conv: %0d rises, %0t ps apart", conv_rises, last_rise - first_rise);
    end
    $display("sensor_conv rose %0d times", conv_rises);
    spi_write(7'h01, 32'h0);
    spi_write(7'h02, 32'hFF);

    // BIST
    spi_write(7'h0E, 32'h1);
    wait (dut.u_core.bist_busy === 1'b0);
    spi_transfer(1'b0, 7'h02, 32'h0, value);
    check_value(value & 32'hFFFF_FFFE, 32'h0000_0020, "STATUS after BIST, RX_ERROR aside");
    expect_read(7'h0F, 32'h0000_0000, "BIST_RESULT");

    if (errors == 0) begin
      $display("PASS tb_chip_smoke");
    end else begin
      $display("FAIL tb_chip_smoke");
    end
    $finish;
  end

endmodule

// Four-state reset check of olivinex_pe: no output pin and no listed control register is X or Z after reset
`timescale 1ns / 1ps

module tb_reset_x;

  localparam real CORE_HALF = 7.142857 / 2.0;
  localparam real SENSOR_HALF = 10.0;
  localparam real RESET_NS = 250.0;
  localparam real RUN_NS = 3000.0;

  reg clk_i = 1'b0;
  reg rst_n_i = 1'b0;
  reg sensor_clk_i = 1'b0;

  wire       spi_miso_o;
  wire       sensor_conv_o;
  wire       pose_clk_o;
  wire [7:0] pose_data_o;
  wire       pose_valid_o;
  wire       pose_irq_o;
  wire [3:0] scan_out_o;

  // SPI idle as between transfers, test inputs low
  olivinex_pe dut (
    .clk_i(clk_i),
    .rst_n_i(rst_n_i),
    .spi_sck_i(1'b0),
    .spi_cs_n_i(1'b1),
    .spi_mosi_i(1'b0),
    .spi_miso_o(spi_miso_o),
    .sensor_clk_i(sensor_clk_i),
    .sensor_strobe_i(1'b0),
    .sensor_data_i(4'h0),
    .sensor_conv_o(sensor_conv_o),
    .pose_clk_o(pose_clk_o),
    .pose_data_o(pose_data_o),
    .pose_valid_o(pose_valid_o),
    .pose_irq_o(pose_irq_o),
    .test_mode_i(1'b0),
    .scan_en_i(1'b0),
    .scan_in_i(4'h0),
    .scan_out_o(scan_out_o)
  );

  `include "probes.vh"

  always #(CORE_HALF) clk_i = ~clk_i;

  // sensor clock out of phase with the core clock
  initial begin
    #(3.3);
    forever #(SENSOR_HALF) sensor_clk_i = ~sensor_clk_i;
  end

  // output pins
  localparam integer PINS = 17;
  wire [PINS-1:0] pin = {scan_out_o, pose_irq_o, pose_valid_o, pose_data_o, pose_clk_o, sensor_conv_o, spi_miso_o};
  reg [8*16-1:0] pin_name [0:PINS-1];

  initial begin
    pin_name[0] = "spi_miso_o";
    pin_name[1] = "sensor_conv_o";
    pin_name[2] = "pose_clk_o";
    pin_name[3] = "pose_data_o[0]";
    pin_name[4] = "pose_data_o[1]";
    pin_name[5] = "pose_data_o[2]";
    pin_name[6] = "pose_data_o[3]";
    pin_name[7] = "pose_data_o[4]";
    pin_name[8] = "pose_data_o[5]";
    pin_name[9] = "pose_data_o[6]";
    pin_name[10] = "pose_data_o[7]";
    pin_name[11] = "pose_valid_o";
    pin_name[12] = "pose_irq_o";
    pin_name[13] = "scan_out_o[0]";
    pin_name[14] = "scan_out_o[1]";
    pin_name[15] = "scan_out_o[2]";
    pin_name[16] = "scan_out_o[3]";
  end

  // Every signal is judged on each falling clk_i edge from the fourth cycle of reset on, and each one
  // is reported once.
  reg checking = 1'b0;
  reg [PINS-1:0] pin_failed = 0;
  reg [PROBES-1:0] probe_failed = 0;
  integer failures = 0;
  integer samples = 0;
  integer index;

  always @(negedge clk_i) begin
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < PINS; index = index + 1) begin
        if (pin[index] !== 1'b0 && pin[index] !== 1'b1 && !pin_failed[index]) begin
          pin_failed[index] = 1'b1;
          failures = failures + 1;
          $display("X on pin %0s at %0.3f ns (rst_n_i %b)", pin_name[index], $realtime, rst_n_i);
        end
      end
      for (index = 0; index < PROBES; index = index + 1) begin
        if (probe[index] !== 1'b0 && probe[index] !== 1'b1 && !probe_failed[index]) begin
          probe_failed[index] = 1'b1;
          failures = failures + 1;
          $display("X in register %0s at %0.3f ns (rst_n_i %b)", probe_name[index], $realtime, rst_n_i);
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk_i);
    checking = 1'b1;
    #(RESET_NS - 4 * 2 * CORE_HALF);
    rst_n_i = 1'b1;
    #(RUN_NS);
    if (failures == 0 && samples > 400) begin
      $display("RESET-X PASS: %0d pins and %0d control registers known over %0d clk_i cycles", PINS, PROBES,
               samples);
    end else begin
      $display("RESET-X FAIL: %0d signals unknown, %0d clk_i cycles checked", failures, samples);
    end
    $finish;
  end

endmodule

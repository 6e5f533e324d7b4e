`timescale 1ns / 1ps

module tb_clock_reset;

  localparam real CORE_PERIOD = 7.142857;
  localparam real SENSOR_PERIOD = 20.0;

  logic clk_i = 1'b0;
  logic sensor_clk_i = 1'b0;
  logic spi_sck_i = 1'b0;
  logic rst_n_i;
  logic spi_cs_n_i = 1'b1;
  logic test_mode_i = 1'b0;
  logic sensor_clk;
  logic spi_clk;
  logic core_rst_n;
  logic sensor_rst_n;
  logic spi_rst_n;

  string bad = "";
  int errors = 0;

  olv_clock_reset dut (
    .clk_i(clk_i),
    .rst_n_i(rst_n_i),
    .sensor_clk_i(sensor_clk_i),
    .spi_sck_i(spi_sck_i),
    .spi_cs_n_i(spi_cs_n_i),
    .test_mode_i(test_mode_i),
    .sensor_clk(sensor_clk),
    .spi_clk(spi_clk),
    .core_rst_n(core_rst_n),
    .sensor_rst_n(sensor_rst_n),
    .spi_rst_n(spi_rst_n)
  );

  always #(CORE_PERIOD / 2.0) clk_i = ~clk_i;
  always #(SENSOR_PERIOD / 2.0) sensor_clk_i = ~sensor_clk_i;

  // reset asserted as an edge, so that every flop sees it
  initial begin
    #1;
    rst_n_i = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s (at %0t)", message, $time);
  endtask

  task automatic expect_resets(input logic core, input logic sensor, input logic spi, input string when);
    if (core_rst_n !== core || sensor_rst_n !== sensor || spi_rst_n !== spi) begin
      fail($sformatf("%s: resets core %b sensor %b spi %b, expected %b %b %b",
                     when, core_rst_n, sensor_rst_n, spi_rst_n, core, sensor, spi));
    end
  endtask

  // clocks follow their source for 200 ns
  task automatic expect_clocks(input bit bypass, input string when);
    // sample off the edges, so that a source and its mux output are never compared in the same step
    #0.137;
    for (int step = 0; step < 400; step++) begin
      #0.5;
      if (sensor_clk !== (bypass ? clk_i : sensor_clk_i) || spi_clk !== (bypass ? clk_i : spi_sck_i)) begin
        fail($sformatf("%s: sensor_clk %b spi_clk %b with clk_i %b sensor_clk_i %b spi_sck_i %b",
                       when, sensor_clk, spi_clk, clk_i, sensor_clk_i, spi_sck_i));
        break;
      end
    end
  endtask

  // release takes exactly two edges of the domain clock
  task automatic check_release(input string domain);
    int edges;
    edges = 0;
    while (edges < 4 && (domain == "core" ? core_rst_n : sensor_rst_n) !== 1'b1) begin
      if (domain == "core") begin
        @(posedge clk_i);
      end else begin
        @(posedge sensor_clk_i);
      end
      #0.1;
      edges++;
    end
    if (edges != 2) begin
      fail($sformatf("release: %s reset released after %0d clock edges", domain, edges));
    end else begin
      $display("release: %s reset released at the second %s clock edge", domain, domain);
    end
  endtask

  initial begin
    void'($value$plusargs("bad=%s", bad));

    // functional mode
    #50.3;
    expect_resets(1'b0, 1'b0, 1'b0, "reset held");
    expect_clocks(1'b0, "func clocks");
    rst_n_i = 1'b1;
    fork
      check_release("core");
      check_release("sensor");
      if (bad == "release") begin
        @(posedge clk_i);
        #1;
        rst_n_i = 1'b0;
        #0.5;
        rst_n_i = 1'b1;
      end
    join
    expect_resets(1'b1, 1'b1, 1'b0, "after release, chip select high");

    // SPI reset follows the chip select at once
    #13.1;
    spi_cs_n_i = 1'b0;
    #0.1;
    expect_resets(1'b1, 1'b1, 1'b1, "chip select low");
    fork
      repeat (6) begin
        #50 spi_sck_i = 1'b1;
        #50 spi_sck_i = 1'b0;
      end
      expect_clocks(1'b0, "func SPI clock");
    join
    spi_cs_n_i = 1'b1;
    #0.1;
    expect_resets(1'b1, 1'b1, 1'b0, "chip select high");
    spi_cs_n_i = 1'b0;

    // chip reset in mid-operation asserts every reset at once
    #17.3;
    rst_n_i = 1'b0;
    #0.1;
    expect_resets(1'b0, 1'b0, 1'b0, "chip reset asserted");
    #200;
    rst_n_i = 1'b1;
    fork
      check_release("core");
      check_release("sensor");
    join

    // test mode: clocks on clk_i, resets held inactive
    if (bad != "bypass") begin
      test_mode_i = 1'b1;
    end
    spi_cs_n_i = 1'b1;
    rst_n_i = 1'b0;
    #0.1;
    expect_resets(1'b1, 1'b1, 1'b1, "test mode with chip reset and chip select high");
    fork
      repeat (3) begin
        #50 spi_sck_i = 1'b1;
        #50 spi_sck_i = 1'b0;
      end
      expect_clocks(1'b1, "test mode clocks");
    join
    $display("test mode: sensor and SPI clocks follow clk_i, resets held inactive");

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule

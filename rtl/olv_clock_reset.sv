module olv_clock_reset (
  input  logic clk_i,
  input  logic rst_n_i,
  input  logic sensor_clk_i,
  input  logic spi_sck_i,
  input  logic spi_cs_n_i,
  input  logic test_mode_i,
  output logic sensor_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic sensor_rst_n,
  output logic spi_rst_n
);

  // test clock muxes
  olv_clock_mux sensor_clock_mux (
    .clk0_i(sensor_clk_i),
    .clk1_i(clk_i),
    .select_i(test_mode_i),
    .clk_o(sensor_clk)
  );

  olv_clock_mux spi_clock_mux (
    .clk0_i(spi_sck_i),
    .clk1_i(clk_i),
    .select_i(test_mode_i),
    .clk_o(spi_clk)
  );

  // chip reset, released per domain
  olv_reset_sync core_reset_sync (
    .clk(clk_i),
    .rst_n_i(rst_n_i),
    .test_mode_i(test_mode_i),
    .rst_n_o(core_rst_n)
  );

  olv_reset_sync sensor_reset_sync (
    .clk(sensor_clk),
    .rst_n_i(rst_n_i),
    .test_mode_i(test_mode_i),
    .rst_n_o(sensor_rst_n)
  );

  // The SPI reset is released directly, without a synchronizer. SCK only
  // runs during a transfer, so a synchronizer would swallow its first edges.
  // The release at the falling chip select has half an SCK period before the
  // first rising edge, which covers the flops' recovery time.
  assign spi_rst_n = test_mode_i | (rst_n_i & ~spi_cs_n_i);

endmodule

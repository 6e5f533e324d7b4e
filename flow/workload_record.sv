// Top-level testbench with the chip's pins written to a file, for the activity replay
`timescale 1ns / 1ps

module workload_record;

  olivinex_pe_tb bench ();

  wire [16:0] inputs = {bench.clk_i, bench.rst_n_i, bench.spi_sck_i, bench.spi_cs_n_i, bench.spi_mosi_i,
                        bench.sensor_clk_i, bench.sensor_strobe_i, bench.sensor_data_i, bench.test_mode_i,
                        bench.scan_en_i, bench.scan_in_i};
  wire [16:0] outputs = {bench.spi_miso_o, bench.sensor_conv_o, bench.pose_clk_o, bench.pose_data_o,
                         bench.pose_valid_o, bench.pose_irq_o, bench.scan_out_o};

  // one line a change, time in ps
  integer pins_file = 0;

  initial begin
    string name;
    if (!$value$plusargs("pins_file=%s", name)) begin
      $display("WORKLOAD RECORD FAIL: no +pins_file");
      $fatal(1);
    end
    pins_file = $fopen(name, "w");
    if (pins_file == 0) begin
      $display("WORKLOAD RECORD FAIL: cannot write %s", name);
      $fatal(1);
    end
  end

  always @(inputs) begin
    if (pins_file != 0) $fwrite(pins_file, "i %0d %h\n", longint'($realtime * 1000.0), inputs);
  end

  always @(outputs) begin
    if (pins_file != 0) $fwrite(pins_file, "o %0d %h\n", longint'($realtime * 1000.0), outputs);
  end

  final begin
    if (pins_file != 0) $fclose(pins_file);
  end

endmodule

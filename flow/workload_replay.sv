// The chip alone, driven from the recorded pins of a workload run, with its activity written over a window
`timescale 1ps / 1ps

module workload_replay;

  logic clk_i = 1'b0;
  logic rst_n_i = 1'b1;
  logic spi_sck_i = 1'b0;
  logic spi_cs_n_i = 1'b0;
  logic spi_mosi_i = 1'b0;
  logic sensor_clk_i = 1'b0;
  logic sensor_strobe_i = 1'b0;
  logic [3:0] sensor_data_i = 4'h0;
  logic test_mode_i = 1'b0;
  logic scan_en_i = 1'b0;
  logic [3:0] scan_in_i = 4'h0;
  wire spi_miso_o;
  wire sensor_conv_o;
  wire pose_clk_o;
  wire [7:0] pose_data_o;
  wire pose_valid_o;
  wire pose_irq_o;
  wire [3:0] scan_out_o;

  olivinex_pe dut (
    .clk_i(clk_i),
    .rst_n_i(rst_n_i),
    .spi_sck_i(spi_sck_i),
    .spi_cs_n_i(spi_cs_n_i),
    .spi_mosi_i(spi_mosi_i),
    .spi_miso_o(spi_miso_o),
    .sensor_clk_i(sensor_clk_i),
    .sensor_strobe_i(sensor_strobe_i),
    .sensor_data_i(sensor_data_i),
    .sensor_conv_o(sensor_conv_o),
    .pose_clk_o(pose_clk_o),
    .pose_data_o(pose_data_o),
    .pose_valid_o(pose_valid_o),
    .pose_irq_o(pose_irq_o),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .scan_in_i(scan_in_i),
    .scan_out_o(scan_out_o)
  );

  wire [16:0] outputs = {spi_miso_o, sensor_conv_o, pose_clk_o, pose_data_o, pose_valid_o, pose_irq_o, scan_out_o};

  // With tracing on, Verilator 5.046 stops with an internal error on an initial block that
  // starts with #0 or declares its own variables, so the reads share one block and the
  // variables are the module's.
  string pins_name;
  string outputs_name;
  string activity_name;
  longint from_ps;
  longint to_ps;
  integer outputs_file = 0;
  real from_ns;
  real to_ns;
  integer pins_file;
  integer fields;
  byte kind;
  longint at;
  logic [16:0] value;
  bit reading = 1'b1;

  initial begin
    if (!$value$plusargs("pins_file=%s", pins_name) || !$value$plusargs("outputs_file=%s", outputs_name)
        || !$value$plusargs("activity_file=%s", activity_name) || !$value$plusargs("from_ns=%f", from_ns)
        || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("WORKLOAD REPLAY FAIL: +pins_file, +outputs_file, +activity_file, +from_ns and +to_ns are needed");
      $fatal(1);
    end
    from_ps = longint'(from_ns * 1000.0);
    to_ps = longint'(to_ns * 1000.0);
    outputs_file = $fopen(outputs_name, "w");
    if (outputs_file == 0) begin
      $display("WORKLOAD REPLAY FAIL: cannot write %s", outputs_name);
      $fatal(1);
    end

    // recorded input changes, applied at their own times
    pins_file = $fopen(pins_name, "r");
    if (pins_file == 0) begin
      $display("WORKLOAD REPLAY FAIL: cannot read %s", pins_name);
      $fatal(1);
    end
    while (reading) begin
      fields = $fscanf(pins_file, "%c %d %h\n", kind, at, value);
      if (fields != 3) begin
        if (!$feof(pins_file)) begin
          $display("WORKLOAD REPLAY FAIL: unreadable line in %s", pins_name);
          $fatal(1);
        end
        reading = 1'b0;
      end else if (at > to_ps) begin
        reading = 1'b0;
      end else if (kind == "i") begin
        if (at > $time) #(at - $time);
        {clk_i, rst_n_i, spi_sck_i, spi_cs_n_i, spi_mosi_i, sensor_clk_i, sensor_strobe_i, sensor_data_i,
         test_mode_i, scan_en_i, scan_in_i} = value;
      end
    end
    $fclose(pins_file);
  end

  // activity window
  initial begin
    #1;
    #(from_ps - 1);
    $dumpfile(activity_name);
    $dumpvars(0, dut);
    $display("activity from %0d ps", $time);
    #(to_ps - from_ps);
    $display("activity to %0d ps", $time);
    $fclose(outputs_file);
    outputs_file = 0;
    $display("WORKLOAD REPLAY DONE");
    $finish;
  end

  always @(outputs) begin
    if (outputs_file != 0) $fwrite(outputs_file, "o %0d %h\n", $time, outputs);
  end

endmodule

// Chip top: the 64-pad ring around one olv_core. Pad instance names carry their side and order for the floorplan.
module olivinex_pe (
  input  wire       clk_i,
  input  wire       rst_n_i,
  input  wire       spi_sck_i,
  input  wire       spi_cs_n_i,
  input  wire       spi_mosi_i,
  output wire       spi_miso_o,
  input  wire       sensor_clk_i,
  input  wire       sensor_strobe_i,
  input  wire [3:0] sensor_data_i,
  output wire       sensor_conv_o,
  output wire       pose_clk_o,
  output wire [7:0] pose_data_o,
  output wire       pose_valid_o,
  output wire       pose_irq_o,
  input  wire       test_mode_i,
  input  wire       scan_en_i,
  input  wire [3:0] scan_in_i,
  output wire [3:0] scan_out_o,
  inout  wire [3:0] reserved_io
);

  // core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_spi_sck;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_sensor_clk;
  wire       core_sensor_strobe;
  wire [3:0] core_sensor_data;
  wire       core_sensor_conv;
  wire       core_pose_clk;
  wire [7:0] core_pose_data;
  wire       core_pose_valid;
  wire       core_pose_irq;
  wire       core_test_mode;
  wire       core_scan_en;

  // The scan chains are stitched in the flow, which connects these pad outputs to the chain heads.
  wire [3:0] core_scan_in;

  // west: reserved, then the sensor port (south to north)
  (* keep *) sg13g2_IOPadAnalog u_pad_w_reserved_0 (.pad(reserved_io[0]));
  (* keep *) sg13g2_IOPadAnalog u_pad_w_reserved_1 (.pad(reserved_io[1]));
  (* keep *) sg13g2_IOPadAnalog u_pad_w_reserved_2 (.pad(reserved_io[2]));
  (* keep *) sg13g2_IOPadAnalog u_pad_w_reserved_3 (.pad(reserved_io[3]));
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_0 ();
  sg13g2_IOPadIn u_pad_w_sensor_data_0 (.pad(sensor_data_i[0]), .p2c(core_sensor_data[0]));
  sg13g2_IOPadIn u_pad_w_sensor_data_1 (.pad(sensor_data_i[1]), .p2c(core_sensor_data[1]));
  sg13g2_IOPadIn u_pad_w_sensor_strobe (.pad(sensor_strobe_i), .p2c(core_sensor_strobe));
  sg13g2_IOPadIn u_pad_w_sensor_clk (.pad(sensor_clk_i), .p2c(core_sensor_clk));
  sg13g2_IOPadIn u_pad_w_sensor_data_2 (.pad(sensor_data_i[2]), .p2c(core_sensor_data[2]));
  sg13g2_IOPadIn u_pad_w_sensor_data_3 (.pad(sensor_data_i[3]), .p2c(core_sensor_data[3]));
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();
  sg13g2_IOPadOut16mA u_pad_w_sensor_conv (.pad(sensor_conv_o), .c2p(core_sensor_conv));
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_1 ();

  // north: SPI, clock and reset (west to east)
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_0 ();
  sg13g2_IOPadOut16mA u_pad_n_spi_miso (.pad(spi_miso_o), .c2p(core_spi_miso));
  sg13g2_IOPadIn u_pad_n_spi_mosi (.pad(spi_mosi_i), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_n_spi_cs_n (.pad(spi_cs_n_i), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_n_spi_sck (.pad(spi_sck_i), .p2c(core_spi_sck));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_1 ();
  sg13g2_IOPadIn u_pad_n_clk (.pad(clk_i), .p2c(core_clk));
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_1 ();
  sg13g2_IOPadIn u_pad_n_rst_n (.pad(rst_n_i), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_3 ();

  // east: pose port (south to north)
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  sg13g2_IOPadOut16mA u_pad_e_pose_data_0 (.pad(pose_data_o[0]), .c2p(core_pose_data[0]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_1 (.pad(pose_data_o[1]), .c2p(core_pose_data[1]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_2 (.pad(pose_data_o[2]), .c2p(core_pose_data[2]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_3 (.pad(pose_data_o[3]), .c2p(core_pose_data[3]));
  sg13g2_IOPadOut16mA u_pad_e_pose_clk (.pad(pose_clk_o), .c2p(core_pose_clk));
  sg13g2_IOPadOut16mA u_pad_e_pose_valid (.pad(pose_valid_o), .c2p(core_pose_valid));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_4 (.pad(pose_data_o[4]), .c2p(core_pose_data[4]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_5 (.pad(pose_data_o[5]), .c2p(core_pose_data[5]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_6 (.pad(pose_data_o[6]), .c2p(core_pose_data[6]));
  sg13g2_IOPadOut16mA u_pad_e_pose_data_7 (.pad(pose_data_o[7]), .c2p(core_pose_data[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_1 ();
  sg13g2_IOPadOut16mA u_pad_e_pose_irq (.pad(pose_irq_o), .c2p(core_pose_irq));

  // south: test (west to east)
  sg13g2_IOPadIn u_pad_s_test_mode (.pad(test_mode_i), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_s_scan_en (.pad(scan_en_i), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_s_scan_in_0 (.pad(scan_in_i[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_s_scan_in_1 (.pad(scan_in_i[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_0 ();
  sg13g2_IOPadIn u_pad_s_scan_in_2 (.pad(scan_in_i[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_pad_s_scan_in_3 (.pad(scan_in_i[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_1 ();
  sg13g2_IOPadOut16mA u_pad_s_scan_out_0 (.pad(scan_out_o[0]), .c2p(1'b0));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_1 (.pad(scan_out_o[1]), .c2p(1'b0));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_2 (.pad(scan_out_o[2]), .c2p(1'b0));
  sg13g2_IOPadOut16mA u_pad_s_scan_out_3 (.pad(scan_out_o[3]), .c2p(1'b0));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_2 ();

  olv_core #(
    .MAC_COLUMNS(5)
  ) u_core (
    .clk_i(core_clk),
    .rst_n_i(core_rst_n),
    .test_mode_i(core_test_mode),
    .scan_en_i(core_scan_en),
    .spi_sck_i(core_spi_sck),
    .spi_cs_n_i(core_spi_cs_n),
    .spi_mosi_i(core_spi_mosi),
    .spi_miso_o(core_spi_miso),
    .sensor_clk_i(core_sensor_clk),
    .sensor_strobe_i(core_sensor_strobe),
    .sensor_data_i(core_sensor_data),
    .sensor_conv_o(core_sensor_conv),
    .pose_clk_o(core_pose_clk),
    .pose_data_o(core_pose_data),
    .pose_valid_o(core_pose_valid),
    .pose_irq_o(core_pose_irq)
  );

endmodule

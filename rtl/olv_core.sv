// Everything inside the pad ring: clocks and resets, receiver, memories, SPI and registers, fit engine and pose port.
module olv_core
  import olv_pkg::*;
#(
  parameter int MAC_COLUMNS = 6
) (
  input  logic       clk_i,
  input  logic       rst_n_i,
  input  logic       test_mode_i,
  input  logic       scan_en_i,

  input  logic       spi_sck_i,
  input  logic       spi_cs_n_i,
  input  logic       spi_mosi_i,
  output logic       spi_miso_o,

  input  logic       sensor_clk_i,
  input  logic       sensor_strobe_i,
  input  logic [3:0] sensor_data_i,
  output logic       sensor_conv_o,

  output logic       pose_clk_o,
  output logic [7:0] pose_data_o,
  output logic       pose_valid_o,
  output logic       pose_irq_o
);

  // clocks and resets
  logic sensor_clk;
  logic spi_clk;
  logic core_rst_n;
  logic sensor_rst_n;
  logic spi_rst_n;

  olv_clock_reset u_clock_reset (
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

  // register access
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  olv_spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_rst_n(spi_rst_n),
    .spi_mosi(spi_mosi_i),
    .spi_miso(spi_miso_o),
    .clk(clk_i),
    .rst_n(core_rst_n),
    .test_enable(scan_en_i),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // registers
  logic        rx_reset;
  logic        fit_reset;
  logic        timer_enable;
  logic [15:0] frame_period;
  logic [7:0]  status;
  logic [15:0] reach;
  logic [15:0] damping;
  logic [15:0] threshold;
  logic [3:0]  slot_load;
  logic [3:0]  slot_enable_in;
  logic [5:0]  slot_mover_in [SLOTS];
  logic [23:0] slot_pose_in [SLOTS][PARAMS];
  logic [3:0]  slot_enable;
  logic [7:0]  slot_status [SLOTS];
  logic        irq_level;
  logic        irq_set;
  logic        mem_req;
  logic [2:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic        mem_write;
  logic [63:0] mem_wdata;
  logic        mem_done;
  logic [63:0] mem_rdata;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [6:0]  bist_fail;

  // receiver and frame control
  logic        rx_error_set;
  logic        rx_overrun_set;
  logic        engine_idle;
  logic        mem_busy;
  logic        swap_busy;
  logic        fb_active;
  logic        frame_start;
  logic [7:0]  frame_number;
  logic [7:0]  rx_status;
  logic        rx_wr_en;
  logic [7:0]  rx_wr_addr;
  logic [47:0] rx_wr_data;

  olv_regfile u_regfile (
    .clk(clk_i),
    .rst_n(core_rst_n),
    .test_enable(scan_en_i),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .rx_reset(rx_reset),
    .fit_reset(fit_reset),
    .timer_enable(timer_enable),
    .frame_period(frame_period),
    .status(status),
    .rx_error_set(rx_error_set),
    .rx_overrun_set(rx_overrun_set),
    .frame_number(frame_number),
    .frame_start(frame_start),
    .reach(reach),
    .damping(damping),
    .threshold(threshold),
    .slot_load(slot_load),
    .slot_enable_in(slot_enable_in),
    .slot_mover_in(slot_mover_in),
    .slot_pose_in(slot_pose_in),
    .slot_enable(slot_enable),
    .slot_status(slot_status),
    .engine_idle(engine_idle),
    .irq_set(irq_set),
    .irq_level(irq_level),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_write(mem_write),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // The receiver ORs bist_busy into its own soft reset.
  olv_receiver u_receiver (
    .clk(clk_i),
    .rst_n(core_rst_n),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .test_mode(test_mode_i),
    .test_enable(scan_en_i),
    .sensor_strobe(sensor_strobe_i),
    .sensor_data(sensor_data_i),
    .sensor_conv(sensor_conv_o),
    .timer_enable(timer_enable),
    .frame_period(frame_period),
    .rx_soft_reset(rx_reset),
    .bist_busy(bist_busy),
    .status(status),
    .rx_error_set(rx_error_set),
    .rx_overrun_set(rx_overrun_set),
    .engine_idle(engine_idle),
    .mem_busy(mem_busy),
    .swap_busy(swap_busy),
    .fb_active(fb_active),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .rx_status(rx_status),
    .rx_wr_en(rx_wr_en),
    .rx_wr_addr(rx_wr_addr),
    .rx_wr_data(rx_wr_data)
  );

  // memories
  logic        fb_rd_en;
  logic [7:0]  fb_rd_addr;
  logic [47:0] fb_rd_data;
  logic        offset_rd_en;
  logic [7:0]  offset_rd_addr;
  logic [47:0] offset_rd_data;
  logic        gain_rd_en;
  logic [7:0]  gain_rd_addr;
  logic [47:0] gain_rd_data;
  logic        trim_rd_en;
  logic [7:0]  trim_rd_addr;
  logic [31:0] trim_rd_data;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_addr;
  logic [63:0] coef_rd_data;
  logic        decay_rd_en;
  logic [7:0]  decay_rd_addr;
  logic [31:0] decay_rd_data;

  olv_mem_system u_mem_system (
    .clk(clk_i),
    .rst_n(core_rst_n),
    .fb_active(fb_active),
    .engine_idle(engine_idle),
    .swap_busy(swap_busy),
    .mem_busy(mem_busy),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data(fb_rd_data),
    .offset_rd_en(offset_rd_en),
    .offset_rd_addr(offset_rd_addr),
    .offset_rd_data(offset_rd_data),
    .gain_rd_en(gain_rd_en),
    .gain_rd_addr(gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .trim_rd_en(trim_rd_en),
    .trim_rd_addr(trim_rd_addr),
    .trim_rd_data(trim_rd_data),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .decay_rd_en(decay_rd_en),
    .decay_rd_addr(decay_rd_addr),
    .decay_rd_data(decay_rd_data),
    .rx_wr_en(rx_wr_en),
    .rx_wr_addr(rx_wr_addr),
    .rx_wr_data(rx_wr_data),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_write(mem_write),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // fit engine and pose port
  logic       fit_clear;
  logic       rec_valid;
  logic       rec_ready;
  logic [7:0] rec_byte;
  logic       rec_last;

  assign fit_clear = fit_reset | bist_busy;

  olv_fit_engine #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_fit_engine (
    .clk(clk_i),
    .rst_n(core_rst_n),
    .test_enable(scan_en_i),
    .soft_clear(fit_clear),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .rx_status(rx_status),
    .reach(reach),
    .damping(damping),
    .threshold(threshold),
    .slot_load(slot_load),
    .slot_enable_in(slot_enable_in),
    .slot_mover_in(slot_mover_in),
    .slot_pose_in(slot_pose_in),
    .slot_enable(slot_enable),
    .slot_mover(),
    .slot_status(slot_status),
    .engine_idle(engine_idle),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data(fb_rd_data),
    .offset_rd_en(offset_rd_en),
    .offset_rd_addr(offset_rd_addr),
    .offset_rd_data(offset_rd_data),
    .gain_rd_en(gain_rd_en),
    .gain_rd_addr(gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .trim_rd_en(trim_rd_en),
    .trim_rd_addr(trim_rd_addr),
    .trim_rd_data(trim_rd_data),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .decay_rd_en(decay_rd_en),
    .decay_rd_addr(decay_rd_addr),
    .decay_rd_data(decay_rd_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_byte(rec_byte),
    .rec_last(rec_last)
  );

  olv_pose_tx u_pose_tx (
    .clk(clk_i),
    .rst_n(core_rst_n),
    .test_enable(scan_en_i),
    .soft_clear(fit_clear),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_byte(rec_byte),
    .rec_last(rec_last),
    .irq_level(irq_level),
    .pose_clk(pose_clk_o),
    .pose_data(pose_data_o),
    .pose_valid(pose_valid_o),
    .pose_irq(pose_irq_o),
    .irq_set(irq_set)
  );

endmodule

// The seven SRAM macros with their port arbitration and the BIST controller.
// The fit engine reads every table directly, the receiver writes the idle
// frame buffer, and an SPI access runs only while the engine is idle and no
// swap is on its way. Read data leaves straight from the macros, so the readers
// register it. The BIST controller takes the macros over through their BIST
// ports and blocks every functional enable around its entry and exit.
module olv_mem_system (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fb_active,
  input  logic        engine_idle,
  input  logic        swap_busy,
  output logic        mem_busy,

  input  logic        fb_rd_en,
  input  logic [7:0]  fb_rd_addr,
  output logic [47:0] fb_rd_data,
  input  logic        offset_rd_en,
  input  logic [7:0]  offset_rd_addr,
  output logic [47:0] offset_rd_data,
  input  logic        gain_rd_en,
  input  logic [7:0]  gain_rd_addr,
  output logic [47:0] gain_rd_data,
  input  logic        trim_rd_en,
  input  logic [7:0]  trim_rd_addr,
  output logic [31:0] trim_rd_data,
  input  logic        coef_rd_en,
  input  logic [7:0]  coef_rd_addr,
  output logic [63:0] coef_rd_data,
  input  logic        decay_rd_en,
  input  logic [7:0]  decay_rd_addr,
  output logic [31:0] decay_rd_data,

  input  logic        rx_wr_en,
  input  logic [7:0]  rx_wr_addr,
  input  logic [47:0] rx_wr_data,

  input  logic        mem_req,
  input  logic [2:0]  mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic        mem_write,
  input  logic [63:0] mem_wdata,
  output logic        mem_done,
  output logic [63:0] mem_rdata,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [6:0]  bist_fail
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_ENABLE = 2'd1;
  localparam logic [1:0] ACCESS_DATA = 2'd2;
  localparam logic [1:0] ACCESS_DONE = 2'd3;

  logic        request_pending;
  logic [1:0]  access_state;
  logic        access;
  logic        access_read;
  logic        access_write;
  logic        functional_enable;

  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;

  logic        fb0_men;
  logic        fb0_wen;
  logic [7:0]  fb0_addr;
  logic [47:0] fb0_dout;
  logic        fb1_men;
  logic        fb1_wen;
  logic [7:0]  fb1_addr;
  logic [47:0] fb1_dout;
  logic        fb_spi_read;
  logic        fb_read;
  logic [7:0]  fb_read_addr;
  logic [5:1]  spi_select;

  // SPI access
  // The operands stay in the register file from mem_req until mem_done, and
  // the access drives the macro for exactly one cycle of ACCESS_ENABLE.
  assign mem_busy = access_state != ACCESS_IDLE;
  assign access = access_state == ACCESS_ENABLE;
  assign access_read = access & ~mem_write;
  assign access_write = access & mem_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      access_state <= ACCESS_IDLE;
      mem_done <= 1'b0;
    end else begin
      mem_done <= access_state == ACCESS_DATA;
      case (access_state)
        ACCESS_IDLE: begin
          if (mem_req || request_pending) begin
            if (engine_idle && !swap_busy && !bist_busy) begin
              request_pending <= 1'b0;
              access_state <= ACCESS_ENABLE;
            end else begin
              request_pending <= 1'b1;
            end
          end
        end
        ACCESS_ENABLE: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  for (genvar memory = 1; memory < 6; memory++) begin : gen_select
    assign spi_select[memory] = mem_sel == 3'(memory);
  end

  // SPI read data
  // The macro output is valid in ACCESS_DATA and reaches the read registers at
  // its end, so the select works from those registers while mem_done is high.
  logic [47:0] fb0_word;
  logic [47:0] fb1_word;
  logic [47:0] offset_word;
  logic [47:0] gain_word;
  logic [31:0] trim_word;
  logic [63:0] coef_word;
  logic [31:0] decay_word;

  always_comb begin
    case (mem_sel)
      olv_pkg::MEM_FRAME: mem_rdata = {16'd0, fb_active ? fb1_word : fb0_word};
      olv_pkg::MEM_OFFSET: mem_rdata = {16'd0, offset_word};
      olv_pkg::MEM_GAIN: mem_rdata = {16'd0, gain_word};
      olv_pkg::MEM_TRIM: mem_rdata = {32'd0, trim_word};
      olv_pkg::MEM_COEF: mem_rdata = coef_word;
      olv_pkg::MEM_DECAY: mem_rdata = {32'd0, decay_word};
      default: mem_rdata = '0;
    endcase
  end

  // frame buffers
  // The active buffer serves the engine and SPI reads, the idle one takes the
  // receiver's writes. SPI writes to a frame buffer are dropped.
  assign fb_spi_read = access_read & (mem_sel == olv_pkg::MEM_FRAME);
  assign fb_read = fb_rd_en | fb_spi_read;
  assign fb_read_addr = access ? mem_addr : fb_rd_addr;
  assign fb_rd_data = fb_active ? fb1_dout : fb0_dout;

  assign fb0_men = functional_enable & (fb_active ? rx_wr_en : fb_read);
  assign fb0_wen = fb_active;
  assign fb0_addr = fb_active ? rx_wr_addr : fb_read_addr;
  assign fb1_men = functional_enable & (fb_active ? fb_read : rx_wr_en);
  assign fb1_wen = ~fb_active;
  assign fb1_addr = fb_active ? fb_read_addr : rx_wr_addr;

  olv_sram_256x48 u_fb0 (
    .clk(clk),
    .rst_n(rst_n),
    .men(fb0_men),
    .wen(fb0_wen),
    .ren(~fb0_wen),
    .addr(fb0_addr),
    .din(rx_wr_data),
    .dout(fb0_dout),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({48{bist_data}})
  );

  olv_sram_256x48 u_fb1 (
    .clk(clk),
    .rst_n(rst_n),
    .men(fb1_men),
    .wen(fb1_wen),
    .ren(~fb1_wen),
    .addr(fb1_addr),
    .din(rx_wr_data),
    .dout(fb1_dout),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({48{bist_data}})
  );

  // calibration and field-model tables
  olv_sram_256x48 u_offset (
    .clk(clk),
    .rst_n(rst_n),
    .men(functional_enable & (offset_rd_en | (access & spi_select[1]))),
    .wen(access_write & spi_select[1]),
    .ren(~access_write),
    .addr(access ? mem_addr : offset_rd_addr),
    .din(mem_wdata[47:0]),
    .dout(offset_rd_data),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({48{bist_data}})
  );

  olv_sram_256x48 u_gain (
    .clk(clk),
    .rst_n(rst_n),
    .men(functional_enable & (gain_rd_en | (access & spi_select[2]))),
    .wen(access_write & spi_select[2]),
    .ren(~access_write),
    .addr(access ? mem_addr : gain_rd_addr),
    .din(mem_wdata[47:0]),
    .dout(gain_rd_data),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({48{bist_data}})
  );

  olv_sram_256x32 u_trim (
    .clk(clk),
    .rst_n(rst_n),
    .men(functional_enable & (trim_rd_en | (access & spi_select[3]))),
    .wen(access_write & spi_select[3]),
    .ren(~access_write),
    .addr(access ? mem_addr : trim_rd_addr),
    .din(mem_wdata[31:0]),
    .dout(trim_rd_data),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}})
  );

  olv_sram_256x64 u_coef (
    .clk(clk),
    .rst_n(rst_n),
    .men(functional_enable & (coef_rd_en | (access & spi_select[4]))),
    .wen(access_write & spi_select[4]),
    .ren(~access_write),
    .addr(access ? mem_addr : coef_rd_addr),
    .din(mem_wdata),
    .dout(coef_rd_data),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}})
  );

  olv_sram_256x32 u_decay (
    .clk(clk),
    .rst_n(rst_n),
    .men(functional_enable & (decay_rd_en | (access & spi_select[5]))),
    .wen(access_write & spi_select[5]),
    .ren(~access_write),
    .addr(access ? mem_addr : decay_rd_addr),
    .din(mem_wdata[31:0]),
    .dout(decay_rd_data),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}})
  );

  // BIST
  olv_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .access_busy(mem_busy),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .functional_enable(functional_enable),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .fb0_data(fb0_dout),
    .fb1_data(fb1_dout),
    .offset_data(offset_rd_data),
    .gain_data(gain_rd_data),
    .trim_data(trim_rd_data),
    .coef_data(coef_rd_data),
    .decay_data(decay_rd_data),
    .fb0_word(fb0_word),
    .fb1_word(fb1_word),
    .offset_word(offset_word),
    .gain_word(gain_word),
    .trim_word(trim_word),
    .coef_word(coef_word),
    .decay_word(decay_word)
  );

  // engine and SPI never meet on a macro
  engine_quiet_during_access: assert property (@(posedge clk) disable iff (!rst_n)
    !access || !(fb_rd_en || offset_rd_en || gain_rd_en || trim_rd_en || coef_rd_en || decay_rd_en));

  operands_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(mem_busy || request_pending) || (mem_sel == $past(mem_sel) && mem_addr == $past(mem_addr) && mem_write == $past(mem_write) && mem_wdata == $past(mem_wdata)));

endmodule

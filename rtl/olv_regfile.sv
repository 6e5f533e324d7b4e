// Host registers behind the SPI port: control, status, fit settings, indirect memory access, BIST and the four slots.
// Writes arrive as one-cycle strobes with a held address and data, and reads are a plain mux on the address.
// The fit engine samples the settings and the staged slots itself at frame_start, and a pending LOAD clears then.
module olv_regfile
  import olv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        rx_reset,
  output logic        fit_reset,
  output logic        timer_enable,
  output logic [15:0] frame_period,
  output logic [7:0]  status,

  input  logic        rx_error_set,
  input  logic        rx_overrun_set,
  input  logic [7:0]  frame_number,
  input  logic        frame_start,

  output logic [15:0] reach,
  output logic [15:0] damping,
  output logic [15:0] threshold,
  output logic [3:0]  slot_load,
  output logic [3:0]  slot_enable_in,
  output logic [5:0]  slot_mover_in [SLOTS],
  output logic [23:0] slot_pose_in [SLOTS][PARAMS],
  input  logic [3:0]  slot_enable,
  input  logic [7:0]  slot_status [SLOTS],
  input  logic        engine_idle,

  input  logic        irq_set,
  output logic        irq_level,

  output logic        mem_req,
  output logic [2:0]  mem_sel,
  output logic [7:0]  mem_addr,
  output logic        mem_write,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [6:0]  bist_fail
);

  localparam logic [31:0] DESIGN_ID = 32'h4F50_0001;

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CTRL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_IRQ_STATUS = 'h03;
  localparam int ADDR_FRAME_PERIOD = 'h04;
  localparam int ADDR_FIT_REACH = 'h05;
  localparam int ADDR_FIT_DAMPING = 'h06;
  localparam int ADDR_FIT_THRESHOLD = 'h07;
  localparam int ADDR_MEM_ADDR = 'h08;
  localparam int ADDR_MEM_WDATA_LO = 'h09;
  localparam int ADDR_MEM_WDATA_HI = 'h0A;
  localparam int ADDR_MEM_RDATA_LO = 'h0B;
  localparam int ADDR_MEM_RDATA_HI = 'h0C;
  localparam int ADDR_MEM_CMD = 'h0D;
  localparam int ADDR_BIST_CTRL = 'h0E;
  localparam int ADDR_BIST_RESULT = 'h0F;

  localparam logic [2:0] SLOT_FIELD_CTRL = 3'd0;
  localparam logic [2:0] SLOT_FIELD_STATUS = 3'd7;

  // write decode
  logic [15:0] write_select;
  logic        slot_range;
  logic        slot_write;
  logic [1:0]  slot_index;
  logic [2:0]  slot_field;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      write_select[index] = reg_write && reg_address == 7'(index);
    end
  end

  assign slot_range = reg_address >= 7'h10 && reg_address < 7'h30;
  assign slot_write = reg_write && slot_range;
  assign slot_index = 2'(reg_address[5:3] - 3'd2);
  assign slot_field = reg_address[2:0];

  // CTRL
  logic irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset <= 1'b0;
      fit_reset <= 1'b0;
      timer_enable <= 1'b0;
      irq_enable <= 1'b0;
    end else if (write_select[ADDR_CTRL]) begin
      rx_reset <= reg_wdata[0];
      fit_reset <= reg_wdata[1];
      timer_enable <= reg_wdata[2];
      irq_enable <= reg_wdata[3];
    end
  end

  // fit settings and frame period
  logic frame_period_clk;
  logic reach_clk;
  logic damping_clk;
  logic threshold_clk;

  olv_clock_gate u_gate_frame_period (
    .clk_i(clk),
    .enable_i(write_select[ADDR_FRAME_PERIOD]),
    .test_enable_i(test_enable),
    .gclk_o(frame_period_clk)
  );

  always_ff @(posedge frame_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_period <= 16'd5000;
    end else begin
      frame_period <= reg_wdata[15:0];
    end
  end

  olv_clock_gate u_gate_reach (
    .clk_i(clk),
    .enable_i(write_select[ADDR_FIT_REACH]),
    .test_enable_i(test_enable),
    .gclk_o(reach_clk)
  );

  always_ff @(posedge reach_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach <= 16'h4000;
    end else begin
      reach <= reg_wdata[15:0];
    end
  end

  olv_clock_gate u_gate_damping (
    .clk_i(clk),
    .enable_i(write_select[ADDR_FIT_DAMPING]),
    .test_enable_i(test_enable),
    .gclk_o(damping_clk)
  );

  always_ff @(posedge damping_clk or negedge rst_n) begin
    if (!rst_n) begin
      damping <= 16'h0100;
    end else begin
      damping <= reg_wdata[15:0];
    end
  end

  olv_clock_gate u_gate_threshold (
    .clk_i(clk),
    .enable_i(write_select[ADDR_FIT_THRESHOLD]),
    .test_enable_i(test_enable),
    .gclk_o(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h0010;
    end else begin
      threshold <= reg_wdata[15:0];
    end
  end

  // memory access
  logic        mem_auto;
  logic [7:0]  word_address;
  logic [2:0]  memory_select;
  logic        mem_busy;
  logic        mem_command_read;
  logic        mem_command_write;
  logic        mem_auto_write;
  logic        mem_blocked;
  logic        mem_start;
  logic        mem_error_set;
  logic        mem_wdata_lo_clk;
  logic        mem_wdata_hi_clk;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic        operand_clk;
  logic        mem_rdata_clk;
  logic [63:0] mem_read_value;

  assign mem_command_read = write_select[ADDR_MEM_CMD] && reg_wdata == 32'd1;
  assign mem_command_write = write_select[ADDR_MEM_CMD] && reg_wdata == 32'd2;
  assign mem_auto_write = write_select[ADDR_MEM_WDATA_LO] && mem_auto;
  assign mem_blocked = mem_busy || bist_busy;
  assign mem_start = (mem_command_read || mem_command_write || mem_auto_write) && !mem_blocked;
  assign mem_error_set = (mem_command_write || mem_auto_write) && mem_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
      memory_select <= '0;
      mem_auto <= 1'b0;
    end else if (write_select[ADDR_MEM_ADDR]) begin
      word_address <= reg_wdata[7:0];
      memory_select <= reg_wdata[10:8];
      mem_auto <= reg_wdata[16];
    end else if (mem_start && mem_auto) begin
      word_address <= word_address + 8'd1;
    end
  end

  olv_clock_gate u_gate_mem_wdata_lo (
    .clk_i(clk),
    .enable_i(write_select[ADDR_MEM_WDATA_LO]),
    .test_enable_i(test_enable),
    .gclk_o(mem_wdata_lo_clk)
  );

  always_ff @(posedge mem_wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_lo <= '0;
    end else begin
      mem_wdata_lo <= reg_wdata;
    end
  end

  olv_clock_gate u_gate_mem_wdata_hi (
    .clk_i(clk),
    .enable_i(write_select[ADDR_MEM_WDATA_HI]),
    .test_enable_i(test_enable),
    .gclk_o(mem_wdata_hi_clk)
  );

  always_ff @(posedge mem_wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_hi <= '0;
    end else begin
      mem_wdata_hi <= reg_wdata;
    end
  end

  // The memory system needs its operands steady from mem_req to mem_done, which can be a whole fit, while the host
  // may already write the next address and data. The operands are therefore copied when the access starts.
  olv_clock_gate u_gate_operands (
    .clk_i(clk),
    .enable_i(mem_start),
    .test_enable_i(test_enable),
    .gclk_o(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_sel <= '0;
      mem_addr <= '0;
      mem_write <= 1'b0;
      mem_wdata <= '0;
    end else begin
      mem_sel <= memory_select;
      mem_addr <= word_address;
      mem_write <= !mem_command_read;
      mem_wdata <= {mem_wdata_hi, mem_auto_write ? reg_wdata : mem_wdata_lo};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_busy <= 1'b0;
    end else begin
      mem_req <= mem_start;
      if (mem_start) begin
        mem_busy <= 1'b1;
      end else if (mem_done) begin
        mem_busy <= 1'b0;
      end
    end
  end

  olv_clock_gate u_gate_mem_rdata (
    .clk_i(clk),
    .enable_i(mem_done && !mem_write),
    .test_enable_i(test_enable),
    .gclk_o(mem_rdata_clk)
  );

  always_ff @(posedge mem_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_value <= '0;
    end else begin
      mem_read_value <= mem_rdata;
    end
  end

  // BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_select[ADDR_BIST_CTRL] && reg_wdata[0] && !bist_busy;
    end
  end

  // STATUS and IRQ_STATUS sticky bits
  logic       rx_error;
  logic       rx_overrun;
  logic       bist_finished;
  logic       bist_failed;
  logic       mem_error;
  logic       frame_done;
  logic       status_write;
  logic       irq_clear;

  assign status_write = write_select[ADDR_STATUS];
  assign irq_clear = write_select[ADDR_IRQ_STATUS] && reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_error <= 1'b0;
      rx_overrun <= 1'b0;
      bist_finished <= 1'b0;
      bist_failed <= 1'b0;
      mem_error <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      rx_error <= rx_error_set || (rx_error && !(status_write && reg_wdata[0]));
      rx_overrun <= rx_overrun_set || (rx_overrun && !(status_write && reg_wdata[1]));
      bist_finished <= bist_done || (bist_finished && !(status_write && reg_wdata[5]));
      bist_failed <= (bist_done && bist_fail != 7'd0) || (bist_failed && !(status_write && reg_wdata[6]));
      mem_error <= mem_error_set || (mem_error && !(status_write && reg_wdata[7]));
      frame_done <= irq_set || (frame_done && !irq_clear);
    end
  end

  assign irq_level = frame_done && irq_enable;

  // slot staging
  logic [SLOTS-1:0] slot_ctrl_write;
  logic [PARAMS-1:0] slot_pose_write [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ctrl_write[slot] = slot_write && slot_index == 2'(slot) && slot_field == SLOT_FIELD_CTRL;
      for (int axis = 0; axis < PARAMS; axis++) begin
        slot_pose_write[slot][axis] = slot_write && slot_index == 2'(slot) && slot_field == 3'(axis + 1);
      end
    end
  end

  // A LOAD written in the cycle of frame_start stays pending for the next swap, since the engine has just taken the
  // old staged values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_load <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ctrl_write[slot] && reg_wdata[16]) begin
          slot_load[slot] <= 1'b1;
        end else if (frame_start) begin
          slot_load[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable_in <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_mover_in[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_ctrl_write[slot]) begin
          slot_enable_in[slot] <= reg_wdata[0];
          slot_mover_in[slot] <= reg_wdata[13:8];
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar axis = 0; axis < PARAMS; axis++) begin : g_axis
      logic        stage_clk;
      logic [23:0] staged;

      olv_clock_gate u_gate_pose (
        .clk_i(clk),
        .enable_i(slot_pose_write[slot][axis]),
        .test_enable_i(test_enable),
        .gclk_o(stage_clk)
      );

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          staged <= '0;
        end else begin
          staged <= reg_wdata[23:0];
        end
      end

      assign slot_pose_in[slot][axis] = staged;
    end
  end

  // Each enabled slot is stamped with the frame number when the engine goes idle, which is when its pose record has
  // been queued.
  logic       engine_idle_seen;
  logic       fit_finished;
  logic [7:0] slot_frame [SLOTS];

  assign fit_finished = engine_idle && !engine_idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle_seen <= 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_frame[slot] <= '0;
      end
    end else begin
      engine_idle_seen <= engine_idle;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fit_finished && slot_enable[slot]) begin
          slot_frame[slot] <= frame_number;
        end
      end
    end
  end

  // read mux
  logic [31:0] status_word;
  logic [31:0] slot_word;

  assign status = {mem_error, bist_failed, bist_finished, bist_busy, mem_busy, !engine_idle, rx_overrun, rx_error};
  assign status_word = {16'd0, frame_number, status};

  always_comb begin
    case (slot_field)
      SLOT_FIELD_CTRL: begin
        slot_word = {15'd0, slot_load[slot_index], 2'd0, slot_mover_in[slot_index], 7'd0, slot_enable_in[slot_index]};
      end
      SLOT_FIELD_STATUS: begin
        slot_word = {8'd0, slot_frame[slot_index], 12'd0, slot_status[slot_index][3:0]};
      end
      default: begin
        slot_word = {8'd0, slot_pose_in[slot_index][slot_field - 3'd1]};
      end
    endcase
  end

  always_comb begin
    reg_rdata = '0;
    if (slot_range) begin
      reg_rdata = slot_word;
    end else if (reg_address[6:4] == 3'b000) begin
      case (reg_address[3:0])
        4'(ADDR_ID): reg_rdata = DESIGN_ID;
        4'(ADDR_CTRL): reg_rdata = {28'd0, irq_enable, timer_enable, fit_reset, rx_reset};
        4'(ADDR_STATUS): reg_rdata = status_word;
        4'(ADDR_IRQ_STATUS): reg_rdata = {31'd0, frame_done};
        4'(ADDR_FRAME_PERIOD): reg_rdata = {16'd0, frame_period};
        4'(ADDR_FIT_REACH): reg_rdata = {16'd0, reach};
        4'(ADDR_FIT_DAMPING): reg_rdata = {16'd0, damping};
        4'(ADDR_FIT_THRESHOLD): reg_rdata = {16'd0, threshold};
        4'(ADDR_MEM_ADDR): reg_rdata = {15'd0, mem_auto, 5'd0, memory_select, word_address};
        4'(ADDR_MEM_WDATA_LO): reg_rdata = mem_wdata_lo;
        4'(ADDR_MEM_WDATA_HI): reg_rdata = mem_wdata_hi;
        4'(ADDR_MEM_RDATA_LO): reg_rdata = mem_read_value[31:0];
        4'(ADDR_MEM_RDATA_HI): reg_rdata = mem_read_value[63:32];
        4'(ADDR_BIST_RESULT): reg_rdata = {25'd0, bist_fail};
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule

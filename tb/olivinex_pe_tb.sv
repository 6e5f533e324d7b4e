// Top-level testbench of olivinex_pe, written from the interface document
`timescale 1ns / 1ps

module olivinex_pe_tb;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_FRAME_PERIOD = 7'h04;
  localparam logic [6:0] REG_FIT_REACH = 7'h05;
  localparam logic [6:0] REG_FIT_DAMPING = 7'h06;
  localparam logic [6:0] REG_FIT_THRESHOLD = 7'h07;
  localparam logic [6:0] REG_MEM_ADDR = 7'h08;
  localparam logic [6:0] REG_MEM_WDATA_LO = 7'h09;
  localparam logic [6:0] REG_MEM_WDATA_HI = 7'h0A;
  localparam logic [6:0] REG_MEM_RDATA_LO = 7'h0B;
  localparam logic [6:0] REG_MEM_RDATA_HI = 7'h0C;
  localparam logic [6:0] REG_MEM_CMD = 7'h0D;
  localparam logic [6:0] REG_BIST_CTRL = 7'h0E;
  localparam logic [6:0] REG_BIST_RESULT = 7'h0F;
  localparam logic [6:0] REG_SLOT_CTRL = 7'h10;
  localparam logic [6:0] REG_SLOT_STATUS = 7'h17;

  localparam logic [31:0] ID_VALUE = 32'h4F50_0001;
  localparam logic [31:0] CTRL_RX_RESET = 32'h1;
  localparam logic [31:0] CTRL_FIT_RESET = 32'h2;
  localparam logic [31:0] CTRL_TIMER_EN = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h8;
  localparam logic [31:0] MEM_AUTO = 32'h1_0000;

  // STATUS bits
  localparam logic [7:0] RX_ERROR = 8'h01;
  localparam logic [7:0] RX_OVERRUN = 8'h02;
  localparam logic [7:0] FIT_BUSY = 8'h04;
  localparam logic [7:0] MEM_BUSY = 8'h08;
  localparam logic [7:0] BIST_BUSY = 8'h10;
  localparam logic [7:0] BIST_DONE = 8'h20;
  localparam logic [7:0] MEM_ERROR = 8'h80;

  localparam real SPI_HALF = 50.0;
  localparam real CS_GAP = 100.0;
  localparam real BOARD_DELAY = 3.0;
  localparam int MIN_FRAME_PERIOD = 2000;

  // pins
  logic clk_i = 1'b0;
  logic rst_n_i = 1'b1;
  logic spi_sck_i = 1'b0;
  logic spi_cs_n_i = 1'b0;
  logic spi_mosi_i = 1'b0;
  logic spi_miso_o;
  logic sensor_clk_i = 1'b0;
  logic sensor_strobe_i = 1'b0;
  logic [3:0] sensor_data_i = 4'h0;
  logic sensor_conv_o;
  logic pose_clk_o;
  logic [7:0] pose_data_o;
  logic pose_valid_o;
  logic pose_irq_o;
  logic test_mode_i = 1'b0;
  logic scan_en_i = 1'b0;
  logic [3:0] scan_in_i = 4'h0;
  logic [3:0] scan_out_o;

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

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.142857;
  real sensor_period = 20.0;
  real sensor_phase = 3.3;
  real watchdog_us = 30000.0;

  // error reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(input string message);
    if (verbose) begin
      $display("%0.3f us: %s", $realtime / 1000.0, message);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Every wait on bench state sleeps on this one event, and whatever changes that state triggers it. Each
  // distinct wait expression or edge that a task waits on costs Verilator a trigger and a scheduler in every
  // evaluation of the design, so the bench keeps them few.
  event progress;
  int spi_watchers = 0;

  // clocks
  longint core_cycle = 0;
  longint sensor_cycle = 0;

  // Edges are placed from absolute times, so the mean period is exact at 1 ps resolution.
  task automatic run_core_clock();
    longint half = 0;
    forever begin
      half++;
      #(half * core_period / 2.0 - $realtime);
      clk_i = ~clk_i;
    end
  endtask

  // The falling edge is moved to the nearest edge of clk_i. Nothing in the design acts on it, and a time step of
  // its own costs a whole evaluation of the design, about 7% of a run. The high time stays within a quarter of a
  // core cycle of half the period.
  task automatic run_sensor_clock();
    longint cycle = 0;
    #(sensor_phase);
    forever begin
      cycle++;
      #(sensor_phase + (2 * cycle - 1) * sensor_period / 2.0 - $realtime);
      sensor_clk_i = 1'b1;
      #(nearest_core_edge(sensor_phase + cycle * sensor_period) - $realtime);
      sensor_clk_i = 1'b0;
    end
  endtask

  // Time of the next edge of clk_i after now, from the clock's own schedule. A task that waits on clk_i itself
  // would add a trigger that is evaluated at every core clock edge of the run.
  function automatic realtime next_core_edge(input bit rising);
    longint half;
    half = longint'($floor(($realtime + 0.001) / (core_period / 2.0))) + 1;
    if (half[0] != rising) begin
      half++;
    end
    return half * core_period / 2.0;
  endfunction

  // First rising edge of clk_i after a moment. An edge in the same time step is not after it.
  function automatic realtime core_rise_after(input realtime moment);
    longint half;
    half = longint'($floor((moment + 0.001) / (core_period / 2.0))) + 1;
    if (!half[0]) begin
      half++;
    end
    return half * core_period / 2.0;
  endfunction

  // Rising edge of sensor_clk_i at which the monitor's sensor_cycle becomes cycle.
  function automatic realtime sensor_rise_time(input longint cycle);
    return sensor_phase + (2 * cycle - 1) * sensor_period / 2.0;
  endfunction

  function automatic realtime nearest_core_edge(input realtime moment);
    longint half;
    half = longint'(moment / (core_period / 2.0));
    return half * core_period / 2.0;
  endfunction

  always @(posedge clk_i) begin
    core_cycle <= core_cycle + 1;
  end

  // SPI master, mode 0
  realtime spi_last_edge = 0.0;
  // 48th SCK edge of the last write that resets the receiver (CTRL.RX_RESET set or a BIST start)
  realtime rx_reset_edge = -1.0;
  longint spi_last_edge_sensor = 0;
  longint spi_last_edge_core = 0;
  bit spi_busy = 1'b0;
  bit spi_fixed_gap = 1'b0;

  // One process shifts every transfer, and spi_transfer hands it the request. With the shifting inlined at
  // every call site, the test code came to several megabytes of C++ that took minutes to compile.
  bit spi_request = 1'b0;
  bit spi_request_write;
  logic [6:0] spi_request_address;
  logic [31:0] spi_request_data;
  int spi_request_bits;
  logic [31:0] spi_reply;
  int spi_transfers = 0;

  // A transfer longer than 48 bits shifts random MOSI bits after the data.
  task automatic spi_transfer(input bit write, input logic [6:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, input int bits = 48);
    int done;
    while (spi_busy) begin
      #(10.0);
    end
    spi_busy = 1'b1;
    spi_request_write = write;
    spi_request_address = address;
    spi_request_data = data_in;
    spi_request_bits = bits;
    spi_request = 1'b1;
    done = spi_transfers;
    -> progress;
    while (spi_transfers == done) begin
      @(progress);
    end
    data_out = spi_reply;
  endtask

  task automatic run_spi_master();
    forever begin
      while (!spi_request) begin
        @(progress);
      end
      spi_request = 1'b0;
      shift_transfer(spi_request_write, spi_request_address, spi_request_data, spi_request_bits);
      spi_transfers++;
      -> progress;
    end
  endtask

  task automatic shift_transfer(input bit write, input logic [6:0] address, input logic [31:0] data_in,
                                input int bits);
    logic [47:0] shift;
    shift = {write, address, 8'h00, data_in};
    spi_reply = '0;
    note($sformatf("SPI %s 0x%02h 0x%08h", write ? "write" : "read", address, data_in));

    // The random lead moves the transfer over a whole sensor clock, which covers every core phase too.
    if (!spi_fixed_gap) begin
      #($urandom_range(0, 19_999) / 1000.0);
    end
    spi_mosi_i = shift[47];
    spi_cs_n_i = 1'b0;
    if (spi_watchers > 0) begin
      -> progress;
    end
    for (int position = 47; position >= 48 - bits; position--) begin
      spi_mosi_i = (position >= 0) ? shift[position] : 1'($urandom);
      #(SPI_HALF);
      if (!write && position < 32 && position >= 0) begin
        spi_reply[position] = spi_miso_o;
      end else if (spi_miso_o !== 1'b0 && rst_n_i === 1'b1) begin
        fail($sformatf("MISO is %b outside the data bits of a read (address 0x%02h, bit %0d)",
                       spi_miso_o, address, position));
      end
      spi_sck_i = 1'b1;
      spi_last_edge = $realtime;
      spi_last_edge_sensor = sensor_cycle;
      spi_last_edge_core = core_cycle;
      if (write && position == 0 &&
          ((address == REG_CTRL && data_in[0]) || (address == REG_BIST_CTRL && data_in == 32'h1))) begin
        rx_reset_edge = $realtime;
      end
      if (spi_watchers > 0) begin
        -> progress;
      end
      #(SPI_HALF);
      spi_sck_i = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n_i = 1'b1;
    spi_mosi_i = 1'b0;
    #(CS_GAP);
    spi_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, value, expected, mask));
    end
  endtask

  // predicted chip state
  logic [31:0] ctrl_value = 32'h0;
  logic [7:0] status_sticky = 8'h0;
  // The first accepted frame after rst_n_i is number 1.
  int frame_number = 0;
  bit irq_status = 1'b0;
  int irq_state = 0;
  bit irq_rise_next = 1'b0;
  int irq_state_before = 0;
  realtime irq_state_time = 0.0;
  int irq_settle_count = 0;
  longint irq_settle_after = 0;
  bit irq_settle_clear = 1'b0;

  // A test task stops the pin checks from now on. A pose clock rise before now that the monitor samples only
  // after now is still judged with the state before.
  task automatic hold_irq_checks();
    irq_state_before = irq_state;
    irq_state_time = $realtime;
    irq_state = 2;
  endtask

  // The pin state is set again at the fourth pose clock rise from now, before that rise is judged.
  task automatic settle_irq_checks(input bit clear);
    irq_settle_count = 4;
    irq_settle_after = core_cycle;
    irq_settle_clear = clear;
    wait_pose_rises(4);
  endtask

  // The interrupt pin may move while IRQ_EN changes, so it is not judged until the write has settled.
  task automatic ctrl_write(input logic [31:0] value);
    bit settle;
    settle = irq_status && (value[3] != ctrl_value[3]);
    if (settle) begin
      hold_irq_checks();
    end
    ctrl_value = value;
    reg_write(REG_CTRL, value);
    if (settle) begin
      settle_irq_checks(1'b0);
    end
  endtask

  // case data from tests/cases
  logic [39:0] table_writes [0:8191];
  logic [39:0] step_writes [0:2047];
  logic [47:0] case_frames [0:144 * 32 - 1];
  logic [11:0] expect_tokens [0:8191];
  logic [15:0] time_tokens [0:1023];
  int step_write_start [0:63];
  int step_expect_start [0:63];
  int step_time_start [0:63];
  int case_steps = 0;
  string case_name = "";
  logic [31:0] truth_tokens [0:255];
  int step_truth_start [0:63];

  task automatic load_case(input string name, input string tables);
    int step;
    case_name = name;
    for (int index = 0; index < 8192; index++) begin
      table_writes[index] = 40'hFD_0000_0000;
      expect_tokens[index] = 12'hFFD;
    end
    for (int index = 0; index < 1024; index++) begin
      time_tokens[index] = 16'hFFFD;
    end
    for (int index = 0; index < 2048; index++) begin
      step_writes[index] = 40'hFD_0000_0000;
    end
    $readmemh({"tests/cases/", tables, "_tables.hex"}, table_writes);
    $readmemh({"tests/cases/", name, "_writes.hex"}, step_writes);
    $readmemh({"tests/cases/", name, "_frames.hex"}, case_frames);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_tokens);
    $readmemh({"tests/cases/", name, "_times.hex"}, time_tokens);
    if (table_writes[0][39:32] == 8'hFD || step_writes[0][39:32] == 8'hFD || expect_tokens[0] == 12'hFFD ||
        time_tokens[0] == 16'hFFFD) begin
      fail($sformatf("case %s (tables %s) is missing from tests/cases", name, tables));
      finish_run();
    end

    // step index
    step = 0;
    step_write_start[0] = 0;
    for (int index = 0; index < 2048 && step_writes[index][39:32] != 8'hFF; index++) begin
      if (step_writes[index][39:32] == 8'hFE) begin
        step++;
        step_write_start[step] = index + 1;
      end
    end
    step = 0;
    step_expect_start[0] = 0;
    for (int index = 0; index < 8192 && expect_tokens[index][11:8] != 4'h3; index++) begin
      if (expect_tokens[index][11:8] == 4'h2) begin
        step++;
        step_expect_start[step] = index + 1;
      end
    end
    case_steps = step;
    step = 0;
    step_time_start[0] = 0;
    for (int index = 0; index < 1024 && time_tokens[index] != 16'hFFFF; index++) begin
      if (time_tokens[index] == 16'hFFFE) begin
        step++;
        step_time_start[step] = index + 1;
      end
    end
    if (step != case_steps) begin
      fail($sformatf("case %s has %0d steps of record times for %0d steps of records", name, step, case_steps));
    end
    $display("case %s: %0d steps", name, case_steps);
  endtask

  // True poses of a case, for the cases whose records are also judged against them.
  task automatic load_truth(input string name);
    int step;
    for (int index = 0; index < 256; index++) begin
      truth_tokens[index] = 32'hFD00_0000;
    end
    $readmemh({"tests/cases/", name, "_true.hex"}, truth_tokens);
    if (truth_tokens[0][31:24] == 8'hFD) begin
      fail($sformatf("true poses of case %s are missing from tests/cases", name));
      finish_run();
    end
    step = 0;
    step_truth_start[0] = 0;
    for (int index = 0; index < 256 && truth_tokens[index][31:24] != 8'hFF; index++) begin
      if (truth_tokens[index][31:24] == 8'hFE) begin
        step++;
        step_truth_start[step] = index + 1;
      end
    end
    if (step != case_steps) begin
      fail($sformatf("case %s has true poses for %0d steps of %0d", name, step, case_steps));
    end
  endtask

  task automatic apply_tables();
    int count = 0;
    for (int index = 0; table_writes[index][39:32] != 8'hFF; index++) begin
      reg_write(table_writes[index][38:32], table_writes[index][31:0]);
      count++;
    end
    $display("tables %0d SPI writes, done at %0.1f us", count, $realtime / 1000.0);
  endtask

  // Every stride-th table word written is read back over SPI.
  task automatic check_tables(input int stride);
    logic [31:0] address;
    logic [31:0] high;
    logic [63:0] word;
    int count;
    address = 0;
    high = 0;
    count = 0;
    for (int index = 0; table_writes[index][39:32] != 8'hFF; index++) begin
      case (table_writes[index][38:32])
        REG_MEM_ADDR: address = table_writes[index][31:0];
        REG_MEM_WDATA_HI: high = table_writes[index][31:0];
        REG_MEM_WDATA_LO: begin
          if (count % stride == 0) begin
            mem_read(address[10:8], address[7:0], word);
            if (word != {high, table_writes[index][31:0]}) begin
              fail($sformatf("table word %0d of memory %0d reads 0x%016h, loaded 0x%016h", address[7:0],
                             address[10:8], word, {high, table_writes[index][31:0]}));
            end
          end
          count++;
          address[7:0] = address[7:0] + 8'd1;
        end
        default: ;
      endcase
    end
  endtask

  // table word as the table load writes it, 0 if the load leaves it out
  function automatic bit loaded_word(input logic [2:0] memory, input logic [7:0] word_address, output logic [63:0] word);
    logic [31:0] address = 0;
    logic [31:0] high = 0;
    for (int index = 0; table_writes[index][39:32] != 8'hFF; index++) begin
      case (table_writes[index][38:32])
        REG_MEM_ADDR: address = table_writes[index][31:0];
        REG_MEM_WDATA_HI: high = table_writes[index][31:0];
        REG_MEM_WDATA_LO: begin
          if (address[10:8] == memory && address[7:0] == word_address) begin
            word = {high, table_writes[index][31:0]};
            return 1'b1;
          end
          address[7:0] = address[7:0] + 8'd1;
        end
        default: ;
      endcase
    end
    word = '0;
    return 1'b0;
  endfunction

  // Table words that the case's steps write are loaded again, so that a later case in the run finds the tables
  // as the table load left them.
  task automatic restore_tables();
    logic [31:0] address = 0;
    logic [63:0] word;
    logic [10:0] touched [$];
    for (int index = 0; step_writes[index][39:32] != 8'hFF; index++) begin
      case (step_writes[index][38:32])
        REG_MEM_ADDR: address = step_writes[index][31:0];
        REG_MEM_CMD: begin
          if (step_writes[index][1:0] == 2'd2) begin
            touched.push_back(address[10:0]);
          end
        end
        REG_MEM_WDATA_LO: begin
          if (address[16]) begin
            touched.push_back(address[10:0]);
            address[7:0] = address[7:0] + 8'd1;
          end
        end
        default: ;
      endcase
    end
    foreach (touched[index]) begin
      if (loaded_word(touched[index][10:8], touched[index][7:0], word)) begin
        mem_write(touched[index][10:8], touched[index][7:0], word);
        wait_status_clear(MEM_BUSY, 50.0);
      end
    end
    reg_write(REG_MEM_ADDR, 32'h0);
  endtask

  task automatic apply_step_writes(input int step);
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      reg_write(step_writes[index][38:32], step_writes[index][31:0]);
    end
  endtask

  // record status byte that the model gives a slot in a step, -1 if the slot has no record
  function automatic int expected_slot_status(input int step, input int slot);
    for (int index = step_expect_start[step]; expect_tokens[index][11:8] == 4'h1; index += 20) begin
      if (expect_tokens[index][7:0] == 8'h80 + slot[7:0]) begin
        return int'(expect_tokens[index + 1][7:0]);
      end
    end
    return -1;
  endfunction

  function automatic logic [3:0] expected_slot_mask(input int step);
    int index = step_expect_start[step];
    while (expect_tokens[index][11:8] == 4'h1) begin
      index++;
    end
    return expect_tokens[index][3:0];
  endfunction


  // pose port monitor
  // Each record's first byte is checked against the model's queue cycle, counted from the swap. The swap's
  // distance from the last sensor nibble is not specified, so the first record of a run sets it, and every
  // later record must keep it within the sensor clock crossing and the pose clock phase. The last nibble
  // can land anywhere in a 20 ns sensor clock (3 core cycles) plus one synchronizer cycle, and a record
  // waits up to 3 core cycles for the pose clock, so two records can differ by 7 cycles.
  localparam int SENSOR_CROSSING_CYCLES = 4;
  localparam int POSE_PHASE_CYCLES = 3;
  localparam int RECORD_TIME_SLACK = SENSOR_CROSSING_CYCLES + POSE_PHASE_CYCLES;

  logic [7:0] expected_bytes [$];
  int expected_record_cycles [$];
  bit record_offset_known = 1'b0;
  longint record_offset = 0;
  longint record_offset_low = 0;
  longint record_offset_high = 0;
  longint pending_sample_cycle [$];
  int pending_number [$];
  longint end_record_cycle [$];
  realtime end_record_time [$];
  int frames_completed = 0;
  int max_latency = 0;
  int record_position = 0;
  int record_length = 0;
  int frame_byte = 0;
  bit pose_quiet = 1'b0;
  realtime pose_quiet_end = 0.0;
  bit pose_quiet_pending = 1'b0;
  longint pose_quiet_after = 0;
  int pose_quiet_byte = 0;
  longint first_byte_cycle = 0;
  logic [1:0] record_slot = 2'd0;
  logic [23:0] pin_pose [4][6];
  int pin_pose_frame [4] = '{-1, -1, -1, -1};

  task automatic push_expected(input int step, input longint sample_cycle, input logic [7:0] status);
    int index = step_expect_start[step];
    while (expect_tokens[index][11:8] == 4'h1) begin
      expected_bytes.push_back(expect_tokens[index][7:0]);
      index++;
    end
    for (int time_index = step_time_start[step]; time_tokens[time_index] < 16'hFFFE; time_index++) begin
      expected_record_cycles.push_back(int'(time_tokens[time_index]));
    end
    frame_number++;
    expected_bytes.push_back(8'hE0);
    expected_bytes.push_back(8'(frame_number));
    expected_bytes.push_back(status);
    expected_bytes.push_back({4'h0, expect_tokens[index][3:0]});
    pending_sample_cycle.push_back(sample_cycle);
    pending_number.push_back(frame_number);
  endtask

  // End record of a frame with no active slot. The model queues it in the cycle after the swap, so it reaches
  // the port in cycle 3 with the pose clock divider at 0.
  task automatic push_empty_frame(input longint sample_cycle, input logic [7:0] status);
    expected_record_cycles.push_back(3);
    frame_number++;
    expected_bytes.push_back(8'hE0);
    expected_bytes.push_back(8'(frame_number));
    expected_bytes.push_back(status);
    expected_bytes.push_back(8'h00);
    pending_sample_cycle.push_back(sample_cycle);
    pending_number.push_back(frame_number);
  endtask

  task automatic flush_pose_expectations();
    expected_bytes.delete();
    expected_record_cycles.delete();
    pending_sample_cycle.delete();
    pending_number.delete();
    record_position = 0;
    frame_byte = 0;
  endtask

  task automatic end_record_done();
    longint latency;
    if (pending_sample_cycle.size() == 0) begin
      return;
    end
    latency = core_cycle - pending_sample_cycle.pop_front();
    void'(pending_number.pop_front());
    if (latency > max_latency) begin
      max_latency = int'(latency);
    end
    end_record_cycle.push_back(core_cycle);
    end_record_time.push_back(core_rise_time);
    frames_completed++;
    frame_byte = 0;
    irq_status = 1'b1;
    if (ctrl_value[3]) begin
      irq_rise_next = 1'b1;
    end
    $display("frame %0d out at %0.1f us, latency %0d cycles", frames_completed, core_rise_time / 1000.0, latency);
  endtask

  task automatic check_record_time();
    longint offset;
    if (expected_record_cycles.size() == 0 || pending_sample_cycle.size() == 0) begin
      return;
    end
    offset = core_cycle - pending_sample_cycle[0] - expected_record_cycles.pop_front();
    if (!record_offset_known) begin
      record_offset = offset;
      record_offset_known = 1'b1;
    end
    if (offset - record_offset < record_offset_low) begin
      record_offset_low = offset - record_offset;
    end
    if (offset - record_offset > record_offset_high) begin
      record_offset_high = offset - record_offset;
    end
    if (offset < record_offset - RECORD_TIME_SLACK || offset > record_offset + RECORD_TIME_SLACK) begin
      fail($sformatf("frame %0d: record 0x%02h starts %0d cycles off the model's schedule", frames_completed + 1,
                     pose_data_o, offset - record_offset));
    end
  endtask

  // Pose port monitor. The port is sampled at every rising edge of clk_i, before the edge acts. Every pose output,
  // pose_clk_o included, changes only at rising edges of clk_i, so a sample shows the result of the edge before,
  // and a rise of pose_clk_o is judged as at that edge (core_rise_time). Nothing in the bench waits on pose_clk_o
  // itself, because Verilator would then evaluate the design once more after every pose clock edge, and the
  // sampling shares the evaluation that every rising edge of clk_i has anyway.
  realtime core_rise_time = 0.0;
  bit pose_timing_armed = 1'b0;
  logic pose_clk_seen = 1'b0;
  logic [9:0] pose_outputs_seen = '0;
  longint pose_rise_cycle = -1;
  int pose_high_count = 0;
  int pose_high_last = 0;
  int pose_rises = 0;
  longint pose_last_rise_cycle = 0;
  int pose_waiters = 0;

  always @(posedge clk_i) begin
    sample_pose_port();
    core_rise_time = $realtime;
  end

  // Records and interrupt pin at a rise of pose_clk_o.
  task automatic judge_pose_rise();
    int state;
    // interrupt pin
    state = (irq_state_time > core_rise_time) ? irq_state_before : irq_state;
    if (irq_rise_next) begin
      state = 1;
      irq_rise_next = 1'b0;
      if (irq_state_time > core_rise_time) begin
        irq_state_before = 1;
      end else begin
        irq_state = 1;
      end
    end
    if (state == 0 && pose_irq_o !== 1'b0) begin
      fail("pose_irq_o is high without a pending frame-done interrupt");
    end
    if (state == 1 && pose_irq_o !== 1'b1) begin
      fail("pose_irq_o is low while IRQ_STATUS and IRQ_EN are set");
    end

    // record bytes
    if (pose_valid_o === 1'b1) begin
      if (pose_quiet || pose_quiet_end > core_rise_time) begin
        fail($sformatf("pose byte 0x%02h while the fit engine is held in reset", pose_data_o));
      end
      if (record_position == 0) begin
        check_record_time();
        if (pose_data_o[7:2] == 6'b100000) begin
          record_length = 20;
        end else if (pose_data_o == 8'hE0) begin
          record_length = 4;
        end else begin
          fail($sformatf("pose byte 0x%02h does not start a record", pose_data_o));
          record_length = 1;
        end
      end
      if (frame_byte == 0) begin
        first_byte_cycle = core_cycle;
      end
      if (expected_bytes.size() == 0) begin
        fail($sformatf("unexpected pose byte 0x%02h", pose_data_o));
      end else begin
        logic [7:0] expected;
        expected = expected_bytes.pop_front();
        note($sformatf("pose byte %0d: 0x%02h, expected 0x%02h", frame_byte, pose_data_o, expected));
        if (pose_data_o !== expected) begin
          fail($sformatf("frame %0d, byte %0d of its records: 0x%02h, expected 0x%02h",
                         frames_completed + 1, frame_byte, pose_data_o, expected));
        end
      end
      if (record_length == 20) begin
        if (record_position == 0) begin
          record_slot = pose_data_o[1:0];
        end else if (record_position >= 2) begin
          pin_pose[record_slot][(record_position - 2) / 3][8 * (2 - (record_position - 2) % 3) +: 8] = pose_data_o;
        end
        if (record_position == 19) begin
          pin_pose_frame[record_slot] = frames_completed + 1;
        end
      end
      frame_byte++;
      record_position++;
      if (record_position == record_length) begin
        record_position = 0;
        if (record_length == 4) begin
          end_record_done();
        end
      end
    end else if (pose_valid_o !== 1'b0) begin
      fail("pose_valid_o is unknown");
    end
  endtask

  // The pose clock period is four core cycles, high for two, and the outputs change one core cycle after its
  // rise. A rise in the time step in which rst_n_i falls lasts no time and starts no period.
  task automatic sample_pose_port();
    logic [9:0] outputs;
    bit rise;
    outputs = {pose_data_o, pose_valid_o, pose_irq_o};
    rise = pose_clk_o === 1'b1 && pose_clk_seen !== 1'b1;
    if (pose_clk_o !== 1'b1 && pose_clk_seen === 1'b1) begin
      pose_high_last = pose_high_count;
    end
    pose_clk_seen = pose_clk_o;

    // actions that test tasks left for this rise
    if (rise && pose_quiet_pending && core_cycle > pose_quiet_after) begin
      pose_quiet_pending = 1'b0;
      pose_quiet = 1'b1;
      pose_quiet_byte = frame_byte;
      flush_pose_expectations();
    end
    if (rise && irq_settle_count > 0 && core_cycle > irq_settle_after) begin
      irq_settle_count--;
      if (irq_settle_count == 0) begin
        irq_state = (!irq_settle_clear && irq_status && ctrl_value[3]) ? 1 : 0;
        irq_state_time = 0.0;
      end
    end

    if (rst_n_i !== 1'b1) begin
      pose_rise_cycle = -1;
    end else begin
      if (rise) begin
        if (pose_timing_armed && pose_rise_cycle >= 0) begin
          if (core_cycle - pose_rise_cycle != 4) begin
            fail($sformatf("pose_clk_o period %0d core cycles", core_cycle - pose_rise_cycle));
          end
          if (pose_high_last != 2) begin
            fail($sformatf("pose_clk_o high for %0d core cycles", pose_high_last));
          end
        end
        pose_rise_cycle = core_cycle;
        pose_high_count = 0;
      end
      if (pose_timing_armed && outputs !== pose_outputs_seen &&
          (pose_rise_cycle < 0 || core_cycle - pose_rise_cycle != 1)) begin
        fail($sformatf("pose outputs changed %0d core cycles after the rise of pose_clk_o", core_cycle - pose_rise_cycle));
      end
      if (rise && chip_ready) begin
        judge_pose_rise();
      end
    end
    if (pose_clk_o === 1'b1) begin
      pose_high_count++;
    end
    pose_outputs_seen = outputs;
    if (rise) begin
      pose_rises++;
      pose_last_rise_cycle = core_cycle;
      if (pose_waiters > 0) begin
        -> progress;
      end
    end
  endtask

  // Waits for rises of pose_clk_o after now, as the monitor samples them.
  task automatic wait_pose_rises(input int count);
    longint after;
    int seen;
    after = core_cycle;
    seen = pose_rises;
    pose_waiters++;
    while (count > 0) begin
      @(progress);
      if (pose_rises != seen) begin
        seen = pose_rises;
        if (pose_last_rise_cycle > after) begin
          count--;
        end
      end
    end
    pose_waiters--;
  endtask

  // A chip reset from the bench. A rise of pose_clk_o that the monitor has not sampled yet is judged first, as
  // the reset clears the port at once.
  task automatic pull_reset();
    sample_pose_port();
    rst_n_i = 1'b0;
  endtask

  // The pose port stays quiet from the next rise of pose_clk_o, and the records expected so far are dropped.
  task automatic quiet_from_next_rise();
    pose_quiet_pending = 1'b1;
    pose_quiet_after = core_cycle;
    wait_pose_rises(1);
  endtask

  // Rises before now that the monitor samples after now are still judged as quiet.
  task automatic end_quiet();
    pose_quiet = 1'b0;
    pose_quiet_end = $realtime;
  endtask

  // Conversion starts as the board sees them, at rising edges of sensor_clk_i
  longint conv_rise_cycle = 0;
  realtime conv_rise_time = 0.0;
  int conv_rises = 0;
  logic conv_last = 1'b0;
  int timer_period = 0;
  bit timer_steady = 1'b0;
  longint timer_start_cycle = -1;

  always @(posedge sensor_clk_i) begin
    sensor_cycle++;
    if (!chip_ready) begin
      conv_last = 1'b0;
    end else if (sensor_conv_o === 1'b1 && conv_last !== 1'b1) begin
      if (timer_start_cycle >= 0) begin
        if (sensor_cycle - timer_start_cycle < timer_period || sensor_cycle - timer_start_cycle > timer_period + 8) begin
          fail($sformatf("first conversion start %0d sensor clocks after the timer started, period %0d",
                         sensor_cycle - timer_start_cycle, timer_period));
        end
        timer_start_cycle = -1;
      end else if (timer_steady && conv_rises > 0 && sensor_cycle - conv_rise_cycle != timer_period) begin
        fail($sformatf("conversion starts %0d sensor clocks apart, FRAME_PERIOD %0d",
                       sensor_cycle - conv_rise_cycle, timer_period));
      end
      conv_rise_cycle = sensor_cycle;
      conv_rise_time = $realtime;
      conv_rises++;
      -> progress;
      note($sformatf("conversion start %0d", conv_rises));
    end
    if (sensor_conv_o !== 1'b0 && sensor_conv_o !== 1'b1 && rst_n_i === 1'b1) begin
      fail("sensor_conv_o is unknown");
    end
    conv_last = sensor_conv_o;
  end

  // Conversion pulses at the pin
  // The pulses are timed from the pin's own edges, because a receiver reset can cut one to a nanosecond or two,
  // between two sensor clock edges. A pulse lasts 4 sensor clocks unless a receiver reset ends it, and that must
  // happen within CONV_CUT_NS of the 48th SCK edge of the write that asks for the reset.
  localparam real CONV_CUT_NS = 50.0;
  localparam real CONV_EDGE_SLACK_NS = 0.1;
  int conv_pin_rises = 0;
  realtime conv_pin_rise_time = -1.0;
  realtime conv_pin_width = -1.0;
  logic conv_pin_last = 1'b0;

  always @(sensor_conv_o) begin
    if (!chip_ready || rst_n_i !== 1'b1) begin
      conv_pin_rise_time = -1.0;
    end else if (sensor_conv_o === 1'b1 && conv_pin_last !== 1'b1) begin
      conv_pin_rises++;
      conv_pin_rise_time = $realtime;
      conv_pin_width = -1.0;
    end else if (sensor_conv_o !== 1'b1 && conv_pin_last === 1'b1 && conv_pin_rise_time >= 0.0) begin
      judge_conv_pulse();
    end
    conv_pin_last = sensor_conv_o;
  end

  task automatic judge_conv_pulse();
    realtime full;
    realtime cut_end;
    full = 4.0 * sensor_period;
    cut_end = rx_reset_edge + CONV_CUT_NS;
    conv_pin_width = $realtime - conv_pin_rise_time;
    if (rx_reset_edge >= 0.0 && conv_pin_rise_time < cut_end && $realtime > cut_end) begin
      fail($sformatf("sensor_conv_o fell %0.3f ns after the 48th SCK edge of a receiver reset, high for %0.3f ns",
                     $realtime - rx_reset_edge, conv_pin_width));
    end else if (conv_pin_width > full + CONV_EDGE_SLACK_NS) begin
      fail($sformatf("sensor_conv_o high for %0.3f ns, 4 sensor clocks are %0.3f ns", conv_pin_width, full));
    end else if (conv_pin_width < full - CONV_EDGE_SLACK_NS && (rx_reset_edge < 0.0 || $realtime > cut_end)) begin
      fail($sformatf("sensor_conv_o high for %0.3f ns, cut with no receiver reset in the %0.0f ns before",
                     conv_pin_width, CONV_CUT_NS));
    end
  endtask

  // sensor board
  typedef struct {
    int source;
    int words;
    int gap;
    int gap_last;
    int start_delay;
    int false_strobe_word;
    bit lone_strobe;
    int expect_step;
    bit expect_empty;
    bit error_at_conv;
  } frame_job_t;

  frame_job_t job_queue [$];
  bit board_active = 1'b0;
  int board_words = 0;
  int board_jobs_done = 0;
  bit board_mark = 1'b0;
  longint board_mark_cycle = 0;
  logic [7:0] board_mark_status = 8'h0;
  realtime board_end_estimate = 0.0;

  function automatic frame_job_t good_frame(input int step);
    frame_job_t job;
    job.source = step;
    job.words = 144;
    job.gap = 0;
    job.gap_last = 0;
    job.start_delay = 0;
    job.false_strobe_word = -1;
    job.lone_strobe = 1'b0;
    job.expect_step = step;
    job.expect_empty = 1'b0;
    job.error_at_conv = 1'b0;
    return job;
  endfunction

  function automatic frame_job_t random_frame(input bit accepted);
    frame_job_t job;
    job = good_frame(-1);
    job.expect_step = -1;
    job.expect_empty = accepted;
    return job;
  endfunction

  // The board's outputs change at the edge of clk_i nearest to BOARD_DELAY after its clock rises, so that they
  // share that edge's evaluation of the design.
  realtime board_launch_time = 0.0;

  task automatic board_clock(input logic strobe, input logic [3:0] data);
    @(posedge sensor_clk_i);
    board_launch_time = $realtime;
    if (board_mark) begin
      board_mark = 1'b0;
      board_mark_cycle = core_cycle;
      board_mark_status = status_sticky;
      -> progress;
    end
    #(nearest_core_edge($realtime + BOARD_DELAY) - $realtime);
    sensor_strobe_i = strobe;
    sensor_data_i = data;
  endtask

  task automatic send_frame(input frame_job_t job);
    logic [47:0] word;
    board_active = 1'b1;
    board_words = 0;
    -> progress;
    note($sformatf("frame from source %0d, %0d words", job.source, job.words));
    board_end_estimate = $realtime + sensor_period * (job.start_delay + job.words * (12 + job.gap) + 1);
    if (job.error_at_conv) begin
      status_sticky |= RX_ERROR;
    end
    repeat (job.start_delay) begin
      board_clock(1'b0, 4'($urandom));
    end
    for (int index = 0; index < job.words; index++) begin
      if (job.source >= 0 && index < 144) begin
        word = case_frames[job.source * 144 + index];
      end else begin
        word = {16'($urandom), 32'($urandom)};
      end
      if (index == 144) begin
        repeat (job.gap_last) begin
          board_clock(1'b0, 4'($urandom));
        end
        status_sticky |= RX_ERROR;
      end else if (index > 0) begin
        repeat (job.gap) begin
          board_clock(1'b0, 4'($urandom));
        end
      end
      for (int nibble = 11; nibble >= 0; nibble--) begin
        board_clock(nibble == 11 || (index == job.false_strobe_word && nibble == 5), word[nibble * 4 +: 4]);
      end
      if (index == job.false_strobe_word) begin
        status_sticky |= RX_ERROR;
      end
      if (index == 143) begin
        board_mark = 1'b1;
      end
      board_words = index + 1;
      -> progress;
    end
    if (job.lone_strobe) begin
      board_clock(1'b1, 4'($urandom));
      status_sticky |= RX_ERROR;
    end
    board_clock(1'b0, 4'($urandom));
    board_clock(1'b0, 4'($urandom));
    if (job.expect_step >= 0) begin
      push_expected(job.expect_step, board_mark_cycle, board_mark_status);
    end else if (job.expect_empty) begin
      push_empty_frame(board_mark_cycle, board_mark_status);
    end
    board_active = 1'b0;
    board_jobs_done++;
    -> progress;
  endtask

  // A frame starts on the second sensor clock after the conversion start.
  task automatic run_board();
    int handled = 0;
    forever begin
      while (conv_rises == handled) begin
        @(progress);
      end
      @(posedge sensor_clk_i);
      handled = conv_rises;
      if (job_queue.size() > 0) begin
        send_frame(job_queue.pop_front());
      end else begin
        fail("conversion start with no frame planned by the test");
      end
    end
  endtask

  // waiting helpers
  task automatic wait_frames(input int count, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    // The polls land on edges of clk_i, whose time steps are evaluated anyway.
    while (frames_completed < count && $realtime < limit) begin
      wait_until(nearest_core_edge($realtime + 100.0));
    end
    if (frames_completed < count) begin
      fail($sformatf("%0d frames out after %0.0f us, expected %0d", frames_completed, timeout_us, count));
      finish_run();
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_board_done(input int count);
    while (board_jobs_done < count) begin
      @(progress);
    end
  endtask

  task automatic wait_board_words(input int count);
    while (!(board_active && board_words >= count)) begin
      @(progress);
    end
  endtask

  task automatic wait_board_active(input bit active);
    while (board_active != active) begin
      @(progress);
    end
  endtask

  task automatic wait_board_mark(input longint mark);
    while (board_mark_cycle == mark) begin
      @(progress);
    end
  endtask

  task automatic wait_jobs_started();
    while (job_queue.size() != 0) begin
      @(progress);
    end
  endtask

  task automatic wait_status_clear(input logic [7:0] bits, input real timeout_us);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    reg_read(REG_STATUS, value);
    while ((value[7:0] & bits) != 8'h0 && $realtime < limit) begin
      reg_read(REG_STATUS, value);
    end
    if ((value[7:0] & bits) != 8'h0) begin
      fail($sformatf("STATUS 0x%08h still has bits 0x%02h after %0.0f us", value, bits, timeout_us));
    end
  endtask

  // Sticky bits, frame number and the read-only busy bits of a quiet chip.
  task automatic check_status(input string what);
    reg_expect(REG_STATUS, {16'h0, 8'(frame_number), status_sticky}, 32'h0000_FFFF, what);
  endtask

  task automatic clear_status(input logic [7:0] bits);
    status_sticky &= ~bits;
    reg_write(REG_STATUS, {24'h0, bits});
  endtask

  task automatic clear_irq();
    while (irq_rise_next) begin
      wait_pose_rises(1);
    end
    hold_irq_checks();
    irq_status = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'h1);
    settle_irq_checks(1'b1);
  endtask

  // FRAME_PERIOD as last written or reset, -1 when not known
  int frame_period_value = -1;

  task automatic start_timer(input int period);
    timer_period = period;
    timer_steady = 1'b0;
    if (period != frame_period_value) begin
      reg_write(REG_FRAME_PERIOD, period);
      frame_period_value = period;
    end
    ctrl_write(ctrl_value | CTRL_TIMER_EN);
    timer_start_cycle = spi_last_edge_sensor;
    timer_steady = 1'b1;
  endtask

  task automatic stop_timer();
    ctrl_write(ctrl_value & ~CTRL_TIMER_EN);
    timer_steady = 1'b0;
  endtask

  task automatic forget_chip_state();
    status_sticky = 8'h0;
    frame_number = 0;
    irq_status = 1'b0;
    irq_state = 0;
    irq_rise_next = 1'b0;
    ctrl_value = 32'h0;
    timer_steady = 1'b0;
    timer_start_cycle = -1;
    frame_period_value = 5000;
    flush_pose_expectations();
  endtask

  // memory access over SPI
  task automatic mem_write(input logic [2:0] memory, input logic [7:0] address, input logic [63:0] data);
    reg_write(REG_MEM_ADDR, {21'h0, memory, address});
    reg_write(REG_MEM_WDATA_HI, data[63:32]);
    reg_write(REG_MEM_WDATA_LO, data[31:0]);
    reg_write(REG_MEM_CMD, 32'h2);
  endtask

  task automatic mem_read(input logic [2:0] memory, input logic [7:0] address, output logic [63:0] data);
    reg_write(REG_MEM_ADDR, {21'h0, memory, address});
    reg_write(REG_MEM_CMD, 32'h1);
    wait_status_clear(MEM_BUSY, 100.0);
    reg_read(REG_MEM_RDATA_LO, data[31:0]);
    reg_read(REG_MEM_RDATA_HI, data[63:32]);
  endtask

  task automatic check_frame_buffer(input int source, input int word_index);
    logic [63:0] value;
    mem_read(3'd0, 8'(word_index), value);
    if (value[47:0] !== case_frames[source * 144 + word_index] || value[63:48] !== 16'h0) begin
      fail($sformatf("frame buffer word %0d reads 0x%012h, expected 0x%012h from the last accepted frame",
                     word_index, value, case_frames[source * 144 + word_index]));
    end
  endtask

  // SLOT_STATUS against the record of the step
  task automatic check_slot_status(input int step);
    int expected;
    for (int slot = 0; slot < 4; slot++) begin
      expected = expected_slot_status(step, slot);
      if (expected >= 0) begin
        reg_expect(REG_SLOT_STATUS + 7'(8 * slot), {8'h0, 8'(frame_number), 8'h0, 8'(expected)}, 32'h00FF_00FF,
                   $sformatf("SLOT_STATUS of slot %0d after step %0d", slot, step));
      end
    end
  endtask

  // Start-up. The chip runs unreset for a few cycles first, so that rst_n_i and the reset synchronizers
  // give every flop a reset edge, as at power-up with a random state.
  bit chip_ready = 1'b0;

  // Chip select starts low and rises after 50 ns. The SPI logic is reset by the level of rst_n_i and chip
  // select, and a simulated flop takes that reset only on its edge, so a select high from time 0 would leave
  // the SPI flops at their random start values until the first transfer.
  task automatic power_up();
    #(50.0);
    spi_cs_n_i = 1'b1;
    #(100.0);
    pull_reset();
    #(300.0 + $urandom_range(0, 20_000) / 1000.0);
    rst_n_i = 1'b1;
    chip_ready = 1'b1;
    pose_timing_armed = 1'b1;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-up");
  endtask

  bit figures_printed = 1'b0;

  task automatic print_figures();
    real mean;
    figures_printed = 1'b1;
    if (frames_completed > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (record_offset_known) begin
      $display("record starts %0d to %0d cycles from the first record's distance to the model's schedule",
               record_offset_low, record_offset_high);
    end
    if (test_name == "workload" && end_record_cycle.size() > 1) begin
      mean = real'(end_record_cycle[end_record_cycle.size() - 1] - end_record_cycle[0]) /
             real'(end_record_cycle.size() - 1);
      $display("FIGURE frame_cycles %0d", int'(mean + 0.5));
      $display("FIGURE steady_start_ns %0d", longint'(end_record_time[0]));
      $display("FIGURE steady_end_ns %0d", longint'(end_record_time[end_record_time.size() - 1]));
    end
  endtask

  //----------------------------------------------------------------------------------------------
  // runs
  //----------------------------------------------------------------------------------------------

  // slots that the writes of a step mark for loading
  function automatic logic [3:0] step_loads(input int step);
    logic [3:0] loads = 4'h0;
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (step_writes[index][38:32] == REG_SLOT_CTRL + 7'(8 * slot) && step_writes[index][16]) begin
          loads[slot] = 1'b1;
        end
      end
    end
    return loads;
  endfunction

  task automatic check_loads(input logic [3:0] loads, input logic pending, input string what);
    logic [31:0] value;
    for (int slot = 0; slot < 4; slot++) begin
      if (loads[slot]) begin
        reg_read(REG_SLOT_CTRL + 7'(8 * slot), value);
        if (value[16] !== pending) begin
          fail($sformatf("SLOT_CTRL.LOAD of slot %0d reads %b %s", slot, value[16], what));
        end
      end
    end
  endtask

  // Frames are pushed first; the timer stops once the last one has started.
  task automatic run_timer_frames(input int period);
    start_timer(period);
    wait_jobs_started();
    stop_timer();
  endtask

  // The writes of a step, with the frame timer started under the last of them, so that its first period runs
  // while they finish instead of after them. The timer starts as many transfers before the end as fit in one
  // period less one, counting the reads that the caller makes after the writes (after). Every write and read
  // still ends before the conversion start, which check_timer_lead makes sure of, so the frame meets the chip as
  // it would with the timer started last.
  localparam real TRANSFER_NS = 48.0 * 2.0 * SPI_HALF + SPI_HALF + CS_GAP + 20.0;
  int timer_lead_rises = 0;

  task automatic apply_step_writes_timed(input int step, input int period, input int after);
    int count;
    int ahead;
    count = 0;
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      count++;
    end
    ahead = int'($floor(period * sensor_period / TRANSFER_NS)) - 1 - after;
    if (ahead < 0) begin
      ahead = 0;
    end
    timer_lead_rises = conv_rises;
    if (ahead >= count) begin
      start_timer(period);
    end
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      reg_write(step_writes[index][38:32], step_writes[index][31:0]);
      count--;
      if (count == ahead) begin
        start_timer(period);
      end
    end
  endtask

  task automatic check_timer_lead();
    if (conv_rises != timer_lead_rises) begin
      fail("bench timing: conversion start before the transfers under the timer were done");
    end
  endtask

  task automatic finish_timer_frames();
    check_timer_lead();
    wait_jobs_started();
    stop_timer();
  endtask

  // Back-to-back frames of four movers with the frame timer at FRAME_PERIOD = 5000. The figures come from these
  // frames alone. The run goes on with the writes during fits and the mover and limit cases, on the same tables,
  // because loading them over SPI takes longer than all the frames of the run.
  task automatic test_workload();
    load_case("quad", "full");
    power_up();
    reg_expect(REG_FRAME_PERIOD, 32'd5000, 32'hFFFF_FFFF, "FRAME_PERIOD reset value");
    apply_tables();
    apply_step_writes(0);
    ctrl_write(CTRL_IRQ_EN);
    for (int step = 0; step < case_steps; step++) begin
      job_queue.push_back(good_frame(step));
    end
    start_timer(5000);
    for (int step = 0; step < case_steps; step++) begin
      wait_frames(step + 1, 300.0);
      clear_irq();
      if (step == case_steps - 2) begin
        wait_jobs_started();
        stop_timer();
      end
    end
    check_status("STATUS after the workload");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    check_slot_status(case_steps - 1);
    print_figures();
    test_shadow();
    test_triangle();
    test_movers(1'b1);
  endtask

  // One, two and four movers, edge, corner, spacing and tie; then an overrun and the limit cases.
  task automatic test_movers(input bit tables_loaded);
    frame_job_t job;
    int done;
    int first;
    load_case("movers", "full");
    if (tables_loaded) begin
      reset_between_cases();
    end else begin
      power_up();
      apply_tables();
    end
    first = frames_completed;
    ctrl_write(CTRL_IRQ_EN);
    for (int step = 0; step < case_steps - 2; step++) begin
      job_queue.push_back(good_frame(step));
      apply_step_writes_timed(step, MIN_FRAME_PERIOD, $countones(step_loads(step)));
      check_loads(step_loads(step), 1'b1, "before the swap");
      finish_timer_frames();
      wait_frames(first + step + 1, 200.0);
      check_loads(step_loads(step), 1'b0, "after the swap");
      check_slot_status(step);
      clear_irq();
    end

    // The second frame completes about 1,770 sensor clocks after the first, during a four-slot fit.
    job = good_frame(case_steps - 2);
    job.gap = 1;
    job.start_delay = 100;
    job_queue.push_back(job);
    job_queue.push_back(random_frame(1'b0));
    done = board_jobs_done;
    apply_step_writes_timed(case_steps - 2, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_board_done(done + 2);
    status_sticky |= RX_OVERRUN;
    wait_frames(first + case_steps - 1, 200.0);
    check_status("STATUS after an overrun");
    clear_irq();

    // the next frame fits on the first one's poses
    apply_step_writes(case_steps - 1);
    job_queue.push_back(good_frame(case_steps - 1));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + case_steps, 200.0);
    clear_status(RX_OVERRUN);
    check_status("STATUS after clearing RX_OVERRUN");
    clear_irq();

    // the overrun again, under a receiver reset
    overrun_reset_sweep(case_steps - 2);

    // saturated field terms and small pivots, on the same tables
    done = frames_completed;
    load_case("limits", "full");
    for (int step = 0; step < case_steps; step++) begin
      job_queue.push_back(good_frame(step));
      apply_step_writes_timed(step, MIN_FRAME_PERIOD, 0);
      finish_timer_frames();
      wait_frames(done + step + 1, 200.0);
      check_slot_status(step);
      clear_irq();
    end
    check_status("STATUS after the limit cases");
  endtask

  // The overrun of the movers case again in each step, with a receiver reset of one write whose request rises one
  // core cycle later in each step, from the cycle that pops word 143 of the second frame to the one after the
  // frame is dropped. The reset cuts a frame that still waits for the busy fit engine, which sets RX_ERROR alone.
  // A frame already dropped sets RX_OVERRUN alone. Neither is counted or sends an end record, and the fitted
  // frame before it sends its records as the model gives them.
  localparam int OVERRUN_SWEEP_STEPS = 3;

  task automatic overrun_reset_sweep(input int case_step);
    frame_job_t job;
    realtime written;
    realtime target;
    logic [31:0] value;
    logic [7:0] dropped;
    int frames_before;
    int first_overrun;
    bit overrun;
    first_overrun = -1;
    for (int step = 0; step < OVERRUN_SWEEP_STEPS; step++) begin
      job = good_frame(case_step);
      job.gap = 1;
      job.start_delay = 100;
      job_queue.push_back(job);
      job_queue.push_back(random_frame(1'b0));
      frames_before = frames_completed;
      start_timer(MIN_FRAME_PERIOD);
      reload_slots(case_step);
      wait_jobs_started();
      stop_timer();
      wait_board_words(SWAP_SWEEP_WORD);

      // Placed as in the swap sweep, with the drop in the cycle in which the swap would come.
      written = board_launch_time + ((144 - board_words) * 12 + 3) * sensor_period;
      target = core_rise_after(written) + (step - 2.5) * core_period;
      if (target - (47.0 * 2.0 * SPI_HALF + SPI_HALF) < $realtime) begin
        fail("bench timing: receiver reset over an overrun planned too late");
      end
      wait_until(target - (47.0 * 2.0 * SPI_HALF + SPI_HALF));
      spi_fixed_gap = 1'b1;
      ctrl_write(ctrl_value | CTRL_RX_RESET);
      if (spi_last_edge < target - 0.01 || spi_last_edge > target + 0.01) begin
        fail($sformatf("bench timing: receiver reset over an overrun %0.3f ns off its target",
                       spi_last_edge - target));
      end
      ctrl_write(ctrl_value & ~CTRL_RX_RESET);
      spi_fixed_gap = 1'b0;
      if (frames_completed != frames_before) begin
        fail("bench timing: the fit was over before the receiver reset over an overrun");
      end
      wait_frames(frames_before + 1, 200.0);

      // A frame is dropped once, for one reason.
      reg_read(REG_STATUS, value);
      overrun = value[1];
      dropped = overrun ? RX_OVERRUN : RX_ERROR;
      if (value[15:0] !== {8'(frame_number), status_sticky | dropped}) begin
        fail($sformatf("receiver reset over an overrun, step %0d, frame %s: STATUS reads 0x%08h, expected 0x%08h",
                       step, overrun ? "dropped as an overrun" : "cut", value,
                       {16'h0, 8'(frame_number), status_sticky | dropped}));
      end
      if (overrun && first_overrun < 0) begin
        first_overrun = step;
      end else if (!overrun && first_overrun >= 0) begin
        fail($sformatf("receiver reset over an overrun, step %0d: frame cut after an overrun at step %0d",
                       step, first_overrun));
      end
      clear_status(RX_ERROR | RX_OVERRUN);
      clear_irq();
    end
    if (first_overrun < 1) begin
      fail($sformatf("bench timing: the receiver reset sweep misses the overrun (first overrun at step %0d)",
                     first_overrun));
    end
    $display("receiver reset over an overrun: overruns from step %0d of %0d", first_overrun, OVERRUN_SWEEP_STEPS);
  endtask

  // Loads of a step again, on the poses that its writes staged.
  task automatic reload_slots(input int step);
    logic [6:0] address;
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      address = step_writes[index][38:32];
      if (address >= REG_SLOT_CTRL && address[2:0] == 3'd0 && step_writes[index][16]) begin
        reg_write(address, step_writes[index][31:0]);
      end
    end
  endtask

  // Frame alignment: receiver resets, short and long frames, stray strobes. The resets follow on the same tables.
  task automatic test_frames(input bit tables_loaded);
    frame_job_t job;
    int first;
    int jobs_before;
    load_case("single", "single");
    if (tables_loaded) begin
      reset_between_cases();
    end else begin
      power_up();
      apply_tables();
    end
    first = frames_completed;
    jobs_before = board_jobs_done;
    ctrl_write(CTRL_IRQ_EN);

    // Receiver reset at word 60 of the second frame, while the first is fitted.
    job_queue.push_back(good_frame(0));
    job_queue.push_back(random_frame(1'b0));
    apply_step_writes_timed(0, MIN_FRAME_PERIOD, 0);
    check_timer_lead();
    wait_board_done(jobs_before + 1);
    wait_board_words(40);
    ctrl_write(ctrl_value | CTRL_RX_RESET);
    if (board_words < 50 || board_words > 75) begin
      fail($sformatf("bench timing: receiver reset landed at word %0d", board_words));
    end
    if (frames_completed != first) begin
      fail("bench timing: the first frame's fit was over before the receiver reset");
    end
    status_sticky |= RX_ERROR;
    ctrl_write(ctrl_value & ~CTRL_RX_RESET);
    timer_start_cycle = spi_last_edge_sensor;
    job_queue.push_back(good_frame(1));

    // a receiver reset during the next frame's fit
    wait_board_done(jobs_before + 3);
    ctrl_write(ctrl_value | CTRL_RX_RESET);
    ctrl_write(ctrl_value & ~CTRL_RX_RESET);
    stop_timer();
    wait_frames(first + 2, 200.0);
    check_frame_buffer(1, 0);
    check_frame_buffer(1, 143);
    check_status("STATUS after receiver resets");
    clear_status(RX_ERROR);
    clear_irq();

    // 143 words, then a good frame
    job = random_frame(1'b0);
    job.words = 143;
    job_queue.push_back(job);
    job = good_frame(2);
    job.error_at_conv = 1'b1;
    job_queue.push_back(job);
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + 3, 200.0);
    check_frame_buffer(2, 0);
    check_frame_buffer(2, 143);
    check_status("STATUS after a 143-word frame");
    clear_status(RX_ERROR);
    clear_irq();

    // 145 words without a gap, then a good frame
    job = random_frame(1'b0);
    job.words = 145;
    job_queue.push_back(job);
    job_queue.push_back(good_frame(3));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + 4, 200.0);
    check_frame_buffer(3, 0);
    check_frame_buffer(3, 143);
    check_status("STATUS after a 145-word frame");
    clear_status(RX_ERROR);
    clear_irq();

    // 145 words, the last one clock late: the first 144 stand
    job = good_frame(4);
    job.words = 145;
    job.gap_last = 1;
    job_queue.push_back(job);
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + 5, 200.0);
    check_frame_buffer(4, 0);
    check_frame_buffer(4, 143);
    check_status("STATUS after a word past an accepted frame");
    clear_status(RX_ERROR);
    clear_irq();

    // a strobe directly after word 143, then a good frame
    job = random_frame(1'b0);
    job.lone_strobe = 1'b1;
    job_queue.push_back(job);
    job_queue.push_back(good_frame(5));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + 6, 200.0);
    check_status("STATUS after a strobe past word 143");
    clear_status(RX_ERROR);
    clear_irq();

    // A fit reset one write long while the engine is idle keeps the slot poses, and so does one that cuts the
    // next fit in its first pass, before any update is committed. Step 6 then runs on the poses of step 5.
    ctrl_write(ctrl_value | CTRL_FIT_RESET);
    ctrl_write(ctrl_value & ~CTRL_FIT_RESET);
    cut_fit(6);

    // a strobe inside a word is ignored, with gaps between words
    job = good_frame(6);
    job.false_strobe_word = 30;
    job.gap = 1;
    job_queue.push_back(job);
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(first + 7, 200.0);
    check_status("STATUS after a strobe inside a word");
    clear_status(RX_ERROR);
    test_resets();
  endtask

  // The frame of a step is taken, and a fit reset of one write lands in the first pass of its fit. A one-slot
  // pass ends after 704 cycles and its update is committed about 380 cycles later, while the write lands about
  // 690 cycles after the swap.
  task automatic cut_fit(input int step);
    logic [31:0] value;
    int jobs_before;
    longint mark;
    jobs_before = board_jobs_done;
    mark = board_mark_cycle;
    job_queue.push_back(good_frame(step));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_board_mark(mark);
    spi_fixed_gap = 1'b1;
    ctrl_write(ctrl_value | CTRL_FIT_RESET);
    spi_fixed_gap = 1'b0;
    if (spi_last_edge_core - board_mark_cycle > 1000) begin
      fail($sformatf("bench timing: fit reset %0d cycles after the last sample", spi_last_edge_core - board_mark_cycle));
    end
    wait_until(spi_last_edge + 16.0 * core_period);
    quiet_from_next_rise();
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail("STATUS.FIT_BUSY set while the fit engine is in reset");
    end
    ctrl_write(ctrl_value & ~CTRL_FIT_RESET);
    end_quiet();
    wait_board_done(jobs_before + 1);
  endtask

  // A memory access written during a fit waits, and a second one is refused.
  logic [31:0] auto_address = 32'h0;

  task automatic apply_writes_during_fit(input int step);
    logic [31:0] value;
    logic [6:0] address;
    logic [31:0] data;
    bit auto_increment = 1'b0;
    int accesses = 0;
    for (int index = step_write_start[step]; step_writes[index][39:32] < 8'hFE; index++) begin
      address = step_writes[index][38:32];
      data = step_writes[index][31:0];
      reg_write(address, data);
      if (address == REG_MEM_ADDR) begin
        auto_increment = data[16];
        auto_address = data;
      end
      if ((address == REG_MEM_CMD && data[1:0] != 2'b00) || (address == REG_MEM_WDATA_LO && auto_increment)) begin
        accesses++;
        reg_read(REG_STATUS, value);
        if (value[3] !== 1'b1) begin
          fail("STATUS.MEM_BUSY is 0 with a memory access waiting for the fit");
        end
        if (accesses > 1) begin
          status_sticky |= MEM_ERROR;
          if (value[7] !== 1'b1) begin
            fail("STATUS.MEM_ERROR is 0 after a table write while MEM_BUSY");
          end
        end
      end
    end
  endtask

  // A second case in the same run starts from a chip reset. The tables survive it, so they are loaded once.
  task automatic reset_between_cases();
    pull_reset();
    forget_chip_state();
    #(300.0);
    rst_n_i = 1'b1;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the chip reset between cases");
  endtask

  // Table and mover-table writes during fits take effect at the next frame, after the workload's frames.
  task automatic test_shadow();
    logic [31:0] value;
    int jobs_before;
    int frames_before;
    load_case("shadow", "full");
    reset_between_cases();
    jobs_before = board_jobs_done;
    frames_before = frames_completed;
    ctrl_write(CTRL_IRQ_EN);
    for (int step = 0; step < case_steps; step++) begin
      job_queue.push_back(good_frame(step));
    end
    apply_step_writes_timed(0, 6000, 0);
    check_timer_lead();
    for (int step = 1; step < case_steps; step++) begin
      wait_board_done(jobs_before + step);
      reg_read(REG_STATUS, value);
      if (value[2] !== 1'b1) begin
        fail("STATUS.FIT_BUSY is 0 during a four-slot fit");
      end
      apply_writes_during_fit(step);
      check_loads(step_loads(step), 1'b1, "before the swap");
      if (board_jobs_done > jobs_before + step) begin
        fail("bench timing: the writes of a step ended after the next swap");
      end
      if (step == case_steps - 1) begin
        wait_jobs_started();
        stop_timer();
      end
      wait_frames(frames_before + step, 300.0);
      check_loads(step_loads(step - 1) & ~step_loads(step), 1'b0, "after the swap");
      clear_irq();
    end
    wait_frames(frames_before + case_steps, 300.0);
    check_status("STATUS after writes during fits");
    clear_status(MEM_ERROR);
    reg_expect(REG_MEM_ADDR, auto_address + 32'h1, 32'hFFFF_FFFF, "MEM_ADDR after a refused AUTO write");
    restore_tables();
  endtask

  // Pose records of a step at the pins against its true poses, in pitch and rad. Yaw is wrapped to half a turn.
  function automatic real pose_error(input int component, input logic [23:0] fitted, input logic [23:0] truth);
    logic [23:0] difference;
    real error;
    difference = fitted - truth;
    error = real'(signed'(difference)) / 65536.0;
    if (component == 3) begin
      error = real'(signed'(difference)) / 16777216.0 * 2.0 * 3.14159265358979;
    end
    return (error < 0.0) ? -error : error;
  endfunction

  task automatic check_true_poses(input int step, input real limit, input bit judge);
    string names [6] = '{"x", "y", "z", "yaw", "roll", "pitch"};
    string units [6] = '{"pitch", "pitch", "pitch", "rad", "rad", "rad"};
    int slot;
    real error;
    real worst;
    worst = 0.0;
    for (int index = step_truth_start[step]; truth_tokens[index][31:28] == 4'h1; index += 7) begin
      slot = int'(truth_tokens[index][25:24]);
      if (pin_pose_frame[slot] != frames_completed) begin
        fail($sformatf("%s step %0d: no pose record of slot %0d in the last frame", case_name, step, slot));
        continue;
      end
      for (int component = 0; component < 6; component++) begin
        error = pose_error(component, pin_pose[slot][component], truth_tokens[index + 1 + component][23:0]);
        worst = (error > worst) ? error : worst;
        if (judge && error > limit) begin
          fail($sformatf("%s step %0d: slot %0d %s is %0.4f %s off its true pose, limit %0.4f", case_name, step,
                         slot, names[component], error, units[component], limit));
        end
      end
    end
    $display("%s step %0d: poses within %0.4f of the true poses", case_name, step, worst);
  endtask

  // Three movers on a 6-pitch triangle, where sensor (6, 6) of slot 0's window is within reach of both others.
  // The second fit of the stationary triangle is judged against the true poses, in pitch and rad. The limit is
  // five times the plan's two-mover figure (0.002 pitch), and subtracting only the nearer mover leaves 0.025 pitch
  // and 0.021 rad. The first fit starts from predictions 0.08 pitch off, so it is only reported.
  localparam real TRIANGLE_LIMIT = 0.01;

  // A memory write during the first fit, then a second MEM_CMD = 2 while the first waits. The address has
  // AUTO set, so a second write that was carried out would leave MEM_ADDR two words on.
  localparam logic [63:0] DOUBLE_WRITE_WORD = 64'h4000_0ACE_1357_2468;
  localparam logic [31:0] DOUBLE_WRITE_ADDRESS = MEM_AUTO | 32'h0000_04F0;

  task automatic test_triangle();
    logic [31:0] value;
    logic [63:0] word;
    longint mark;
    int first;
    load_case("triangle", "full");
    load_truth("triangle");
    reset_between_cases();
    first = frames_completed;
    ctrl_write(CTRL_IRQ_EN);
    reg_write(REG_MEM_WDATA_HI, DOUBLE_WRITE_WORD[63:32]);
    reg_write(REG_MEM_WDATA_LO, DOUBLE_WRITE_WORD[31:0]);
    reg_write(REG_MEM_ADDR, DOUBLE_WRITE_ADDRESS);
    mark = board_mark_cycle;
    job_queue.push_back(good_frame(0));
    job_queue.push_back(good_frame(1));
    apply_step_writes_timed(0, 5000, 0);
    check_timer_lead();

    // double write
    wait_board_mark(mark);
    reg_write(REG_MEM_CMD, 32'h2);
    reg_read(REG_STATUS, value);
    if ((value[7:0] & (FIT_BUSY | MEM_BUSY)) != (FIT_BUSY | MEM_BUSY)) begin
      fail($sformatf("bench timing: STATUS 0x%08h after MEM_CMD = 2, expected FIT_BUSY and MEM_BUSY", value));
    end
    reg_write(REG_MEM_CMD, 32'h2);
    reg_read(REG_STATUS, value);
    status_sticky |= MEM_ERROR;
    if (value[7] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h after a second MEM_CMD = 2 while MEM_BUSY, expected MEM_ERROR", value));
    end
    if (value[3] !== 1'b1) begin
      fail($sformatf("bench timing: STATUS 0x%08h, the first write no longer waits for the fit", value));
    end

    wait_frames(first + 1, 300.0);
    check_true_poses(0, TRIANGLE_LIMIT, 1'b0);
    clear_irq();
    wait_jobs_started();
    stop_timer();
    wait_frames(first + 2, 300.0);
    check_true_poses(1, TRIANGLE_LIMIT, 1'b1);
    clear_irq();

    reg_expect(REG_MEM_ADDR, DOUBLE_WRITE_ADDRESS + 32'h1, 32'hFFFF_FFFF,
               "MEM_ADDR after a MEM_CMD refused while MEM_BUSY");
    mem_read(3'd4, DOUBLE_WRITE_ADDRESS[7:0], word);
    if (word !== DOUBLE_WRITE_WORD) begin
      fail($sformatf("coefficient word %0d reads 0x%016h after the write during the fit, written 0x%016h",
                     DOUBLE_WRITE_ADDRESS[7:0], word, DOUBLE_WRITE_WORD));
    end
    reg_write(REG_MEM_ADDR, 32'h0);
    check_status("STATUS after the triangle");
    clear_status(MEM_ERROR);
  endtask

  // BIST started while a frame comes in, then tables loaded and a clean frame.
  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] previous_rdata;
    logic [63:0] word;
    load_case("reload", "single");
    power_up();
    ctrl_write(CTRL_IRQ_EN);
    // a read before the test leaves its data in MEM_RDATA
    previous_rdata = $urandom;
    mem_write(3'd3, 8'd66, {32'h0, previous_rdata});
    wait_status_clear(MEM_BUSY, 100.0);
    mem_read(3'd3, 8'd66, word);
    if (word !== {32'h0, previous_rdata}) begin
      fail($sformatf("trim word 66 reads 0x%016h, written 0x%08h", word, previous_rdata));
    end
    reg_write(REG_MEM_ADDR, 32'h0000_0381);

    // BIST starts as soon as the first frame, with no active slot, is out, while the second comes in.
    job_queue.push_back(random_frame(1'b1));
    job_queue.push_back(random_frame(1'b0));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(1, 200.0);
    wait_board_words(40);
    reg_write(REG_BIST_CTRL, 32'h1);
    if (!board_active || board_words > 130) begin
      fail($sformatf("bench timing: BIST started after word %0d of the frame", board_words));
    end
    reg_write(REG_MEM_CMD, 32'h1);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b1) begin
      fail("bench timing: BIST over before MEM_CMD could be tried");
    end
    if (value[3] !== 1'b0) begin
      fail("STATUS.MEM_BUSY set by MEM_CMD during BIST");
    end
    wait_status_clear(BIST_BUSY, 400.0);
    status_sticky |= BIST_DONE;
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT");
    reg_expect(REG_MEM_RDATA_LO, previous_rdata, 32'hFFFF_FFFF, "MEM_RDATA_LO after a MEM_CMD during BIST");
    if (board_active) begin
      wait_board_active(1'b0);
    end

    // The dropped frame may have set RX_ERROR, so it is cleared before the check.
    clear_status(RX_ERROR);
    clear_irq();
    check_status("STATUS after BIST");
    clear_status(BIST_DONE);

    // load, read a sample back and fit a clean frame
    apply_tables();
    check_tables(23);
    job_queue.push_back(good_frame(1));
    apply_step_writes_timed(1, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_frames(2, 200.0);
    check_status("STATUS after the clean frame");
  endtask

  // Each reset alone in traffic, and an access in the first cycle after it.
  task automatic test_resets();
    logic [31:0] value;
    longint record_delay;
    longint mark;
    realtime target;
    int jobs_before;
    int frames_before;
    load_case("reload", "single");
    reset_between_cases();
    jobs_before = board_jobs_done;
    frames_before = frames_completed;
    ctrl_write(CTRL_IRQ_EN);

    // The first frame shows where the records of a one-slot frame start.
    job_queue.push_back(good_frame(0));
    apply_step_writes_timed(0, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_frames(frames_before + 1, 200.0);
    record_delay = first_byte_cycle - board_mark_cycle;
    clear_irq();

    // fit reset eight bytes into the record of the second frame
    job_queue.push_back(good_frame(1));
    apply_step_writes_timed(1, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_board_done(jobs_before + 2);
    mark = board_mark_cycle;
    target = $realtime + (mark + record_delay + 32 - core_cycle) * core_period - 47.0 * 2.0 * SPI_HALF - SPI_HALF;
    wait_until(target);
    spi_fixed_gap = 1'b1;
    ctrl_write(ctrl_value | CTRL_FIT_RESET);
    spi_fixed_gap = 1'b0;
    wait_until(spi_last_edge + 16.0 * core_period);
    quiet_from_next_rise();
    if (pose_quiet_byte < 2 || pose_quiet_byte > 18) begin
      fail($sformatf("bench timing: fit reset after %0d bytes of the record", pose_quiet_byte));
    end
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail("STATUS.FIT_BUSY set while the fit engine is in reset");
    end

    // Release the fit reset just before the next swap.
    job_queue.push_back(good_frame(2));
    apply_step_writes_timed(2, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_board_active(1'b1);
    wait_until(board_end_estimate - 60.0 - 47.0 * 2.0 * SPI_HALF - SPI_HALF);
    spi_fixed_gap = 1'b1;
    fork
      ctrl_write(ctrl_value & ~CTRL_FIT_RESET);
      begin
        #(47.0 * 2.0 * SPI_HALF + SPI_HALF);
        end_quiet();
      end
    join
    spi_fixed_gap = 1'b0;
    if (board_mark_cycle <= mark) begin
      fail("bench timing: the fit reset ended after the swap");
    end
    wait_frames(frames_before + 2, 200.0);
    clear_irq();

    // chip reset in a record, in a frame and in a transfer
    mark = board_mark_cycle;
    job_queue.push_back(good_frame(3));
    job_queue.push_back(random_frame(1'b0));
    apply_step_writes_timed(3, MIN_FRAME_PERIOD, 0);
    finish_timer_frames();
    wait_board_mark(mark);
    target = $realtime + (board_mark_cycle + record_delay + 32 - core_cycle) * core_period;
    wait_until(target - 2000.0);
    fork
      reg_write(REG_FIT_REACH, 32'h0000_1234);
      begin
        wait_until(target);
        pull_reset();
        #(1.0);
        if (sensor_conv_o !== 1'b0 || pose_valid_o !== 1'b0 || pose_irq_o !== 1'b0 || spi_miso_o !== 1'b0) begin
          fail("outputs not cleared at once by rst_n_i");
        end
        if (!board_active || frame_byte == 0) begin
          fail("bench timing: chip reset outside the frame or the record");
        end
        forget_chip_state();
      end
    join

    // the first access after the release is accepted
    spi_fixed_gap = 1'b1;
    fork
      begin
        rst_n_i = 1'b1;
      end
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read started as rst_n_i rises");
    join
    spi_fixed_gap = 1'b0;
    check_reset_values();
    if (board_active) begin
      wait_board_active(1'b0);
    end

    // chip select cut short at several bits
    cut_transfers();

    // Tables survive and the slot is loaded again. A fit reset one write long comes while the frame arrives.
    ctrl_write(CTRL_IRQ_EN);
    job_queue.push_back(good_frame(4));
    apply_step_writes_timed(4, MIN_FRAME_PERIOD, 0);
    check_timer_lead();
    wait_board_words(20);
    ctrl_write(ctrl_value | CTRL_FIT_RESET);
    ctrl_write(ctrl_value & ~CTRL_FIT_RESET);
    stop_timer();
    wait_frames(frames_before + 3, 200.0);
    check_status("STATUS after the resets");
  endtask

  task automatic cut_transfers();
    logic [31:0] ignored;
    int cuts [4] = '{1, 8, 30, 47};
    reg_write(REG_FIT_REACH, 32'h0000_2222);
    foreach (cuts[index]) begin
      spi_transfer(1'b1, REG_FIT_REACH, 32'h0000_0F0F, ignored, cuts[index]);
      reg_expect(REG_FIT_REACH, 32'h0000_2222, 32'hFFFF_FFFF,
                 $sformatf("FIT_REACH after a write cut at bit %0d", cuts[index]));
    end
    spi_fixed_gap = 1'b1;
    spi_transfer(1'b1, REG_FIT_REACH, 32'h0000_0F0F, ignored, 40);
    reg_write(REG_FIT_REACH, 32'h0000_4000);
    spi_fixed_gap = 1'b0;
    reg_expect(REG_FIT_REACH, 32'h0000_4000, 32'hFFFF_FFFF, "FIT_REACH written 100 ns after a cut transfer");
  endtask

  task automatic check_reset_values();
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    reg_expect(REG_FRAME_PERIOD, 32'd5000, 32'hFFFF_FFFF, "FRAME_PERIOD reset value");
    reg_expect(REG_FIT_REACH, 32'h0000_4000, 32'hFFFF_FFFF, "FIT_REACH reset value");
    reg_expect(REG_FIT_DAMPING, 32'h0000_0100, 32'hFFFF_FFFF, "FIT_DAMPING reset value");
    reg_expect(REG_FIT_THRESHOLD, 32'h0000_0010, 32'hFFFF_FFFF, "FIT_THRESHOLD reset value");
    reg_expect(REG_MEM_ADDR, 32'h0, 32'hFFFF_FFFF, "MEM_ADDR reset value");
    reg_expect(REG_MEM_WDATA_LO, 32'h0, 32'hFFFF_FFFF, "MEM_WDATA_LO reset value");
    reg_expect(REG_MEM_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "MEM_WDATA_HI reset value");
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT reset value");
    for (int slot = 0; slot < 4; slot++) begin
      for (int offset = 0; offset < 8; offset++) begin
        reg_expect(REG_SLOT_CTRL + 7'(8 * slot + offset), 32'h0, 32'hFFFF_FFFF,
                   $sformatf("slot %0d register %0d reset value", slot, offset));
      end
    end
  endtask

  task automatic random_register_state();
    reg_write(REG_FIT_DAMPING, 32'($urandom));
    reg_write(REG_SLOT_CTRL + 7'd1, 32'($urandom));
    reg_write(REG_MEM_ADDR, 32'($urandom) & 32'h0001_07FF);
    ctrl_write($urandom_range(0, 1) ? CTRL_IRQ_EN : 32'h0);
  endtask

  // Resets at their minimum length, alone and together, swept across clock crossings.
  task automatic test_reset_sweep();
    frame_job_t job;
    int swap_step;
    power_up();

    // chip reset swept over seven core cycles around the crossing of an SPI write
    for (int step = 0; step < 13; step++) begin
      random_register_state();
      fork
        reg_write(REG_FIT_REACH, 32'(16'($urandom)));
        begin
          spi_watchers++;
          while (!(spi_sck_i === 1'b1 && spi_cs_n_i === 1'b0)) begin
            @(progress);
          end
          spi_watchers--;
          #((47.0 * 2.0 * SPI_HALF) + (step * 0.55 - 1.0) * core_period);
          pull_reset();
          forget_chip_state();
          #(200.0);
        end
      join
      #($urandom_range(0, 7000) / 1000.0);
      spi_fixed_gap = 1'b1;
      fork
        begin
          rst_n_i = 1'b1;
        end
        reg_expect(REG_FIT_REACH, 32'h0000_4000, 32'hFFFF_FFFF,
                   $sformatf("FIT_REACH after a chip reset at sweep point %0d", step));
      join
      spi_fixed_gap = 1'b0;
      reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a chip reset");
      reg_expect(REG_SLOT_CTRL + 7'd1, 32'h0, 32'hFFFF_FFFF, "SLOT_X of slot 0 after a chip reset");
      reg_expect(REG_MEM_ADDR, 32'h0, 32'hFFFF_FFFF, "MEM_ADDR after a chip reset");
    end

    // chip reset released across the sensor clock, then a frame
    for (int step = 0; step < 4; step++) begin
      @(posedge sensor_clk_i);
      pull_reset();
      forget_chip_state();
      #(200.0);
      @(posedge sensor_clk_i);
      #(step * sensor_period / 4.0);
      rst_n_i = 1'b1;
      ctrl_write(CTRL_IRQ_EN);
      job_queue.push_back(random_frame(1'b1));
      run_timer_frames(MIN_FRAME_PERIOD);
      wait_frames(frames_completed + 1, 200.0);
      check_status("STATUS after a frame following a chip reset");
      clear_irq();
    end

    // receiver and fit reset together, one write long, in a frame
    job = random_frame(1'b0);
    job_queue.push_back(job);
    start_timer(MIN_FRAME_PERIOD);
    wait_board_words(30);
    ctrl_write(ctrl_value | CTRL_RX_RESET | CTRL_FIT_RESET);
    status_sticky |= RX_ERROR;
    ctrl_write(ctrl_value & ~(CTRL_RX_RESET | CTRL_FIT_RESET));
    stop_timer();
    wait_board_active(1'b0);

    // receiver reset released across the sensor clock, with the timer running
    for (int step = 0; step < 3; step++) begin
      job_queue.push_back(random_frame(1'b1));
      start_timer(MIN_FRAME_PERIOD);
      ctrl_write(ctrl_value | CTRL_RX_RESET);
      @(posedge sensor_clk_i);
      #(step * 6.7);
      spi_fixed_gap = 1'b1;
      ctrl_write(ctrl_value & ~CTRL_RX_RESET);
      spi_fixed_gap = 1'b0;
      timer_start_cycle = spi_last_edge_sensor;
      wait_jobs_started();
      stop_timer();
      wait_frames(frames_completed + 1, 200.0);
      clear_irq();
    end
    check_status("STATUS after receiver resets");
    clear_status(RX_ERROR);

    fifo_reset_sweep();
    check_status("STATUS after receiver resets over a word crossing");
    clear_status(RX_ERROR);
    clear_irq();

    // chip reset while the receiver and fit resets are held, then a frame
    ctrl_write(ctrl_value | CTRL_RX_RESET | CTRL_FIT_RESET);
    pull_reset();
    forget_chip_state();
    #(200.0);
    rst_n_i = 1'b1;
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a chip reset during the soft resets");
    ctrl_write(CTRL_IRQ_EN);
    job_queue.push_back(random_frame(1'b1));
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(frames_completed + 1, 200.0);
    check_status("STATUS after a frame following the chip reset");
    clear_irq();

    // chip reset inside a transfer that chip select then cuts
    spi_fixed_gap = 1'b1;
    fork
      begin
        logic [31:0] ignored;
        spi_transfer(1'b1, REG_FIT_DAMPING, 32'h0000_0777, ignored, 20);
      end
      begin
        spi_watchers++;
        while (spi_cs_n_i !== 1'b0) begin
          @(progress);
        end
        spi_watchers--;
        #(1000.0);
        pull_reset();
        forget_chip_state();
        #(200.0);
        rst_n_i = 1'b1;
      end
    join
    reg_expect(REG_FIT_DAMPING, 32'h0000_0100, 32'hFFFF_FFFF, "FIT_DAMPING after a chip reset in a transfer");
    spi_fixed_gap = 1'b0;

    // receiver reset over the swap of a whole frame, then over the start of one
    swap_reset_sweep(swap_step);
    start_reset_sweep(swap_step);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
  endtask

  // A receiver reset of one write is swept in steps of 0.9 core cycles over word 24 of a frame, from 8 cycles
  // before its last nibble is sampled to 2 cycles after, so that the reset meets the word in each cycle of its
  // way through the FIFO. The next frame must come through whole (144 words, an end record).
  localparam int SWEEP_WORD = 24;

  task automatic fifo_reset_sweep();
    realtime sampled;
    realtime target;
    for (int step = 0; step < 12; step++) begin
      job_queue.push_back(random_frame(1'b0));
      job_queue.push_back(random_frame(1'b1));
      if (step == 0) begin
        start_timer(MIN_FRAME_PERIOD);
      end
      while (!(board_active && board_words == 1)) begin
        @(progress);
      end

      // Word 0's last nibble was driven just now. Word SWEEP_WORD's is sampled 12 * SWEEP_WORD + 1 clocks after
      // the rise that launched it.
      sampled = board_launch_time + (12.0 * SWEEP_WORD + 1.0) * sensor_period;
      target = sampled + (step * 0.9 - 8.0) * core_period + $urandom_range(0, 999) / 1000.0 * 0.9 * core_period;
      wait_until(target - 47.0 * 2.0 * SPI_HALF - SPI_HALF);
      spi_fixed_gap = 1'b1;
      ctrl_write(ctrl_value | CTRL_RX_RESET);
      if (board_words < SWEEP_WORD - 1 || board_words > SWEEP_WORD + 1) begin
        fail($sformatf("bench timing: receiver reset landed at word %0d", board_words));
      end
      status_sticky |= RX_ERROR;
      ctrl_write(ctrl_value & ~CTRL_RX_RESET);
      spi_fixed_gap = 1'b0;
      timer_start_cycle = spi_last_edge_sensor;

      // The next cut frame starts one period after this check frame, which leaves time to plan it.
      if (step == 11) begin
        wait_jobs_started();
        stop_timer();
      end
      wait_frames(frames_completed + 1, 200.0);
    end
  endtask

  // A receiver reset of one write after a whole frame, one core cycle later in each frame, from two cycles before
  // the swap to one after. A frame that swaps is counted, sends its end record and leaves RX_ERROR at 0. A frame
  // that the reset cuts sends nothing and sets RX_ERROR.
  localparam int SWAP_SWEEP_PERIOD = 2600;
  localparam int SWAP_SWEEP_STEPS = 4;
  localparam int SWAP_SWEEP_WORD = 120;

  task automatic swap_reset_sweep(output int first_counted);
    realtime written;
    realtime target;
    logic [31:0] value;
    int frames_before;
    bit counted;
    first_counted = -1;
    for (int step = 0; step < SWAP_SWEEP_STEPS; step++) begin
      job_queue.push_back(random_frame(1'b1));
      if (step == 0) begin
        start_timer(SWAP_SWEEP_PERIOD);
      end
      frames_before = frames_completed;
      wait_board_words(SWAP_SWEEP_WORD);

      // The FIFO takes word 143 three sensor clocks after the board drives its last nibble, and the swap's cycle
      // starts at the third core clock rise after that. CTRL changes at the fourth rise after the last SCK edge, so
      // an SCK edge 1.5 cycles before the first rise after the FIFO write puts the reset into the swap's cycle.
      // These latencies only centre the sweep, and the check at its end makes sure that it crosses the swap. The
      // edge sits in the middle of a core cycle, so each step lands exactly one cycle later than the one before.
      written = board_launch_time + ((144 - board_words) * 12 + 3) * sensor_period;
      target = core_rise_after(written) + (step - SWAP_SWEEP_STEPS / 2 - 1.5) * core_period;
      if (target - (47.0 * 2.0 * SPI_HALF + SPI_HALF) < $realtime) begin
        fail("bench timing: receiver reset over the swap planned too late");
      end
      wait_until(target - (47.0 * 2.0 * SPI_HALF + SPI_HALF));
      spi_fixed_gap = 1'b1;
      ctrl_write(CTRL_TIMER_EN | CTRL_RX_RESET);
      if (spi_last_edge < target - 0.01 || spi_last_edge > target + 0.01) begin
        fail($sformatf("bench timing: receiver reset over the swap %0.3f ns off its target", spi_last_edge - target));
      end
      ctrl_write(CTRL_TIMER_EN);
      spi_fixed_gap = 1'b0;
      timer_start_cycle = spi_last_edge_sensor;
      if (step == SWAP_SWEEP_STEPS - 1) begin
        stop_timer();
      end

      // The end record has long gone out by now if the frame swapped. A cut frame's planned record is taken back.
      counted = frames_completed != frames_before;
      if (!counted) begin
        flush_pose_expectations();
        frame_number--;
        status_sticky |= RX_ERROR;
      end
      reg_read(REG_STATUS, value);
      if (value[15:0] !== {8'(frame_number), status_sticky}) begin
        fail($sformatf("receiver reset over the swap, step %0d, frame %s: STATUS reads 0x%08h, expected 0x%08h",
                       step, counted ? "counted with its end record" : "cut", value,
                       {16'h0, 8'(frame_number), status_sticky}));
      end
      if (counted && first_counted < 0) begin
        first_counted = step;
      end else if (!counted && first_counted >= 0) begin
        fail($sformatf("receiver reset over the swap, step %0d: frame cut after a counted one at step %0d",
                       step, first_counted));
      end
      clear_status(RX_ERROR);
    end
    if (first_counted < 1) begin
      fail($sformatf("bench timing: the receiver reset sweep misses the swap (first frame counted at step %0d)",
                     first_counted));
    end
    $display("receiver reset over the swap: frames counted from step %0d of %0d", first_counted, SWAP_SWEEP_STEPS);
  endtask

  // A receiver reset of one write over a conversion start, its request one core cycle later in each step, from
  // five cycles before the cycle that pops the start from the FIFO to two cycles after. The early steps come before
  // the rise of sensor_conv_o and must leave RX_ERROR at 0. A start that rose on the pin before the reset, however
  // briefly, is cut: it sets RX_ERROR and leaves the frame number. A whole frame before each step fixes the time of
  // the next start, one period on.
  localparam int START_SWEEP_FIRST = -5;
  localparam int START_SWEEP_LAST = 2;

  task automatic start_reset_sweep(input int swap_step);
    realtime written;
    realtime target;
    logic [31:0] value;
    int rises;
    int pin_rises;
    int jobs_before;
    int quiet_steps;
    int cut_steps;
    bit seen;
    bit rose;
    string pulses;
    quiet_steps = 0;
    cut_steps = 0;
    pulses = "";
    job_queue.push_back(random_frame(1'b1));
    rises = conv_rises;
    start_timer(MIN_FRAME_PERIOD);
    for (int offset = START_SWEEP_FIRST; offset <= START_SWEEP_LAST; offset++) begin
      job_queue.push_back(random_frame(1'b0));
      jobs_before = board_jobs_done;
      while (conv_rises == rises) begin
        @(progress);
      end
      pin_rises = conv_pin_rises;

      // The start enters the FIFO at the sensor clock that raises sensor_conv_o, one before the monitor sees it
      // high, and crosses it as word 143 does. The swap sweep found the swap at swap_step core clock rises after
      // the first rise that follows the FIFO write of word 143, and word 143 is popped one cycle before the swap.
      written = sensor_rise_time(conv_rise_cycle - 1 + timer_period);
      target = core_rise_after(written) + (swap_step - 1 + offset - 3.5) * core_period;
      wait_until(target - (47.0 * 2.0 * SPI_HALF + SPI_HALF));
      spi_fixed_gap = 1'b1;
      ctrl_write(ctrl_value | CTRL_RX_RESET);
      if (spi_last_edge < target - 0.01 || spi_last_edge > target + 0.01) begin
        fail($sformatf("bench timing: receiver reset over a start %0.3f ns off its target", spi_last_edge - target));
      end
      rose = conv_pin_rises != pin_rises;
      ctrl_write(ctrl_value & ~CTRL_RX_RESET);
      spi_fixed_gap = 1'b0;
      timer_start_cycle = spi_last_edge_sensor;

      // The board takes a start only from a pulse that is still high at a sensor clock edge, so the cut frame's
      // job of a shorter pulse is taken back. The timer starts again with the reset's end, and the next step's
      // whole frame is planned before then.
      seen = job_queue.size() == 0;
      if (!seen) begin
        job_queue.delete();
      end
      rises = conv_rises;
      if (offset == START_SWEEP_LAST) begin
        stop_timer();
      end else begin
        job_queue.push_back(random_frame(1'b1));
      end

      if (rose) begin
        status_sticky |= RX_ERROR;
        if (conv_pin_width >= 0.0 && conv_pin_width < 4.0 * sensor_period) begin
          cut_steps++;
        end
        pulses = {pulses, $sformatf(" %0.1f", conv_pin_width)};
      end else begin
        quiet_steps++;
        pulses = {pulses, " -"};
        if (cut_steps > 0) begin
          fail($sformatf("receiver reset %0d cycles from a start's pop: no pulse, where an earlier reset cut one",
                         offset));
        end
      end

      // The cut frame would have swapped shortly after the board's last word.
      if (seen) begin
        wait_board_done(jobs_before + 2);
      end
      wait_until(written + (144 * 12 + 4) * sensor_period + 1000.0);
      reg_read(REG_STATUS, value);
      if (value[15:0] !== {8'(frame_number), status_sticky}) begin
        fail($sformatf("receiver reset %0d cycles from a start's pop, %s: STATUS reads 0x%08h, expected 0x%08h",
                       offset, rose ? $sformatf("pulse of %0.3f ns", conv_pin_width) : "no pulse", value,
                       {16'h0, 8'(frame_number), status_sticky}));
      end
      clear_status(RX_ERROR);
    end
    if (quiet_steps == 0 || cut_steps == 0) begin
      fail($sformatf("bench timing: the sweep misses the start, %0d steps without a pulse and %0d with a cut one",
                     quiet_steps, cut_steps));
    end
    $display("receiver reset over a start, %0d to %0d cycles from its pop, pulses in ns:%s", START_SWEEP_FIRST,
             START_SWEEP_LAST, pulses);
  endtask

  // Register access and indirect memory access over SPI.
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] written;
    logic [63:0] word;
    logic [63:0] words [4];
    int widths [6] = '{48, 48, 48, 32, 64, 32};
    frame_job_t job;
    power_up();
    check_reset_values();

    // read-write registers and their masks
    written = $urandom;
    reg_write(REG_FRAME_PERIOD, written | 32'h0000_0800);
    frame_period_value = -1;
    reg_expect(REG_FRAME_PERIOD, written | 32'h0000_0800, 32'hFFFF_FFFF & 32'h0000_FFFF, "FRAME_PERIOD");
    reg_expect(REG_FRAME_PERIOD, 32'h0, 32'hFFFF_0000, "FRAME_PERIOD unused bits");
    for (int address = REG_FIT_REACH; address <= REG_FIT_THRESHOLD; address++) begin
      written = $urandom;
      reg_write(7'(address), written);
      reg_expect(7'(address), written & 32'h0000_FFFF, 32'hFFFF_FFFF, "fit setting");
    end
    written = $urandom;
    reg_write(REG_MEM_ADDR, written);
    reg_expect(REG_MEM_ADDR, written & 32'h0001_07FF, 32'hFFFF_FFFF, "MEM_ADDR");
    written = $urandom;
    reg_write(REG_MEM_WDATA_LO, written);
    reg_expect(REG_MEM_WDATA_LO, written, 32'hFFFF_FFFF, "MEM_WDATA_LO");
    written = $urandom;
    reg_write(REG_MEM_WDATA_HI, written);
    reg_expect(REG_MEM_WDATA_HI, written, 32'hFFFF_FFFF, "MEM_WDATA_HI");
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    reg_expect(REG_CTRL, CTRL_IRQ_EN, 32'hFFFF_FFFF, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    for (int slot = 0; slot < 4; slot++) begin
      written = $urandom;
      reg_write(REG_SLOT_CTRL + 7'(8 * slot), written & 32'hFFFE_FFFF);
      reg_expect(REG_SLOT_CTRL + 7'(8 * slot), written & 32'h0000_3F01, 32'hFFFF_FFFF, "SLOT_CTRL");
      for (int offset = 1; offset < 7; offset++) begin
        written = $urandom;
        reg_write(REG_SLOT_CTRL + 7'(8 * slot + offset), written);
        reg_expect(REG_SLOT_CTRL + 7'(8 * slot + offset), written & 32'h00FF_FFFF, 32'hFFFF_FFFF, "slot pose");
      end
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_SLOT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_SLOT_STATUS, 32'h0, 32'hFFFF_FFFF, "SLOT_STATUS after a write");
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after a write");
    reg_expect(REG_MEM_CMD, 32'h0, 32'hFFFF_FFFF, "MEM_CMD reads 0");
    reg_expect(7'h7F, 32'h0, 32'hFFFF_FFFF, "unused address");

    // each table: two words written with MEM_CMD and read back
    for (int memory = 1; memory <= 5; memory++) begin
      for (int index = 0; index < 2; index++) begin
        words[index] = {$urandom, $urandom};
        if (widths[memory] < 64) begin
          words[index] &= (64'h1 << widths[memory]) - 1;
        end
        mem_write(3'(memory), 8'(index * 37 + memory), words[index]);
        wait_status_clear(MEM_BUSY, 50.0);
      end
      for (int index = 0; index < 2; index++) begin
        mem_read(3'(memory), 8'(index * 37 + memory), word);
        if (word !== words[index]) begin
          fail($sformatf("memory %0d word %0d reads 0x%016h, written 0x%016h", memory, index * 37 + memory,
                         word, words[index]));
        end
      end
    end

    // Memories 6 and 7 do not exist. An access there completes and changes no table.
    for (int memory = 6; memory <= 7; memory++) begin
      mem_write(3'(memory), 8'd5, {$urandom, $urandom});
      wait_status_clear(MEM_BUSY, 50.0);
      mem_read(3'(memory), 8'd5, word);
    end
    mem_read(3'd5, 8'd5, word);
    if (word !== words[0]) begin
      fail($sformatf("decay word 5 reads 0x%016h after writes to memories 6 and 7, written 0x%016h", word, words[0]));
    end

    // Transfers longer than 48 bits: the write takes the data after the 48th edge, MISO stays 0 after the data.
    written = $urandom;
    spi_transfer(1'b1, REG_FIT_DAMPING, written, value, 48 + $urandom_range(1, 9));
    reg_expect(REG_FIT_DAMPING, written & 32'h0000_FFFF, 32'hFFFF_FFFF, "FIT_DAMPING after a write of over 48 bits");
    spi_transfer(1'b0, REG_FIT_DAMPING, 32'h0, value, 48 + $urandom_range(1, 9));
    if (value !== (written & 32'h0000_FFFF)) begin
      fail($sformatf("FIT_DAMPING read in a transfer of over 48 bits: 0x%08h", value));
    end
    reg_write(REG_FIT_DAMPING, 32'h0000_0100);

    // AUTO: one write a word, the address wrapping from 255 to 0
    reg_write(REG_MEM_ADDR, MEM_AUTO | 32'h0000_03FE);
    reg_write(REG_MEM_WDATA_HI, 32'h0);
    for (int index = 0; index < 4; index++) begin
      words[index] = {32'h0, $urandom};
      reg_write(REG_MEM_WDATA_LO, words[index][31:0]);
    end
    reg_expect(REG_MEM_ADDR, MEM_AUTO | 32'h0000_0302, 32'hFFFF_FFFF, "MEM_ADDR after four AUTO writes");
    reg_write(REG_MEM_ADDR, MEM_AUTO | 32'h0000_03FE);
    for (int index = 0; index < 4; index++) begin
      reg_write(REG_MEM_CMD, 32'h1);
      wait_status_clear(MEM_BUSY, 50.0);
      reg_read(REG_MEM_RDATA_LO, value);
      if (value !== words[index][31:0]) begin
        fail($sformatf("trim word %0d read with AUTO: 0x%08h, written 0x%08h", (254 + index) % 256, value,
                       words[index][31:0]));
      end
    end
    reg_expect(REG_MEM_ADDR, MEM_AUTO | 32'h0000_0302, 32'hFFFF_FFFF, "MEM_ADDR after four AUTO reads");
    reg_write(REG_MEM_ADDR, 32'h0);

    // A frame with no slot gives an end record, and the frame buffer holds the frame.
    ctrl_write(CTRL_IRQ_EN);
    for (int index = 0; index < 144; index++) begin
      case_frames[index] = {16'($urandom), 32'($urandom)};
    end
    job = good_frame(0);
    job.expect_step = -1;
    job.expect_empty = 1'b1;
    job.gap = $urandom_range(0, 3);
    job_queue.push_back(job);
    run_timer_frames(MIN_FRAME_PERIOD);
    wait_frames(1, 100.0);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after a frame");
    check_status("STATUS after a frame");
    check_frame_buffer(0, 0);
    check_frame_buffer(0, 77);
    check_frame_buffer(0, 143);

    // frame-buffer writes are ignored
    mem_write(3'd0, 8'd77, 64'h0000_1111_2222_3333);
    wait_status_clear(MEM_BUSY, 50.0);
    check_frame_buffer(0, 77);
    clear_irq();
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");

    // write-one-to-clear with nothing set
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status("STATUS after clearing with nothing set");

    // a read shifted at the core clock in test mode, then a plain one
    test_mode_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read in test mode: 0x%08h", value));
    end
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after test mode");
  endtask

  // Timer restarts at the end of BISTs, each with a FRAME_PERIOD write during the BIST that is aimed at the
  // receiver's capture of the period. A first BIST with the timer at 2000 gives the capture time, one sensor
  // clock less than FRAME_PERIOD before the next conversion start as the bench sees it. Every later BIST starts
  // a whole number of sensor clocks after that one, so that its capture falls on the same phase, and the
  // register updates, which follow the last SCK edge by about four core cycles, step across the capture.
  localparam int BIST_PERIOD_OLD = 5000;
  localparam int BIST_PERIOD_NEW = 2500;
  localparam int PERIOD_SWEEP_STEPS = 9;
  localparam real PERIOD_SWEEP_CYCLES = 1.5;
  localparam real PERIOD_WRITE_LEAD_CYCLES = 4.0;
  localparam real TRANSFER_LAST_EDGE_NS = 47.0 * 2.0 * SPI_HALF + SPI_HALF;

  // late writes
  localparam int LATE_WRITE_STEPS = 10;
  localparam real LATE_WRITE_FIRST_NS = 100.0;
  localparam real LATE_WRITE_STEP_NS = 2.0;

  task automatic test_bist_period();
    realtime bist_edge;
    realtime bist_capture;
    realtime start;
    realtime target;
    longint first_rise;
    realtime lead;
    realtime taken;
    int written;
    int rises;
    int frames_before;
    frame_job_t job;
    if (ctrl_value[2]) begin
      stop_timer();
    end
    timer_steady = 1'b0;
    timer_start_cycle = -1;
    frames_before = frames_completed;

    // calibration, with a frame that the next BIST cuts
    if (frame_period_value != MIN_FRAME_PERIOD) begin
      reg_write(REG_FRAME_PERIOD, MIN_FRAME_PERIOD);
    end
    ctrl_write(ctrl_value | CTRL_TIMER_EN);
    rises = conv_rises;
    job_queue.push_back(random_frame(1'b0));
    reg_write(REG_BIST_CTRL, 32'h1);
    bist_edge = spi_last_edge;
    status_sticky |= BIST_DONE;
    while (conv_rises == rises) begin
      @(progress);
    end
    bist_capture = conv_rise_time - (MIN_FRAME_PERIOD - 1) * sensor_period - bist_edge;
    reg_write(REG_FRAME_PERIOD, BIST_PERIOD_OLD);
    written = BIST_PERIOD_OLD;

    // sweep
    spi_fixed_gap = 1'b1;
    for (int step = 0; step < PERIOD_SWEEP_STEPS; step++) begin
      start = bist_edge + sensor_period *
              $ceil(($realtime + TRANSFER_LAST_EDGE_NS + 10.0 - bist_edge) / sensor_period);
      wait_until(start - TRANSFER_LAST_EDGE_NS);
      reg_write(REG_BIST_CTRL, 32'h1);
      written = (written == BIST_PERIOD_OLD) ? BIST_PERIOD_NEW : BIST_PERIOD_OLD;
      target = start + bist_capture - PERIOD_WRITE_LEAD_CYCLES * core_period +
               (step - (PERIOD_SWEEP_STEPS - 1) / 2) * PERIOD_SWEEP_CYCLES * core_period;
      wait_until(target - TRANSFER_LAST_EDGE_NS);
      reg_write(REG_FRAME_PERIOD, written);
      note($sformatf("FRAME_PERIOD %0d written %0.2f ns from the estimated capture", written,
                     spi_last_edge - start - bist_capture));
      wait_until(start + bist_capture + 1000.0);
    end
    spi_fixed_gap = 1'b0;
    frame_period_value = written;
    clear_status(RX_ERROR);

    // The timer must run with one of the last two written periods.
    rises = conv_rises;
    job_queue.push_back(random_frame(1'b1));
    job_queue.push_back(random_frame(1'b1));
    while (conv_rises == rises) begin
      @(progress);
    end
    first_rise = conv_rise_cycle;
    while (conv_rises == rises + 1) begin
      @(progress);
    end
    stop_timer();
    if (conv_rise_cycle - first_rise != BIST_PERIOD_OLD && conv_rise_cycle - first_rise != BIST_PERIOD_NEW) begin
      fail($sformatf("conversion starts %0d sensor clocks apart after FRAME_PERIOD writes of %0d and %0d during BIST",
                     conv_rise_cycle - first_rise, BIST_PERIOD_OLD, BIST_PERIOD_NEW));
    end
    $display("timer restarted by BIST with a period of %0d", conv_rise_cycle - first_rise);
    wait_frames(frames_before + 2, 300.0);
    clear_irq();

    // A FRAME_PERIOD write may take 100 ns to reach the timer, so one whose register update comes 100 ns or
    // more before the capture must give the new period. A handover that waits behind another one in flight
    // misses by a margin that depends on the phase of that one, which the pins do not show, so the updates
    // step from 100 ns over one sensor clock in 2 ns steps. Each step sets BIST_PERIOD_NEW early in the BIST
    // and MIN_FRAME_PERIOD late. The first conversion start, one period after the capture, tells the two apart
    // with a margin of two sensor clocks for the capture estimate. Its frame is empty, so none is accepted.
    spi_fixed_gap = 1'b1;
    ctrl_write(ctrl_value | CTRL_TIMER_EN);
    for (int step = 0; step < LATE_WRITE_STEPS; step++) begin
      start = bist_edge + sensor_period *
              $ceil(($realtime + TRANSFER_LAST_EDGE_NS + 10.0 - bist_edge) / sensor_period);
      wait_until(start - TRANSFER_LAST_EDGE_NS);
      reg_write(REG_BIST_CTRL, 32'h1);
      rises = conv_rises;
      job = random_frame(1'b0);
      job.words = 0;
      job_queue.push_back(job);
      reg_write(REG_FRAME_PERIOD, BIST_PERIOD_NEW);

      lead = LATE_WRITE_FIRST_NS + step * LATE_WRITE_STEP_NS;
      target = start + bist_capture - PERIOD_WRITE_LEAD_CYCLES * core_period - lead;
      wait_until(target - TRANSFER_LAST_EDGE_NS);
      reg_write(REG_FRAME_PERIOD, MIN_FRAME_PERIOD);
      if (spi_last_edge > target + 1.0) begin
        fail("bench timing: late FRAME_PERIOD write after its target");
      end
      note($sformatf("FRAME_PERIOD %0d written %0.2f ns before the estimated capture", MIN_FRAME_PERIOD,
                     start + bist_capture - spi_last_edge - PERIOD_WRITE_LEAD_CYCLES * core_period));

      while (conv_rises == rises) begin
        @(progress);
      end
      taken = (conv_rise_time - start - bist_capture) / sensor_period + 1.0;
      if (taken < MIN_FRAME_PERIOD - 2 || taken > MIN_FRAME_PERIOD + 2) begin
        fail($sformatf("BIST restart took a period of about %0.0f, FRAME_PERIOD %0d written %0.0f ns before the capture",
                       taken, MIN_FRAME_PERIOD, lead));
      end
    end
    stop_timer();
    spi_fixed_gap = 1'b0;
    frame_period_value = MIN_FRAME_PERIOD;
    clear_status(RX_ERROR);
    reg_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "BIST_RESULT after the BISTs");
    check_status("STATUS after the BISTs");
    clear_status(BIST_DONE);
  endtask

  // Test mode clocks the SPI logic from clk_i, as in scan capture, so a transfer can be shifted at the core
  // clock. Chip select stays high, because test mode alone keeps the SPI logic out of reset. MOSI changes after
  // each falling edge and MISO is sampled on each rising edge, as in mode 0.
  // MISO is sampled 1 ns before each rising edge of clk_i, where it holds the value that the edge sees.
  task automatic test_mode_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] shift;
    shift = {1'b0, address, 40'h0};
    data = '0;
    wait_until(next_core_edge(1'b0) + 1.0);
    spi_mosi_i = shift[47];
    test_mode_i = 1'b1;
    for (int position = 47; position >= 0; position--) begin
      wait_until(next_core_edge(1'b1) - 1.0);
      if (position < 32) begin
        data[position] = spi_miso_o;
      end
      wait_until(next_core_edge(1'b0) + 1.0);
      spi_mosi_i = (position > 0) ? shift[position - 1] : 1'b0;
    end
    test_mode_i = 1'b0;
    #(CS_GAP);
  endtask

  // In test mode MISO must change only on the falling edge of clk_i.
  always @(spi_miso_o) begin
    if (test_mode_i === 1'b1 && clk_i !== 1'b0) begin
      fail("spi_miso_o changed while clk_i is high in test mode");
    end
  end

  //----------------------------------------------------------------------------------------------

  initial begin
    int sensor_ppm;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    // The sensor clock runs slightly fast in the workload so that its timer meets the frame rate.
    sensor_ppm = (test_name == "workload") ? 150 : $urandom_range(0, 600) - 300;
    sensor_period = 20.0 * (1.0 - sensor_ppm * 1.0e-6);
    sensor_phase = 1.0 + $urandom_range(0, 17_000) / 1000.0;
    $display("test %s seed %0d core %0.6f ns sensor %0.6f ns phase %0.3f ns", test_name, seed, core_period,
             sensor_period, sensor_phase);

    // The board's outputs move to the nearest core clock edge, which stays after their clock's rise only while
    // a quarter of the core period is shorter than the board delay.
    if (core_period >= 4.0 * BOARD_DELAY) begin
      fail($sformatf("core period %0.3f ns is too long for the board's outputs to follow a core clock edge",
                     core_period));
      finish_run();
    end

    fork
      run_core_clock();
      run_sensor_clock();
      run_board();
      run_spi_master();
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "movers": test_movers(1'b0);
      "frames": begin
        test_bist();
        test_frames(1'b1);
      end
      "bist": test_bist();
      "reset_sweep": test_reset_sweep();
      "spi": begin
        test_spi();
        test_bist_period();
      end
      "bist_period": begin
        power_up();
        ctrl_write(CTRL_IRQ_EN);
        test_bist_period();
      end
      default: fail({"unknown test ", test_name});
    endcase

    // nothing may be left over
    #(2000.0);
    if (expected_bytes.size() != 0) begin
      fail($sformatf("%0d expected pose bytes never came out", expected_bytes.size()));
    end
    if (job_queue.size() != 0) begin
      fail($sformatf("%0d planned frames never started", job_queue.size()));
    end
    if (!figures_printed) begin
      print_figures();
    end
    finish_run();
  end

endmodule

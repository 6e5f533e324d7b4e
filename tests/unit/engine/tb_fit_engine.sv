// Fit engine and pose transmitter on one frame, tracing every event for tests/unit/engine/engine_cases.py.
module tb_fit_engine
  import olv_pkg::*;
#(
  parameter int MAC_COLUMNS = 6
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic soft_clear = 1'b0;
  logic frame_start = 1'b0;

  always #1 clk = !clk;

  // case files
  string case_dir;
  logic [47:0] frame_mem [256];
  logic [47:0] offset_mem [256];
  logic [47:0] gain_mem [256];
  logic [31:0] trim_mem [256];
  logic [63:0] coef_mem [256];
  logic [31:0] decay_mem [256];
  logic [31:0] setting [64];

  logic [7:0]  frame_number;
  logic [7:0]  rx_status;
  logic [15:0] reach;
  logic [15:0] damping;
  logic [15:0] threshold;
  logic [3:0]  slot_load;
  logic [3:0]  slot_enable_in;
  logic [5:0]  slot_mover_in [SLOTS];
  logic [23:0] slot_pose_in [SLOTS][PARAMS];
  int          lead_cycles;
  int          clear_cycle;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/frame.hex"}, frame_mem);
    $readmemh({case_dir, "/offset.hex"}, offset_mem);
    $readmemh({case_dir, "/gain.hex"}, gain_mem);
    $readmemh({case_dir, "/trim.hex"}, trim_mem);
    $readmemh({case_dir, "/coef.hex"}, coef_mem);
    $readmemh({case_dir, "/decay.hex"}, decay_mem);
    $readmemh({case_dir, "/settings.hex"}, setting);
    reach = setting[0][15:0];
    damping = setting[1][15:0];
    threshold = setting[2][15:0];
    frame_number = setting[3][7:0];
    rx_status = setting[4][7:0];
    slot_load = setting[5][3:0];
    slot_enable_in = setting[6][3:0];
    lead_cycles = setting[7];
    clear_cycle = setting[8];
    for (int s = 0; s < SLOTS; s++) begin
      slot_mover_in[s] = setting[9 + s][5:0];
      for (int i = 0; i < PARAMS; i++) begin
        slot_pose_in[s][i] = setting[13 + 6 * s + i][23:0];
      end
    end
  end

  // memories: data one cycle after the read, held until the next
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

  always_ff @(posedge clk) begin
    if (fb_rd_en) fb_rd_data <= frame_mem[fb_rd_addr];
    if (offset_rd_en) offset_rd_data <= offset_mem[offset_rd_addr];
    if (gain_rd_en) gain_rd_data <= gain_mem[gain_rd_addr];
    if (trim_rd_en) trim_rd_data <= trim_mem[trim_rd_addr];
    if (coef_rd_en) coef_rd_data <= coef_mem[coef_rd_addr];
    if (decay_rd_en) decay_rd_data <= decay_mem[decay_rd_addr];
  end

  logic [3:0]  slot_enable;
  logic [5:0]  slot_mover [SLOTS];
  logic [7:0]  slot_status [SLOTS];
  logic        engine_idle;
  logic        rec_valid;
  logic        rec_ready;
  logic [7:0]  rec_byte;
  logic        rec_last;
  logic        pose_clk;
  logic [7:0]  pose_data;
  logic        pose_valid;
  logic        pose_irq;
  logic        irq_set;

  olv_fit_engine #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .soft_clear(soft_clear),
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
    .slot_mover(slot_mover),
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

  // IRQ_STATUS bit 0 as the register file keeps it
  logic frame_done = 1'b0;

  always_ff @(posedge clk) begin
    frame_done <= frame_done || irq_set;
  end

  olv_pose_tx u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .soft_clear(soft_clear),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_byte(rec_byte),
    .rec_last(rec_last),
    .irq_level(frame_done),
    .pose_clk(pose_clk),
    .pose_data(pose_data),
    .pose_valid(pose_valid),
    .pose_irq(pose_irq),
    .irq_set(irq_set)
  );

  // trace, cycle 0 is the frame_start cycle
  int trace;
  int cycle = -1000000;
  logic [7:0] last_data;
  logic last_valid;
  logic last_irq;
  logic last_idle;

  always @(posedge clk) begin
    if (frame_start) begin
      $fwrite(trace, "F %0d %0d\n", 0, u_tx.divider);
    end
    if (dut.pass_start) begin
      $fwrite(trace, "P %0d %0d\n", cycle, dut.pass_slot);
    end
    if (dut.mac_clear) begin
      $fwrite(trace, "K %0d\n", cycle);
    end
    if (dut.solve_start) begin
      $fwrite(trace, "V %0d\n", cycle);
    end
    if (dut.solve_done) begin
      $fwrite(trace, "O %0d\n", cycle);
    end
    if (dut.u_seq.commit_now) begin
      $fwrite(trace, "C %0d %0d %0d\n", cycle, dut.u_seq.solve_slot, dut.singular);
    end
    if (dut.sensor_valid) begin
      $fwrite(trace, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
              dut.sensor_dx, dut.sensor_dy, dut.sensor_meas[0], dut.sensor_meas[1], dut.sensor_meas[2], dut.sensor_zero,
              dut.other_valid[0], dut.other_dx[0], dut.other_dy[0], dut.other_valid[1], dut.other_dx[1],
              dut.other_dy[1], dut.other_valid[2], dut.other_dx[2], dut.other_dy[2], dut.sensor_spacing,
              dut.sensor_tie);
    end
    if (rec_valid && rec_ready) begin
      $fwrite(trace, "Q %0d %0d %0d\n", cycle, rec_byte, rec_last);
    end
    if (pose_data != last_data || pose_valid != last_valid) begin
      $fwrite(trace, "B %0d %0d %0d\n", cycle, pose_valid, pose_data);
    end
    if (pose_irq != last_irq) begin
      $fwrite(trace, "I %0d %0d\n", cycle, pose_irq);
    end
    if (engine_idle != last_idle) begin
      $fwrite(trace, "D %0d %0d\n", cycle, engine_idle);
    end
    last_data <= pose_data;
    last_valid <= pose_valid;
    last_irq <= pose_irq;
    last_idle <= engine_idle;
    cycle <= cycle + 1;
  end

  initial begin
    trace = $fopen({case_dir, "/trace.txt"}, "w");
    last_data = 8'h00;
    last_valid = 1'b0;
    last_irq = 1'b0;
    last_idle = 1'b1;
    $fwrite(trace, "L %0d %0d %0d %0d %0d %0d\n", dut.u_field.FM_LATENCY, dut.FM_LATENCY, dut.u_mac.MAC_LATENCY,
            dut.MAC_LATENCY, dut.u_solver.SOLVE_CYCLES, dut.PASS_SETUP);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (lead_cycles) @(negedge clk);
    frame_start = 1'b1;
    cycle = 0;
    @(negedge clk);
    frame_start = 1'b0;
    if (clear_cycle > 0) begin
      repeat (clear_cycle - 1) @(negedge clk);
      soft_clear = 1'b1;
      @(negedge clk);
      soft_clear = 1'b0;
      $fwrite(trace, "X %0d\n", clear_cycle);
    end
    fork
      wait (pose_irq);
      repeat (20000) @(negedge clk);
    join_any
    repeat (8) @(negedge clk);
    $fwrite(trace, "E %0d %0d %0d %0d %0d\n", cycle, slot_status[0], slot_status[1], slot_status[2], slot_status[3]);
    $fclose(trace);
    $finish;
  end

endmodule

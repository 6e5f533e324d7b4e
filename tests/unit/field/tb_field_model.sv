// Unit testbench of olv_field_model, replaying a vector file and checking every row
`timescale 1ns/1ps

module tb_field_model;

  parameter int MAC_COLUMNS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic soft_clear = 1'b0;

  logic               pass_start = 1'b0;
  logic        [1:0]  pass_slot = '0;
  logic        [5:0]  mover = '0;
  logic        [23:0] pose_z = '0;
  logic        [23:0] pose_yaw = '0;
  logic        [23:0] pose_roll = '0;
  logic        [23:0] pose_pitch = '0;
  logic        [5:0]  slot_mover [4];
  logic        [23:0] slot_pose [4][6];

  logic               sensor_valid = 1'b0;
  logic signed [15:0] dx;
  logic signed [15:0] dy;
  logic signed [15:0] meas [3];
  logic               zero;
  logic               other_valid [3];
  logic signed [15:0] other_dx [3];
  logic signed [15:0] other_dy [3];

  logic               coef_rd_en;
  logic        [7:0]  coef_rd_addr;
  logic        [63:0] coef_rd_data = '0;
  logic               decay_rd_en;
  logic        [7:0]  decay_rd_addr;
  logic        [31:0] decay_rd_data = '0;

  logic               row_valid;
  logic signed [15:0] row_j [6];
  logic signed [15:0] row_r;

  olv_field_model #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .test_enable(1'b0),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .mover(mover),
    .pose_z(pose_z),
    .pose_yaw(pose_yaw),
    .pose_roll(pose_roll),
    .pose_pitch(pose_pitch),
    .slot_mover(slot_mover),
    .slot_pose(slot_pose),
    .sensor_valid(sensor_valid),
    .dx(dx),
    .dy(dy),
    .meas(meas),
    .zero(zero),
    .other_valid(other_valid),
    .other_dx(other_dx),
    .other_dy(other_dy),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .decay_rd_en(decay_rd_en),
    .decay_rd_addr(decay_rd_addr),
    .decay_rd_data(decay_rd_data),
    .row_valid(row_valid),
    .row_j(row_j),
    .row_r(row_r)
  );

  always #3.571 clk = ~clk;

  // table memories, read data one cycle after the read
  logic [63:0] coef_memory [256];
  logic [31:0] decay_memory [256];

  always @(posedge clk) begin
    if (coef_rd_en) begin
      coef_rd_data <= coef_memory[coef_rd_addr];
    end
    if (decay_rd_en) begin
      decay_rd_data <= decay_memory[decay_rd_addr];
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sensor inputs carry noise outside their valid cycle
  task automatic scramble_sensor();
    dx = 16'($urandom);
    dy = 16'($urandom);
    for (int i = 0; i < 3; i++) begin
      meas[i] = 16'($urandom);
    end
    zero = 1'($urandom);
    for (int lane = 0; lane < 3; lane++) begin
      other_valid[lane] = 1'($urandom);
      other_dx[lane] = 16'($urandom);
      other_dy[lane] = 16'($urandom);
    end
  endtask

  // stimulus
  string vector_path;
  string row_path;
  int    final_cycle = 0;
  int    errors = 0;
  int    checked = 0;

  initial begin
    int    file;
    string kind;
    int    when;
    int    address;
    longint unsigned word;
    int    values [15];
    int    pose [5];

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "no +vectors");
    end
    row_path = {vector_path, ".rows"};
    for (int i = 0; i < 4; i++) begin
      slot_mover[i] = '0;
      for (int k = 0; k < 6; k++) begin
        slot_pose[i][k] = '0;
      end
    end
    scramble_sensor();
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "D") begin
        void'($fscanf(file, "%d %h", address, word));
        decay_memory[address] = 32'(word);
        continue;
      end
      if (kind == "C") begin
        void'($fscanf(file, "%d %h", address, word));
        coef_memory[address] = word;
        continue;
      end
      void'($fscanf(file, "%d", when));
      while (cycle < when) begin
        @(negedge clk);
        pass_start = 1'b0;
        sensor_valid = 1'b0;
        soft_clear = 1'b0;
        scramble_sensor();
      end
      if (kind == "P") begin
        void'($fscanf(file, "%d %d %d %d %d %d", values[1], values[0], pose[0], pose[1], pose[2], pose[3]));
        pass_slot = 2'(values[1]);
        mover = 6'(values[0]);
        pose_z = 24'(pose[0]);
        pose_yaw = 24'(pose[1]);
        pose_roll = 24'(pose[2]);
        pose_pitch = 24'(pose[3]);
        for (int i = 0; i < 4; i++) begin
          void'($fscanf(file, "%d", values[0]));
          slot_mover[i] = 6'(values[0]);
        end
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 6; k++) begin
            void'($fscanf(file, "%d", values[0]));
            slot_pose[i][k] = 24'(values[0]);
          end
        end
        pass_start = 1'b1;
      end else if (kind == "S") begin
        for (int i = 0; i < 15; i++) begin
          void'($fscanf(file, "%d", values[i]));
        end
        dx = 16'(values[0]);
        dy = 16'(values[1]);
        meas[0] = 16'(values[2]);
        meas[1] = 16'(values[3]);
        meas[2] = 16'(values[4]);
        zero = values[5][0];
        for (int lane = 0; lane < 3; lane++) begin
          other_valid[lane] = values[6 + 3 * lane][0];
          other_dx[lane] = 16'(values[7 + 3 * lane]);
          other_dy[lane] = 16'(values[8 + 3 * lane]);
        end
        sensor_valid = 1'b1;
      end else if (kind == "X") begin
        soft_clear = 1'b1;
      end else if (kind == "F") begin
        final_cycle = when;
      end
    end
    @(negedge clk);
    pass_start = 1'b0;
    sensor_valid = 1'b0;
    soft_clear = 1'b0;
  end

  // row check
  initial begin
    int file;
    int expected_cycle;
    int expected [7];
    int more;

    wait (rst_n);
    file = $fopen(row_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", row_path);
    end
    more = $fscanf(file, "%d %d %d %d %d %d %d %d", expected_cycle, expected[0], expected[1], expected[2],
                   expected[3], expected[4], expected[5], expected[6]);
    forever begin
      @(negedge clk);
      if (final_cycle != 0 && cycle >= final_cycle) begin
        break;
      end
      if (more == 8 && cycle == expected_cycle) begin
        if (!row_valid) begin
          $display("ERROR cycle %0d: row_valid missing", cycle);
          errors++;
        end else begin
          for (int i = 0; i < 6; i++) begin
            if (row_j[i] != 16'(expected[i])) begin
              $display("ERROR cycle %0d: J[%0d] %0d, expected %0d", cycle, i, row_j[i], expected[i]);
              errors++;
            end
          end
          if (row_r != 16'(expected[6])) begin
            $display("ERROR cycle %0d: r %0d, expected %0d", cycle, row_r, expected[6]);
            errors++;
          end
        end
        checked++;
        more = $fscanf(file, "%d %d %d %d %d %d %d %d", expected_cycle, expected[0], expected[1], expected[2],
                       expected[3], expected[4], expected[5], expected[6]);
      end else if (row_valid) begin
        $display("ERROR cycle %0d: unexpected row_valid", cycle);
        errors++;
      end
      if (errors > 20) begin
        break;
      end
    end
    if (more == 8) begin
      $display("ERROR rows left unchecked from cycle %0d", expected_cycle);
      errors++;
    end
    $display("FIGURE field_rows_checked %0d", checked);
    if (errors == 0) begin
      $display("PASS tb_field_model MAC_COLUMNS=%0d", MAC_COLUMNS);
    end else begin
      $display("FAIL tb_field_model MAC_COLUMNS=%0d errors=%0d", MAC_COLUMNS, errors);
    end
    $finish;
  end

endmodule

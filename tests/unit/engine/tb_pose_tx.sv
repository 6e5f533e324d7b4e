// Pose transmitter: byte order, load phase, full queue, soft clear and the interrupt.
module tb_pose_tx;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic soft_clear = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [7:0] rec_byte = 8'h00;
  logic rec_last = 1'b0;
  logic irq_level = 1'b0;
  logic pose_clk;
  logic [7:0] pose_data;
  logic pose_valid;
  logic pose_irq;
  logic irq_set;

  always #1 clk = !clk;

  olv_pose_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .soft_clear(soft_clear),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_byte(rec_byte),
    .rec_last(rec_last),
    .irq_level(irq_level),
    .pose_clk(pose_clk),
    .pose_data(pose_data),
    .pose_valid(pose_valid),
    .pose_irq(pose_irq),
    .irq_set(irq_set)
  );

  int errors = 0;
  byte expected [$];
  logic [10:0] port_before;
  int high_cycles = 0;
  int sent = 0;

  // Outputs may differ from the cycle before only in the second high cycle of pose_clk, which follows the load.
  always @(posedge clk) begin
    high_cycles = pose_clk ? high_cycles + 1 : 0;
    if (rst_n) begin
      if ({pose_data, pose_valid, pose_irq, irq_set} != port_before && high_cycles != 2) begin
        $display("ERROR port changed in pose clock cycle %0d", high_cycles);
        errors++;
      end
      if (pose_valid && high_cycles == 2) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected byte %02x", pose_data);
          errors++;
        end else begin
          if (expected[0] != pose_data) begin
            $display("ERROR byte %02x, expected %02x", pose_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
          sent++;
        end
      end
    end
    port_before = {pose_data, pose_valid, pose_irq, irq_set};
  end

  task automatic push(input byte value, input logic last);
    rec_valid <= 1'b1;
    rec_byte <= value;
    rec_last <= last;
    @(posedge clk);
    while (!rec_ready) @(posedge clk);
    expected.push_back(value);
    rec_valid <= 1'b0;
    rec_last <= 1'b0;
  endtask

  initial begin
    port_before = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // a burst larger than the queue, then gaps
    for (int k = 0; k < 100; k++) begin
      push(byte'(k * 7 + 3), k == 99);
    end
    repeat (500) @(posedge clk);
    if (expected.size() != 0 || sent != 100) begin
      $display("ERROR %0d bytes sent of 100", sent);
      errors++;
    end

    // the interrupt follows the last byte
    irq_level <= 1'b1;
    repeat (12) @(posedge clk);
    if (!pose_irq) begin
      $display("ERROR pose_irq low");
      errors++;
    end
    irq_level <= 1'b0;

    // soft clear in the middle of a record
    for (int k = 0; k < 20; k++) begin
      push(byte'(k), 1'b0);
    end
    repeat (17) @(posedge clk);
    soft_clear <= 1'b1;
    @(posedge clk);
    soft_clear <= 1'b0;
    expected.delete();
    repeat (8) @(posedge clk);
    if (pose_valid) begin
      $display("ERROR pose_valid stayed high after the soft clear");
      errors++;
    end

    // the first write after the clear is sent
    push(8'hE0, 1'b1);
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR byte after the soft clear not sent");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_pose_tx");
    end else begin
      $display("FAIL tb_pose_tx %0d errors", errors);
    end
    $finish;
  end

endmodule

// Pose transmitter: queues record bytes from the fit engine and sends one per pose clock.
// The pose clock is the core clock divided by four. The output registers load only in the core cycle after
// the pose clock rises, which lets the port be timed as a multicycle from core_clk to pose_clk.
module olv_pose_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       soft_clear,

  input  logic       rec_valid,
  output logic       rec_ready,
  input  logic [7:0] rec_byte,
  input  logic       rec_last,

  input  logic       irq_level,

  output logic       pose_clk,
  output logic [7:0] pose_data,
  output logic       pose_valid,
  output logic       pose_irq,
  output logic       irq_set
);

  localparam int QUEUE_BYTES = 84;
  localparam int POINTER_W = $clog2(QUEUE_BYTES);
  localparam int COUNT_W = $clog2(QUEUE_BYTES + 1);

  // divider, cleared by the chip reset only
  logic [1:0] divider;
  logic       load_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  assign pose_clk = divider[1];
  assign load_phase = divider == 2'd2;

  // queue
  logic [8:0]           queue [QUEUE_BYTES];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 push;
  logic                 pop;

  assign rec_ready = count != COUNT_W'(QUEUE_BYTES);
  assign push = rec_valid && rec_ready;
  assign pop = load_phase && count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (soft_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(QUEUE_BYTES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(QUEUE_BYTES - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {rec_last, rec_byte};
    end
  end

  // pose port registers
  logic [8:0] head;

  assign head = queue[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_data <= '0;
      pose_valid <= 1'b0;
      pose_irq <= 1'b0;
      irq_set <= 1'b0;
    end else if (load_phase) begin
      pose_data <= pop ? head[7:0] : 8'h00;
      pose_valid <= pop;
      pose_irq <= irq_level;
      irq_set <= pop && head[8];
    end
  end

  // R8: the pose port registers change only one core cycle after the pose clock rises
  property port_load_phase;
    @(posedge clk) disable iff (!rst_n)
      !($past(pose_clk) && !$past(pose_clk, 2)) |-> $stable({pose_data, pose_valid, pose_irq, irq_set});
  endproperty

  assert property (port_load_phase);

endmodule

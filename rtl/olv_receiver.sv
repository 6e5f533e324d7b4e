// Sensor port receiver.
// In the sensor domain the frame timer raises the conversion start, the
// deserializer turns 12 nibbles into a word, and the frame logic counts words
// from each conversion start and decides whether the frame is accepted. Words
// and frame events cross to the core through a Gray-pointer FIFO. The core side
// writes the words into the idle frame buffer and swaps the buffers for an
// accepted frame when the fit engine is idle.
module olv_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  input  logic        sensor_strobe,
  input  logic [3:0]  sensor_data,
  output logic        sensor_conv,

  input  logic        timer_enable,
  input  logic [15:0] frame_period,
  input  logic        rx_soft_reset,
  input  logic        bist_busy,
  input  logic [7:0]  status,
  output logic        rx_error_set,
  output logic        rx_overrun_set,

  input  logic        engine_idle,
  input  logic        mem_busy,
  output logic        swap_busy,
  output logic        fb_active,
  output logic        frame_start,
  output logic [7:0]  frame_number,
  output logic [7:0]  rx_status,

  output logic        rx_wr_en,
  output logic [7:0]  rx_wr_addr,
  output logic [47:0] rx_wr_data
);

  localparam logic [2:0] KIND_WORD = 3'd0;
  localparam logic [2:0] KIND_FINAL = 3'd1;
  localparam logic [2:0] KIND_START = 3'd2;
  localparam logic [2:0] KIND_START_DROP = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [2:0] KIND_ERROR_DROP = 3'd5;

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_OPEN = 2'd1;
  localparam logic [1:0] FRAME_CLOSED = 2'd2;

  localparam int LAST_WORD = 143;

  logic        reset_request;
  logic        reset_request_q;
  logic        rx_sensor_rst_n;

  logic        strobe_q;
  logic [3:0]  data_q;

  logic        timer_enable_synced;
  logic        timer_running;
  logic        timer_start;
  logic        conv_start;
  logic [15:0] period_hold;
  logic        period_load;
  logic        period_source_clk;
  logic [15:0] period_source;
  logic        period_request;
  logic        period_request_synced;
  logic        period_ack;
  logic        period_ack_synced;
  logic        period_take;
  logic        period_sensor_clk;
  logic [15:0] period_sensor;
  logic [15:0] elapsed;
  logic [1:0]  conv_count;
  logic        period_clk;

  logic [47:0] shift;
  logic [3:0]  nibble_count;
  logic        word_done;
  logic        mid_word_strobe;

  logic [1:0]  frame_state;
  logic [7:0]  word_count;
  logic        start_pending;
  logic        start_event;
  logic        error_pending;
  logic        fifo_write;
  logic [2:0]  fifo_kind;
  logic        fifo_full;

  logic [50:0] entry;
  logic [2:0]  entry_kind;
  logic        fifo_empty;
  logic        pop;
  logic        pop_word;
  logic        pop_start;
  logic        frame_open;
  logic        swap_pending;
  logic        frame_open_next;
  logic        swap_pending_next;
  logic        swap;
  logic        wr_data_clk;
  logic        start_toggle;
  logic        start_toggle_synced;
  logic        start_toggle_taken;

  // receiver reset
  assign reset_request = rx_soft_reset | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_request_q <= 1'b0;
    end else begin
      reset_request_q <= reset_request;
    end
  end

  olv_reset_sync rx_reset_sync (
    .clk(sensor_clk),
    .rst_n_i(sensor_rst_n & ~reset_request_q),
    .test_mode_i(test_mode),
    .rst_n_o(rx_sensor_rst_n)
  );

  // pad capture
  always_ff @(posedge sensor_clk or negedge rx_sensor_rst_n) begin
    if (!rx_sensor_rst_n) begin
      strobe_q <= 1'b0;
      data_q <= '0;
    end else begin
      strobe_q <= sensor_strobe;
      data_q <= sensor_data;
    end
  end

  // frame timer
  olv_sync timer_enable_sync (
    .clk(sensor_clk),
    .rst_n(rx_sensor_rst_n),
    .data_i(timer_enable),
    .data_o(timer_enable_synced)
  );

  assign timer_start = timer_enable_synced & ~timer_running;
  assign conv_start = timer_enable_synced & timer_running & (elapsed == period_hold);

  // period handover
  // A receiver reset can end in any core cycle, also in the one that writes
  // FRAME_PERIOD, so the period crosses by a toggle handshake. The core holds
  // period_source from the request until the acknowledge returns, and the sensor
  // side takes it only on the synchronized request. Both ends reset with the
  // chip only, so the last period survives a receiver reset.
  assign period_load = (period_request == period_ack_synced) && (frame_period != period_source);

  olv_clock_gate period_source_gate (
    .clk_i(clk),
    .enable_i(period_load),
    .test_enable_i(test_enable),
    .gclk_o(period_source_clk)
  );

  always_ff @(posedge period_source_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_source <= 16'd5000;
      period_request <= 1'b0;
    end else begin
      period_source <= frame_period;
      period_request <= ~period_request;
    end
  end

  olv_sync period_request_sync (
    .clk(sensor_clk),
    .rst_n(sensor_rst_n),
    .data_i(period_request),
    .data_o(period_request_synced)
  );

  assign period_take = period_request_synced != period_ack;

  olv_clock_gate period_sensor_gate (
    .clk_i(sensor_clk),
    .enable_i(period_take),
    .test_enable_i(test_enable),
    .gclk_o(period_sensor_clk)
  );

  always_ff @(posedge period_sensor_clk or negedge sensor_rst_n) begin
    if (!sensor_rst_n) begin
      period_sensor <= 16'd5000;
      period_ack <= 1'b0;
    end else begin
      period_sensor <= period_source;
      period_ack <= period_request_synced;
    end
  end

  olv_sync period_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_i(period_ack),
    .data_o(period_ack_synced)
  );

  // The value taken must be steady from the sensor clock before the capture to
  // two core cycles after it, so that the capture flop sees no edge.
  property period_steady_before;
    @(posedge sensor_clk) disable iff (!sensor_rst_n)
      period_take |-> $stable(period_source);
  endproperty

  property period_steady_after;
    @(posedge clk) disable iff (!rst_n)
      !$stable(period_source) |-> !$past(period_take) && !$past(period_take, 2);
  endproperty

  assert property (period_steady_before);
  assert property (period_steady_after);

  // The timer takes the period only at its start, so a new period applies
  // from the next start.
  olv_clock_gate period_gate (
    .clk_i(sensor_clk),
    .enable_i(timer_start),
    .test_enable_i(test_enable),
    .gclk_o(period_clk)
  );

  always_ff @(posedge period_clk) begin
    period_hold <= period_sensor;
  end

  // Starting at 3 puts the first conversion start FRAME_PERIOD clocks after
  // the first sensor clock edge that samples TIMER_EN high.
  always_ff @(posedge sensor_clk or negedge rx_sensor_rst_n) begin
    if (!rx_sensor_rst_n) begin
      timer_running <= 1'b0;
      elapsed <= '0;
      conv_count <= '0;
      sensor_conv <= 1'b0;
    end else begin
      timer_running <= timer_enable_synced;
      if (timer_start) begin
        elapsed <= 16'd3;
      end else if (conv_start) begin
        elapsed <= 16'd1;
      end else if (timer_running) begin
        elapsed <= elapsed + 16'd1;
      end
      if (conv_start) begin
        conv_count <= 2'd3;
      end else if (conv_count != 2'd0) begin
        conv_count <= conv_count - 2'd1;
      end
      sensor_conv <= conv_start | (conv_count != 2'd0);
    end
  end

  // Each conversion start toggles start_toggle, which only the chip reset
  // clears, so the start reaches the core also when a receiver reset clears
  // the FIFO before the start's entry is popped.
  always_ff @(posedge sensor_clk or negedge sensor_rst_n) begin
    if (!sensor_rst_n) begin
      start_toggle <= 1'b0;
    end else if (conv_start) begin
      start_toggle <= ~start_toggle;
    end
  end

  olv_sync start_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_i(start_toggle),
    .data_o(start_toggle_synced)
  );

  // deserializer
  always_ff @(posedge sensor_clk) begin
    shift <= {shift[43:0], data_q};
  end

  always_ff @(posedge sensor_clk or negedge rx_sensor_rst_n) begin
    if (!rx_sensor_rst_n) begin
      nibble_count <= '0;
      word_done <= 1'b0;
    end else begin
      if (nibble_count == 4'd0) begin
        nibble_count <= {3'd0, strobe_q};
      end else if (nibble_count == 4'd11) begin
        nibble_count <= 4'd0;
      end else begin
        nibble_count <= nibble_count + 4'd1;
      end
      word_done <= nibble_count == 4'd11;
    end
  end

  assign mid_word_strobe = strobe_q & (nibble_count != 4'd0);

  // frame logic
  assign start_event = conv_start | start_pending;

  always_comb begin
    fifo_write = 1'b0;
    fifo_kind = KIND_WORD;
    if (word_done) begin
      if (frame_state == FRAME_OPEN) begin
        fifo_write = 1'b1;
        if (word_count != 8'(LAST_WORD)) begin
          fifo_kind = KIND_WORD;
        end else if (strobe_q) begin
          fifo_kind = KIND_ERROR_DROP;
        end else begin
          fifo_kind = KIND_FINAL;
        end
      end else if (frame_state == FRAME_CLOSED) begin
        fifo_write = 1'b1;
        fifo_kind = KIND_ERROR;
      end
    end else if (start_event) begin
      fifo_write = 1'b1;
      if (frame_state == FRAME_OPEN) begin
        fifo_kind = KIND_START_DROP;
      end else begin
        fifo_kind = KIND_START;
      end
    end else if (error_pending) begin
      fifo_write = 1'b1;
      fifo_kind = KIND_ERROR;
    end
  end

  always_ff @(posedge sensor_clk or negedge rx_sensor_rst_n) begin
    if (!rx_sensor_rst_n) begin
      frame_state <= FRAME_IDLE;
      word_count <= '0;
      start_pending <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      start_pending <= start_event & word_done;
      error_pending <= mid_word_strobe | (error_pending & (word_done | start_event));
      if (word_done) begin
        if (frame_state == FRAME_OPEN) begin
          if (word_count == 8'(LAST_WORD)) begin
            frame_state <= FRAME_CLOSED;
          end else begin
            word_count <= word_count + 8'd1;
          end
        end
      end else if (start_event) begin
        frame_state <= FRAME_OPEN;
        word_count <= '0;
      end
    end
  end

  fifo_never_full: assert property (@(posedge sensor_clk) disable iff (!rx_sensor_rst_n) !(fifo_write && fifo_full));

  // crossing
  // Four entries are enough because the sensor side writes at most three
  // entries in a row (a word, a start, an error) and then at least nine clocks
  // pass before the next word, while the core side reads one entry a cycle.
  olv_async_fifo #(
    .WIDTH(51),
    .ADDRESS_BITS(2)
  ) word_fifo (
    .test_enable(test_enable),
    .wr_clk(sensor_clk),
    .wr_rst_n(rx_sensor_rst_n),
    .wr_en(fifo_write),
    .wr_data({fifo_kind, shift}),
    .wr_full(fifo_full),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_clear(reset_request_q),
    .rd_en(pop),
    .rd_data(entry),
    .rd_empty(fifo_empty)
  );

  // frame control
  assign entry_kind = entry[50:48];
  assign pop = ~fifo_empty & ~swap_pending & ~reset_request_q;
  assign pop_word = pop & (entry_kind == KIND_WORD || entry_kind == KIND_FINAL);
  assign pop_start = pop & (entry_kind == KIND_START || entry_kind == KIND_START_DROP);
  assign swap = swap_pending & engine_idle & ~mem_busy;
  assign swap_busy = swap_pending | frame_start;

  olv_clock_gate wr_data_gate (
    .clk_i(clk),
    .enable_i(pop_word),
    .test_enable_i(test_enable),
    .gclk_o(wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    rx_wr_data <= entry[47:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      swap_pending <= 1'b0;
      rx_wr_en <= 1'b0;
      rx_wr_addr <= '0;
    end else if (reset_request_q) begin
      frame_open <= 1'b0;
      swap_pending <= 1'b0;
      rx_wr_en <= 1'b0;
      rx_wr_addr <= '0;
    end else begin
      rx_wr_en <= pop_word;
      if (pop_start) begin
        rx_wr_addr <= '0;
      end else if (rx_wr_en) begin
        rx_wr_addr <= rx_wr_addr + 8'd1;
      end
      frame_open <= frame_open_next;
      swap_pending <= swap_pending_next;
    end
  end

  // start_toggle_taken follows the popped start entries and, while the
  // receiver is in reset, the synchronized start toggle. The two differ from a
  // conversion start until its entry is popped, apart from a cycle in which
  // the pop comes first and the frame is open. A start that a reset clears
  // from the FIFO arrives while the reset lasts (it is written before the
  // reset and crosses in three core cycles, and the reset lasts at least one
  // SPI write), so it sets RX_ERROR then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle_taken <= 1'b0;
    end else if (reset_request_q) begin
      start_toggle_taken <= start_toggle_synced;
    end else if (pop_start) begin
      start_toggle_taken <= ~start_toggle_taken;
    end
  end

  // A frame is open or waits for its swap after this cycle. A reset request
  // that rises now cuts these frames and no other: a waiting frame that this
  // cycle swaps or drops as an overrun is not cut, a start popped now is.
  always_comb begin
    frame_open_next = frame_open;
    if (pop_start) begin
      frame_open_next = 1'b1;
    end else if (pop && (entry_kind == KIND_FINAL || entry_kind == KIND_ERROR_DROP)) begin
      frame_open_next = 1'b0;
    end
    swap_pending_next = swap_pending;
    if (pop && entry_kind == KIND_FINAL) begin
      swap_pending_next = 1'b1;
    end else if (swap_pending && (swap || !engine_idle)) begin
      swap_pending_next = 1'b0;
    end
  end

  // swap and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_active <= 1'b0;
      frame_start <= 1'b0;
      frame_number <= '0;
      rx_status <= '0;
      rx_error_set <= 1'b0;
      rx_overrun_set <= 1'b0;
    end else begin
      frame_start <= swap & ~reset_request_q;
      if (swap && !reset_request_q) begin
        fb_active <= ~fb_active;
        frame_number <= frame_number + 8'd1;
        rx_status <= status;
      end
      rx_error_set <= (pop && (entry_kind == KIND_START_DROP || entry_kind == KIND_ERROR || entry_kind == KIND_ERROR_DROP))
                      || (reset_request && !reset_request_q && (frame_open_next || swap_pending_next))
                      || (reset_request_q && start_toggle_synced != start_toggle_taken);
      rx_overrun_set <= swap_pending & ~engine_idle & ~reset_request_q;
    end
  end

  final_word_at_143: assert property (@(posedge clk) disable iff (!rst_n) !(rx_wr_en && swap_pending) || rx_wr_addr == 8'(LAST_WORD));

endmodule

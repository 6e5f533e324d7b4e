`timescale 1ns / 1ps

module tb_receiver;

  localparam real CORE_PERIOD = 7.142857;
  localparam real SENSOR_PERIOD = 20.0;
  localparam int PERIOD = 2000;
  localparam int WORDS = 144;
  localparam real LATENCY_MIN = 8.0;
  localparam real LATENCY_MAX = 11.0;

  logic        clk = 1'b0;
  logic        sensor_clk = 1'b0;
  logic        rst_n;
  logic        sensor_rst_n;
  logic        sensor_strobe = 1'b0;
  logic [3:0]  sensor_data = '0;
  logic        sensor_conv;
  logic        timer_enable = 1'b0;
  logic [15:0] frame_period = 16'(PERIOD);
  logic        rx_soft_reset = 1'b0;
  logic        bist_busy = 1'b0;
  bit          reset_by_bist = 1'b0;
  logic        rx_error_set;
  logic        rx_overrun_set;
  logic        engine_idle = 1'b1;
  logic        mem_busy = 1'b0;
  logic        swap_busy;
  logic        fb_active;
  logic        frame_start;
  logic [7:0]  frame_number;
  logic [7:0]  rx_status;
  logic        rx_wr_en;
  logic [7:0]  rx_wr_addr;
  logic [47:0] rx_wr_data;

  string bad = "";
  int errors = 0;

  olv_receiver dut (
    .clk(clk),
    .rst_n(rst_n),
    .sensor_clk(sensor_clk),
    .sensor_rst_n(sensor_rst_n),
    .test_mode(1'b0),
    .test_enable(1'b0),
    .sensor_strobe(sensor_strobe),
    .sensor_data(sensor_data),
    .sensor_conv(sensor_conv),
    .timer_enable(timer_enable),
    .frame_period(frame_period),
    .rx_soft_reset(rx_soft_reset),
    .bist_busy(bist_busy),
    .status(8'h5A),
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

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(SENSOR_PERIOD / 2.0) sensor_clk = ~sensor_clk;

  // reset asserted as an edge, so that every flop sees it
  initial begin
    #1;
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s (at %0t)", message, $time);
  endtask

  // frame buffers and engine
  logic [47:0] buffer [2][256];
  logic [47:0] sent [WORDS];
  int swaps = 0;
  int error_pulses = 0;
  int overrun_pulses = 0;
  int engine_hold = 0;
  bit engine_blocked = 1'b0;
  realtime last_sample = 0;
  real latency_low = 1.0e9;
  real latency_high = 0.0;
  int expected_number = 0;

  always @(posedge clk) begin
    if (rx_wr_en) begin
      buffer[!fb_active][rx_wr_addr] <= rx_wr_data;
    end
    if (rx_error_set) begin
      error_pulses++;
    end
    if (rx_overrun_set) begin
      overrun_pulses++;
    end
    if (engine_hold > 0) begin
      engine_hold--;
    end
    engine_idle <= engine_hold <= 1 && !engine_blocked;
  end

  always @(posedge frame_start) begin
    real latency;
    swaps++;
    expected_number++;
    latency = ($realtime - last_sample) / CORE_PERIOD;
    latency_low = latency < latency_low ? latency : latency_low;
    latency_high = latency > latency_high ? latency : latency_high;
    if (latency < LATENCY_MIN || latency > LATENCY_MAX) begin
      fail($sformatf("latency: %0.2f core cycles from the last sample to frame_start", latency));
    end
    #1;
    for (int word = 0; word < WORDS; word++) begin
      if (buffer[fb_active][word] !== sent[word]) begin
        fail($sformatf("content: word %0d is %h, sent %h", word, buffer[fb_active][word], sent[word]));
        break;
      end
    end
    if (frame_number != 8'(expected_number) || rx_status != 8'h5A) begin
      fail($sformatf("frame number %0d or status %h", frame_number, rx_status));
    end
    engine_hold = 300;
  end

  // a slow memory access that makes each swap wait
  always @(posedge swap_busy) begin
    if (bad == "latency") begin
      mem_busy <= 1'b1;
      repeat (6) @(posedge clk);
      mem_busy <= 1'b0;
    end
  end

  // conversion start pulses
  int conv_rises = 0;
  realtime conv_rise = 0;
  bit period_known = 1'b0;

  always @(posedge sensor_clk) begin
    int high;
    if (sensor_conv) begin
      realtime now;
      now = $realtime;
      if (period_known && (now - conv_rise) != PERIOD * SENSOR_PERIOD) begin
        fail($sformatf("period: %0.1f sensor clocks between conversion starts", (now - conv_rise) / SENSOR_PERIOD));
      end
      conv_rises++;
      conv_rise = now;
      period_known = 1'b1;
      high = 0;
      while (sensor_conv) begin
        high++;
        if (bad == "conv" && conv_rises == 1 && high == 4) begin
          force dut.sensor_conv = 1'b1;
        end
        @(posedge sensor_clk);
        release dut.sensor_conv;
      end
      if (high != 4) begin
        fail($sformatf("conv: pulse %0d sensor clocks wide", high));
      end
    end
  end

  // sensor board
  task automatic drive(input logic strobe, input logic [3:0] nibble);
    @(posedge sensor_clk);
    #3;
    sensor_strobe = strobe;
    sensor_data = nibble;
  endtask

  task automatic send_word(input logic [47:0] word, input int stray_strobe);
    for (int nibble = 0; nibble < 12; nibble++) begin
      drive(nibble == 0 || nibble == stray_strobe, word[47 - 4 * nibble -: 4]);
    end
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) drive(1'b0, 4'($urandom));
  endtask

  // count: words sent; gaps: idle clocks after some words; stray: word with a strobe inside it;
  // after_last: idle clocks between word 143 and an extra word (-1 for none); reset_at: word that meets RX_RESET
  task automatic send_frame(input int count, input bit gaps, input int stray, input int after_last, input int reset_at);
    idle(40);
    for (int word = 0; word < count; word++) begin
      logic [47:0] value;
      value = {$urandom, 16'($urandom)};
      if (word < WORDS) begin
        sent[word] = value;
      end
      if (bad == "content" && word == 7 && count == WORDS) begin
        value[20] = ~value[20];
      end
      if (word == reset_at) begin
        fork
          begin
            @(negedge clk);
            if (reset_by_bist) begin
              bist_busy = 1'b1;
              repeat (3077) @(negedge clk);
              bist_busy = 1'b0;
            end else begin
              rx_soft_reset = 1'b1;
              #2000;
              @(negedge clk);
              rx_soft_reset = 1'b0;
            end
          end
        join_none
      end
      if (word == WORDS && after_last >= 0) begin
        idle(after_last);
      end
      send_word(value, word == stray ? 5 : -1);
      if (word == WORDS - 1) begin
        fork
          begin
            @(posedge sensor_clk);
            last_sample = $realtime;
          end
        join_none
      end else if (gaps && word % 4 == 3) begin
        idle(1);
      end
    end
    idle(4);
  endtask

  // The longest FIFO burst: a word that ends in the clock of a conversion start,
  // the strobe of a new word in the next clock and a stray strobe right after it.
  int burst = 0;
  int longest_burst = 0;

  always @(posedge sensor_clk) begin
    burst = dut.fifo_write ? burst + 1 : 0;
    longest_burst = burst > longest_burst ? burst : longest_burst;
  end

  task automatic burst_at_next_start();
    realtime target;
    target = conv_rise + (PERIOD - (bad == "burst" ? 14 : 15)) * SENSOR_PERIOD - 1.0;
    #(target - $realtime);
    send_word({$urandom, 16'($urandom)}, -1);
    drive(1'b1, 4'($urandom));
    drive(1'b1, 4'($urandom));
    idle(10);
  endtask

  // one frame: wait for its conversion start, check the frame before, then send
  string previous_name = "";
  int previous_swaps;
  int previous_errors;
  int previous_overruns;

  task automatic frame(input string name, input int want_swaps, input int want_errors, input int want_overruns,
                       input int count, input bit gaps, input int stray, input int after_last, input int reset_at);
    @(posedge sensor_conv);
    repeat (30) @(posedge clk);
    if (previous_name != "") begin
      if (swaps != previous_swaps || (error_pulses != 0) != (previous_errors != 0) || overrun_pulses != previous_overruns) begin
        fail($sformatf("%s: %0d swaps, %0d error pulses, %0d overruns; expected %0d, %0d, %0d",
                       previous_name, swaps, error_pulses, overrun_pulses, previous_swaps, previous_errors, previous_overruns));
      end else begin
        $display("%-28s swaps %0d, error pulses %0d, overruns %0d", previous_name, swaps, error_pulses, overrun_pulses);
      end
    end
    swaps = 0;
    error_pulses = 0;
    overrun_pulses = 0;
    previous_name = name;
    previous_swaps = want_swaps;
    previous_errors = want_errors;
    previous_overruns = want_overruns;
    if (name != "") begin
      send_frame(count, gaps, stray, after_last, reset_at);
    end
  endtask

  initial begin
    realtime enable_time;
    realtime first_edge;
    void'($value$plusargs("bad=%s", bad));
    if (bad == "period") begin
      frame_period = 16'(PERIOD + 1);
    end
    #100;
    rst_n = 1'b1;
    sensor_rst_n = 1'b1;
    #200;

    // first conversion start, FRAME_PERIOD clocks after the first edge that sees TIMER_EN
    @(negedge clk);
    timer_enable = 1'b1;
    enable_time = $realtime;
    @(posedge sensor_clk);
    first_edge = $realtime;
    @(posedge sensor_conv);
    if ($realtime - first_edge != PERIOD * SENSOR_PERIOD) begin
      fail($sformatf("period: first conversion start %0.1f sensor clocks after TIMER_EN", ($realtime - first_edge) / SENSOR_PERIOD));
    end

    //    name                      swaps errors overruns words gaps stray after_last reset_at
    frame("good, gapless", 1, 0, 0, bad == "short" ? WORDS - 1 : WORDS, 0, -1, -1, -1);
    frame("143 words", 0, 1, 0, WORDS - 1, 0, -1, -1, -1);
    frame("good, with gaps", 1, 0, 0, WORDS, 1, -1, -1, -1);
    frame("145 words, strobe at once", 0, 1, 0, WORDS + 1, 0, -1, 0, -1);
    frame("good after the cut-off", 1, 0, 0, WORDS, 0, -1, -1, -1);
    frame("145 words, gap of 3", 1, 1, 0, WORDS + 1, 0, -1, bad == "cutoff" ? 0 : 3, -1);
    frame("RX_RESET at word 60", 0, 1, 0, WORDS, 0, -1, -1, bad == "reset" ? -1 : 60);
    period_known = 1'b0;
    frame("good after the reset", 1, 0, 0, WORDS, 1, -1, -1, -1);
    engine_blocked = 1'b1;
    frame("engine busy", 0, 0, 1, WORDS, 0, -1, -1, -1);
    engine_blocked = 1'b0;
    frame("stray strobe in word 10", 1, 1, 0, WORDS, 0, 10, -1, -1);
    reset_by_bist = 1'b1;
    frame("BIST from word 90", 0, 1, 0, WORDS, 0, -1, -1, 90);
    period_known = 1'b0;
    frame("good after the BIST", 1, 0, 0, WORDS, 1, -1, -1, -1);
    frame("no words, then a burst", 0, 1, 0, 0, 0, -1, -1, -1);
    fork
      burst_at_next_start();
    join_none
    frame("one extra word at the start", 0, 1, 0, WORDS, 0, -1, -1, -1);
    frame("good after the burst", 1, 0, 0, WORDS, 0, -1, -1, -1);
    frame("", 0, 0, 0, 0, 0, -1, -1, -1);
    if (longest_burst != 3) begin
      fail($sformatf("burst: longest run of FIFO writes is %0d clocks, expected 3", longest_burst));
    end

    $display("latency from the last sample to frame_start: %0.2f to %0.2f core cycles", latency_low, latency_high);
    if (errors == 0) begin
      $display("PASS tb_receiver");
    end else begin
      $fatal(1, "FAIL tb_receiver: %0d errors", errors);
    end
    $finish;
  end

endmodule

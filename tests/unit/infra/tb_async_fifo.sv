`timescale 1ns / 1ps

module tb_async_fifo;

  localparam int WIDTH = 16;
  localparam int ADDRESS_BITS = 2;
  localparam int WORDS_PER_PHASE = 3000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  real wr_half = 10.0;
  real rd_half = 3.571;
  string bad = "";
  int errors = 0;
  int written = 0;
  int checked = 0;
  int unsigned seed = 1;
  logic [WIDTH-1:0] expected [$];
  logic [ADDRESS_BITS:0] wr_gray_last = '0;
  logic [ADDRESS_BITS:0] rd_gray_last = '0;

  olv_async_fifo #(
    .WIDTH(WIDTH),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) dut (
    .test_enable(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(1'b0),
    .rd_en(rd_en),
    .rd_data(rd_data),
    .rd_empty(rd_empty)
  );

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // reset asserted as an edge, so that every flop sees it
  initial begin
    #1;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
  end

  // writer
  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
        written++;
      end
      wr_en <= ($urandom % 4) != 0;
      wr_data <= WIDTH'($urandom);
    end
  end

  // reader and scoreboard
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_en && !rd_empty) begin
        logic [WIDTH-1:0] want;
        want = expected.pop_front();
        if (bad == "data" && checked == 100) begin
          want = want ^ 1;
        end
        if (rd_data !== want) begin
          errors++;
          $display("ERROR data: read %h, expected %h (word %0d)", rd_data, want, checked);
        end
        checked++;
      end
      rd_en <= ($urandom % 3) != 0;
    end
  end

  // Gray pointers move by one bit at a time
  function automatic bit more_than_one_bit(input logic [ADDRESS_BITS:0] change);
    return (change & (change - 1'b1)) != '0;
  endfunction

  always @(posedge wr_clk) begin
    if (more_than_one_bit(dut.wr_gray ^ wr_gray_last)) begin
      errors++;
      $display("ERROR gray: write pointer %b after %b", dut.wr_gray, wr_gray_last);
    end
    wr_gray_last <= dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    if (more_than_one_bit(dut.rd_gray ^ rd_gray_last)) begin
      errors++;
      $display("ERROR gray: read pointer %b after %b", dut.rd_gray, rd_gray_last);
    end
    rd_gray_last <= dut.rd_gray;
  end

  task automatic run_phase(input real write_half, input real read_half);
    int target;
    wr_half = write_half;
    rd_half = read_half;
    target = written + WORDS_PER_PHASE;
    while (written < target) begin
      @(posedge wr_clk);
    end
    $display("phase write %0.3f ns read %0.3f ns: %0d words checked", 2.0 * write_half, 2.0 * read_half, checked);
  endtask

  initial begin
    void'($value$plusargs("bad=%s", bad));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #50;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // sensor to core, core to sensor, equal, and a few random ratios
    run_phase(10.0, 3.571);
    run_phase(3.571, 10.0);
    run_phase(5.0, 5.0);
    if (bad == "gray") begin
      logic [ADDRESS_BITS:0] jump;
      @(negedge wr_clk);
      jump = ~dut.wr_gray;
      force dut.wr_gray = jump;
      @(negedge wr_clk);
      release dut.wr_gray;
    end
    for (int ratio = 0; ratio < 4; ratio++) begin
      run_phase(2.0 + ($urandom % 2000) / 100.0, 2.0 + ($urandom % 2000) / 100.0);
    end

    // drain
    @(negedge wr_clk);
    force wr_en = 1'b0;
    repeat (50) @(posedge rd_clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR drain: %0d words left", expected.size());
    end
    if (errors == 0) begin
      $display("PASS tb_async_fifo: %0d words", checked);
    end else begin
      $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule

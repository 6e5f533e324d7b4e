// Solver testbench against model.solver.solve()
`timescale 1ps / 1ps

module tb_solver;

  import olv_pkg::*;

  parameter int CASES = 1;
  parameter string VECTORS = "build/unit/solver";

  localparam int SOLVE_CYCLES = 340;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3571 clk = !clk;

  logic        soft_clear = 1'b0;
  logic        load_valid = 1'b0;
  logic [4:0]  load_index = '0;
  logic [39:0] load_data = '0;
  logic        start = 1'b0;
  logic [15:0] damping = '0;
  logic [15:0] threshold = '0;
  logic        busy;
  logic        done;
  logic [23:0] delta [6];
  logic        singular;

  olv_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .soft_clear(soft_clear),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .start(start),
    .damping(damping),
    .threshold(threshold),
    .busy(busy),
    .done(done),
    .delta(delta),
    .singular(singular)
  );

  logic [47:0]  loads [CASES * (TERMS + 1)];
  logic [147:0] expect_result [CASES];
  logic [23:0]  held [6];
  logic         held_singular;
  logic [47:0]  settings;
  int errors = 0;
  int singular_cases = 0;

  task automatic check_held(input int number);
    for (int i = 0; i < 6; i++) begin
      if (delta[i] !== held[i]) begin
        $display("ERROR case %0d: delta %0d changed before the next start", number, i);
        errors++;
      end
    end
    if (singular !== held_singular) begin
      $display("ERROR case %0d: singular changed before the next start", number);
      errors++;
    end
  endtask

  initial begin
    $readmemh({VECTORS, "/solver_loads.hex"}, loads);
    $readmemh({VECTORS, "/solver_expect.hex"}, expect_result);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      int cycles;

      // hand-off
      for (int k = 0; k < TERMS; k++) begin
        load_valid <= 1'b1;
        load_index <= loads[c * (TERMS + 1) + k][44:40];
        load_data <= loads[c * (TERMS + 1) + k][39:0];
        @(negedge clk);
      end
      load_valid <= 1'b0;
      load_data <= 'x;
      settings = loads[c * (TERMS + 1) + TERMS];
      damping <= settings[31:16];
      threshold <= settings[15:0];
      if (c > 0) begin
        check_held(c - 1);
      end
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;

      // fixed latency
      cycles = 1;
      while (!done && cycles < 1000) begin
        if (!busy) begin
          $display("ERROR case %0d: busy low before done", c);
          errors++;
        end
        @(negedge clk);
        cycles++;
      end
      if (cycles != SOLVE_CYCLES) begin
        $display("ERROR case %0d: done after %0d cycles, expected %0d", c, cycles, SOLVE_CYCLES);
        errors++;
      end

      for (int i = 0; i < 6; i++) begin
        held[i] = delta[i];
        if (delta[i] !== expect_result[c][147 - 24 * i -: 24]) begin
          $display("ERROR case %0d: delta %0d got %h expected %h", c, i, delta[i],
                   expect_result[c][147 - 24 * i -: 24]);
          errors++;
        end
      end
      held_singular = singular;
      if (singular !== expect_result[c][0]) begin
        $display("ERROR case %0d: singular got %b expected %b", c, singular, expect_result[c][0]);
        errors++;
      end
      singular_cases += int'(singular);
      @(negedge clk);
      if (done) begin
        $display("ERROR case %0d: done longer than one cycle", c);
        errors++;
      end
      repeat (c % 3) @(negedge clk);
    end

    // soft clear in mid-solve, then a load while busy that must be ignored
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (100) @(negedge clk);
    soft_clear <= 1'b1;
    @(negedge clk);
    soft_clear <= 1'b0;
    if (busy || done || singular) begin
      $display("ERROR soft clear: busy %b done %b singular %b", busy, done, singular);
      errors++;
    end
    for (int i = 0; i < 6; i++) begin
      if (delta[i] !== 24'd0) begin
        $display("ERROR soft clear: delta %0d not cleared", i);
        errors++;
      end
    end
    for (int k = 0; k < TERMS; k++) begin
      load_valid <= 1'b1;
      load_index <= loads[k][44:40];
      load_data <= loads[k][39:0];
      @(negedge clk);
    end
    load_valid <= 1'b0;
    settings = loads[TERMS];
    damping <= settings[31:16];
    threshold <= settings[15:0];
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (20) @(negedge clk);
    load_valid <= 1'b1;
    load_index <= 5'd0;
    load_data <= 40'h55_5555_5555;
    @(negedge clk);
    load_valid <= 1'b0;
    repeat (SOLVE_CYCLES - 22) @(negedge clk);
    if (!done) begin
      $display("ERROR after soft clear: no done");
      errors++;
    end
    for (int i = 0; i < 6; i++) begin
      if (delta[i] !== expect_result[0][147 - 24 * i -: 24]) begin
        $display("ERROR after soft clear: delta %0d got %h", i, delta[i]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_solver cases=%0d singular=%0d", CASES, singular_cases);
    end else begin
      $display("FAIL tb_solver cases=%0d errors=%0d", CASES, errors);
    end
    $finish;
  end

endmodule

// MAC array testbench against model.solver.mac()
`timescale 1ps / 1ps

module tb_mac_array;

  import olv_pkg::*;

  parameter int MAC_COLUMNS = 6;
  parameter int PASSES = 7;
  parameter string VECTORS = "build/unit/solver";

  localparam int ROW_CYCLES = rows_cycles(MAC_COLUMNS);
  localparam int MAC_LATENCY = ROW_CYCLES + 3;
  localparam int ROWS = ROWS_PER_PASS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3571 clk = !clk;

  logic        clear = 1'b0;
  logic        row_valid = 1'b0;
  logic [15:0] row_j [6];
  logic [15:0] row_r = '0;
  logic        busy;
  logic [4:0]  acc_rd_index = '0;
  logic [39:0] acc_rd_data;

  olv_mac_array #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .clear(clear),
    .row_valid(row_valid),
    .row_j(row_j),
    .row_r(row_r),
    .busy(busy),
    .acc_rd_index(acc_rd_index),
    .acc_rd_data(acc_rd_data)
  );

  logic [119:0] rows [PASSES * ROWS];
  logic [39:0]  expect_acc [PASSES * TERMS];
  int errors = 0;

  initial begin
    $readmemh({VECTORS, "/mac_rows.hex"}, rows);
    $readmemh({VECTORS, "/mac_expect.hex"}, expect_acc);
    for (int i = 0; i < 6; i++) begin
      row_j[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int p = 0; p < PASSES; p++) begin
      clear <= 1'b1;
      @(negedge clk);
      clear <= 1'b0;

      for (int n = 0; n < ROWS; n++) begin
        logic [119:0] line;
        line = rows[p * ROWS + n];
        row_valid <= 1'b1;
        for (int i = 0; i < 6; i++) begin
          row_j[i] <= line[111 - 16 * i -: 16];
        end
        row_r <= line[15:0];
        @(negedge clk);
        row_valid <= 1'b0;
        for (int i = 0; i < 6; i++) begin
          row_j[i] <= 16'hDEAD;
        end
        row_r <= 16'hBEEF;
        repeat (ROW_CYCLES - 1 + int'(line[119:112])) @(negedge clk);
      end

      // read out from MAC_LATENCY cycles after the last row_valid
      repeat (MAC_LATENCY - ROW_CYCLES - int'(rows[p * ROWS + ROWS - 1][119:112])) @(negedge clk);
      if (busy) begin
        $display("ERROR pass %0d: busy at MAC_LATENCY", p);
        errors++;
      end
      for (int k = 0; k < TERMS; k++) begin
        acc_rd_index <= 5'(k);
        @(negedge clk);
        if (acc_rd_data !== expect_acc[p * TERMS + k]) begin
          $display("ERROR pass %0d term %0d: got %h expected %h", p, k, acc_rd_data,
                   expect_acc[p * TERMS + k]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS tb_mac_array MAC_COLUMNS=%0d passes=%0d", MAC_COLUMNS, PASSES);
    end else begin
      $display("FAIL tb_mac_array MAC_COLUMNS=%0d errors=%0d", MAC_COLUMNS, errors);
    end
    $finish;
  end

endmodule

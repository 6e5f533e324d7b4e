// Normal-equation accumulators for one pass.
// A Jacobian row is captured at row_valid and spread over ROW_CYCLES cycles, in which column c
// multiplies the two factors of product t * MAC_COLUMNS + c. The products are added one stage
// later into the 27 accumulators, which are banked by the cycle t of the row that feeds them.
// The accumulators are read out one per cycle through a registered read port.
module olv_mac_array #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        row_valid,
  input  logic [15:0] row_j [6],
  input  logic [15:0] row_r,
  output logic        busy,
  input  logic [4:0]  acc_rd_index,
  output logic [39:0] acc_rd_data
);

  import olv_pkg::*;

  localparam int ROW_CYCLES = rows_cycles(MAC_COLUMNS);
  localparam int MAC_LATENCY = ROW_CYCLES + 3;
  localparam int PHASE_W = $clog2(ROW_CYCLES);

  // factor 6 is the residual
  function automatic int left_factor(input int k);
    int factor;
    int first;
    factor = k - NORMAL_TERMS;
    first = 0;
    for (int i = 0; i < PARAMS; i++) begin
      if (k >= first && k < first + PARAMS - i) begin
        factor = i;
      end
      first = first + PARAMS - i;
    end
    return factor;
  endfunction

  function automatic int right_factor(input int k);
    int factor;
    int first;
    factor = PARAMS;
    first = 0;
    for (int i = 0; i < PARAMS; i++) begin
      if (k >= first && k < first + PARAMS - i) begin
        factor = i + k - first;
      end
      first = first + PARAMS - i;
    end
    return factor;
  endfunction

  // row capture
  logic        row_clock;
  logic [PARAMS:0][15:0] row_factor;

  olv_clock_gate row_gate (
    .clk_i(clk),
    .enable_i(row_valid),
    .test_enable_i(test_enable),
    .gclk_o(row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int i = 0; i < PARAMS; i++) begin
      row_factor[i] <= row_j[i];
    end
    row_factor[PARAMS] <= row_r;
  end

  // row phase
  logic               select_valid;
  logic [PHASE_W-1:0] select_phase;
  logic               operand_valid;
  logic [PHASE_W-1:0] operand_phase;
  logic               product_valid;
  logic [PHASE_W-1:0] product_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_phase <= '0;
      operand_valid <= 1'b0;
      operand_phase <= '0;
      product_valid <= 1'b0;
      product_phase <= '0;
    end else begin
      if (row_valid) begin
        select_valid <= 1'b1;
        select_phase <= '0;
      end else if (select_valid && select_phase == PHASE_W'(ROW_CYCLES - 1)) begin
        select_valid <= 1'b0;
      end else if (select_valid) begin
        select_phase <= select_phase + 1'b1;
      end
      operand_valid <= select_valid;
      operand_phase <= select_phase;
      product_valid <= operand_valid;
      product_phase <= operand_phase;
    end
  end

  assign busy = select_valid || operand_valid || product_valid;

  // columns
  logic [TERMS-1:0][39:0]       accumulator;
  logic [MAC_COLUMNS-1:0][31:0] product;
  logic [MAC_COLUMNS-1:0][39:0] column_sum;

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_column
    logic [15:0] left_select;
    logic [15:0] right_select;
    logic [15:0] left_operand;
    logic [15:0] right_operand;
    logic [39:0] current;

    always_comb begin
      left_select = '0;
      right_select = '0;
      for (int t = 0; t < ROW_CYCLES; t++) begin
        if (t * MAC_COLUMNS + c < TERMS && select_phase == PHASE_W'(t)) begin
          left_select = row_factor[left_factor(t * MAC_COLUMNS + c)];
          right_select = row_factor[right_factor(t * MAC_COLUMNS + c)];
        end
      end
    end

    always_ff @(posedge clk) begin
      left_operand <= left_select;
      right_operand <= right_select;
      product[c] <= $signed(left_operand) * $signed(right_operand);
    end

    always_comb begin
      current = '0;
      for (int t = 0; t < ROW_CYCLES; t++) begin
        if (t * MAC_COLUMNS + c < TERMS && product_phase == PHASE_W'(t)) begin
          current = accumulator[t * MAC_COLUMNS + c];
        end
      end
    end

    assign column_sum[c] = current + {{8{product[c][31]}}, product[c]};
  end

  // accumulator banks, one per row cycle
  // clear opens every bank and wins over a product, so a row still in flight at clear is lost.
  for (genvar t = 0; t < ROW_CYCLES; t++) begin : gen_bank
    logic bank_clock;

    olv_clock_gate bank_gate (
      .clk_i(clk),
      .enable_i(clear || (product_valid && product_phase == PHASE_W'(t))),
      .test_enable_i(test_enable),
      .gclk_o(bank_clock)
    );

    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_term
      if (t * MAC_COLUMNS + c < TERMS) begin : gen_accumulator
        always_ff @(posedge bank_clock) begin
          if (clear) begin
            accumulator[t * MAC_COLUMNS + c] <= '0;
          end else begin
            accumulator[t * MAC_COLUMNS + c] <= column_sum[c];
          end
        end
      end
    end
  end

  // read port
  always_ff @(posedge clk) begin
    acc_rd_data <= accumulator[acc_rd_index];
  end

endmodule

// Normal-equation accumulators for one pass.
// A Jacobian row is captured at row_valid and spread over ROW_CYCLES cycles, in which column c
// multiplies the two factors of product t * MAC_COLUMNS + c. Each column adds its products into a
// ring of its own accumulators, which turns by one place per product. The accumulators are read
// out one per cycle through a registered read port.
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
  localparam int DIGITS = 8;

  // radix-4 Booth digit, (two ? 2 : one) times (negative ? -1 : 1)
  localparam int ONE = 0;
  localparam int TWO = 1;
  localparam int NEGATIVE = 2;

  function automatic logic [3*DIGITS-1:0] booth_recode(input logic [15:0] value);
    logic [17:0] window;
    logic [3*DIGITS-1:0] digits;
    window = {value[15], value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digits[3 * i + NEGATIVE] = window[2 * i + 2];
      digits[3 * i + ONE] = window[2 * i + 1] ^ window[2 * i];
      digits[3 * i + TWO] = window[2 * i + 2] ? !window[2 * i + 1] && !window[2 * i] : window[2 * i + 1] && window[2 * i];
    end
    return digits;
  endfunction

  // Each row is added as an unsigned word with its sign bit inverted, which takes 2^16 off every row
  // instead of extending its sign. The bias puts the sum of these offsets back.
  function automatic logic [31:0] booth_bias();
    logic [31:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset + (32'd1 << (16 + 2 * i));
    end
    return -offset;
  endfunction

  localparam logic [31:0] BOOTH_BIAS = booth_bias();

  function automatic logic [31:0] booth_product(input logic [15:0] multiplicand, input logic [3*DIGITS-1:0] digits);
    logic [16:0] multiple;
    logic [16:0] row;
    logic [31:0] negate;
    logic [31:0] sum;
    negate = '0;
    sum = BOOTH_BIAS;
    for (int i = 0; i < DIGITS; i++) begin
      if (digits[3 * i + TWO]) begin
        multiple = {multiplicand, 1'b0};
      end else if (digits[3 * i + ONE]) begin
        multiple = {multiplicand[15], multiplicand};
      end else begin
        multiple = '0;
      end
      row = digits[3 * i + NEGATIVE] ? ~multiple : multiple;
      sum = sum + (32'({~row[16], row[15:0]}) << (2 * i));
      negate[2 * i] = digits[3 * i + NEGATIVE];
    end
    return sum + negate;
  endfunction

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

  // first row after clear
  // The accumulators are not zeroed at clear. Instead every product of the first row is added to
  // zero, and the read port returns zero until that row has passed.
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (clear) begin
      fresh <= 1'b1;
    end else if (product_valid && product_phase == PHASE_W'(ROW_CYCLES - 1)) begin
      fresh <= 1'b0;
    end
  end

  // columns
  logic [TERMS-1:0][39:0] accumulator;

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_column
    localparam int DEPTH = (TERMS - c + MAC_COLUMNS - 1) / MAC_COLUMNS;

    logic [15:0] left_select;
    logic [15:0] right_select;
    logic [15:0] left_operand;
    logic [3*DIGITS-1:0] right_digits;
    logic [31:0] product;
    logic [39:0] current;
    logic        ring_clock;
    logic [DEPTH-1:0][39:0] ring;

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

    // The right factor is recoded as it is registered, so the multiplier starts from its Booth digits.
    always_ff @(posedge clk) begin
      left_operand <= left_select;
      right_digits <= booth_recode(right_select);
      product <= booth_product(left_operand, right_digits);
    end

    // rotating accumulators
    // The column's accumulators form a ring that turns once per product, so the accumulator of
    // the current row cycle is always at the head and no read mux is needed in front of the adder.
    // A full turn per row brings accumulator t back to position t before the read-out.
    olv_clock_gate ring_gate (
      .clk_i(clk),
      .enable_i(product_valid && (DEPTH == ROW_CYCLES || product_phase != PHASE_W'(ROW_CYCLES - 1))),
      .test_enable_i(test_enable),
      .gclk_o(ring_clock)
    );

    // The adder is split at bit 20 and the carry out of the low half waits beside the tail. The tail
    // takes it into its high half as it moves on, and the read port sees the tail with it added.
    logic        [20:0] low_sum;
    logic               tail_carry;
    logic        [39:0] tail;

    assign current = fresh ? 40'd0 : ring[0];
    assign low_sum = {1'b0, current[19:0]} + {1'b0, product[19:0]};
    assign tail = {ring[DEPTH - 1][39:20] + 20'(tail_carry), ring[DEPTH - 1][19:0]};

    always_ff @(posedge ring_clock) begin
      for (int t = 0; t < DEPTH - 2; t++) begin
        ring[t] <= ring[t + 1];
      end
      ring[DEPTH - 2] <= tail;
      ring[DEPTH - 1] <= {current[39:20] + {{8{product[31]}}, product[31:20]}, low_sum[19:0]};
      tail_carry <= low_sum[20];
    end

    for (genvar t = 0; t < DEPTH - 1; t++) begin : gen_home
      assign accumulator[t * MAC_COLUMNS + c] = ring[t];
    end

    assign accumulator[(DEPTH - 1) * MAC_COLUMNS + c] = tail;
  end

  // read port
  always_ff @(posedge clk) begin
    acc_rd_data <= fresh ? 40'd0 : accumulator[acc_rd_index];
  end

endmodule

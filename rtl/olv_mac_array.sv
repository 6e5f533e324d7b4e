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

  // The product is kept modulo 2^40 in a carry-save tree and then summed in two halves of 20 bits,
  // whose carry between them is added by the accumulator. Each row is added as an unsigned word with
  // its sign bit inverted, which takes 2^16 off the row instead of extending its sign, and a constant
  // row puts these offsets back. The +1 of a negative digit goes into a free low bit of the next row.
  localparam int ROWS = DIGITS + 1;
  localparam int ADDERS = ROWS - 2;

  function automatic logic [39:0] booth_bias();
    logic [39:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset + (40'd1 << (16 + 2 * i));
    end
    return -offset;
  endfunction

  localparam logic [39:0] BOOTH_BIAS = booth_bias();

  function automatic logic [ROWS*40-1:0] booth_rows(input logic [15:0] multiplicand, input logic [3*DIGITS-1:0] digits);
    logic [ROWS*40-1:0] rows;
    logic [16:0]        multiple;
    logic [39:0]        row;
    for (int i = 0; i < DIGITS; i++) begin
      if (digits[3 * i + TWO]) begin
        multiple = {multiplicand, 1'b0};
      end else if (digits[3 * i + ONE]) begin
        multiple = {multiplicand[15], multiplicand};
      end else begin
        multiple = '0;
      end
      if (digits[3 * i + NEGATIVE]) begin
        multiple = ~multiple;
      end
      row = 40'({~multiple[16], multiple[15:0]}) << (2 * i);
      if (i > 0) begin
        row[2 * i - 2] = digits[3 * (i - 1) + NEGATIVE];
      end
      rows[i * 40 +: 40] = row;
    end
    row = BOOTH_BIAS;
    row[2 * DIGITS - 2] = digits[3 * (DIGITS - 1) + NEGATIVE];
    rows[DIGITS * 40 +: 40] = row;
    return rows;
  endfunction

  // Wallace order: every adder takes the three oldest open rows and appends their sum and carry.
  function automatic logic [79:0] carry_save(input logic [ROWS*40-1:0] rows);
    logic [(ROWS+2*ADDERS)*40-1:0] node;
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    node = '0;
    node[ROWS*40-1:0] = rows;
    for (int k = 0; k < ADDERS; k++) begin
      a = node[3 * k * 40 +: 40];
      b = node[(3 * k + 1) * 40 +: 40];
      c = node[(3 * k + 2) * 40 +: 40];
      node[(ROWS + 2 * k) * 40 +: 40] = a ^ b ^ c;
      node[(ROWS + 2 * k + 1) * 40 +: 40] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return node[3 * ADDERS * 40 +: 80];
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
    logic [79:0] product_tree;
    logic [20:0] product_low;
    logic [19:0] product_high;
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
    assign product_tree = carry_save(booth_rows(left_operand, right_digits));

    always_ff @(posedge clk) begin
      left_operand <= left_select;
      right_digits <= booth_recode(right_select);
      product_low <= {1'b0, product_tree[19:0]} + {1'b0, product_tree[59:40]};
      product_high <= product_tree[39:20] + product_tree[79:60];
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

    // Every column has its own copy of fresh, which the keep attribute stops synthesis from merging,
    // because a single flop drove about 280 loads on the accumulator path.
    logic column_fresh;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_fresh <= 1'b1;
      end else if (clear) begin
        column_fresh <= 1'b1;
      end else if (product_valid && product_phase == PHASE_W'(ROW_CYCLES - 1)) begin
        column_fresh <= 1'b0;
      end
    end

    assign current = column_fresh ? 40'd0 : ring[0];
    assign low_sum = {1'b0, current[19:0]} + {1'b0, product_low[19:0]};
    assign tail = {ring[DEPTH - 1][39:20] + 20'(tail_carry), ring[DEPTH - 1][19:0]};

    always_ff @(posedge ring_clock) begin
      for (int t = 0; t < DEPTH - 2; t++) begin
        ring[t] <= ring[t + 1];
      end
      ring[DEPTH - 2] <= tail;
      ring[DEPTH - 1] <= {current[39:20] + product_high + 20'(product_low[20]), low_sum[19:0]};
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

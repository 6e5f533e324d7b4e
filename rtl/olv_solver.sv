// Solves the damped normal equations (A + lambda I) x = g of one pass by LDL^T on one multiplier.
// Every result is a sum that starts from one word and adds a few products, and the first slot of a
// sum scales its raw accumulator by the block exponent of the largest diagonal term. Column j forms
// the pivot D_j, the unscaled column U_ij = L_ij * D_j and the forward term y_j, then scales U and y
// by 1 / D_j. Back substitution and the conversion to pose units follow, in a fixed cycle count.
module olv_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        soft_clear,
  input  logic        load_valid,
  input  logic [4:0]  load_index,
  input  logic [39:0] load_data,
  input  logic        start,
  input  logic [15:0] damping,
  input  logic [15:0] threshold,
  output logic        busy,
  output logic        done,
  output logic [23:0] delta [6],
  output logic        singular
);

  import olv_pkg::*;

  localparam int SOLVE_CYCLES = 340;

  // A slot reads the word store seven cycles after the last slot of the sum it depends on.
  localparam int DRAIN_CYCLES = 6;

  // The end is padded by two cycles, so that the fit schedule keeps its solve time of 340 cycles.
  localparam int OUTPUT_WAIT = DRAIN_CYCLES + 2;

  localparam logic [23:0] YAW_SCALE = 24'd2670177;
  localparam logic [23:0] UNIT_SCALE = 24'd65536;
  localparam logic [23:0] RAW_SCALE = 24'h40_0000;

  // product shifts
  localparam logic [5:0] LOWER_FRACTION = 6'd16;
  localparam logic [5:0] WORD_SHIFT = 6'd22;
  localparam logic [5:0] OUTPUT_SHIFT = 6'd24;
  localparam logic signed [5:0] LOWER_SHIFT = 6'sd29;
  localparam logic signed [5:0] SOLUTION_SHIFT = 6'sd25;

  localparam logic [1:0] DEST_WORD = 2'd0;
  localparam logic [1:0] DEST_LOWER = 2'd1;
  localparam logic [1:0] DEST_DELTA = 2'd2;

  localparam logic [1:0] FACTOR_LOWER = 2'd0;
  localparam logic [1:0] FACTOR_QUOTIENT = 2'd1;
  localparam logic [1:0] FACTOR_SCALE = 2'd2;
  localparam logic [1:0] FACTOR_RAW = 2'd3;

  function automatic logic [4:0] matrix_index(input int row, input int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return 5'(low * PARAMS - (low * (low - 1)) / 2 + (high - low));
  endfunction

  function automatic logic [3:0] lower_index(input int row, input int column);
    return 4'((row * (row - 1)) / 2 + column);
  endfunction

  function automatic logic [4:0] gradient_index(input int row);
    return 5'(NORMAL_TERMS + row);
  endfunction

  // radix-4 Booth digits of a factor half, (two ? 2 : one) times (negative ? -1 : 1)
  localparam int DIGITS = 7;
  localparam int ONE = 0;
  localparam int TWO = 1;
  localparam int NEGATIVE = 2;

  function automatic logic [3*DIGITS-1:0] booth_recode(input logic [12:0] value);
    logic [14:0] window;
    logic [3*DIGITS-1:0] digits;
    window = {value[12], value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digits[3 * i + NEGATIVE] = window[2 * i + 2];
      digits[3 * i + ONE] = window[2 * i + 1] ^ window[2 * i];
      digits[3 * i + TWO] = window[2 * i + 2] ? !window[2 * i + 1] && !window[2 * i] : window[2 * i + 1] && window[2 * i];
    end
    return digits;
  endfunction

  // Each row is added as an unsigned word with its sign bit inverted, which takes 2^21 off every row
  // instead of extending its sign. The bias puts the sum of these offsets back, modulo 2^53, so that
  // the rows already sum to the product sign-extended to the width of half_product. The +1 of a
  // negative digit goes into a free low bit of the next row.
  localparam int ROWS = DIGITS + 1;
  localparam int TREE_ROWS = 2 * ROWS;
  localparam int ADDERS = TREE_ROWS - 2;

  function automatic logic [52:0] booth_bias();
    logic [52:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset + (53'd1 << (21 + 2 * i));
    end
    return -offset;
  endfunction

  localparam logic [52:0] BOOTH_BIAS = booth_bias();

  function automatic logic [ROWS*53-1:0] booth_rows(input logic [20:0] multiplicand, input logic [3*DIGITS-1:0] digits);
    logic [ROWS*53-1:0] rows;
    logic [21:0]        multiple;
    logic [52:0]        row;
    for (int i = 0; i < DIGITS; i++) begin
      if (digits[3 * i + TWO]) begin
        multiple = {multiplicand, 1'b0};
      end else if (digits[3 * i + ONE]) begin
        multiple = {multiplicand[20], multiplicand};
      end else begin
        multiple = '0;
      end
      if (digits[3 * i + NEGATIVE]) begin
        multiple = ~multiple;
      end
      row = 53'({~multiple[21], multiple[20:0]}) << (2 * i);
      if (i > 0) begin
        row[2 * i - 2] = digits[3 * (i - 1) + NEGATIVE];
      end
      rows[i * 53 +: 53] = row;
    end
    row = BOOTH_BIAS;
    row[2 * DIGITS - 2] = digits[3 * (DIGITS - 1) + NEGATIVE];
    rows[DIGITS * 53 +: 53] = row;
    return rows;
  endfunction

  // Wallace order: every adder takes the three oldest open rows and appends their sum and carry.
  function automatic logic [105:0] carry_save(input logic [TREE_ROWS*53-1:0] rows);
    logic [(TREE_ROWS+2*ADDERS)*53-1:0] node;
    logic [52:0] a;
    logic [52:0] b;
    logic [52:0] c;
    node = '0;
    node[TREE_ROWS*53-1:0] = rows;
    for (int k = 0; k < ADDERS; k++) begin
      a = node[3 * k * 53 +: 53];
      b = node[(3 * k + 1) * 53 +: 53];
      c = node[(3 * k + 2) * 53 +: 53];
      node[(TREE_ROWS + 2 * k) * 53 +: 53] = a ^ b ^ c;
      node[(TREE_ROWS + 2 * k + 1) * 53 +: 53] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return node[3 * ADDERS * 53 +: 106];
  endfunction

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       product;
    logic       subtract;
    logic       pivot;
    logic       damped;
    logic [1:0] dest_kind;
    logic [4:0] dest_index;
    logic [5:0] shift;
  } slot_t;

  // sequencer
  typedef enum logic [2:0] {
    IDLE,
    COLUMN_SUMS,
    RECIPROCAL_WAIT,
    COLUMN_SCALE,
    COLUMN_DRAIN,
    BACK_SUMS,
    BACK_DRAIN,
    OUTPUT
  } state_t;

  state_t     state;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] term;
  logic [3:0] wait_count;
  logic       reciprocal_done;
  logic       quotient_ready;
  logic [2:0] term_count;
  logic       half;
  logic       slot_state;
  logic       advance;

  assign term_count = state == BACK_SUMS ? 3'd5 - row : column;

  // Every slot takes two cycles, one for each half of the factor.
  assign slot_state = state == COLUMN_SUMS || state == COLUMN_SCALE || state == BACK_SUMS ||
                      (state == OUTPUT && term != 3'd6);
  assign advance = half || !slot_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= '0;
      row <= '0;
      term <= '0;
      wait_count <= '0;
      half <= 1'b0;
      done <= 1'b0;
    end else if (soft_clear) begin
      state <= IDLE;
      half <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      half <= slot_state && !half;
      if (advance) begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= COLUMN_SUMS;
              column <= '0;
              row <= '0;
              term <= '0;
            end
          end

          COLUMN_SUMS: begin
            if (term != term_count) begin
              term <= term + 1'b1;
            end else begin
              term <= '0;
              if (row == 3'd6) begin
                state <= RECIPROCAL_WAIT;
                wait_count <= '0;
              end else begin
                row <= row + 1'b1;
              end
            end
          end

          // The last scaling slot reads y_j, so the wait covers its write-back even when the
          // quotient is already there.
          RECIPROCAL_WAIT: begin
            if (wait_count != 4'(DRAIN_CYCLES - 1)) begin
              wait_count <= wait_count + 1'b1;
            end else if (quotient_ready) begin
              state <= COLUMN_SCALE;
              row <= column + 1'b1;
            end
          end

          // Columns follow without a drain, because the next column first reads a result of this
          // step in the last slot of its pivot sum, more than seven cycles later.
          COLUMN_SCALE: begin
            if (row == 3'd6 && column == 3'd5) begin
              state <= COLUMN_DRAIN;
              wait_count <= '0;
            end else if (row == 3'd6) begin
              state <= COLUMN_SUMS;
              column <= column + 1'b1;
              row <= column + 1'b1;
              term <= '0;
            end else begin
              row <= row + 1'b1;
            end
          end

          COLUMN_DRAIN: begin
            if (wait_count != 4'(DRAIN_CYCLES - 1)) begin
              wait_count <= wait_count + 1'b1;
            end else begin
              state <= BACK_SUMS;
              row <= 3'd4;
              term <= '0;
            end
          end

          BACK_SUMS: begin
            if (term != term_count) begin
              term <= term + 1'b1;
            end else begin
              state <= BACK_DRAIN;
              wait_count <= '0;
            end
          end

          BACK_DRAIN: begin
            if (wait_count != 4'(DRAIN_CYCLES - 1)) begin
              wait_count <= wait_count + 1'b1;
            end else if (row == 3'd0) begin
              state <= OUTPUT;
              term <= '0;
            end else begin
              state <= BACK_SUMS;
              row <= row - 1'b1;
              term <= '0;
            end
          end

          OUTPUT: begin
            if (term == 3'd6) begin
              if (wait_count != 4'(OUTPUT_WAIT)) begin
                wait_count <= wait_count + 1'b1;
              end else begin
                state <= IDLE;
                done <= 1'b1;
              end
            end else begin
              term <= term + 1'b1;
              wait_count <= '0;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = state != IDLE;

  // slot fields
  slot_t      slot;
  logic [4:0] slot_operand;
  logic [1:0] slot_factor_kind;
  logic [3:0] slot_factor_index;
  logic [2:0] factor_term;
  logic [2:0] back_term;
  logic [4:0] raw_shift;

  logic signed [5:0] exponent;

  assign factor_term = term - 1'b1;
  assign back_term = row + term;

  always_comb begin
    slot = '0;
    slot_operand = '0;
    slot_factor_kind = FACTOR_LOWER;
    slot_factor_index = '0;
    case (state)
      COLUMN_SUMS: begin
        slot.valid = 1'b1;
        slot.first = term == '0;
        slot.last = term == term_count;
        slot.product = 1'b1;
        slot.subtract = term != '0;
        slot.shift = term == '0 ? 6'(raw_shift) : LOWER_FRACTION;
        slot.pivot = row == column;
        slot.damped = row == column;
        if (row == 3'd6) begin
          slot.dest_index = gradient_index(column);
          slot_operand = term == '0 ? gradient_index(column) : gradient_index(factor_term);
          slot_factor_index = lower_index(column, factor_term);
        end else begin
          slot.dest_index = matrix_index(column, row);
          slot_operand = term == '0 ? matrix_index(column, row) : matrix_index(factor_term, column);
          slot_factor_index = lower_index(row, factor_term);
        end
        if (term == '0) begin
          slot_factor_kind = FACTOR_RAW;
        end
      end

      COLUMN_SCALE: begin
        slot.valid = 1'b1;
        slot.first = 1'b1;
        slot.last = 1'b1;
        slot.product = 1'b1;
        slot_factor_kind = FACTOR_QUOTIENT;
        if (row == 3'd6) begin
          slot.shift = 6'(exponent + SOLUTION_SHIFT);
          slot.dest_index = matrix_index(column, column);
          slot_operand = gradient_index(column);
        end else begin
          slot.shift = 6'(exponent + LOWER_SHIFT);
          slot.dest_kind = DEST_LOWER;
          slot.dest_index = 5'(lower_index(row, column));
          slot_operand = matrix_index(column, row);
        end
      end

      BACK_SUMS: begin
        slot.valid = 1'b1;
        slot.first = term == '0;
        slot.last = term == term_count;
        slot.product = 1'b1;
        slot.subtract = term != '0;
        slot.shift = WORD_SHIFT;
        slot.dest_index = matrix_index(row, row);
        slot_operand = matrix_index(back_term, back_term);
        if (term == '0) begin
          slot_factor_kind = FACTOR_RAW;
        end else begin
          slot.shift = LOWER_FRACTION;
          slot_factor_index = lower_index(back_term, row);
        end
      end

      OUTPUT: begin
        if (term != 3'd6) begin
          slot.valid = 1'b1;
          slot.first = 1'b1;
          slot.last = 1'b1;
          slot.product = 1'b1;
          slot.shift = OUTPUT_SHIFT;
          slot.dest_kind = DEST_DELTA;
          slot_operand = matrix_index(term, term);
          slot_factor_kind = FACTOR_SCALE;
          slot_factor_index = 4'(term);
        end
      end

      default: begin
      end
    endcase
  end

  // issue
  slot_t      issue;
  logic [4:0] issue_operand;
  logic [1:0] issue_factor_kind;
  logic [3:0] issue_factor_index;
  logic       issue_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
    end else if (soft_clear) begin
      issue <= '0;
    end else begin
      issue <= half ? slot : slot_t'(0);
    end
  end

  always_ff @(posedge clk) begin
    issue_operand <= slot_operand;
    issue_factor_kind <= slot_factor_kind;
    issue_factor_index <= slot_factor_index;
    issue_high <= half;
  end

  // storage
  logic [TERMS-1:0][39:0] word;
  logic [14:0][23:0]      lower;
  logic [22:0] quotient;
  logic        write_word;
  logic        write_lower;
  logic [39:0] write_value;
  logic [23:0] write_short;
  slot_t       control_6;
  logic        load_accept;

  assign load_accept = load_valid && state == IDLE;

  // A load and a write-back never meet, because loads are taken only while idle.
  logic [39:0] store_value;

  assign store_value = load_accept ? load_data : write_value;

  for (genvar w = 0; w < TERMS; w++) begin : gen_word
    logic word_clock;
    logic load_hit;
    logic write_hit;

    assign load_hit = load_accept && load_index == 5'(w);
    assign write_hit = write_word && control_6.dest_index == 5'(w);

    olv_clock_gate word_gate (
      .clk_i(clk),
      .enable_i(load_hit || write_hit),
      .test_enable_i(test_enable),
      .gclk_o(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word[w] <= store_value;
    end
  end

  for (genvar l = 0; l < 15; l++) begin : gen_lower
    logic lower_clock;

    olv_clock_gate lower_gate (
      .clk_i(clk),
      .enable_i(write_lower && control_6.dest_index == 5'(l)),
      .test_enable_i(test_enable),
      .gclk_o(lower_clock)
    );

    always_ff @(posedge lower_clock) begin
      lower[l] <= write_short;
    end
  end

  // block exponent
  logic [PARAMS-1:0][39:0] diagonal;
  logic [39:0]             diagonal_union;
  logic [5:0]              union_leading;

  for (genvar i = 0; i < PARAMS; i++) begin : gen_diagonal
    assign diagonal[i] = word[matrix_index(i, i)][39] ? 40'd0 : word[matrix_index(i, i)];
  end

  always_comb begin
    diagonal_union = '0;
    for (int i = 0; i < PARAMS; i++) begin
      diagonal_union = diagonal_union | diagonal[i];
    end
  end

  always_comb begin
    union_leading = '0;
    for (int i = 0; i < 39; i++) begin
      if (diagonal_union[i]) begin
        union_leading = 6'(i);
      end
    end
  end

  // A raw word is scaled as word * 2^22 >> raw_shift, so the largest diagonal term lands in
  // [2^29, 2^30). Matrices whose diagonal stays below 2^7 are scaled by 2^22 only.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      raw_shift <= union_leading > 6'd7 ? 5'(union_leading - 6'd7) : 5'd0;
    end
  end

  // operand read
  // The first cycle of a slot takes the low 12 bits of the factor, unsigned, and the second cycle
  // the high 12 bits, signed. Only the second cycle carries the slot's control. The factor half is
  // registered as its Booth digits.
  logic [39:0]          operand_a;
  logic [23:0]          factor;
  logic [12:0]          factor_half;
  logic [3*DIGITS-1:0]  digits_high;
  logic [3*DIGITS-1:0]  digits_low;
  slot_t                control_1;

  always_comb begin
    case (issue_factor_kind)
      FACTOR_QUOTIENT: factor = {1'b0, quotient};
      FACTOR_SCALE: factor = issue_factor_index == 4'(P_YAW) ? YAW_SCALE : UNIT_SCALE;
      FACTOR_RAW: factor = RAW_SCALE;
      default: factor = lower[issue_factor_index];
    endcase
  end

  assign factor_half = issue_high ? {factor[23], factor[23:12]} : {1'b0, factor[11:0]};

  always_ff @(posedge clk) begin
    operand_a <= word[issue_operand];
    digits_high <= booth_recode(factor_half);
  end

  // Each array gets its own copy of the digits. The copy is reset, which keeps synthesis from
  // merging the two registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_low <= '0;
    end else begin
      digits_low <= booth_recode(factor_half);
    end
  end

  // multiplier, two 20 x 13 partial products of one factor half
  // The rows of both partial products go into one carry-save tree, the high ones moved up by 20
  // bits. Only the low 20 bits of the tree are summed here, and half_product sums the rest.
  logic [ROWS*53-1:0] rows_high;
  logic [ROWS*53-1:0] rows_low;
  logic [105:0]       tree;
  logic [19:0]        partial_low;
  logic               partial_low_carry;
  logic [32:0]        partial_sum;
  logic [32:0]        partial_carry;
  slot_t              control_2;

  assign rows_high = booth_rows({operand_a[39], operand_a[39:20]}, digits_high);
  assign rows_low = booth_rows({1'b0, operand_a[19:0]}, digits_low);

  always_comb begin
    logic [TREE_ROWS*53-1:0] rows;
    for (int i = 0; i < ROWS; i++) begin
      rows[i * 53 +: 53] = rows_low[i * 53 +: 53];
      rows[(ROWS + i) * 53 +: 53] = rows_high[i * 53 +: 53] << 20;
    end
    tree = carry_save(rows);
  end

  always_ff @(posedge clk) begin
    {partial_low_carry, partial_low} <= 21'(tree[19:0]) + 21'(tree[72:53]);
    partial_sum <= tree[52:20];
    partial_carry <= tree[105:73];
  end

  logic signed [52:0] half_product;
  logic signed [52:0] low_product;
  slot_t              control_3;

  always_ff @(posedge clk) begin
    half_product <= {partial_sum + partial_carry + 33'(partial_low_carry), partial_low};
    low_product <= half_product;
  end

  logic signed [63:0] product;
  slot_t              control_4;

  always_ff @(posedge clk) begin
    product <= (64'(half_product) <<< 12) + 64'(low_product);
  end

  // product term
  // A term to be subtracted is registered inverted, and the accumulator adds its +1 as a carry in.
  logic signed [63:0] shifted;
  logic signed [41:0] limited;
  logic        [45:0] product_term;
  slot_t              control_5;

  assign shifted = product >>> control_4.shift;

  always_comb begin
    if (!control_4.product) begin
      limited = '0;
    end else if (shifted > 64'sh1FF_FFFF_FFFF) begin
      limited = 42'sh1FF_FFFF_FFFF;
    end else if (shifted < -64'sh200_0000_0000) begin
      limited = 42'sh200_0000_0000;
    end else begin
      limited = 42'(shifted);
    end
  end

  always_ff @(posedge clk) begin
    product_term <= control_4.subtract ? ~46'(limited) : 46'(limited);
  end

  // accumulate
  // The sum is split at bit 23. Its high half is registered both as it is and plus one, and the carry
  // out of the low half picks one in the next cycle, so no carry runs through all 46 bits.
  logic signed [45:0] accumulator;
  logic        [22:0] accumulator_low;
  logic        [22:0] accumulator_high;
  logic        [22:0] accumulator_high_next;
  logic               accumulator_carry;
  logic signed [45:0] base;
  logic        [23:0] sum_low;

  assign accumulator = {accumulator_carry ? accumulator_high_next : accumulator_high, accumulator_low};

  always_comb begin
    if (!control_5.first) begin
      base = accumulator;
    end else if (control_5.damped) begin
      base = 46'({damping, 8'b0});
    end else begin
      base = '0;
    end
  end

  assign sum_low = {1'b0, base[22:0]} + {1'b0, product_term[22:0]} + 24'(control_5.subtract);

  always_ff @(posedge clk) begin
    accumulator_low <= sum_low[22:0];
    accumulator_carry <= sum_low[23];
    accumulator_high <= base[45:23] + product_term[45:23];
    accumulator_high_next <= base[45:23] + product_term[45:23] + 23'd1;
  end

  // control pipeline
  // Only the valid bits are cleared, which is enough to stop the write-back of an aborted solve.
  logic [6:1] control_valid;

  always_ff @(posedge clk) begin
    control_1 <= issue;
    control_2 <= control_1;
    control_3 <= control_2;
    control_4 <= control_3;
    control_5 <= control_4;
    control_6 <= control_5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= '0;
    end else if (soft_clear) begin
      control_valid <= '0;
    end else begin
      control_valid <= {control_valid[5:1], issue.valid};
    end
  end

  // write back
  logic write_delta;

  assign write_word = control_valid[6] && control_6.last && control_6.dest_kind == DEST_WORD;
  assign write_lower = control_valid[6] && control_6.last && control_6.dest_kind == DEST_LOWER;
  assign write_delta = control_valid[6] && control_6.last && control_6.dest_kind == DEST_DELTA;

  always_comb begin
    if (accumulator > 46'sh7F_FFFF_FFFF) begin
      write_value = 40'sh7F_FFFF_FFFF;
    end else if (accumulator < -46'sh80_0000_0000) begin
      write_value = 40'sh80_0000_0000;
    end else begin
      write_value = 40'(accumulator);
    end
  end

  always_comb begin
    if (accumulator > 46'sh7F_FFFF) begin
      write_short = 24'h7F_FFFF;
    end else if (accumulator < -46'sh80_0000) begin
      write_short = 24'h80_0000;
    end else begin
      write_short = 24'(accumulator);
    end
  end

  // pivot check and reciprocal
  logic        pivot_write;
  logic        pivot_check;
  logic        pivot_failed;
  logic [39:0] pivot_held;

  assign pivot_write = write_word && control_6.pivot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_check <= 1'b0;
      pivot_failed <= 1'b0;
    end else if (soft_clear) begin
      pivot_check <= 1'b0;
      pivot_failed <= 1'b0;
    end else begin
      pivot_check <= pivot_write;
      if (state == IDLE && start) begin
        pivot_failed <= 1'b0;
      end else if (pivot_check && $signed(pivot_held) <= $signed({16'b0, threshold, 8'b0})) begin
        pivot_failed <= 1'b1;
      end
    end
  end

  // The reciprocal may finish before the column's sums do, so its done pulse is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_ready <= 1'b0;
    end else if (soft_clear || pivot_write || (state == IDLE && start)) begin
      quotient_ready <= 1'b0;
    end else if (reciprocal_done) begin
      quotient_ready <= 1'b1;
    end
  end

  olv_reciprocal reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .soft_clear(soft_clear),
    .start(pivot_write),
    .pivot(write_value),
    .done(reciprocal_done),
    .pivot_held(pivot_held),
    .quotient(quotient),
    .exponent(exponent)
  );

  // results
  logic delta_clock;

  olv_clock_gate delta_gate (
    .clk_i(clk),
    .enable_i(write_delta || soft_clear),
    .test_enable_i(test_enable),
    .gclk_o(delta_clock)
  );

  always_ff @(posedge delta_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PARAMS; i++) begin
        delta[i] <= '0;
      end
    end else if (soft_clear) begin
      for (int i = 0; i < PARAMS; i++) begin
        delta[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PARAMS - 1; i++) begin
        delta[i] <= delta[i + 1];
      end
      delta[PARAMS - 1] <= pivot_failed ? 24'd0 : write_short;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singular <= 1'b0;
    end else if (soft_clear) begin
      singular <= 1'b0;
    end else if (state == OUTPUT && term == 3'd6 && wait_count == 4'(OUTPUT_WAIT)) begin
      singular <= pivot_failed;
    end
  end

  // The sequencer registers pose plus delta during the solve and commits that register at done, so
  // no delta may be written in the cycle that raises done.
  always_ff @(posedge clk) begin
    if (rst_n && !soft_clear) begin
      assert (!(write_delta && advance && state == OUTPUT && term == 3'd6 && wait_count == 4'(OUTPUT_WAIT)));
    end
  end

endmodule

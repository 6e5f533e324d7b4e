// Window gatherer: walks the 6 x 6 sensor positions nearest a slot's predicted position, one sensor every
// SENSOR_PERIOD cycles, and hands each one to the field model corrected and placed. Off-tile positions are not
// read and go out as zero sensors. For every sensor one squarer runs through the four slots and gives each other
// slot in reach, in a lane of its own, while one multiplier applies the three gains.
module olv_window_gather
  import olv_pkg::*;
#(
  parameter int MAC_COLUMNS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_clear,
  input  logic               test_enable,

  input  logic               pass_start,
  input  logic        [1:0]  pass_slot,
  input  logic        [15:0] reach,
  input  logic        [3:0]  slot_enable,
  input  logic        [23:0] slot_pose [SLOTS][PARAMS],

  output logic               fb_rd_en,
  output logic        [7:0]  fb_rd_addr,
  input  logic        [47:0] fb_rd_data,
  output logic               offset_rd_en,
  output logic        [7:0]  offset_rd_addr,
  input  logic        [47:0] offset_rd_data,
  output logic               gain_rd_en,
  output logic        [7:0]  gain_rd_addr,
  input  logic        [47:0] gain_rd_data,
  output logic               trim_rd_en,
  output logic        [7:0]  trim_rd_addr,
  input  logic        [31:0] trim_rd_data,

  output logic               sensor_valid,
  output logic signed [15:0] dx,
  output logic signed [15:0] dy,
  output logic signed [15:0] meas [3],
  output logic               zero,
  output logic               other_valid [SLOTS-1],
  output logic signed [15:0] other_dx [SLOTS-1],
  output logic signed [15:0] other_dy [SLOTS-1],
  output logic               spacing,
  output logic               tie
);

  localparam int SENSOR_PERIOD = 3 * rows_cycles(MAC_COLUMNS);
  localparam int PHASE_W = $clog2(SENSOR_PERIOD);
  localparam int DEPTH = 15;

  // The squarer serves eight operations per sensor and every stage register is reused one sensor later,
  // so the sensor period must be at least nine cycles.
  initial begin
    assert (SENSOR_PERIOD >= 9);
  end

  // radix-4 Booth digits of a gain byte, (two ? 2 : one) times (negative ? -1 : 1)
  localparam int DIGITS = 5;
  localparam int ONE = 0;
  localparam int TWO = 1;
  localparam int NEGATIVE = 2;

  function automatic logic [3*DIGITS-1:0] booth_recode(input logic [8:0] value);
    logic [10:0] window;
    logic [3*DIGITS-1:0] digits;
    window = {value[8], value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digits[3 * i + NEGATIVE] = window[2 * i + 2];
      digits[3 * i + ONE] = window[2 * i + 1] ^ window[2 * i];
      digits[3 * i + TWO] = window[2 * i + 2] ? !window[2 * i + 1] && !window[2 * i] : window[2 * i + 1] && window[2 * i];
    end
    return digits;
  endfunction

  // Each row is added as an unsigned word with its sign bit inverted, which takes 2^17 off every row
  // instead of extending its sign. The bias puts the sum of these offsets back.
  function automatic logic [25:0] booth_bias();
    logic [25:0] offset;
    offset = '0;
    for (int i = 0; i < DIGITS; i++) begin
      offset = offset + (26'd1 << (17 + 2 * i));
    end
    return -offset;
  endfunction

  localparam logic [25:0] BOOTH_BIAS = booth_bias();

  function automatic logic [25:0] booth_product(input logic [16:0] multiplicand, input logic [3*DIGITS-1:0] digits);
    logic [17:0] multiple;
    logic [17:0] row;
    logic [25:0] negate;
    logic [25:0] sum;
    negate = '0;
    sum = BOOTH_BIAS;
    for (int i = 0; i < DIGITS; i++) begin
      if (digits[3 * i + TWO]) begin
        multiple = {multiplicand, 1'b0};
      end else if (digits[3 * i + ONE]) begin
        multiple = {multiplicand[16], multiplicand};
      end else begin
        multiple = '0;
      end
      row = digits[3 * i + NEGATIVE] ? ~multiple : multiple;
      sum = sum + (26'({~row[17], row[16:0]}) << (2 * i));
      negate[2 * i] = digits[3 * i + NEGATIVE];
    end
    return sum + negate;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -22'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // pass setup
  logic        [1:0]  primary;
  logic signed [9:0]  first_column;
  logic signed [9:0]  first_row;
  logic signed [19:0] primary_x;
  logic signed [19:0] primary_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primary <= '0;
      first_column <= '0;
      first_row <= '0;
      primary_x <= '0;
      primary_y <= '0;
    end else if (pass_start) begin
      primary <= pass_slot;
      first_column <= 10'($signed(slot_pose[pass_slot][P_X][23:16])) - 10'sd2;
      first_row <= 10'($signed(slot_pose[pass_slot][P_Y][23:16])) - 10'sd2;
      primary_x <= slot_pose[pass_slot][P_X][23:4];
      primary_y <= slot_pose[pass_slot][P_Y][23:4];
    end
  end

  // window walk
  logic               walking;
  logic [PHASE_W-1:0] phase;
  logic [2:0]         window_row;
  logic [2:0]         window_column;
  logic               address_step;

  assign address_step = walking && phase == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      phase <= '0;
      window_row <= '0;
      window_column <= '0;
    end else if (soft_clear) begin
      walking <= 1'b0;
    end else if (pass_start) begin
      walking <= 1'b1;
      phase <= '0;
      window_row <= '0;
      window_column <= '0;
    end else if (walking) begin
      if (phase == PHASE_W'(SENSOR_PERIOD - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
      if (address_step) begin
        if (window_column == 3'd5) begin
          window_column <= '0;
          window_row <= window_row + 1'b1;
          if (window_row == 3'd5) begin
            walking <= 1'b0;
          end
        end else begin
          window_column <= window_column + 1'b1;
        end
      end
    end
  end

  // sensor address
  logic signed [9:0] row_position;
  logic signed [9:0] column_position;
  logic              on_tile;
  logic        [7:0] read_index;
  logic              read_on_tile;
  logic        [3:0] sensor_row;
  logic        [3:0] sensor_column;

  assign row_position = first_row + 10'(window_row);
  assign column_position = first_column + 10'(window_column);
  assign on_tile = row_position >= 0 && row_position < 10'sd12 && column_position >= 0 && column_position < 10'sd12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_on_tile <= 1'b0;
      sensor_row <= '0;
      sensor_column <= '0;
    end else if (address_step) begin
      read_index <= 8'(row_position * 12 + column_position);
      read_on_tile <= on_tile;
      sensor_row <= row_position[3:0];
      sensor_column <= column_position[3:0];
    end
  end

  // sensor pipeline tracking
  logic [DEPTH-1:0] stage;
  logic [DEPTH-1:0] stage_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_zero <= '0;
    end else if (soft_clear) begin
      stage <= '0;
      stage_zero <= '0;
    end else begin
      stage <= {stage[DEPTH-2:0], address_step};
      stage_zero <= {stage_zero[DEPTH-2:0], address_step && !on_tile};
    end
  end

  // table reads
  logic read_enable;

  assign read_enable = stage[0] && read_on_tile;
  assign fb_rd_en = read_enable;
  assign fb_rd_addr = read_index;
  assign offset_rd_en = read_enable;
  assign offset_rd_addr = read_index;
  assign gain_rd_en = read_enable;
  assign gain_rd_addr = read_index;
  assign trim_rd_en = read_enable;
  assign trim_rd_addr = read_index;

  // Read data goes straight into these registers, because the macro output leaves little of the cycle.
  logic        capture_clock;
  logic [47:0] raw_word;
  logic [47:0] offset_word;
  logic [47:0] gain_word;
  logic [31:0] trim_word;

  olv_clock_gate u_capture_gate (
    .clk_i(clk),
    .enable_i(stage[1] && !stage_zero[1]),
    .test_enable_i(test_enable),
    .gclk_o(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    raw_word <= fb_rd_data;
    offset_word <= offset_rd_data;
    gain_word <= gain_rd_data;
    trim_word <= trim_rd_data;
  end

  // calibration, one axis a cycle
  // The gain product is split at the gain's low byte and summed a cycle later, to keep each stage within
  // the period with a 17-bit difference. Both gain bytes are registered as their Booth digits.
  logic        [1:0]   axis;
  logic signed [16:0]  difference;
  logic [3*DIGITS-1:0] gain_low;
  logic [3*DIGITS-4:0] gain_high;
  logic signed [25:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] product;
  logic signed [18:0] scaled;
  logic               meas_clock;
  logic signed [15:0] meas_pipe [3];

  // The axis is registered from the stage bits one place earlier, so the word selects start at a flop
  // of their own.
  always_ff @(posedge clk) begin
    if (stage[3]) begin
      axis <= 2'd2;
    end else if (stage[2]) begin
      axis <= 2'd1;
    end else begin
      axis <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    difference <= 17'($signed(raw_word[47 - 16 * axis -: 16])) - 17'($signed(offset_word[47 - 16 * axis -: 16]));
    gain_low <= booth_recode({1'b0, gain_word[39 - 16 * axis -: 8]});
    gain_high <= 12'(booth_recode({gain_word[47 - 16 * axis], gain_word[47 - 16 * axis -: 8]}));
    partial_low <= booth_product(difference, gain_low);
    partial_high <= 25'(booth_product(difference, {3'b000, gain_high}));
    product <= (33'(partial_high) <<< 8) + 33'(partial_low);
  end

  assign scaled = 19'(product >>> 14);

  olv_clock_gate u_meas_gate (
    .clk_i(clk),
    .enable_i(stage[5] || stage[6] || stage[7]),
    .test_enable_i(test_enable),
    .gclk_o(meas_clock)
  );

  always_ff @(posedge meas_clock) begin
    meas_pipe[2] <= sat16(22'(scaled));
    meas_pipe[1] <= meas_pipe[2];
    meas_pipe[0] <= meas_pipe[1];
  end

  // sensor position, Q.12 pitch
  logic               position_clock;
  logic signed [17:0] position [2];

  olv_clock_gate u_position_gate (
    .clk_i(clk),
    .enable_i(stage[2]),
    .test_enable_i(test_enable),
    .gclk_o(position_clock)
  );

  always_ff @(posedge position_clock) begin
    position[0] <= $signed({2'b00, sensor_column, 12'd0}) + 18'($signed(trim_word[31:16]));
    position[1] <= $signed({2'b00, sensor_row, 12'd0}) + 18'($signed(trim_word[15:0]));
  end

  // relative to the primary
  logic               primary_clock;
  logic signed [15:0] primary_dx;
  logic signed [15:0] primary_dy;

  olv_clock_gate u_primary_gate (
    .clk_i(clk),
    .enable_i(stage[11]),
    .test_enable_i(test_enable),
    .gclk_o(primary_clock)
  );

  always_ff @(posedge primary_clock) begin
    primary_dx <= sat16(22'(position[0]) - 22'(primary_x));
    primary_dy <= sat16(22'(position[1]) - 22'(primary_y));
  end

  // distance operations: slot k/2, axis k%2, at stages 3 to 10
  logic               next_valid;
  logic [2:0]         next_operation;
  logic               operation_valid;
  logic [2:0]         operation;
  logic signed [21:0] other_position;
  logic signed [21:0] separation;
  logic signed [21:0] separation_negated;
  logic [21:0]        separation_magnitude;

  always_comb begin
    next_valid = 1'b0;
    next_operation = '0;
    for (int k = 0; k < 8; k++) begin
      if (stage[2 + k]) begin
        next_valid = 1'b1;
        next_operation = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation <= '0;
    end else begin
      operation_valid <= next_valid;
      operation <= next_operation;
    end
  end

  always_ff @(posedge clk) begin
    other_position <= 22'($signed(slot_pose[next_operation[2:1]][{2'b00, next_operation[0]}][23:4]));
  end

  // Both differences are formed side by side so that the magnitude costs a mux rather than a second carry chain.
  assign separation = 22'(position[operation[0]]) - other_position;
  assign separation_negated = other_position - 22'(position[operation[0]]);
  assign separation_magnitude = separation[21] ? separation_negated : separation;

  // stage A: magnitude, clamped to 16 bits since anything larger is out of reach
  logic [15:0]        magnitude;
  logic signed [15:0] separation_a;
  logic               valid_a;
  logic [2:0]         operation_a;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      magnitude <= reach;
    end else if (separation_magnitude[21:16] != '0) begin
      magnitude <= 16'hffff;
    end else begin
      magnitude <= separation_magnitude[15:0];
    end
    separation_a <= sat16(separation);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      operation_a <= '0;
    end else begin
      valid_a <= operation_valid;
      operation_a <= operation;
    end
  end

  // stage B: square in two steps, the 8-bit partial products and then their sum
  logic [15:0]        square_high;
  logic [15:0]        square_cross;
  logic [15:0]        square_low;
  logic signed [15:0] separation_partial;
  logic               valid_partial;
  logic [2:0]         operation_partial;
  logic [31:0]        square;
  logic signed [15:0] separation_b;
  logic               valid_b;
  logic [2:0]         operation_b;
  logic               reach_a;
  logic               reach_partial;
  logic               reach_b;

  always_ff @(posedge clk) begin
    square_high <= magnitude[15:8] * magnitude[15:8];
    square_cross <= magnitude[15:8] * magnitude[7:0];
    square_low <= magnitude[7:0] * magnitude[7:0];
    separation_partial <= separation_a;
    square <= {square_high, 16'd0} + {7'd0, square_cross, 9'd0} + {16'd0, square_low};
    separation_b <= separation_partial;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      operation_partial <= '0;
      valid_b <= 1'b0;
      operation_b <= '0;
      reach_a <= 1'b0;
      reach_partial <= 1'b0;
      reach_b <= 1'b0;
    end else begin
      valid_partial <= valid_a;
      operation_partial <= operation_a;
      valid_b <= valid_partial;
      operation_b <= operation_partial;
      reach_a <= pass_start;
      reach_partial <= reach_a;
      reach_b <= reach_partial;
    end
  end

  logic        reach_clock;
  logic [31:0] reach_square;

  olv_clock_gate u_reach_gate (
    .clk_i(clk),
    .enable_i(reach_b),
    .test_enable_i(test_enable),
    .gclk_o(reach_clock)
  );

  always_ff @(posedge reach_clock) begin
    reach_square <= square;
  end

  // stage C: x term kept, then distance and the nearest two
  // The y partial products meet the x square a cycle before the y stage, so the y stage finds its three
  // compares already registered and only has to steer the update.
  logic               x_clock;
  logic [31:0]        square_x;
  logic signed [15:0] separation_x;
  logic [32:0]        best_distance;
  logic [32:0]        second_distance;
  logic signed [34:0] early_distance;
  logic               below_reach;
  logic               below_best;
  logic               below_second;

  olv_clock_gate u_x_gate (
    .clk_i(clk),
    .enable_i(valid_b && !operation_b[0]),
    .test_enable_i(test_enable),
    .gclk_o(x_clock)
  );

  always_ff @(posedge x_clock) begin
    square_x <= square;
    separation_x <= separation_b;
  end

  assign early_distance = 35'(square) + 35'({square_high, 16'd0}) + 35'({square_cross, 9'd0}) + 35'(square_low);

  always_ff @(posedge clk) begin
    below_reach <= early_distance < 35'(reach_square);
    below_best <= early_distance < 35'(best_distance);
    below_second <= early_distance < 35'(second_distance);
  end

  logic [32:0] distance;
  logic [1:0]  candidate_slot;
  logic        candidate;
  logic        first_slot;
  logic        had_best;
  logic        had_second;
  logic        best_clock;
  logic        have_best;
  logic        have_second;
  logic        take_best;
  logic        take_second;

  assign distance = 33'(square_x) + 33'(square);
  assign candidate_slot = operation_b[2:1];
  assign candidate = slot_enable[candidate_slot] && candidate_slot != primary && below_reach;
  assign first_slot = candidate_slot == 2'd0;
  assign had_best = have_best && !first_slot;
  assign had_second = have_second && !first_slot;
  assign take_best = candidate && (!had_best || below_best);
  assign take_second = candidate && !take_best && (!had_second || below_second);

  olv_clock_gate u_best_gate (
    .clk_i(clk),
    .enable_i(valid_b && operation_b[0]),
    .test_enable_i(test_enable),
    .gclk_o(best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (take_best) begin
      have_best <= 1'b1;
      best_distance <= distance;
      have_second <= had_best;
      second_distance <= best_distance;
    end else if (take_second) begin
      have_best <= had_best;
      have_second <= 1'b1;
      second_distance <= distance;
    end else begin
      have_best <= had_best;
      have_second <= had_second;
    end
  end

  // Each lane is loaded at its slot's y stage and holds for a sensor period, which covers the cycle in
  // which the field model takes the sensor. A zero sensor's stage bit is found among stages 6 to 13,
  // where the sensor period leaves room for one sensor only.
  logic zero_b;

  assign zero_b = |(stage[13:6] & stage_zero[13:6]);

  for (genvar lane = 0; lane < SLOTS - 1; lane++) begin : g_lane
    logic [1:0] slot;
    logic       lane_clock;
    logic       in_reach;

    assign slot = 2'(lane) >= primary ? 2'(lane + 1) : 2'(lane);
    assign in_reach = candidate && !zero_b;

    olv_clock_gate u_lane_gate (
      .clk_i(clk),
      .enable_i(valid_b && operation_b[0] && candidate_slot == slot),
      .test_enable_i(test_enable),
      .gclk_o(lane_clock)
    );

    logic               valid_held;
    logic signed [15:0] dx_held;
    logic signed [15:0] dy_held;

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        valid_held <= 1'b0;
        dx_held <= '0;
        dy_held <= '0;
      end else begin
        valid_held <= in_reach;
        dx_held <= in_reach ? separation_x : 16'sd0;
        dy_held <= in_reach ? separation_b : 16'sd0;
      end
    end

    assign other_valid[lane] = valid_held;
    assign other_dx[lane] = dx_held;
    assign other_dy[lane] = dy_held;
  end

  // sensor out
  logic output_clock;
  logic emit;

  assign emit = stage[DEPTH-1];

  olv_clock_gate u_output_gate (
    .clk_i(clk),
    .enable_i(emit),
    .test_enable_i(test_enable),
    .gclk_o(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      dx <= '0;
      dy <= '0;
      meas[0] <= '0;
      meas[1] <= '0;
      meas[2] <= '0;
      zero <= 1'b0;
      spacing <= 1'b0;
      tie <= 1'b0;
    end else if (stage_zero[DEPTH-1]) begin
      dx <= '0;
      dy <= '0;
      meas[0] <= '0;
      meas[1] <= '0;
      meas[2] <= '0;
      zero <= 1'b1;
      spacing <= 1'b0;
      tie <= 1'b0;
    end else begin
      dx <= primary_dx;
      dy <= primary_dy;
      meas[0] <= meas_pipe[0];
      meas[1] <= meas_pipe[1];
      meas[2] <= meas_pipe[2];
      zero <= 1'b0;
      spacing <= have_second;
      tie <= have_second && second_distance == best_distance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_valid <= 1'b0;
    end else if (soft_clear) begin
      sensor_valid <= 1'b0;
    end else begin
      sensor_valid <= emit;
    end
  end

endmodule

// The field model evaluator computes the modelled field of the primary mover at
// one sensor, its Jacobian over the six pose components and the residual, with
// a second mover's field subtracted when one is in reach. The work is cut into ten layers
// of independent multiplies (one of them sines), each spread over as many
// multipliers as one sensor period needs and started when the previous layer
// has captured its results, so every sensor takes the same FM_LATENCY cycles.
module olv_field_model #(
  parameter int MAC_COLUMNS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_clear,
  input  logic               test_enable,

  // pass
  input  logic               pass_start,
  input  logic        [5:0]  mover,
  input  logic        [23:0] pose_z,
  input  logic        [23:0] pose_yaw,
  input  logic        [23:0] pose_roll,
  input  logic        [23:0] pose_pitch,
  input  logic        [5:0]  slot_mover [4],
  input  logic        [23:0] slot_pose [4][6],

  // sensor
  input  logic               sensor_valid,
  input  logic signed [15:0] dx,
  input  logic signed [15:0] dy,
  input  logic signed [15:0] meas [3],
  input  logic               zero,
  input  logic               other_valid,
  input  logic        [1:0]  other_slot,
  input  logic signed [15:0] other_dx,
  input  logic signed [15:0] other_dy,

  // tables
  output logic               coef_rd_en,
  output logic        [7:0]  coef_rd_addr,
  input  logic        [63:0] coef_rd_data,
  output logic               decay_rd_en,
  output logic        [7:0]  decay_rd_addr,
  input  logic        [31:0] decay_rd_data,

  // rows
  output logic               row_valid,
  output logic signed [15:0] row_j [6],
  output logic signed [15:0] row_r
);

  localparam int ROW_CYCLES = olv_pkg::rows_cycles(MAC_COLUMNS);
  localparam int PERIOD = 3 * ROW_CYCLES;
  localparam int SINE_PIPE = 5;

  // A layer must capture within one period of the layer before it, or the
  // next sensor overwrites the values it carries along.
  localparam int SLOTS = PERIOD - 3;
  localparam int SINE_SLOTS = PERIOD - 1 - SINE_PIPE;

  function automatic int units(input int ops, input int slots = SLOTS);
    return (ops + slots - 1) / slots;
  endfunction

  function automatic int used(input int ops, input int slots = SLOTS);
    return (ops + units(ops, slots) - 1) / units(ops, slots);
  endfunction

  // layer sizes and capture cycles, counted from sensor_valid
  localparam int FRAME_OPS = 8;
  localparam int PHASE_OPS = 8;
  localparam int SINE_OPS = 16;
  localparam int AMPLITUDE_OPS = 18;
  localparam int TERM_OPS = 30;
  localparam int SLOPE_OPS = 18;
  localparam int TILT_OPS = 12;
  localparam int HALF_OPS = 12;
  localparam int GRADIENT_OPS = 8;
  localparam int YAW_OPS = 6;
  localparam int FRAME_CAPTURE = 1 + used(FRAME_OPS) + 2;
  localparam int PHASE_CAPTURE = FRAME_CAPTURE + 1 + used(PHASE_OPS) + 2;
  localparam int SINE_CAPTURE = PHASE_CAPTURE + 1 + used(SINE_OPS, SINE_SLOTS) + SINE_PIPE;
  localparam int AMPLITUDE_CAPTURE = SINE_CAPTURE + 1 + used(AMPLITUDE_OPS) + 2;
  localparam int TERM_CAPTURE = AMPLITUDE_CAPTURE + 1 + used(TERM_OPS) + 2;
  localparam int SLOPE_CAPTURE = TERM_CAPTURE + 1 + used(SLOPE_OPS) + 2;
  localparam int TILT_CAPTURE = SLOPE_CAPTURE + 1 + used(TILT_OPS) + 2;
  localparam int HALF_CAPTURE = TILT_CAPTURE + 1 + used(HALF_OPS) + 2;
  localparam int GRADIENT_CAPTURE = HALF_CAPTURE + 1 + used(GRADIENT_OPS) + 2;
  localparam int YAW_CAPTURE = GRADIENT_CAPTURE + 1 + used(YAW_OPS) + 2;
  localparam int FM_LATENCY = YAW_CAPTURE + 2;

  // pass setup runs ten sines of yaw on the sine layer
  localparam int SETUP_OPS = 10;
  localparam int SINE_UNITS = units(SINE_OPS, SINE_SLOTS);
  localparam int SETUP_USED = (SETUP_OPS + SINE_UNITS - 1) / SINE_UNITS;
  localparam int SETUP_CAPTURE = SETUP_USED + SINE_PIPE;
  localparam int PASS_SETUP_CYCLES = SETUP_CAPTURE;
  localparam int SINE_RUN = used(SINE_OPS, SINE_SLOTS) + SINE_PIPE;

  initial begin
    assert (ROW_CYCLES >= 3 && ROW_CYCLES <= 6);
  end

  function automatic logic signed [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -26'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [25:0] value);
    if (value > 26'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -26'sd131072) begin
      return -18'sh20000;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [25:0] value);
    if (value > 26'sd524287) begin
      return 20'sh7ffff;
    end
    if (value < -26'sd524288) begin
      return -20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic [15:0] phase16(input logic [17:0] phase);
    logic [18:0] rounded;
    rounded = {1'b0, phase} + 19'd2;
    return rounded[17:2];
  endfunction

  // -------------------------------------------------------------------------
  // Pass setup

  logic [SINE_RUN-1:0] setup_track;
  logic                setup_issue;
  logic                setup_capture;
  logic                setup_run_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_track <= '0;
    end else if (soft_clear) begin
      setup_track <= '0;
    end else begin
      setup_track <= {setup_track[SINE_RUN-2:0], pass_start};
    end
  end

  assign setup_issue = pass_start || setup_track[SETUP_USED-2:0] != '0;
  assign setup_capture = setup_track[SETUP_CAPTURE-1];
  assign setup_run_capture = setup_track[SINE_RUN-1];

  // tilts and heights
  logic signed [23:0] z_primary;
  logic signed [15:0] roll_primary;
  logic signed [15:0] pitch_primary;
  logic signed [23:0] z_slot [4];
  logic signed [15:0] roll_slot [4];
  logic signed [15:0] pitch_slot [4];
  logic               pose_clock;

  olv_clock_gate u_pose_gate (
    .clk_i(clk),
    .enable_i(pass_start),
    .test_enable_i(test_enable),
    .gclk_o(pose_clock)
  );

  always_ff @(posedge pose_clock or negedge rst_n) begin
    if (!rst_n) begin
      z_primary <= '0;
      roll_primary <= '0;
      pitch_primary <= '0;
      for (int i = 0; i < 4; i++) begin
        z_slot[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        roll_slot[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        pitch_slot[i] <= '0;
      end
    end else begin
      z_primary <= pose_z;
      roll_primary <= sat16(26'($signed(pose_roll)));
      pitch_primary <= sat16(26'($signed(pose_pitch)));
      for (int i = 0; i < 4; i++) begin
        z_slot[i] <= slot_pose[i][2];
        roll_slot[i] <= sat16(26'($signed(slot_pose[i][4])));
        pitch_slot[i] <= sat16(26'($signed(slot_pose[i][5])));
      end
    end
  end

  // coefficient reads for the pass and for every sensor's other mover
  logic [3:0]  setup_read;
  logic [3:0]  sensor_read;
  logic [63:0] coef_word;
  logic [1:0]  other_slot_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_read <= '0;
      sensor_read <= '0;
    end else if (soft_clear) begin
      setup_read <= '0;
      sensor_read <= '0;
    end else begin
      setup_read <= {setup_read[2:0], pass_start};
      sensor_read <= {sensor_read[2:0], sensor_valid};
    end
  end

  always_comb begin
    coef_rd_en = 1'b0;
    coef_rd_addr = '0;
    if (pass_start) begin
      coef_rd_en = 1'b1;
      coef_rd_addr = {mover, 2'd0};
    end
    if (setup_read[0] || setup_read[1]) begin
      coef_rd_en = 1'b1;
      coef_rd_addr = {mover, setup_read[1], setup_read[0]};
    end
    if (sensor_read[0] || sensor_read[1] || sensor_read[2]) begin
      coef_rd_en = 1'b1;
      coef_rd_addr = {slot_mover[other_slot_input], sensor_read[2], sensor_read[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((pass_start || setup_read[1:0] != '0) && sensor_read[2:0] != '0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word <= '0;
    end else begin
      coef_word <= coef_rd_data;
    end
  end

  // primary coefficients
  logic        [15:0] frequency_primary;
  logic signed [15:0] scale_primary;
  logic signed [15:0] amplitude_primary [2][3];
  logic signed [15:0] first_primary [3];
  logic signed [15:0] third_primary [3];
  logic        [15:0] phase_u_primary;
  logic        [15:0] phase_v_primary;
  logic        [31:0] scale_product;
  logic               word0_clock;
  logic               word1_clock;
  logic               word2_clock;

  // 2*pi/32 in Q.17, so that the slope scale comes out in Q.11 rad per pitch
  assign scale_product = coef_word[63:48] * 32'd25736 + 32'd65536;

  olv_clock_gate u_word0_gate (
    .clk_i(clk),
    .enable_i(setup_read[1]),
    .test_enable_i(test_enable),
    .gclk_o(word0_clock)
  );

  olv_clock_gate u_word1_gate (
    .clk_i(clk),
    .enable_i(setup_read[2]),
    .test_enable_i(test_enable),
    .gclk_o(word1_clock)
  );

  always_ff @(posedge word0_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency_primary <= '0;
      scale_primary <= '0;
      for (int i = 0; i < 3; i++) begin
        first_primary[i] <= '0;
      end
    end else begin
      frequency_primary <= coef_word[63:48];
      scale_primary <= 16'(scale_product[31:17]);
      for (int axis = 0; axis < 3; axis++) begin
        first_primary[axis] <= coef_word[16*axis +: 16];
      end
    end
  end

  always_ff @(posedge word1_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        third_primary[i] <= '0;
      end
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        third_primary[axis] <= coef_word[16*axis +: 16];
      end
    end
  end

  olv_clock_gate u_word2_gate (
    .clk_i(clk),
    .enable_i(setup_read[3]),
    .test_enable_i(test_enable),
    .gclk_o(word2_clock)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_amplitude_primary
    assign amplitude_primary[0][axis] = first_primary[axis];
    assign amplitude_primary[1][axis] = third_primary[axis];
  end

  always_ff @(posedge word2_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_u_primary <= '0;
      phase_v_primary <= '0;
    end else begin
      phase_u_primary <= coef_word[15:0];
      phase_v_primary <= coef_word[31:16];
    end
  end

  // -------------------------------------------------------------------------
  // Sensor input

  logic signed [15:0] dx_input;
  logic signed [15:0] dy_input;
  logic signed [15:0] meas_input [3];
  logic               zero_input;
  logic               other_valid_input;
  logic signed [15:0] other_dx_input;
  logic signed [15:0] other_dy_input;
  logic               input_clock;
  logic               frame_start;

  olv_clock_gate u_input_gate (
    .clk_i(clk),
    .enable_i(sensor_valid),
    .test_enable_i(test_enable),
    .gclk_o(input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      dx_input <= '0;
      dy_input <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_input[i] <= '0;
      end
      zero_input <= 1'b0;
      other_valid_input <= 1'b0;
      other_slot_input <= '0;
      other_dx_input <= '0;
      other_dy_input <= '0;
    end else begin
      dx_input <= dx;
      dy_input <= dy;
      for (int i = 0; i < 3; i++) begin
        meas_input[i] <= meas[i];
      end
      zero_input <= zero;
      other_valid_input <= other_valid;
      other_slot_input <= other_slot;
      other_dx_input <= other_dx;
      other_dy_input <= other_dy;
    end
  end

  assign frame_start = sensor_read[0];

  // other mover's coefficient words, one cycle each
  logic        [15:0] frequency_arrival;
  logic signed [15:0] amplitude_arrival [2][3];
  logic signed [15:0] first_arrival [3];
  logic signed [15:0] third_arrival [3];
  logic        [15:0] phase_u_arrival;
  logic        [15:0] phase_v_arrival;
  logic               arrival0_clock;
  logic               arrival1_clock;
  logic               arrival2_clock;
  logic               arrival2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival2 <= 1'b0;
    end else if (soft_clear) begin
      arrival2 <= 1'b0;
    end else begin
      arrival2 <= sensor_read[3];
    end
  end

  olv_clock_gate u_arrival0_gate (
    .clk_i(clk),
    .enable_i(sensor_read[2]),
    .test_enable_i(test_enable),
    .gclk_o(arrival0_clock)
  );

  olv_clock_gate u_arrival1_gate (
    .clk_i(clk),
    .enable_i(sensor_read[3]),
    .test_enable_i(test_enable),
    .gclk_o(arrival1_clock)
  );

  olv_clock_gate u_arrival2_gate (
    .clk_i(clk),
    .enable_i(arrival2),
    .test_enable_i(test_enable),
    .gclk_o(arrival2_clock)
  );

  always_ff @(posedge arrival0_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency_arrival <= '0;
      for (int i = 0; i < 3; i++) begin
        first_arrival[i] <= '0;
      end
    end else begin
      frequency_arrival <= coef_word[63:48];
      for (int axis = 0; axis < 3; axis++) begin
        first_arrival[axis] <= coef_word[16*axis +: 16];
      end
    end
  end

  always_ff @(posedge arrival1_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        third_arrival[i] <= '0;
      end
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        third_arrival[axis] <= coef_word[16*axis +: 16];
      end
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_amplitude_arrival
    assign amplitude_arrival[0][axis] = first_arrival[axis];
    assign amplitude_arrival[1][axis] = third_arrival[axis];
  end

  always_ff @(posedge arrival2_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_u_arrival <= '0;
      phase_v_arrival <= '0;
    end else begin
      phase_u_arrival <= coef_word[15:0];
      phase_v_arrival <= coef_word[31:16];
    end
  end

  // -------------------------------------------------------------------------
  // Layer 0: rotation into both mover frames

  logic signed [15:0] cos_primary;
  logic signed [15:0] sin_primary;
  logic signed [15:0] cos_slot [4];
  logic signed [15:0] sin_slot [4];

  logic signed [15:0] frame_a [FRAME_OPS];
  logic signed [15:0] frame_b [FRAME_OPS];
  logic signed [17:0] frame_result [FRAME_OPS];
  logic signed [17:0] frame_taps [units(FRAME_OPS)][used(FRAME_OPS)];
  logic               frame_capture;

  assign frame_a = '{cos_primary, sin_primary, sin_primary, cos_primary,
                     cos_slot[other_slot_input], sin_slot[other_slot_input],
                     sin_slot[other_slot_input], cos_slot[other_slot_input]};
  assign frame_b = '{dx_input, dy_input, dx_input, dy_input,
                     other_dx_input, other_dy_input, other_dx_input, other_dy_input};

  olv_field_layer #(
    .OPS(FRAME_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(16),
    .SHIFT(13),
    .OUT_W(18)
  ) frame_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(frame_start),
    .operand_a(frame_a),
    .operand_b(frame_b),
    .result(frame_result),
    .taps(frame_taps),
    .capture(frame_capture)
  );

  logic signed [17:0] u_frame;
  logic signed [17:0] v_frame;
  logic signed [17:0] u_other_frame;
  logic signed [17:0] v_other_frame;
  logic signed [15:0] dx_frame;
  logic signed [15:0] dy_frame;
  logic signed [15:0] meas_frame [3];
  logic               zero_frame;
  logic               other_valid_frame;
  logic        [1:0]  other_slot_frame;
  logic signed [23:0] z_other_frame;
  logic        [15:0] frequency_frame;
  logic signed [15:0] amplitude_frame [2][3];
  logic        [15:0] phase_u_frame;
  logic        [15:0] phase_v_frame;
  logic               frame_clock;

  olv_clock_gate u_frame_gate (
    .clk_i(clk),
    .enable_i(frame_capture),
    .test_enable_i(test_enable),
    .gclk_o(frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      u_frame <= '0;
      v_frame <= '0;
      u_other_frame <= '0;
      v_other_frame <= '0;
      dx_frame <= '0;
      dy_frame <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_frame[i] <= '0;
      end
      zero_frame <= 1'b0;
      other_valid_frame <= 1'b0;
      other_slot_frame <= '0;
      z_other_frame <= '0;
      frequency_frame <= '0;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_frame[i][k] <= '0;
        end
      end
      phase_u_frame <= '0;
      phase_v_frame <= '0;
    end else begin
      u_frame <= sat18(frame_result[0] + frame_result[1]);
      v_frame <= sat18(frame_result[3] - frame_result[2]);
      u_other_frame <= sat18(frame_result[4] + frame_result[5]);
      v_other_frame <= sat18(frame_result[7] - frame_result[6]);
      dx_frame <= dx_input;
      dy_frame <= dy_input;
      for (int i = 0; i < 3; i++) begin
        meas_frame[i] <= meas_input[i];
      end
      zero_frame <= zero_input;
      other_valid_frame <= other_valid_input;
      other_slot_frame <= other_slot_input;
      z_other_frame <= z_slot[other_slot_input];
      frequency_frame <= frequency_arrival;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_frame[i][k] <= amplitude_arrival[i][k];
        end
      end
      phase_u_frame <= phase_u_arrival;
      phase_v_frame <= phase_v_arrival;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 1: height terms and phases

  logic signed [16:0] phase_a [PHASE_OPS];
  logic signed [17:0] phase_b [PHASE_OPS];
  logic signed [23:0] phase_result [PHASE_OPS];
  logic signed [23:0] phase_taps [units(PHASE_OPS)][used(PHASE_OPS)];
  logic               phase_capture;
  logic               phase_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_start <= 1'b0;
    end else if (soft_clear) begin
      phase_start <= 1'b0;
    end else begin
      phase_start <= frame_capture;
    end
  end

  assign phase_a = '{17'(roll_primary), 17'(pitch_primary),
                     $signed({1'b0, frequency_primary}), $signed({1'b0, frequency_primary}),
                     17'(roll_slot[other_slot_frame]), 17'(pitch_slot[other_slot_frame]),
                     $signed({1'b0, frequency_frame}), $signed({1'b0, frequency_frame})};
  assign phase_b = '{v_frame, u_frame, u_frame, v_frame,
                     v_other_frame, u_other_frame, u_other_frame, v_other_frame};

  olv_field_layer #(
    .OPS(PHASE_OPS),
    .SLOTS(SLOTS),
    .A_W(17),
    .B_W(18),
    .SHIFT(11),
    .OUT_W(24)
  ) phase_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(phase_start),
    .operand_a(phase_a),
    .operand_b(phase_b),
    .result(phase_result),
    .taps(phase_taps),
    .capture(phase_capture)
  );

  // height below the magnets, Q.18 pitch, clamped onto the table
  logic signed [27:0] height_primary;
  logic signed [27:0] height_other;

  assign height_primary = $signed({z_primary, 2'b00}) - phase_result[0] + phase_result[1];
  assign height_other = $signed({z_other_frame, 2'b00}) - phase_result[4] + phase_result[5];

  // sum and difference phases of the first harmonic, 2^18 a turn
  logic [17:0] sum_primary;
  logic [17:0] difference_primary;
  logic [17:0] sum_other;
  logic [17:0] difference_other;

  assign sum_primary = phase_result[2][17:0] + phase_result[3][17:0]
                     + {phase_u_primary + phase_v_primary, 2'b00};
  assign difference_primary = phase_result[2][17:0] - phase_result[3][17:0]
                            + {phase_u_primary - phase_v_primary, 2'b00};
  assign sum_other = phase_result[6][17:0] + phase_result[7][17:0]
                   + {phase_u_frame + phase_v_frame, 2'b00};
  assign difference_other = phase_result[6][17:0] - phase_result[7][17:0]
                          + {phase_u_frame - phase_v_frame, 2'b00};

  logic signed [27:0] height_primary_phase;
  logic signed [27:0] height_other_phase;
  logic        [17:0] sum_primary_phase;
  logic        [17:0] difference_primary_phase;
  logic        [17:0] sum_other_phase;
  logic        [17:0] difference_other_phase;
  logic signed [17:0] u_phase;
  logic signed [17:0] v_phase;
  logic signed [15:0] dx_phase;
  logic signed [15:0] dy_phase;
  logic signed [15:0] meas_phase [3];
  logic               zero_phase;
  logic               other_valid_phase;
  logic        [1:0]  other_slot_phase;
  logic signed [15:0] amplitude_phase [2][3];
  logic               phase_clock;

  olv_clock_gate u_phase_gate (
    .clk_i(clk),
    .enable_i(phase_capture),
    .test_enable_i(test_enable),
    .gclk_o(phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      height_primary_phase <= '0;
      height_other_phase <= '0;
      sum_primary_phase <= '0;
      difference_primary_phase <= '0;
      sum_other_phase <= '0;
      difference_other_phase <= '0;
      u_phase <= '0;
      v_phase <= '0;
      dx_phase <= '0;
      dy_phase <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_phase[i] <= '0;
      end
      zero_phase <= 1'b0;
      other_valid_phase <= 1'b0;
      other_slot_phase <= '0;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_phase[i][k] <= '0;
        end
      end
    end else begin
      height_primary_phase <= height_primary;
      height_other_phase <= height_other;
      sum_primary_phase <= sum_primary;
      difference_primary_phase <= difference_primary;
      sum_other_phase <= sum_other;
      difference_other_phase <= difference_other;
      u_phase <= u_frame;
      v_phase <= v_frame;
      dx_phase <= dx_frame;
      dy_phase <= dy_frame;
      for (int i = 0; i < 3; i++) begin
        meas_phase[i] <= meas_frame[i];
      end
      zero_phase <= zero_frame;
      other_valid_phase <= other_valid_frame;
      other_slot_phase <= other_slot_frame;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_phase[i][k] <= amplitude_frame[i][k];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Layer 2: sines, shared with the pass setup, and the decay table

  logic        [15:0] sensor_phase [SINE_OPS];
  logic        [15:0] setup_phase [SINE_OPS];
  logic signed [15:0] sine_a [SINE_OPS];
  logic signed [0:0]  sine_b [SINE_OPS];
  logic signed [15:0] sine_result [SINE_OPS];
  logic signed [15:0] sine_taps [SINE_UNITS][used(SINE_OPS, SINE_SLOTS)];
  logic               sine_capture;
  logic               sine_start;
  logic [15:0]        harmonic_phase [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_start <= 1'b0;
    end else if (soft_clear) begin
      sine_start <= 1'b0;
    end else begin
      sine_start <= phase_capture;
    end
  end

  // primary sum, difference, then the other mover, first harmonic before third
  assign harmonic_phase[0] = phase16(sum_primary_phase);
  assign harmonic_phase[1] = phase16(difference_primary_phase);
  assign harmonic_phase[2] = phase16(18'(sum_primary_phase * 3));
  assign harmonic_phase[3] = phase16(18'(difference_primary_phase * 3));
  assign harmonic_phase[4] = phase16(sum_other_phase);
  assign harmonic_phase[5] = phase16(difference_other_phase);
  assign harmonic_phase[6] = phase16(18'(sum_other_phase * 3));
  assign harmonic_phase[7] = phase16(18'(difference_other_phase * 3));

  for (genvar i = 0; i < 4; i++) begin : g_sensor_phase
    assign sensor_phase[4*i] = harmonic_phase[2*i];
    assign sensor_phase[4*i+1] = harmonic_phase[2*i] + 16'h4000;
    assign sensor_phase[4*i+2] = harmonic_phase[2*i+1];
    assign sensor_phase[4*i+3] = harmonic_phase[2*i+1] + 16'h4000;
  end

  logic [15:0] yaw_phase [5];

  assign yaw_phase[0] = 16'((pose_yaw + 24'd128) >> 8);
  for (genvar i = 0; i < 4; i++) begin : g_yaw_phase
    assign yaw_phase[i+1] = 16'((slot_pose[i][3] + 24'd128) >> 8);
  end

  for (genvar i = 0; i < SINE_OPS; i++) begin : g_setup_phase
    if (i < SETUP_OPS) begin : g_yaw
      assign setup_phase[i] = i % 2 == 0 ? yaw_phase[i/2] : yaw_phase[i/2] + 16'h4000;
    end else begin : g_spare
      assign setup_phase[i] = '0;
    end
    assign sine_a[i] = setup_issue ? setup_phase[i] : sensor_phase[i];
    assign sine_b[i] = '0;
  end

  olv_field_layer #(
    .OPS(SINE_OPS),
    .SLOTS(SINE_SLOTS),
    .SINE(1'b1),
    .A_W(16),
    .B_W(1),
    .SHIFT(0),
    .OUT_W(16)
  ) sine_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(sine_start || pass_start),
    .operand_a(sine_a),
    .operand_b(sine_b),
    .result(sine_result),
    .taps(sine_taps),
    .capture(sine_capture)
  );

  // sines of yaw for the pass, taken from the chains before the run ends
  logic signed [15:0] setup_sine [SETUP_OPS];
  logic               yaw_clock;

  for (genvar i = 0; i < SETUP_OPS; i++) begin : g_setup_sine
    assign setup_sine[i] = sine_taps[i % SINE_UNITS][SETUP_USED - 1 - i / SINE_UNITS];
  end

  olv_clock_gate u_yaw_gate (
    .clk_i(clk),
    .enable_i(setup_capture),
    .test_enable_i(test_enable),
    .gclk_o(yaw_clock)
  );

  always_ff @(posedge yaw_clock or negedge rst_n) begin
    if (!rst_n) begin
      sin_primary <= '0;
      cos_primary <= '0;
      for (int i = 0; i < 4; i++) begin
        sin_slot[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        cos_slot[i] <= '0;
      end
    end else begin
      sin_primary <= setup_sine[0];
      cos_primary <= setup_sine[1];
      for (int i = 0; i < 4; i++) begin
        sin_slot[i] <= setup_sine[2*i+2];
        cos_slot[i] <= setup_sine[2*i+3];
      end
    end
  end

  // heights clamped onto the table, index and fraction
  logic [6:0] index_primary_phase;
  logic [5:0] frac_primary_phase;
  logic [6:0] index_other_phase;
  logic [5:0] frac_other_phase;

  always_comb begin
    index_primary_phase = height_primary_phase[18:12];
    frac_primary_phase = height_primary_phase[11:6];
    if (height_primary_phase < 0) begin
      index_primary_phase = '0;
      frac_primary_phase = '0;
    end else if (height_primary_phase >= 28'sd524288) begin
      index_primary_phase = '1;
      frac_primary_phase = '1;
    end
    index_other_phase = height_other_phase[18:12];
    frac_other_phase = height_other_phase[11:6];
    if (height_other_phase < 0) begin
      index_other_phase = '0;
      frac_other_phase = '0;
    end else if (height_other_phase >= 28'sd524288) begin
      index_other_phase = '1;
      frac_other_phase = '1;
    end
  end

  // decay values arrive in the sine capture cycle
  logic signed [16:0] decay_value [4];
  logic signed [15:0] decay_slope [4];

  olv_decay_interp #(
    .LEAD(used(SINE_OPS, SINE_SLOTS) - 2)
  ) u_decay (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(sine_start),
    .index_primary(index_primary_phase),
    .frac_primary(frac_primary_phase),
    .index_other(index_other_phase),
    .frac_other(frac_other_phase),
    .decay_rd_en(decay_rd_en),
    .decay_rd_addr(decay_rd_addr),
    .decay_rd_data(decay_rd_data),
    .value(decay_value),
    .slope(decay_slope)
  );

  // products of sines from the sum and difference phases, Q1.15
  logic signed [16:0] product_sc [4];
  logic signed [16:0] product_cs [4];
  logic signed [16:0] product_cc [4];
  logic signed [16:0] product_ss [4];

  for (genvar i = 0; i < 4; i++) begin : g_product
    assign product_sc[i] = sine_result[4*i] + sine_result[4*i+2];
    assign product_cs[i] = sine_result[4*i] - sine_result[4*i+2];
    assign product_cc[i] = sine_result[4*i+3] + sine_result[4*i+1];
    assign product_ss[i] = sine_result[4*i+3] - sine_result[4*i+1];
  end

  logic signed [16:0] sc_sine [4];
  logic signed [16:0] cs_sine [4];
  logic signed [16:0] cc_sine [4];
  logic signed [16:0] ss_sine [2];
  logic signed [16:0] decay_sine [4];
  logic signed [15:0] slope_sine [2];
  logic signed [17:0] u_sine;
  logic signed [17:0] v_sine;
  logic signed [15:0] dx_sine;
  logic signed [15:0] dy_sine;
  logic signed [15:0] meas_sine [3];
  logic               zero_sine;
  logic               other_valid_sine;
  logic        [1:0]  other_slot_sine;
  logic signed [15:0] amplitude_sine [2][3];
  logic               sine_clock;
  logic               sine_bank_load;

  assign sine_bank_load = sine_capture && !setup_run_capture;

  olv_clock_gate u_sine_gate (
    .clk_i(clk),
    .enable_i(sine_bank_load),
    .test_enable_i(test_enable),
    .gclk_o(sine_clock)
  );

  always_ff @(posedge sine_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sc_sine[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        cs_sine[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        cc_sine[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        ss_sine[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        decay_sine[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        slope_sine[i] <= '0;
      end
      u_sine <= '0;
      v_sine <= '0;
      dx_sine <= '0;
      dy_sine <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_sine[i] <= '0;
      end
      zero_sine <= 1'b0;
      other_valid_sine <= 1'b0;
      other_slot_sine <= '0;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_sine[i][k] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        sc_sine[i] <= product_sc[i];
      end
      for (int i = 0; i < 4; i++) begin
        cs_sine[i] <= product_cs[i];
      end
      for (int i = 0; i < 4; i++) begin
        cc_sine[i] <= product_cc[i];
      end
      ss_sine[0] <= product_ss[0];
      ss_sine[1] <= product_ss[1];
      for (int i = 0; i < 4; i++) begin
        decay_sine[i] <= decay_value[i];
      end
      slope_sine[0] <= decay_slope[0];
      slope_sine[1] <= decay_slope[1];
      u_sine <= u_phase;
      v_sine <= v_phase;
      dx_sine <= dx_phase;
      dy_sine <= dy_phase;
      for (int i = 0; i < 3; i++) begin
        meas_sine[i] <= meas_phase[i];
      end
      zero_sine <= zero_phase;
      other_valid_sine <= other_valid_phase;
      other_slot_sine <= other_slot_phase;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 3; k++) begin
          amplitude_sine[i][k] <= amplitude_phase[i][k];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Layer 3: amplitudes times decay and decay slope

  logic signed [15:0] amplitude_a [AMPLITUDE_OPS];
  logic signed [18:0] amplitude_b [AMPLITUDE_OPS];
  logic signed [19:0] amplitude_result [AMPLITUDE_OPS];
  logic signed [19:0] amplitude_taps [units(AMPLITUDE_OPS)][used(AMPLITUDE_OPS)];
  logic               amplitude_capture;
  logic               amplitude_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_start <= 1'b0;
    end else if (soft_clear) begin
      amplitude_start <= 1'b0;
    end else begin
      amplitude_start <= sine_bank_load;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_amplitude_op
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign amplitude_a[3*h+axis] = amplitude_primary[h][axis];
      assign amplitude_b[3*h+axis] = 19'(decay_sine[h]);
      assign amplitude_a[6+3*h+axis] = amplitude_primary[h][axis];
      assign amplitude_b[6+3*h+axis] = {slope_sine[h], 3'b000};
      assign amplitude_a[12+3*h+axis] = amplitude_sine[h][axis];
      assign amplitude_b[12+3*h+axis] = 19'(decay_sine[2+h]);
    end
  end

  olv_field_layer #(
    .OPS(AMPLITUDE_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(19),
    .SHIFT(12),
    .OUT_W(20)
  ) amplitude_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(amplitude_start),
    .operand_a(amplitude_a),
    .operand_b(amplitude_b),
    .result(amplitude_result),
    .taps(amplitude_taps),
    .capture(amplitude_capture)
  );

  logic signed [19:0] scaled_amplitude [AMPLITUDE_OPS];
  logic signed [16:0] sc_amplitude [4];
  logic signed [16:0] cs_amplitude [4];
  logic signed [16:0] cc_amplitude [4];
  logic signed [16:0] ss_amplitude [2];
  logic signed [17:0] u_amplitude;
  logic signed [17:0] v_amplitude;
  logic signed [15:0] dx_amplitude;
  logic signed [15:0] dy_amplitude;
  logic signed [15:0] meas_amplitude [3];
  logic               zero_amplitude;
  logic               other_valid_amplitude;
  logic        [1:0]  other_slot_amplitude;
  logic               amplitude_clock;

  olv_clock_gate u_amplitude_gate (
    .clk_i(clk),
    .enable_i(amplitude_capture),
    .test_enable_i(test_enable),
    .gclk_o(amplitude_clock)
  );

  always_ff @(posedge amplitude_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < AMPLITUDE_OPS; i++) begin
        scaled_amplitude[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        sc_amplitude[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        cs_amplitude[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        cc_amplitude[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        ss_amplitude[i] <= '0;
      end
      u_amplitude <= '0;
      v_amplitude <= '0;
      dx_amplitude <= '0;
      dy_amplitude <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_amplitude[i] <= '0;
      end
      zero_amplitude <= 1'b0;
      other_valid_amplitude <= 1'b0;
      other_slot_amplitude <= '0;
    end else begin
      for (int i = 0; i < AMPLITUDE_OPS; i++) begin
        scaled_amplitude[i] <= amplitude_result[i];
      end
      for (int i = 0; i < 4; i++) begin
        sc_amplitude[i] <= sc_sine[i];
      end
      for (int i = 0; i < 4; i++) begin
        cs_amplitude[i] <= cs_sine[i];
      end
      for (int i = 0; i < 4; i++) begin
        cc_amplitude[i] <= cc_sine[i];
      end
      for (int i = 0; i < 2; i++) begin
        ss_amplitude[i] <= ss_sine[i];
      end
      u_amplitude <= u_sine;
      v_amplitude <= v_sine;
      dx_amplitude <= dx_sine;
      dy_amplitude <= dy_sine;
      for (int i = 0; i < 3; i++) begin
        meas_amplitude[i] <= meas_sine[i];
      end
      zero_amplitude <= zero_sine;
      other_valid_amplitude <= other_valid_sine;
      other_slot_amplitude <= other_slot_sine;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 4: field and slope terms of every harmonic

  logic signed [19:0] term_a [TERM_OPS];
  logic signed [16:0] term_b [TERM_OPS];
  logic signed [19:0] term_result [TERM_OPS];
  logic signed [19:0] term_taps [units(TERM_OPS)][used(TERM_OPS)];
  logic               term_capture;
  logic               term_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_start <= 1'b0;
    end else if (soft_clear) begin
      term_start <= 1'b0;
    end else begin
      term_start <= amplitude_capture;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_term_op
    localparam int BASE = 12 * h;
    localparam int A = 3 * h;
    localparam int G = 6 + 3 * h;
    assign term_a[BASE+0] = scaled_amplitude[A+0];
    assign term_b[BASE+0] = sc_amplitude[h];
    assign term_a[BASE+1] = scaled_amplitude[A+1];
    assign term_b[BASE+1] = cs_amplitude[h];
    assign term_a[BASE+2] = scaled_amplitude[A+2];
    assign term_b[BASE+2] = cc_amplitude[h];
    assign term_a[BASE+3] = scaled_amplitude[A+0];
    assign term_b[BASE+3] = cc_amplitude[h];
    assign term_a[BASE+4] = scaled_amplitude[A+0];
    assign term_b[BASE+4] = ss_amplitude[h];
    assign term_a[BASE+5] = scaled_amplitude[A+1];
    assign term_b[BASE+5] = ss_amplitude[h];
    assign term_a[BASE+6] = scaled_amplitude[A+1];
    assign term_b[BASE+6] = cc_amplitude[h];
    assign term_a[BASE+7] = scaled_amplitude[A+2];
    assign term_b[BASE+7] = sc_amplitude[h];
    assign term_a[BASE+8] = scaled_amplitude[A+2];
    assign term_b[BASE+8] = cs_amplitude[h];
    assign term_a[BASE+9] = scaled_amplitude[G+0];
    assign term_b[BASE+9] = sc_amplitude[h];
    assign term_a[BASE+10] = scaled_amplitude[G+1];
    assign term_b[BASE+10] = cs_amplitude[h];
    assign term_a[BASE+11] = scaled_amplitude[G+2];
    assign term_b[BASE+11] = cc_amplitude[h];
    assign term_a[24+3*h] = scaled_amplitude[12+3*h];
    assign term_b[24+3*h] = sc_amplitude[2+h];
    assign term_a[25+3*h] = scaled_amplitude[13+3*h];
    assign term_b[25+3*h] = cs_amplitude[2+h];
    assign term_a[26+3*h] = scaled_amplitude[14+3*h];
    assign term_b[26+3*h] = cc_amplitude[2+h];
  end

  olv_field_layer #(
    .OPS(TERM_OPS),
    .SLOTS(SLOTS),
    .A_W(20),
    .B_W(17),
    .SHIFT(15),
    .OUT_W(20)
  ) term_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(term_start),
    .operand_a(term_a),
    .operand_b(term_b),
    .result(term_result),
    .taps(term_taps),
    .capture(term_capture)
  );

  // harmonic sums, third harmonic slopes weighted by 3
  logic signed [19:0] field_term [3];
  logic signed [19:0] other_term [3];
  logic signed [19:0] slope_term [6];
  logic signed [19:0] height_term [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_term_sum
    assign field_term[axis] = sat20(term_result[axis] + term_result[12+axis]);
    assign other_term[axis] = sat20(term_result[24+axis] + term_result[27+axis]);
    assign height_term[axis] = sat20(term_result[9+axis] + term_result[21+axis]);
  end

  for (genvar i = 0; i < 6; i++) begin : g_slope_sum
    logic signed [22:0] total;
    assign total = term_result[3+i] + 3 * term_result[15+i];
    if (i == 0 || i == 3) begin : g_plus
      assign slope_term[i] = sat20(total);
    end else begin : g_minus
      assign slope_term[i] = sat20(-total);
    end
  end

  logic signed [19:0] field_primary_term [3];
  logic signed [19:0] field_other_term [3];
  logic signed [19:0] slope_primary_term [6];
  logic signed [19:0] height_primary_term [3];
  logic signed [17:0] u_term;
  logic signed [17:0] v_term;
  logic signed [15:0] dx_term;
  logic signed [15:0] dy_term;
  logic signed [15:0] meas_term [3];
  logic               zero_term;
  logic               other_valid_term;
  logic        [1:0]  other_slot_term;
  logic               term_clock;

  olv_clock_gate u_term_gate (
    .clk_i(clk),
    .enable_i(term_capture),
    .test_enable_i(test_enable),
    .gclk_o(term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        field_primary_term[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        field_other_term[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        slope_primary_term[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        height_primary_term[i] <= '0;
      end
      u_term <= '0;
      v_term <= '0;
      dx_term <= '0;
      dy_term <= '0;
      for (int i = 0; i < 3; i++) begin
        meas_term[i] <= '0;
      end
      zero_term <= 1'b0;
      other_valid_term <= 1'b0;
      other_slot_term <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        field_primary_term[i] <= field_term[i];
      end
      for (int i = 0; i < 3; i++) begin
        field_other_term[i] <= other_term[i];
      end
      for (int i = 0; i < 6; i++) begin
        slope_primary_term[i] <= slope_term[i];
      end
      for (int i = 0; i < 3; i++) begin
        height_primary_term[i] <= height_term[i];
      end
      u_term <= u_amplitude;
      v_term <= v_amplitude;
      dx_term <= dx_amplitude;
      dy_term <= dy_amplitude;
      for (int i = 0; i < 3; i++) begin
        meas_term[i] <= meas_amplitude[i];
      end
      zero_term <= zero_amplitude;
      other_valid_term <= other_valid_amplitude;
      other_slot_term <= other_slot_amplitude;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 5: slope scale, field rotation, height column

  logic signed [15:0] slope_a [SLOPE_OPS];
  logic signed [19:0] slope_b [SLOPE_OPS];
  logic signed [19:0] slope_result [SLOPE_OPS];
  logic signed [19:0] slope_taps [units(SLOPE_OPS)][used(SLOPE_OPS)];
  logic               slope_capture;
  logic               slope_start;
  logic signed [15:0] cos_other_term;
  logic signed [15:0] sin_other_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_start <= 1'b0;
    end else if (soft_clear) begin
      slope_start <= 1'b0;
    end else begin
      slope_start <= term_capture;
    end
  end

  assign cos_other_term = cos_slot[other_slot_term];
  assign sin_other_term = sin_slot[other_slot_term];

  for (genvar i = 0; i < 6; i++) begin : g_scale_op
    assign slope_a[i] = scale_primary;
    assign slope_b[i] = slope_primary_term[i];
  end

  // field of both movers and the height column, each turned by its own yaw
  logic signed [15:0] turn_cos [3];
  logic signed [15:0] turn_sin [3];
  logic signed [19:0] turn_u [3];
  logic signed [19:0] turn_v [3];

  assign turn_cos = '{cos_primary, cos_other_term, cos_primary};
  assign turn_sin = '{sin_primary, sin_other_term, sin_primary};
  assign turn_u = '{field_primary_term[0], field_other_term[0], height_primary_term[0]};
  assign turn_v = '{field_primary_term[1], field_other_term[1], height_primary_term[1]};

  for (genvar i = 0; i < 3; i++) begin : g_turn_op
    assign slope_a[6+4*i] = turn_cos[i];
    assign slope_b[6+4*i] = turn_u[i];
    assign slope_a[7+4*i] = turn_sin[i];
    assign slope_b[7+4*i] = turn_v[i];
    assign slope_a[8+4*i] = turn_sin[i];
    assign slope_b[8+4*i] = turn_u[i];
    assign slope_a[9+4*i] = turn_cos[i];
    assign slope_b[9+4*i] = turn_v[i];
  end

  olv_field_layer #(
    .OPS(SLOPE_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(20),
    .SHIFT(14),
    .OUT_W(20)
  ) slope_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(slope_start),
    .operand_a(slope_a),
    .operand_b(slope_b),
    .result(slope_result),
    .taps(slope_taps),
    .capture(slope_capture)
  );

  logic signed [19:0] field_primary [3];
  logic signed [19:0] field_other [3];
  logic signed [19:0] column_w [3];

  assign field_primary[0] = sat20(slope_result[6] - slope_result[7]);
  assign field_primary[1] = sat20(slope_result[8] + slope_result[9]);
  assign field_primary[2] = field_primary_term[2];
  assign field_other[0] = sat20(slope_result[10] - slope_result[11]);
  assign field_other[1] = sat20(slope_result[12] + slope_result[13]);
  assign field_other[2] = field_other_term[2];
  assign column_w[0] = sat20(slope_result[14] - slope_result[15]);
  assign column_w[1] = sat20(slope_result[16] + slope_result[17]);
  assign column_w[2] = height_primary_term[2];

  logic signed [19:0] slope_u_slope [3];
  logic signed [19:0] slope_v_slope [3];
  logic signed [19:0] height_slope [3];
  logic signed [19:0] column_w_slope [3];
  logic signed [15:0] jacobian_z_slope [3];
  logic signed [19:0] field_other_slope [3];
  logic signed [15:0] meas_slope [3];
  logic signed [19:0] field_z_slope;
  logic signed [19:0] field_x_slope;
  logic signed [19:0] field_y_slope;
  logic signed [17:0] u_slope;
  logic signed [17:0] v_slope;
  logic signed [15:0] dx_slope;
  logic signed [15:0] dy_slope;
  logic               zero_slope;
  logic               slope_clock;

  olv_clock_gate u_slope_gate (
    .clk_i(clk),
    .enable_i(slope_capture),
    .test_enable_i(test_enable),
    .gclk_o(slope_clock)
  );

  always_ff @(posedge slope_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        slope_u_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        slope_v_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        height_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        column_w_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        field_other_slope[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        meas_slope[i] <= '0;
      end
      field_z_slope <= '0;
      field_x_slope <= '0;
      field_y_slope <= '0;
      u_slope <= '0;
      v_slope <= '0;
      dx_slope <= '0;
      dy_slope <= '0;
      zero_slope <= 1'b0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        slope_u_slope[axis] <= slope_result[2*axis];
        slope_v_slope[axis] <= slope_result[2*axis+1];
        jacobian_z_slope[axis] <= sat16(column_w[axis] >>> 4);
      end
      for (int i = 0; i < 3; i++) begin
        height_slope[i] <= height_primary_term[i];
      end
      for (int i = 0; i < 3; i++) begin
        column_w_slope[i] <= column_w[i];
      end
      for (int axis = 0; axis < 3; axis++) begin
        field_other_slope[axis] <= other_valid_term ? field_other[axis] : 20'sd0;
      end
      for (int i = 0; i < 3; i++) begin
        meas_slope[i] <= meas_term[i];
      end
      field_z_slope <= field_primary[2];
      field_x_slope <= field_primary[0];
      field_y_slope <= field_primary[1];
      u_slope <= u_term;
      v_slope <= v_term;
      dx_slope <= dx_term;
      dy_slope <= dy_term;
      zero_slope <= zero_term;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 6: tilt terms, roll and pitch columns

  logic signed [17:0] tilt_a [TILT_OPS];
  logic signed [19:0] tilt_b [TILT_OPS];
  logic signed [19:0] tilt_result [TILT_OPS];
  logic signed [19:0] tilt_taps [units(TILT_OPS)][used(TILT_OPS)];
  logic               tilt_capture;
  logic               tilt_start;
  logic signed [17:0] roll_tilt;
  logic signed [17:0] pitch_tilt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_start <= 1'b0;
    end else if (soft_clear) begin
      tilt_start <= 1'b0;
    end else begin
      tilt_start <= slope_capture;
    end
  end

  assign roll_tilt = 18'(roll_primary >>> 3);
  assign pitch_tilt = 18'(pitch_primary >>> 3);

  for (genvar axis = 0; axis < 3; axis++) begin : g_tilt_op
    assign tilt_a[axis] = pitch_tilt;
    assign tilt_b[axis] = height_slope[axis];
    assign tilt_a[3+axis] = roll_tilt;
    assign tilt_b[3+axis] = height_slope[axis];
    assign tilt_a[6+axis] = v_slope;
    assign tilt_b[6+axis] = column_w_slope[axis];
    assign tilt_a[9+axis] = u_slope;
    assign tilt_b[9+axis] = column_w_slope[axis];
  end

  olv_field_layer #(
    .OPS(TILT_OPS),
    .SLOTS(SLOTS),
    .A_W(18),
    .B_W(20),
    .SHIFT(13),
    .OUT_W(20)
  ) tilt_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(tilt_start),
    .operand_a(tilt_a),
    .operand_b(tilt_b),
    .result(tilt_result),
    .taps(tilt_taps),
    .capture(tilt_capture)
  );

  logic signed [19:0] tilted_u_tilt [3];
  logic signed [19:0] tilted_v_tilt [3];
  logic signed [15:0] jacobian_roll_tilt [3];
  logic signed [15:0] jacobian_pitch_tilt [3];
  logic signed [15:0] jacobian_z_tilt [3];
  logic signed [15:0] residual_tilt [3];
  logic signed [15:0] residual [3];
  logic signed [19:0] field_x_tilt;
  logic signed [19:0] field_y_tilt;
  logic signed [15:0] dx_tilt;
  logic signed [15:0] dy_tilt;
  logic               zero_tilt;
  logic               tilt_clock;

  // The residual is one sum over eight times meas, which equals
  // meas - floor((B + B_other + 4) / 8) with one adder less on the path.
  logic signed [19:0] field_slope [3];

  assign field_slope = '{field_x_slope, field_y_slope, field_z_slope};

  for (genvar axis = 0; axis < 3; axis++) begin : g_residual
    assign residual[axis] = sat16(((26'(meas_slope[axis]) <<< 3) - field_slope[axis] - field_other_slope[axis] + 26'sd3) >>> 3);
  end

  olv_clock_gate u_tilt_gate (
    .clk_i(clk),
    .enable_i(tilt_capture),
    .test_enable_i(test_enable),
    .gclk_o(tilt_clock)
  );

  always_ff @(posedge tilt_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tilted_u_tilt[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        tilted_v_tilt[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_roll_tilt[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_pitch_tilt[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_tilt[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        residual_tilt[i] <= '0;
      end
      field_x_tilt <= '0;
      field_y_tilt <= '0;
      dx_tilt <= '0;
      dy_tilt <= '0;
      zero_tilt <= 1'b0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        tilted_u_tilt[axis] <= sat20(slope_u_slope[axis] + tilt_result[axis]);
        tilted_v_tilt[axis] <= sat20(slope_v_slope[axis] - tilt_result[3+axis]);
        jacobian_roll_tilt[axis] <= sat16((-21'(tilt_result[6+axis])) >>> 4);
        jacobian_pitch_tilt[axis] <= sat16(tilt_result[9+axis] >>> 4);
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_tilt[i] <= jacobian_z_slope[i];
      end
      for (int i = 0; i < 3; i++) begin
        residual_tilt[i] <= residual[i];
      end
      field_x_tilt <= field_x_slope;
      field_y_tilt <= field_y_slope;
      dx_tilt <= dx_slope;
      dy_tilt <= dy_slope;
      zero_tilt <= zero_slope;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 7: slope block times the transposed rotation

  logic signed [15:0] half_a [HALF_OPS];
  logic signed [19:0] half_b [HALF_OPS];
  logic signed [19:0] half_result [HALF_OPS];
  logic signed [19:0] half_taps [units(HALF_OPS)][used(HALF_OPS)];
  logic               half_capture;
  logic               half_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_start <= 1'b0;
    end else if (soft_clear) begin
      half_start <= 1'b0;
    end else begin
      half_start <= tilt_capture;
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_half_op
    assign half_a[4*axis] = cos_primary;
    assign half_b[4*axis] = tilted_u_tilt[axis];
    assign half_a[4*axis+1] = sin_primary;
    assign half_b[4*axis+1] = tilted_v_tilt[axis];
    assign half_a[4*axis+2] = sin_primary;
    assign half_b[4*axis+2] = tilted_u_tilt[axis];
    assign half_a[4*axis+3] = cos_primary;
    assign half_b[4*axis+3] = tilted_v_tilt[axis];
  end

  olv_field_layer #(
    .OPS(HALF_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(20),
    .SHIFT(14),
    .OUT_W(20)
  ) half_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(half_start),
    .operand_a(half_a),
    .operand_b(half_b),
    .result(half_result),
    .taps(half_taps),
    .capture(half_capture)
  );

  logic signed [19:0] half_x [3];
  logic signed [19:0] half_y [3];
  logic signed [15:0] jacobian_roll_half [3];
  logic signed [15:0] jacobian_pitch_half [3];
  logic signed [15:0] jacobian_z_half [3];
  logic signed [15:0] residual_half [3];
  logic signed [19:0] field_x_half;
  logic signed [19:0] field_y_half;
  logic signed [15:0] dx_half;
  logic signed [15:0] dy_half;
  logic               zero_half;
  logic               half_clock;

  olv_clock_gate u_half_gate (
    .clk_i(clk),
    .enable_i(half_capture),
    .test_enable_i(test_enable),
    .gclk_o(half_clock)
  );

  always_ff @(posedge half_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        half_x[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        half_y[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_roll_half[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_pitch_half[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_half[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        residual_half[i] <= '0;
      end
      field_x_half <= '0;
      field_y_half <= '0;
      dx_half <= '0;
      dy_half <= '0;
      zero_half <= 1'b0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        half_x[axis] <= sat20(half_result[4*axis] - half_result[4*axis+1]);
        half_y[axis] <= sat20(half_result[4*axis+2] + half_result[4*axis+3]);
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_roll_half[i] <= jacobian_roll_tilt[i];
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_pitch_half[i] <= jacobian_pitch_tilt[i];
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_half[i] <= jacobian_z_tilt[i];
      end
      for (int i = 0; i < 3; i++) begin
        residual_half[i] <= residual_tilt[i];
      end
      field_x_half <= field_x_tilt;
      field_y_half <= field_y_tilt;
      dx_half <= dx_tilt;
      dy_half <= dy_tilt;
      zero_half <= zero_tilt;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 8: rotation of the result rows into the sensor frame

  logic signed [15:0] gradient_a [GRADIENT_OPS];
  logic signed [19:0] gradient_b [GRADIENT_OPS];
  logic signed [19:0] gradient_result [GRADIENT_OPS];
  logic signed [19:0] gradient_taps [units(GRADIENT_OPS)][used(GRADIENT_OPS)];
  logic               gradient_capture;
  logic               gradient_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_start <= 1'b0;
    end else if (soft_clear) begin
      gradient_start <= 1'b0;
    end else begin
      gradient_start <= half_capture;
    end
  end

  assign gradient_a = '{cos_primary, sin_primary, sin_primary, cos_primary,
                        cos_primary, sin_primary, sin_primary, cos_primary};
  assign gradient_b = '{half_x[0], half_x[1], half_x[0], half_x[1],
                        half_y[0], half_y[1], half_y[0], half_y[1]};

  olv_field_layer #(
    .OPS(GRADIENT_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(20),
    .SHIFT(14),
    .OUT_W(20)
  ) gradient_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(gradient_start),
    .operand_a(gradient_a),
    .operand_b(gradient_b),
    .result(gradient_result),
    .taps(gradient_taps),
    .capture(gradient_capture)
  );

  // gradient[axis] over the sensor's (x, y) position
  logic signed [19:0] gradient_x [3];
  logic signed [19:0] gradient_y [3];

  assign gradient_x[0] = sat20(gradient_result[0] - gradient_result[1]);
  assign gradient_x[1] = sat20(gradient_result[2] + gradient_result[3]);
  assign gradient_x[2] = half_x[2];
  assign gradient_y[0] = sat20(gradient_result[4] - gradient_result[5]);
  assign gradient_y[1] = sat20(gradient_result[6] + gradient_result[7]);
  assign gradient_y[2] = half_y[2];

  logic signed [19:0] gradient_x_gradient [3];
  logic signed [19:0] gradient_y_gradient [3];
  logic signed [15:0] jacobian_x_gradient [3];
  logic signed [15:0] jacobian_y_gradient [3];
  logic signed [15:0] jacobian_roll_gradient [3];
  logic signed [15:0] jacobian_pitch_gradient [3];
  logic signed [15:0] jacobian_z_gradient [3];
  logic signed [15:0] residual_gradient [3];
  logic signed [19:0] field_x_gradient;
  logic signed [19:0] field_y_gradient;
  logic signed [15:0] dx_gradient;
  logic signed [15:0] dy_gradient;
  logic               zero_gradient;
  logic               gradient_clock;

  olv_clock_gate u_gradient_gate (
    .clk_i(clk),
    .enable_i(gradient_capture),
    .test_enable_i(test_enable),
    .gclk_o(gradient_clock)
  );

  always_ff @(posedge gradient_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        gradient_x_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        gradient_y_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_x_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_y_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_roll_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_pitch_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_gradient[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        residual_gradient[i] <= '0;
      end
      field_x_gradient <= '0;
      field_y_gradient <= '0;
      dx_gradient <= '0;
      dy_gradient <= '0;
      zero_gradient <= 1'b0;
    end else begin
      jacobian_x_gradient[0] <= sat16((gradient_result[1] - gradient_result[0]) >>> 4);
      jacobian_x_gradient[1] <= sat16((-gradient_result[2] - gradient_result[3]) >>> 4);
      jacobian_x_gradient[2] <= sat16((-21'(half_x[2])) >>> 4);
      jacobian_y_gradient[0] <= sat16((gradient_result[5] - gradient_result[4]) >>> 4);
      jacobian_y_gradient[1] <= sat16((-gradient_result[6] - gradient_result[7]) >>> 4);
      jacobian_y_gradient[2] <= sat16((-21'(half_y[2])) >>> 4);
      for (int i = 0; i < 3; i++) begin
        gradient_x_gradient[i] <= gradient_x[i];
      end
      for (int i = 0; i < 3; i++) begin
        gradient_y_gradient[i] <= gradient_y[i];
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_roll_gradient[i] <= jacobian_roll_half[i];
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_pitch_gradient[i] <= jacobian_pitch_half[i];
      end
      for (int i = 0; i < 3; i++) begin
        jacobian_z_gradient[i] <= jacobian_z_half[i];
      end
      for (int i = 0; i < 3; i++) begin
        residual_gradient[i] <= residual_half[i];
      end
      field_x_gradient <= field_x_half;
      field_y_gradient <= field_y_half;
      dx_gradient <= dx_half;
      dy_gradient <= dy_half;
      zero_gradient <= zero_half;
    end
  end

  // -------------------------------------------------------------------------
  // Layer 9: yaw column

  logic signed [15:0] yaw_a [YAW_OPS];
  logic signed [19:0] yaw_b [YAW_OPS];
  logic signed [19:0] yaw_result [YAW_OPS];
  logic signed [19:0] yaw_taps [units(YAW_OPS)][used(YAW_OPS)];
  logic               yaw_capture;
  logic               yaw_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yaw_start <= 1'b0;
    end else if (soft_clear) begin
      yaw_start <= 1'b0;
    end else begin
      yaw_start <= gradient_capture;
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_yaw_op
    assign yaw_a[2*axis] = dy_gradient;
    assign yaw_b[2*axis] = gradient_x_gradient[axis];
    assign yaw_a[2*axis+1] = dx_gradient;
    assign yaw_b[2*axis+1] = gradient_y_gradient[axis];
  end

  olv_field_layer #(
    .OPS(YAW_OPS),
    .SLOTS(SLOTS),
    .A_W(16),
    .B_W(20),
    .SHIFT(12),
    .OUT_W(20)
  ) yaw_layer (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .start(yaw_start),
    .operand_a(yaw_a),
    .operand_b(yaw_b),
    .result(yaw_result),
    .taps(yaw_taps),
    .capture(yaw_capture)
  );

  // The field turns with the mover, so (-By, Bx, 0) joins the yaw column.
  logic signed [20:0] turn [3];
  logic signed [15:0] jacobian_yaw [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_turn
    assign turn[axis] = yaw_result[2*axis] - yaw_result[2*axis+1];
  end

  assign jacobian_yaw[0] = sat16((turn[0] - (field_y_gradient >>> 3)) >>> 4);
  assign jacobian_yaw[1] = sat16((turn[1] + (field_x_gradient >>> 3)) >>> 4);
  assign jacobian_yaw[2] = sat16(turn[2] >>> 4);

  logic signed [15:0] row_jacobian [3][6];
  logic signed [15:0] row_residual [3];
  logic               zero_row;
  logic               row_clock;

  olv_clock_gate u_row_gate (
    .clk_i(clk),
    .enable_i(yaw_capture),
    .test_enable_i(test_enable),
    .gclk_o(row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 6; k++) begin
          row_jacobian[i][k] <= '0;
        end
      end
      for (int i = 0; i < 3; i++) begin
        row_residual[i] <= '0;
      end
      zero_row <= 1'b0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        row_jacobian[axis][0] <= jacobian_x_gradient[axis];
        row_jacobian[axis][1] <= jacobian_y_gradient[axis];
        row_jacobian[axis][2] <= jacobian_z_gradient[axis];
        row_jacobian[axis][3] <= jacobian_yaw[axis];
        row_jacobian[axis][4] <= jacobian_roll_gradient[axis];
        row_jacobian[axis][5] <= jacobian_pitch_gradient[axis];
      end
      for (int i = 0; i < 3; i++) begin
        row_residual[i] <= residual_gradient[i];
      end
      zero_row <= zero_gradient;
    end
  end

  // -------------------------------------------------------------------------
  // Row output, one axis every ROW_CYCLES

  localparam int EMIT = 2 * ROW_CYCLES + 1;

  logic [EMIT-1:0] emit_track;
  logic            emit;
  logic [1:0]      emit_axis;
  logic            output_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_track <= '0;
    end else if (soft_clear) begin
      emit_track <= '0;
    end else begin
      emit_track <= {emit_track[EMIT-2:0], yaw_capture};
    end
  end

  always_comb begin
    emit = 1'b0;
    emit_axis = 2'd0;
    for (int axis = 0; axis < 3; axis++) begin
      if (emit_track[axis*ROW_CYCLES]) begin
        emit = 1'b1;
        emit_axis = 2'(axis);
      end
    end
  end

  olv_clock_gate u_output_gate (
    .clk_i(clk),
    .enable_i(emit),
    .test_enable_i(test_enable),
    .gclk_o(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        row_j[i] <= '0;
      end
      row_r <= '0;
    end else if (zero_row) begin
      for (int i = 0; i < 6; i++) begin
        row_j[i] <= '0;
      end
      row_r <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        row_j[i] <= row_jacobian[emit_axis][i];
      end
      row_r <= row_residual[emit_axis];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (soft_clear) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= emit;
    end
  end

endmodule

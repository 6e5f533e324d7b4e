package olv_pkg;

  // window and frame
  localparam int SENSOR_ROWS = 12;
  localparam int SENSOR_COLS = 12;
  localparam int SENSORS = SENSOR_ROWS * SENSOR_COLS;
  localparam int WINDOW = 6;
  localparam int WINDOW_SENSORS = WINDOW * WINDOW;
  localparam int ROWS_PER_PASS = 3 * WINDOW_SENSORS;
  localparam int SLOTS = 4;
  localparam int ITERATIONS = 3;

  // MAC terms
  localparam int PARAMS = 6;
  localparam int NORMAL_TERMS = 21;
  localparam int TERMS = 27;

  // word widths
  localparam int SAMPLE_W = 16;
  localparam int POSE_W = 24;
  localparam int POS_W = 16;
  localparam int JAC_W = 16;
  localparam int ACC_W = 40;

  // memory select codes, MEM_ADDR bits 10:8
  localparam logic [2:0] MEM_FRAME = 3'd0;
  localparam logic [2:0] MEM_OFFSET = 3'd1;
  localparam logic [2:0] MEM_GAIN = 3'd2;
  localparam logic [2:0] MEM_TRIM = 3'd3;
  localparam logic [2:0] MEM_COEF = 3'd4;
  localparam logic [2:0] MEM_DECAY = 3'd5;

  // pose component order, also the Jacobian column order
  localparam int P_X = 0;
  localparam int P_Y = 1;
  localparam int P_Z = 2;
  localparam int P_YAW = 3;
  localparam int P_ROLL = 4;
  localparam int P_PITCH = 5;

  function automatic int rows_cycles(input int columns);
    return (TERMS + columns - 1) / columns;
  endfunction

endpackage

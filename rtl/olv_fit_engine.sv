// Fit engine: sequencer, window gatherer, field model, MAC array and solver for one frame's poses.
module olv_fit_engine
  import olv_pkg::*;
#(
  parameter int MAC_COLUMNS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        soft_clear,

  input  logic        frame_start,
  input  logic [7:0]  frame_number,
  input  logic [7:0]  rx_status,
  input  logic [15:0] reach,
  input  logic [15:0] damping,
  input  logic [15:0] threshold,
  input  logic [3:0]  slot_load,
  input  logic [3:0]  slot_enable_in,
  input  logic [5:0]  slot_mover_in [SLOTS],
  input  logic [23:0] slot_pose_in [SLOTS][PARAMS],
  output logic [3:0]  slot_enable,
  output logic [5:0]  slot_mover [SLOTS],
  output logic [7:0]  slot_status [SLOTS],
  output logic        engine_idle,

  output logic        fb_rd_en,
  output logic [7:0]  fb_rd_addr,
  input  logic [47:0] fb_rd_data,
  output logic        offset_rd_en,
  output logic [7:0]  offset_rd_addr,
  input  logic [47:0] offset_rd_data,
  output logic        gain_rd_en,
  output logic [7:0]  gain_rd_addr,
  input  logic [47:0] gain_rd_data,
  output logic        trim_rd_en,
  output logic [7:0]  trim_rd_addr,
  input  logic [31:0] trim_rd_data,
  output logic        coef_rd_en,
  output logic [7:0]  coef_rd_addr,
  input  logic [63:0] coef_rd_data,
  output logic        decay_rd_en,
  output logic [7:0]  decay_rd_addr,
  input  logic [31:0] decay_rd_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [7:0]  rec_byte,
  output logic        rec_last
);

  // These copy the latencies of olv_field_model and olv_mac_array, which model/engine.py holds too.
  // The engine testbench compares all three on every run.
  function automatic int field_latency(input int columns);
    case (columns)
      5: return 46;
      6: return 44;
      7: return 51;
      8: return 51;
      default: return 44;
    endcase
  endfunction

  localparam int ROW_CYCLES = rows_cycles(MAC_COLUMNS);
  localparam int SENSOR_PERIOD = 3 * ROW_CYCLES;
  localparam int PASS_SETUP = 17;
  localparam int FM_LATENCY = field_latency(MAC_COLUMNS);
  localparam int MAC_LATENCY = ROW_CYCLES + 3;
  localparam int CLEAR_OFFSET = PASS_SETUP + FM_LATENCY - 1;
  localparam int PASS_LENGTH = PASS_SETUP + (WINDOW_SENSORS - 1) * SENSOR_PERIOD + FM_LATENCY + 2 * ROW_CYCLES;

  logic [15:0] frame_reach;
  logic [15:0] frame_damping;
  logic [15:0] frame_threshold;
  logic [23:0] slot_pose [SLOTS][PARAMS];
  logic        pass_start;
  logic [1:0]  pass_slot;
  logic        mac_clear;

  logic               sensor_valid;
  logic signed [15:0] sensor_dx;
  logic signed [15:0] sensor_dy;
  logic signed [15:0] sensor_meas [3];
  logic               sensor_zero;
  logic               other_valid [SLOTS-1];
  logic signed [15:0] other_dx [SLOTS-1];
  logic signed [15:0] other_dy [SLOTS-1];
  logic               sensor_spacing;
  logic               sensor_tie;

  logic               row_valid;
  logic signed [15:0] row_j [PARAMS];
  logic signed [15:0] row_r;
  logic [15:0]        mac_j [PARAMS];

  logic [4:0]  acc_rd_index;
  logic [39:0] acc_rd_data;
  logic        load_valid;
  logic [4:0]  load_index;
  logic        solve_start;
  logic        solve_done;
  logic [23:0] delta [PARAMS];
  logic        singular;

  olv_fit_seq #(
    .PASS_LENGTH(PASS_LENGTH),
    .CLEAR_OFFSET(CLEAR_OFFSET),
    .MAC_LATENCY(MAC_LATENCY)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .test_enable(test_enable),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .rx_status(rx_status),
    .reach_in(reach),
    .damping_in(damping),
    .threshold_in(threshold),
    .slot_load(slot_load),
    .slot_enable_in(slot_enable_in),
    .slot_mover_in(slot_mover_in),
    .slot_pose_in(slot_pose_in),
    .reach(frame_reach),
    .damping(frame_damping),
    .threshold(frame_threshold),
    .slot_enable(slot_enable),
    .slot_mover(slot_mover),
    .slot_pose(slot_pose),
    .slot_status(slot_status),
    .engine_idle(engine_idle),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .mac_clear(mac_clear),
    .sensor_valid(sensor_valid),
    .sensor_zero(sensor_zero),
    .sensor_spacing(sensor_spacing),
    .sensor_tie(sensor_tie),
    .acc_rd_index(acc_rd_index),
    .load_valid(load_valid),
    .load_index(load_index),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .delta(delta),
    .singular(singular),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_byte(rec_byte),
    .rec_last(rec_last)
  );

  olv_window_gather #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_gather (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .reach(frame_reach),
    .slot_enable(slot_enable),
    .slot_pose(slot_pose),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data(fb_rd_data),
    .offset_rd_en(offset_rd_en),
    .offset_rd_addr(offset_rd_addr),
    .offset_rd_data(offset_rd_data),
    .gain_rd_en(gain_rd_en),
    .gain_rd_addr(gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .trim_rd_en(trim_rd_en),
    .trim_rd_addr(trim_rd_addr),
    .trim_rd_data(trim_rd_data),
    .sensor_valid(sensor_valid),
    .dx(sensor_dx),
    .dy(sensor_dy),
    .meas(sensor_meas),
    .zero(sensor_zero),
    .other_valid(other_valid),
    .other_dx(other_dx),
    .other_dy(other_dy),
    .spacing(sensor_spacing),
    .tie(sensor_tie)
  );

  olv_field_model #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_field (
    .clk(clk),
    .rst_n(rst_n),
    .soft_clear(soft_clear),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .mover(slot_mover[pass_slot]),
    .pose_z(slot_pose[pass_slot][P_Z]),
    .pose_yaw(slot_pose[pass_slot][P_YAW]),
    .pose_roll(slot_pose[pass_slot][P_ROLL]),
    .pose_pitch(slot_pose[pass_slot][P_PITCH]),
    .slot_mover(slot_mover),
    .slot_pose(slot_pose),
    .sensor_valid(sensor_valid),
    .dx(sensor_dx),
    .dy(sensor_dy),
    .meas(sensor_meas),
    .zero(sensor_zero),
    .other_valid(other_valid),
    .other_dx(other_dx),
    .other_dy(other_dy),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .decay_rd_en(decay_rd_en),
    .decay_rd_addr(decay_rd_addr),
    .decay_rd_data(decay_rd_data),
    .row_valid(row_valid),
    .row_j(row_j),
    .row_r(row_r)
  );

  for (genvar i = 0; i < PARAMS; i++) begin : gen_row
    assign mac_j[i] = row_j[i];
  end

  olv_mac_array #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(mac_clear),
    .row_valid(row_valid),
    .row_j(mac_j),
    .row_r(row_r),
    .busy(),
    .acc_rd_index(acc_rd_index),
    .acc_rd_data(acc_rd_data)
  );

  olv_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .soft_clear(soft_clear),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(acc_rd_data),
    .start(solve_start),
    .damping(frame_damping),
    .threshold(frame_threshold),
    .busy(),
    .done(solve_done),
    .delta(delta),
    .singular(singular)
  );

endmodule

// Sine of a 16-bit phase, Q1.14, from quadrant folding and a parabola per section.
// One phase a cycle, result five cycles after the phase register.
module olv_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [15:0] phase,
  output logic signed [15:0] value
);

  // quadrant folding
  logic        mirror;
  logic [13:0] offset;
  logic [13:0] folded;
  logic        special;

  assign mirror = phase[14];
  assign offset = phase[13:0];
  assign folded = mirror ? 14'd0 - offset : offset;
  assign special = mirror && offset == 14'd0;

  logic signed [19:0] table_c0;
  logic signed [16:0] table_c1;
  logic signed [11:0] table_c2;

  olv_sine_table u_table (
    .section(folded[13:10]),
    .c0(table_c0),
    .c1(table_c1),
    .c2(table_c2)
  );

  // coefficient lookup
  logic signed [19:0] c0_1;
  logic signed [16:0] c1_1;
  logic signed [11:0] c2_1;
  logic        [9:0]  frac_1;
  logic               special_1;
  logic               negative_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_1 <= '0;
      c1_1 <= '0;
      c2_1 <= '0;
      frac_1 <= '0;
      special_1 <= 1'b0;
      negative_1 <= 1'b0;
    end else begin
      c0_1 <= table_c0;
      c1_1 <= table_c1;
      c2_1 <= table_c2;
      frac_1 <= folded[9:0];
      special_1 <= special;
      negative_1 <= phase[15];
    end
  end

  // curvature times fraction
  logic signed [22:0] bend_2;
  logic signed [19:0] c0_2;
  logic signed [16:0] c1_2;
  logic        [9:0]  frac_2;
  logic               special_2;
  logic               negative_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bend_2 <= '0;
      c0_2 <= '0;
      c1_2 <= '0;
      frac_2 <= '0;
      special_2 <= 1'b0;
      negative_2 <= 1'b0;
    end else begin
      bend_2 <= c2_1 * $signed({1'b0, frac_1});
      c0_2 <= c0_1;
      c1_2 <= c1_1;
      frac_2 <= frac_1;
      special_2 <= special_1;
      negative_2 <= negative_1;
    end
  end

  // local slope
  logic signed [17:0] slope_3;
  logic signed [19:0] c0_3;
  logic        [9:0]  frac_3;
  logic               special_3;
  logic               negative_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_3 <= '0;
      c0_3 <= '0;
      frac_3 <= '0;
      special_3 <= 1'b0;
      negative_3 <= 1'b0;
    end else begin
      slope_3 <= c1_2 + (bend_2 >>> 10);
      c0_3 <= c0_2;
      frac_3 <= frac_2;
      special_3 <= special_2;
      negative_3 <= negative_2;
    end
  end

  // slope times both halves of the fraction
  logic signed [23:0] rise_high_4;
  logic signed [23:0] rise_low_4;
  logic signed [19:0] c0_4;
  logic               special_4;
  logic               negative_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_high_4 <= '0;
      rise_low_4 <= '0;
      c0_4 <= '0;
      special_4 <= 1'b0;
      negative_4 <= 1'b0;
    end else begin
      rise_high_4 <= slope_3 * $signed({1'b0, frac_3[9:5]});
      rise_low_4 <= slope_3 * $signed({1'b0, frac_3[4:0]});
      c0_4 <= c0_3;
      special_4 <= special_3;
      negative_4 <= negative_3;
    end
  end

  // sum, scale and sign
  logic signed [30:0] sum_5;
  logic signed [15:0] magnitude;

  assign sum_5 = (31'(c0_4) <<< 10) + (31'(rise_high_4) <<< 5) + 31'(rise_low_4);
  assign magnitude = 16'(sum_5 >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (special_4) begin
      value <= negative_4 ? -16'sd16384 : 16'sd16384;
    end else begin
      value <= negative_4 ? -magnitude : magnitude;
    end
  end

endmodule

// Reciprocal of a pivot as a 23-bit quotient and a binary exponent.
// At start the pivot is normalized to a mantissa m in [2^22, 2^23) with pivot ~ m * 2^exponent,
// and a restoring division then gives quotient = floor((2^45 - 1) / m), one bit per cycle.
// A pivot at or below zero is replaced by m = 2^22 and exponent 0.
module olv_reciprocal (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              soft_clear,
  input  logic              start,
  input  logic [39:0]       pivot,
  output logic              done,
  output logic [22:0]       quotient,
  output logic signed [5:0] exponent
);

  localparam int STEPS = 23;

  // normalization
  logic [5:0]  leading;
  logic [22:0] normalized;

  always_comb begin
    leading = '0;
    for (int i = 0; i < 39; i++) begin
      if (pivot[i]) begin
        leading = 6'(i);
      end
    end
  end

  always_comb begin
    if (leading >= 6'd22) begin
      normalized = 23'(pivot >> (leading - 6'd22));
    end else begin
      normalized = 23'(pivot << (6'd22 - leading));
    end
  end

  logic positive;

  assign positive = !pivot[39] && pivot != '0;

  // division steps
  logic       running;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (soft_clear) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && step == 5'(STEPS - 1);
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running && step == 5'(STEPS - 1)) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 1'b1;
      end
    end
  end

  logic        divider_clock;
  logic [22:0] mantissa;
  logic [22:0] remainder;
  logic [23:0] trial;

  olv_clock_gate divider_gate (
    .clk_i(clk),
    .enable_i(start || running),
    .test_enable_i(test_enable),
    .gclk_o(divider_clock)
  );

  assign trial = {remainder, 1'b1};

  always_ff @(posedge divider_clock) begin
    if (start) begin
      mantissa <= positive ? normalized : 23'h40_0000;
      exponent <= positive ? 6'(leading) - 6'sd22 : 6'sd0;
      remainder <= 23'h3F_FFFF;
      quotient <= '0;
    end else if (trial >= {1'b0, mantissa}) begin
      remainder <= 23'(trial - {1'b0, mantissa});
      quotient <= {quotient[21:0], 1'b1};
    end else begin
      remainder <= trial[22:0];
      quotient <= {quotient[21:0], 1'b0};
    end
  end

endmodule

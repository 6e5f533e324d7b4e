// One gradient sum of the field model with its negation and saturation
module adder_gradient (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] first_in,
  input  logic signed [19:0] third_in,
  output logic signed [19:0] value
);

  function automatic logic signed [19:0] sat20(input logic signed [27:0] total);
    if (total > 28'sd524287) begin
      return 20'sh7ffff;
    end
    if (total < -28'sd524288) begin
      return -20'sh80000;
    end
    return total[19:0];
  endfunction

  logic signed [19:0] first;
  logic signed [19:0] third;
  logic signed [27:0] total;

  assign total = 28'(23'(first) + 23'(third) + (23'(third) <<< 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      third <= '0;
      value <= '0;
    end else begin
      first <= first_in;
      third <= third_in;
      value <= sat20(-total);
    end
  end

endmodule

// Decay table read and linear interpolation, one read a cycle, the value three cycles after its read.
module olv_decay_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               read,
  input  logic               harmonic,
  input  logic        [6:0]  index,
  input  logic        [5:0]  frac,
  output logic               decay_rd_en,
  output logic        [7:0]  decay_rd_addr,
  input  logic        [31:0] decay_rd_data,
  output logic signed [16:0] value,
  output logic signed [15:0] slope
);

  assign decay_rd_en = read;
  assign decay_rd_addr = {harmonic, index};

  // fraction follows its read
  logic [5:0] frac_1;
  logic [5:0] frac_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_1 <= '0;
      frac_2 <= '0;
    end else begin
      frac_1 <= frac;
      frac_2 <= frac_1;
    end
  end

  // table word straight from the macro
  logic [31:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= decay_rd_data;
    end
  end

  // interpolation
  logic signed [22:0] step;
  logic signed [15:0] base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      base <= '0;
      slope <= '0;
    end else begin
      step <= $signed(entry[15:0]) * $signed({1'b0, frac_2});
      base <= $signed(entry[31:16]);
      slope <= $signed(entry[15:0]);
    end
  end

  assign value = base + 17'(step >>> 6);

endmodule

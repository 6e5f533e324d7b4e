// Decay table reads and linear interpolation for both harmonics of two movers.
// Four reads go out LEAD cycles after start (primary first and third harmonic,
// then the other mover), and seven cycles after the first read every value
// sits in its place in a four-deep chain for the caller to capture.
module olv_decay_interp #(
  parameter int LEAD = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_clear,
  input  logic               start,
  input  logic        [6:0]  index_primary,
  input  logic        [5:0]  frac_primary,
  input  logic        [6:0]  index_other,
  input  logic        [5:0]  frac_other,
  output logic               decay_rd_en,
  output logic        [7:0]  decay_rd_addr,
  input  logic        [31:0] decay_rd_data,
  output logic signed [16:0] value [4],
  output logic signed [15:0] slope [4]
);

  localparam int TRACK = LEAD + 3;

  // read sequence
  logic [TRACK-1:0] track;
  logic [3:0]       reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
    end else if (soft_clear) begin
      track <= '0;
    end else begin
      track <= {track[TRACK-2:0], start};
    end
  end

  assign reading = track[TRACK-1:LEAD-1];

  always_comb begin
    decay_rd_en = reading != 4'd0;
    decay_rd_addr = '0;
    if (reading[0]) begin
      decay_rd_addr = {1'b0, index_primary};
    end
    if (reading[1]) begin
      decay_rd_addr = {1'b1, index_primary};
    end
    if (reading[2]) begin
      decay_rd_addr = {1'b0, index_other};
    end
    if (reading[3]) begin
      decay_rd_addr = {1'b1, index_other};
    end
  end

  // fraction follows its read
  logic [5:0] frac_0;
  logic [5:0] frac_1;
  logic [5:0] frac_2;

  assign frac_0 = reading[0] || reading[1] ? frac_primary : frac_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_1 <= '0;
      frac_2 <= '0;
    end else begin
      frac_1 <= frac_0;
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
  logic signed [15:0] gradient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      base <= '0;
      gradient <= '0;
    end else begin
      step <= $signed(entry[15:0]) * $signed({1'b0, frac_2});
      base <= $signed(entry[31:16]);
      gradient <= $signed(entry[15:0]);
    end
  end

  logic signed [16:0] value_chain [4];
  logic signed [15:0] slope_chain [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        value_chain[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        slope_chain[i] <= '0;
      end
    end else begin
      value_chain[0] <= base + (step >>> 6);
      slope_chain[0] <= gradient;
      for (int k = 1; k < 4; k++) begin
        value_chain[k] <= value_chain[k-1];
        slope_chain[k] <= slope_chain[k-1];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_out
    assign value[i] = value_chain[3-i];
    assign slope[i] = slope_chain[3-i];
  end

endmodule

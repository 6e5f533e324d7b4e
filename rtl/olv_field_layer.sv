// One layer of the field model spreads OPS independent operations over a few
// pipelined units, one operation per unit and cycle, in slot order from start.
// A unit is a multiplier whose product is shifted right and saturated, or a
// sine unit. Results shift down a short chain behind each unit, so in the
// capture cycle every result sits at a fixed place and is read in parallel.
module olv_field_layer #(
  parameter int OPS = 8,
  parameter int SLOTS = 12,
  parameter bit SINE = 1'b0,
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int SHIFT = 0,
  parameter int OUT_W = 16,
  localparam int UNITS = (OPS + SLOTS - 1) / SLOTS,
  localparam int USED = (OPS + UNITS - 1) / UNITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    soft_clear,
  input  logic                    start,
  input  logic signed [A_W-1:0]   operand_a [OPS],
  input  logic signed [B_W-1:0]   operand_b [OPS],
  output logic signed [OUT_W-1:0] result [OPS],
  output logic signed [OUT_W-1:0] taps [UNITS][USED],
  output logic                    capture
);

  localparam int PIPE = SINE ? 5 : 2;
  localparam int TRACK = USED + PIPE;
  localparam int PRODUCT_W = A_W + B_W;

  // slot tracking
  logic [TRACK-1:0] track;
  logic [USED-1:0]  issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
    end else if (soft_clear) begin
      track <= '0;
    end else begin
      track <= {track[TRACK-2:0], start};
    end
  end

  assign issue[0] = start;
  for (genvar t = 1; t < USED; t++) begin : g_issue
    assign issue[t] = track[t-1];
  end

  assign capture = track[TRACK-1];

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (issue[USED-1:1] == '0);
    end
  end

  for (genvar j = 0; j < UNITS; j++) begin : g_unit

    // operand selection
    logic signed [A_W-1:0] masked_a [USED];
    logic signed [B_W-1:0] masked_b [USED];
    logic signed [A_W-1:0] pick_a;
    logic signed [B_W-1:0] pick_b;

    for (genvar t = 0; t < USED; t++) begin : g_slot
      if (t * UNITS + j < OPS) begin : g_op
        assign masked_a[t] = issue[t] ? operand_a[t*UNITS+j] : '0;
        assign masked_b[t] = issue[t] ? operand_b[t*UNITS+j] : '0;
      end else begin : g_spare
        assign masked_a[t] = '0;
        assign masked_b[t] = '0;
      end
    end

    always_comb begin
      pick_a = '0;
      pick_b = '0;
      for (int t = 0; t < USED; t++) begin
        pick_a = pick_a | masked_a[t];
        pick_b = pick_b | masked_b[t];
      end
    end

    logic signed [A_W-1:0] hold_a;
    logic signed [B_W-1:0] hold_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_a <= '0;
        hold_b <= '0;
      end else begin
        hold_a <= pick_a;
        hold_b <= pick_b;
      end
    end

    // unit
    logic signed [OUT_W-1:0] chain [USED];

    if (SINE) begin : g_sine
      olv_sincos u_sincos (
        .clk(clk),
        .rst_n(rst_n),
        .phase(hold_a[15:0]),
        .value(chain[0])
      );
    end else begin : g_multiply
      // Two half products in the first stage, their sum in the second with
      // the shift and saturation, so no stage holds a full multiplier.
      localparam int LOW_W = B_W / 2;
      localparam int HIGH_W = B_W - LOW_W;

      logic signed [A_W+LOW_W:0]     low_product;
      logic signed [A_W+HIGH_W-1:0]  high_product;
      logic signed [PRODUCT_W-1:0]   product;
      logic signed [PRODUCT_W-1:0]   shifted;
      logic                          high;
      logic                          low;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low_product <= '0;
          high_product <= '0;
        end else begin
          low_product <= hold_a * $signed({1'b0, hold_b[LOW_W-1:0]});
          high_product <= hold_a * $signed(hold_b[B_W-1:LOW_W]);
        end
      end

      assign product = (PRODUCT_W'(high_product) <<< LOW_W) + PRODUCT_W'(low_product);
      assign shifted = product >>> SHIFT;
      assign high = !shifted[PRODUCT_W-1] && shifted[PRODUCT_W-2:OUT_W-1] != '0;
      assign low = shifted[PRODUCT_W-1] && shifted[PRODUCT_W-2:OUT_W-1] != '1;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chain[0] <= '0;
        end else if (high) begin
          chain[0] <= {1'b0, {(OUT_W-1){1'b1}}};
        end else if (low) begin
          chain[0] <= {1'b1, {(OUT_W-1){1'b0}}};
        end else begin
          chain[0] <= shifted[OUT_W-1:0];
        end
      end
    end

    // result chain
    for (genvar k = 1; k < USED; k++) begin : g_chain
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chain[k] <= '0;
        end else begin
          chain[k] <= chain[k-1];
        end
      end
    end

    for (genvar t = 0; t < USED; t++) begin : g_result
      assign taps[j][t] = chain[t];
      if (t * UNITS + j < OPS) begin : g_op
        assign result[t*UNITS+j] = chain[USED-1-t];
      end
    end
  end

endmodule

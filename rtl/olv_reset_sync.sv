module olv_reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode_i,
  output logic rst_n_o
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // scan shift must not reset the domain it feeds
  assign rst_n_o = synced | test_mode_i;

endmodule

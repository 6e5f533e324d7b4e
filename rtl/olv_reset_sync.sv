module olv_reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode_i,
  output logic rst_n_o
);

  logic async_rst_n;
  logic first_stage;
  logic synced;

  // Test mode keeps these two flops out of reset as well, because a reset
  // request can come from a scan flop that toggles during shift.
  assign async_rst_n = rst_n_i | test_mode_i;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      synced <= first_stage;
    end
  end

  // scan shift must not reset the domain it feeds
  assign rst_n_o = synced | test_mode_i;

endmodule

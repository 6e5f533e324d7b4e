// Gray-pointer FIFO between two asynchronous clocks.
// The write side stores rows in flops behind clock gates and passes its Gray
// pointer to the read side through a two-flop synchronizer, and the read side
// does the same in the other direction. Full and empty compare a local pointer
// with the synchronized one, so both are pessimistic by the synchronizer delay.
module olv_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [ADDRESS_BITS:0] wr_binary;
  logic [ADDRESS_BITS:0] wr_binary_next;
  logic [ADDRESS_BITS:0] wr_gray;
  logic [ADDRESS_BITS:0] wr_gray_synced;
  logic [ADDRESS_BITS:0] rd_binary;
  logic [ADDRESS_BITS:0] rd_binary_next;
  logic [ADDRESS_BITS:0] rd_gray;
  logic [ADDRESS_BITS:0] rd_gray_synced;
  logic                  write;
  logic                  read;
  logic [DEPTH-1:0][WIDTH-1:0] rows;

  // write side
  assign write = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + (ADDRESS_BITS + 1)'(write);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  assign wr_full = wr_gray == {~rd_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], rd_gray_synced[ADDRESS_BITS-2:0]};

  olv_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .data_i(rd_gray),
    .data_o(rd_gray_synced)
  );

  // storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    // Icarus misreads the inline genvar in these expressions, so the row number goes through a localparam.
    localparam int INDEX = row;
    logic row_clk;

    olv_clock_gate row_gate (
      .clk_i(wr_clk),
      .enable_i(write && wr_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(INDEX)),
      .test_enable_i(test_enable),
      .gclk_o(row_clk)
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign rows[INDEX] = row_data;
  end

  // read side
  assign read = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + (ADDRESS_BITS + 1)'(read);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_data = rows[rd_binary[ADDRESS_BITS-1:0]];

  olv_sync #(
    .WIDTH(ADDRESS_BITS + 1)
  ) wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .data_i(wr_gray),
    .data_o(wr_gray_synced)
  );

endmodule

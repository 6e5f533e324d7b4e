// Scan shift and capture through every chain of the gate-level netlist, against a
// model of each chain in the flow's chain order (+order=FILE, from chains.py). A lockup
// latch passes its bit on within the cycle, and a falling-edge flop at the head takes
// the scan input half a cycle after the rising edge, so neither adds a shift cycle.
`timescale 1ns/1ps

module tb_scan;

  localparam int CHAINS = 4;

  logic clk_i = 0;
  logic rst_n_i = 1;
  logic spi_sck_i = 0;
  logic spi_cs_n_i = 1;
  logic spi_mosi_i = 0;
  logic sensor_clk_i = 0;
  logic sensor_strobe_i = 0;
  logic [3:0] sensor_data_i = 0;
  logic test_mode_i = 1;
  logic scan_en_i = 1;
  logic [3:0] scan_in_i = 0;
  wire spi_miso_o;
  wire sensor_conv_o;
  wire pose_clk_o;
  wire [7:0] pose_data_o;
  wire pose_valid_o;
  wire pose_irq_o;
  wire [3:0] scan_out_o;
  wire [3:0] reserved_io;

  olivinex_pe dut (.*);

  `include "probes.vh"

  // chain order, and the model's bit and whether it is known, by position
  int flop [CHAINS][$];
  bit falling [CHAINS][$];
  bit model [CHAINS][$];
  bit known [CHAINS][$];
  int errors = 0;
  int compared [CHAINS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("mismatch: %s", message);
  endtask

  task automatic read_order();
    string path;
    int file;
    int chain, index, fall;
    if (!$value$plusargs("order=%s", path)) $fatal(1, "no +order=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, index, fall) == 3) begin
      if (chain < 0 || chain >= CHAINS || index < 0 || index >= SCAN_FLOPS) $fatal(1, "bad line in %s", path);
      flop[chain].push_back(index);
      falling[chain].push_back(fall != 0);
      model[chain].push_back(1'b0);
      known[chain].push_back(1'b0);
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (flop[chain].size() == 0) $fatal(1, "chain %0d is empty in %s", chain, path);
    end
  endtask

  // Bits move one position on the edges that clock the receiving flop.
  task automatic advance(input bit edge_falling, input logic [3:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = flop[chain].size() - 1; position >= 0; position--) begin
        if (falling[chain][position] == edge_falling) begin
          model[chain][position] = position == 0 ? bits[chain] : model[chain][position - 1];
          known[chain][position] = position == 0 ? 1'b1 : known[chain][position - 1];
        end
      end
    end
  endtask

  // One clock cycle: compare the chain outputs, drive the scan inputs, rising edge, falling edge
  task automatic cycle(input bit enable);
    logic [3:0] bits = 4'($urandom);
    scan_en_i = enable;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int last = flop[chain].size() - 1;
      if (!enable && scan_out_o[chain] !== 1'b0)
        fail($sformatf("chain %0d output is %b with the scan enable low", chain, scan_out_o[chain]));
      if (enable && known[chain][last]) begin
        compared[chain]++;
        if (scan_out_o[chain] !== model[chain][last])
          fail($sformatf("chain %0d put out %b, the model %b", chain, scan_out_o[chain], model[chain][last]));
      end
    end
    scan_in_i = bits;
    #4 clk_i = 1;
    advance(0, bits);
    #5 clk_i = 0;
    advance(1, bits);
  endtask

  // Every flop must hold what the model says
  task automatic compare_state(input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < flop[chain].size(); position++) begin
        if (!known[chain][position] || flop_state[flop[chain][position]] !== model[chain][position])
          fail($sformatf("after %s, chain %0d position %0d holds %b, the model %b", phase, chain, position,
                         flop_state[flop[chain][position]], model[chain][position]));
      end
    end
  endtask

  initial begin
    int shift = 0;
    int changed = 0;

    read_order();
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift = flop[chain].size() > shift ? flop[chain].size() : shift;
      compared[chain] = 0;
    end
    shift += 4;
    #20;

    // load
    repeat (shift) cycle(1);
    #1 compare_state("load");

    // capture
    cycle(0);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < flop[chain].size(); position++) begin
        changed += flop_state[flop[chain][position]] != model[chain][position];
        model[chain][position] = flop_state[flop[chain][position]];
        known[chain][position] = 1'b1;
      end
    end
    $display("capture changed %0d flops", changed);
    if (changed == 0) fail("capture changed no flop");

    // unload, and load again
    repeat (shift) cycle(1);
    #1 compare_state("unload");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out_o", chain, flop[chain].size(), compared[chain]);
      if (compared[chain] < flop[chain].size()) fail($sformatf("chain %0d: too few bits compared", chain));
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule

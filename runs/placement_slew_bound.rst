Placement at five columns, and the slew bound
=============================================

Two runs of the flow through timing repair, each from synthesis with eight
threads, under the conditions of the earlier placements: scan flops, clock
gates, 5% derates and 0.2 ns setup uncertainty, ideal clocks, setup at the
slow corner and hold at the fast one. The figures are read from the saved
``7_repair.odb`` by ``flow/report_paths.tcl`` (``make -f flow/Makefile
reports``).

The first run, ``placement_five_columns``, took 34e645e: five MAC columns, the
field model with every multiplier operand registered, and the timing changes
to the BIST compare, sequencer, MAC array and solver. It ended at a WNS of
-0.547 ns. Its two worst groups were::

    u_fb0 A_DOUT[20]  5.438  mux2_1  a22oi_1 (0.906 slew)  nand3_1
        -> u_regfile.mem_read_value[20]                        -0.547 ns
    u_field.g_sine[0].g_op[11].phase[3] ... o21ai_1 (0.080 pF, 1.226 slew,
        1.003 ns) ... o21ai_1 (0.639 slew) -> g_sine[1].hold[15]  -0.527 ns

The first is an SPI read of a macro through the memory select into the
register file, which breaks the rule that read data goes straight into a
register. SPI reads now select from the BIST capture registers, which hold the
macro output from the end of ``ACCESS_DATA`` while ``mem_done`` is high
(573f2a6). The second has 4.5 ns of real logic, but two weak gates on long
wires cost 1.3 ns. The kit's Liberty allows slews up to 2.5 ns, so
``repair_design`` left them alone, and setup repair runs without buffering.
We now bound signal slews at 0.7 ns, about a tenth of the period, before
``repair_design`` in the placement stage (4c1693d).

.. list-table::
   :header-rows: 1

   * - Figure
     - placement_five_columns (34e645e)
     - placement_slew_bound (4c1693d)
   * - setup WNS, slow (ns)
     - -0.547
     - -0.008
   * - setup TNS, slow (ns)
     - -4.43
     - -0.01
   * - hold WNS, fast (ns)
     - 0.032
     - 0.04
   * - trial global route overflow
     - 385
     - 95
   * - design area after repair (um^2)
     - 2,142,341
     - 2,155,441
   * - fill of the ``u_fb0``-``u_fb1`` channel
     - 0.62
     - 0.66
   * - flow time, synthesis to reports and picture
     - 13 min 7 s
     - 13 min 6 s

Both runs have 86,100 logic cells by the sign-off size check (``signoff run
--only size`` on the netlist of 573f2a6; the first run's netlist differs only
in the SPI read select), a cell area of 1,521,922 um^2, macros of
475,557 um^2, a core of 1,995.84 um and a die of 2,721.60 um.

Worst path into each unit in ``placement_slew_bound``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Depth
   * - field model
     - -0.008
     - 35
   * - gatherer
     - 0.093
     - 33
   * - solver
     - 0.093
     - 40
   * - MAC array
     - 0.103
     - 40
   * - sequencer
     - 0.335
     - 35
   * - memory system
     - 0.548
     - 2
   * - pose transmitter
     - 0.590
     - 20
   * - register file
     - 2.722
     - 11
   * - receiver
     - 4.085
     - 9
   * - SPI slave
     - 5.478
     - 2

The worst path left is again a sine unit's operand, from ``g_sine[0]``'s
phase register through the phase sum into ``g_sine[0].hold[14]``, and it now
has no long-wire stage. The in-session report at the end of repair gave
+0.08 ns; the figure above is the one read back from the saved database.
Several units sit within 0.1 ns of zero, which clock skew will take once the
trees are built, so the field model's operand select, the gatherer's
position difference and the solver's reciprocal need another stage or a
shorter path before clock tree synthesis.

Not checked in these runs: clock trees and skew, shift and mbist timing at
placement, scan chains (not stitched), routing, DRC and extracted timing. The
trial global route still ends with congestion (95 overflow), most of it at the
east end of the west SRAM column.

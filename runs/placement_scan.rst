First placement with scan flops
===============================

This is the first run of the whole chip through timing repair at placement,
on 53d8e5d with eight threads. Every flop was swapped for
``sg13g2_sdfrbpq_1`` before the core was sized, and the clock gates, 5%
derates and 0.2 ns setup uncertainty of the func constraints were in. Clocks
are ideal and wires are estimated from placement. Setup is read at the slow
corner (1.08 V, 125 C) and hold at the fast one.

Floorplan and placement
-----------------------

Scan raised the cell area from 1,769,840 to 2,031,012 um^2, so the core grew
to 2,207.52 um (die 2,933.28 um). Global placement added 10,354 buffers and
6,250 tie cells, one for every flop without a reset, and ended at a
utilization of 0.567 by the floorplan check's measure (cells and macros over
the core less the keep-out).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 5 min 35 s
   * - floorplan, pads, grid
     - 21 s
   * - global placement
     - 5 min 19 s
   * - repair_design and detailed placement
     - 1 min 3 s
   * - timing repair
     - 7 min 52 s

The picture ``placed.png`` shows the flops of each unit in its own colour:
field model green, MAC yellow, solver cyan, gatherer magenta, sequencer red,
receiver dark green, memory system dark magenta and pose transmitter blue.
The macros sit as the plan places them, and the keep-out is empty. The field
model, 50,000 cells before its redesign, spreads over most of the core, which
pushes the MAC array to the east edge and the solver to the south-east instead
of the centre.

Timing repair
-------------

The first repair reached a WNS of -1.967 ns and left 916 failing endpoints::

    final |       0 |     311 |      287 |      0 |   148 |    +0.1% |   -1.967 |      -53.2 |     -215.6 |    916 | u_core.u_mem_system.u_mbist.fail\[5\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Its 287 ``rebuffer`` cells were not spread along long wires. They formed
chains of 12 to 48 ``sg13g2_buf_1`` within about 30 um, on the very paths
being repaired: the MAC path below picked up 33 of them and 3.6 ns. We
therefore run setup repair without buffering (``-skip_buffering`` in
``flow/repair.tcl``, abe9fa7), here on the same 6_place database. Sizing and pin swaps alone left the WNS where it was,
which is set by the BIST path, and cleared most of the rest.

.. list-table::
   :header-rows: 1

   * - Figure (fresh session after repair)
     - With buffering
     - Sizing only
   * - setup WNS, slow (ns)
     - -1.965
     - -1.968
   * - setup TNS, slow (ns)
     - -251.07
     - -61.63
   * - failing endpoints (repair log)
     - 916
     - 315
   * - hold WNS, fast (ns)
     - 0.032
     - 0.032
   * - hold buffers
     - 159
     - 159
   * - repair time
     - 7 min 52 s
     - 4 min 30 s

Worst path into each unit
-------------------------

``make -f flow/Makefile reports`` lists the worst setup path that ends in each
unit at the slow corner. Reset pins are left out, since the reset release has
its own bound (2.35 ns of slack at the worst recovery check). Depth counts
the cells after the launching register, buffers included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack with buffering (ns)
     - Slack, sizing only (ns)
     - Depth
     - Start
     - End
   * - memory system (BIST)
     - -1.965
     - -1.968
     - 11
     - ``u_coef`` ``A_DOUT[61]``
     - ``u_mbist.fail[5]``
   * - solver
     - -1.317
     - -0.815
     - 45
     - ``u_solver.product_term[0]``
     - ``u_solver.accumulator[45]``
   * - sequencer
     - -0.546
     - -0.441
     - 43
     - ``u_seq.solve_slot[0]``
     - ``u_seq.slot_pose[531]``
   * - MAC
     - -1.051
     - -0.408
     - 34
     - ``u_mac.gen_column[5].left_operand[4]``
     - ``u_mac.gen_column[5].product[30]``
   * - field model
     - -0.392
     - 0.018
     - 37
     - ``u_field.term_layer.g_unit[1].hold_a[5]``
     - ``g_unit[1].g_multiply.high_product[26]``
   * - gatherer
     - -0.409
     - 0.039
     - 39
     - ``u_gather.square[2]``
     - ``u_gather.best_room[32]``
   * - pose transmitter
     - -0.025
     - 0.096
     - 26
     - ``u_seq.byte_index[3]``
     - ``u_pose_tx.queue[69][6]``
   * - regfile
     - 2.864
     - 2.864
     - 14
     - ``u_spi_slave.reg_wdata[12]``
     - ``u_regfile.word_address[4]``
   * - receiver
     - 4.163
     - 4.163
     - 5
     - ``word_fifo.gen_row[1].row_data[50]``
     - ``u_receiver.rx_wr_addr[3]``
   * - SPI slave
     - 6.125
     - 6.125
     - 2
     - ``u_spi_slave.command[0]``
     - ``u_spi_slave.reg_address[0]``

The causes, from the cells along each path after the sizing-only repair:

* BIST. The comparator reads the macro's data output directly. The macro
  takes 5.47 ns from clock to ``A_DOUT``, and the compare and OR reduction
  (``nor4``, ``nand3``, ``o21ai``, ``nand4``, ``o21ai``, ``a21oi`` with three
  buffers) take 3.0 ns more. A register on the read data ahead of the compare
  removes the path, at one cycle of BIST latency.
* Solver. The 46-bit accumulate is a ripple carry of alternating ``nand2``
  and ``nor2`` cells, about 30 stages from ``product_term`` to bit 45.
  Splitting the add into two registered halves would fit it.
* Sequencer. ``solve_slot`` selects one slot's pose for the update through a
  ``buf_8`` and ``buf_16`` tree over some 540 bits, and the add follows in the
  same cycle. Registering the selected pose first would fit it.
* MAC. Each column forms its 16 x 16 product in one cycle: 14 XOR levels of
  partial products, then a 15-stage carry. Registered partial products, as the
  solver already uses, would fit it.
* Field model, gatherer and pose transmitter pass with under 0.1 ns, which
  the clock tree's skew can take away.

The worst path, as OpenSTA reports it::

    Startpoint: u_core.u_mem_system.u_coef.macro
    Endpoint: u_core.u_mem_system.u_mbist.fail[5]$_DFFE_PN0P_
       0.000    0.000 ^ u_core.u_mem_system.u_coef.macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
       5.474    5.474 ^ u_core.u_mem_system.u_coef.macro/A_DOUT[60] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.173    5.647 ^ wire58563/X (sg13g2_buf_8)
       0.080    5.727 v _312644_/Y (sg13g2_inv_4)
       0.231    5.959 ^ _394044_/Y (sg13g2_nor4_2)
       0.207    6.166 v _394046_/Y (sg13g2_nand3_1)
       0.553    6.719 ^ _394054_/Y (sg13g2_o21ai_1)
       0.314    7.033 ^ place47513/X (sg13g2_buf_8)
       0.585    7.617 v _394088_/Y (sg13g2_nand4_1)
       0.312    7.929 v place46759/X (sg13g2_buf_4)
       0.222    8.151 ^ _394090_/Y (sg13g2_o21ai_1)
       0.231    8.383 ^ place46068/X (sg13g2_buf_8)
       0.107    8.489 v _394098_/Y (sg13g2_a21oi_2)
                8.489   data arrival time
      -0.200    6.943   clock uncertainty
      -0.418    6.524   library setup time
                -1.965   slack (VIOLATED)

Congestion
----------

A trial global route of the repaired placement (``flow/congestion.tcl``,
Metal2 to Metal5) took 1 min 19 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          527024        195092           37.02%             0 /  1 / 76
    Metal3          922628        284025           30.78%             3 /  0 / 53
    Metal4         1300788        148496           11.42%             1 /  2 / 19
    Metal5         1571606         74220            4.72%             2 /  0 / 42
    Total          4322046        701833           16.24%             6 /  3 / 190

All 168 congested cells lie between x = 700 and 1,000 um and y = 1,000 and
1,300 um, at the east ends of the gap between ``u_fb1`` and ``u_offset`` and
of the offset and gain channel, where the gatherer's reads leave the west
column. The channels themselves are not full:

.. list-table::
   :header-rows: 1

   * - Region
     - Cell fill of the rows
   * - channel ``u_fb0``-``u_fb1``
     - 0.54
   * - channel ``u_offset``-``u_gain``
     - 0.48
   * - channel ``u_coef``-``u_decay``
     - 0.15
   * - whole core
     - 0.52

Constraint check
----------------

check-design passes in func, shift and mbist. Until the chains are stitched,
it counts the 35,986 open SCD and SCE pins apart instead of failing them as
unconstrained endpoints. On a copy of the constraints with the SPI input
delays cut down to ``spi_cs_n_i`` and a false path from a misspelt port, it
failed as it should::

    [WARNING STA-0366] port 'spi_mosi_in' not found.
    check_setup (func): Warning: There is 1 input port missing set_input_delay.
      spi_mosi_i
    check_setup (func): Warning: There are 35989 unconstrained endpoints.

The early sign-off run on the globally placed database gives SIGNOFF
PARTIAL, with sdc (31 of 31), constrained (26 of 26) and exceptions (3 of 3)
passing. It notes the open scan pins, which only an early run allows.

What was not checked
--------------------

Clocks are ideal, so skew, the macros' clock arrival against their read
registers and the sensor capture tree are open. Only func was repaired. The
shift and mbist modes pass check-design and the early sign-off run but were
not timed here. The chains are not stitched, so the 35,986 SCD and SCE pins
are open. The grid stage warns 65 times (``PDN-0110``) that no via joins
Metal1 to TopMetal1 at x = 981.6 um, the east edge of the west column, where
the rails end at the macro halo. The grid itself passes the connectivity
check. No signal was routed beyond the trial global route.

Placement after the field model redesign
========================================

We reran the flow from synthesis on 8d4b945, whose RTL brought the field model's
modulo schedule over eight shared multipliers and the timing changes to the
MAC array, solver and gatherer. Setup repair ran without buffering. The
conditions are those of the first placement: scan flops, clock gates, 5%
derates and 0.2 ns setup uncertainty, ideal clocks, slow corner for setup and
fast for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement, sizing only
     - After the redesign
   * - cells after buffer removal
     - 111,744
     - 92,378
   * - cell area with scan flops (um^2)
     - 2,031,012
     - 1,549,140
   * - core side, die side (um)
     - 2,207.52, 2,933.28
     - 1,995.84, 2,721.60
   * - synthesis time
     - 5 min 35 s
     - 3 min 8 s
   * - global placement time
     - 5 min 19 s
     - 3 min 56 s
   * - setup WNS, slow (ns)
     - -1.968
     - -2.493
   * - setup TNS, slow (ns)
     - -61.63
     - -126.04
   * - failing endpoints (repair log)
     - 315
     - 408
   * - hold WNS, fast (ns)
     - 0.032
     - 0.032
   * - trial global route overflow
     - 190 (with buffering)
     - 213
   * - design area after repair (um^2)
     - 2,700,298
     - 2,207,453

The picture now shows the field model (green) above the table pair, as the
plan wants it, with the gatherer (magenta) east of the west column and the
pose transmitter (blue) at the east edge. The MAC array (yellow) sits in the
north-east and the solver (cyan) in the north rather than in the centre.

Worst path into each unit
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Depth
     - Start
     - End
   * - memory system (BIST)
     - -2.493
     - 11
     - ``u_coef`` ``A_DOUT[60]``
     - ``u_mbist.fail[5]``
   * - field model
     - -1.706
     - 41
     - ``u_field.combined[1393]``
     - ``u_field.g_unit[0].hold_b[12]``
   * - sequencer
     - -0.084
     - 36
     - ``u_solver.delta[97]``
     - ``u_seq.slot_pose[108]``
   * - gatherer
     - -0.026
     - 5
     - ``u_fb0`` ``A_DOUT[33]``
     - ``u_gather.raw_word[33]``
   * - solver
     - -0.012
     - 37
     - ``u_solver.operand_a[20]``
     - ``u_solver.partial_high[30]``
   * - MAC
     - 0.039
     - 33
     - ``u_mac.fresh``
     - ``u_mac.accumulator[859]``
   * - pose transmitter
     - 0.306
     - 18
     - ``u_seq.record_slot[0]``
     - ``u_pose_tx.queue[65][5]``
   * - regfile
     - 2.757
     - 7
     - ``u_spi_slave.reg_wdata[0]``
     - ``u_regfile.frame_done``
   * - receiver
     - 4.410
     - 8
     - ``word_fifo.gen_row[1].row_data[49]``
     - ``u_receiver.rx_wr_addr[3]``
   * - SPI slave
     - 6.113
     - 2
     - ``u_spi_slave.read_data[1]``
     - ``u_spi_slave.shift_out[1]``

The causes:

* BIST. Unchanged: the comparator still reads ``A_DOUT`` directly, 5.47 ns
  after the clock, and the compare and OR reduction follow in the same cycle.
* Field model. A 20-stage carry chain and a saturation select (``nor4``,
  then ``buf_16`` to its 6 loads) end at 5.7 ns. The operand select of the
  shared multiplier follows, and its last ``o21ai_1`` drives 0.114 pF of
  wire to ``hold_b`` with a 1.7 ns slew, which costs 1.39 ns. Registering the
  saturated value ahead of the operand select removes both, and the wire is
  one that buffering would shorten.
* Sequencer. The pose update adds ``delta`` with a 20-stage carry and then
  selects through ``buf_8`` and ``buf_16`` into ``slot_pose``.
* Gatherer. The frame-buffer read passes an ``o21ai`` select (fb0 or fb1) and
  two ``buf_8`` on its way from the macro to ``raw_word``, where the plan
  wants the read data straight into a register.
* Solver and MAC are within 0.04 ns of zero, which clock skew can take.

Congestion and channels
-----------------------

The trial global route took 1 min 59 s and ended with 213 overflow::

    Metal2          434461        166701           38.37%             0 /  1 / 39
    Metal3          757576        249767           32.97%             2 /  0 / 77
    Metal4         1068894        207481           19.41%             0 /  2 / 31
    Metal5         1290564        132449           10.26%             3 /  0 / 66
    Total          3551495        756398           21.30%             5 /  3 / 213

Of the 198 congested cells, 141 lie between x = 800 and 1,000 um and
y = 1,100 and 1,400 um, at the east end of the west column, and the rest
over the column between x = 500 and 700 um. The channels are filled to 0.53
(``u_fb0``-``u_fb1``), 0.50 (``u_offset``-``u_gain``) and 0.19
(``u_coef``-``u_decay``), against 0.52 over the whole core.

A second setup pass with buffering after the sizing pass, meant to shorten
wires like the field model's, was stopped after 20 minutes without a result,
so buffering in repair is still open.

Not checked here: clocks, shift and mbist timing, scan chains and routing,
as in the first placement.

Run r11
=======

Run r11 is the first whole ``make signoff`` with the reserved pads on their
port (``reserved_io``), from an empty build folder at eight threads
(``NUM_CORES=8``, the router at eight). It is meant to clear the reserved
pads' routing, LVS, power, IR and routed gate-level items of release 1.0.
It runs over several sittings, each keeping the stages whose inputs had not
changed.

Sittings
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
   * - 8ce843d
     - synthesis to detailed routing (global placement started again after
       the first sitting stopped)
   * - 2b29e43, b5b9a33
     - the ECO stage, started again on b5b9a33 after the failure below
   * - 646f331
     - the closing session and GDS
   * - aa5950c
     - sign-off and our checks, with every stage kept

The commits between 8ce843d and 646f331 change no input of synthesis,
placement, the tree, routing or the ECO stage but the ECO stage's setup
repair (b5b9a33), so a run from 646f331 would give the same stages.

Up to detailed routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - r11
   * - setup after the tree, by estimate
     - -0.02 ns
     - -0.21 ns
   * - setup after global routing, by estimate
     - -0.15 ns
     - -0.10 ns
   * - global routing overflow
     - 0
     - 0
   * - detailed routing markers
     - 0
     - 0
   * - setup on the routed wires (slow corner, ECO's extraction)
     - -0.727 ns at 22 endpoints
     - -0.373 ns at 46 endpoints
   * - cells after global routing
     - 113,912
     - 114,248

ECO stage
---------

The first ECO session stopped in its setup repair, on its first move::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove
    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 353 GRT-0703

The repair runs inside the incremental global router, and removing a buffer
joins two nets, whose routes the router could not join. On release 1.0 the
same repair met only 4 endpoints and removed no buffer. Setup repair in the
ECO stage and the closing session now leaves buffer removal out
(``-skip_buffer_removal``, b5b9a33). The second session got past it, and sizing
took the routed setup from -0.373 ns at 36 endpoints to -0.215 ns at 30 by
its estimate, where release 1.0 reached +0.004 ns.

The worst path runs from ``u_field.g_gradient[3].third[1]`` to
``g_value[116].g_copy[0].held_value[9]``, 30 gates through the field model.
Its launch clock arrives 0.34 ns after the capture clock, and four weak gates
on it (``sg13g2_o21ai_1``, ``sg13g2_nand2b_2`` on 97 fF, ``sg13g2_xnor2_1``)
show 0.41 to 0.57 ns of slew. The closing session now repairs whenever setup
fails, and may buffer what sizing leaves (646f331).

ECO routing and the clock tree
------------------------------

The ECO stage routed every net anew with no marker (10_eco.odb at 20:09).
On its extracted wires the closing session read:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, extracted
     - Release 1.0
     - r11
   * - setup
     - +0.084 ns (before the closing session)
     - -0.298 ns
   * - core clock at its sinks
     - 2.730 to 3.375 ns (skew 0.645 ns)
     - 3.121 to 3.855 ns (skew 0.734 ns)
   * - flops given a delay cell, clock buffers sized up
     - 4 and 53
     - 9 and 480
   * - SRAM inputs within 20 of the antenna limit
     - 8 on the final database
     - 4

The core clock comes about 0.4 ns later than on the release, so its
insertion is over the 3.5 ns that our clock report allows before the
closing session's repairs. The difference starts in the tree stage: the
targets of the SRAMs' clock taps, which follow the register tree, were
2.80 to 2.93 ns against 2.58 to 2.65 ns on the release, from the same
scripts and settings. The launch clock of the worst setup path above is
late for the same reason.

The cause is our own balancing after the tree (``flow/clock_balance.tcl``).
It delays every group of flops, those behind each clock gate and those on
the ungated tree, to the latest group's mean latency. That target was
3.639 ns on r11 against 3.194 ns on the release, so the ungated register
tree got an ``sg13g2_dlygate4sd1_1`` (0.725 ns) and an
``sg13g2_dlygate4sd2_1`` (0.297 ns) ahead of its root where the release had
two ``sg13g2_buf_2`` (0.762 ns together), and every other group followed.
The tree builder's own report already put the field model's ``g_load[18]``
gate 0.41 ns later on r11 (target latency -2.41 ns against -2.00 ns), so one
late gated group set the target for the whole chip. The fix belongs in the
balancing, which should speed up a group far above the others rather than
delay the rest to it, and it reruns every stage from the tree on. A first
version, which feeds each gate more than 0.35 ns after the median group
from an earlier tap of the tree, lowered the balancing's target from
3.639 to 3.309 ns on r11's placement, but the late groups measured as late
as before once the stage had ended, since two of the taps hung on the
ungated tree, which the balancing then delayed. It is not in the flow.

Closing session
---------------

The closing session (646f331) found setup at 59 endpoints on the new
routing's wires. Sizing left 10, and the buffering added for that case then
ran. It put in 4 diodes at SRAM inputs, delay cells at 9 flops' clock pins
and sized up 480 clock buffers, and changed 600 cells and 890 nets in all.
By its placement estimate the core clock then spread from 3.121 to
3.817 ns (0.696 ns). After its routing and one antenna round no net was
over the antenna ratio and no SRAM input was within 20 of the limit. The
final database and GDS were written at 21:24 and 21:30. Since the core
clock is still over our clock report's 3.5 ns and 0.6 ns by estimate, r11
cannot close that item, but its sign-off is still wanted for the reserved
pads' items, which do not depend on the clock.

Sign-off
--------

``signoff run`` (1.6d) on r11's final database, started at 22:04 from a
checkout of aa5950c (the commits after 646f331 change only records). The
lock item compared nothing in that checkout, which had no locked limits
beside it.
The items that release 1.0 missed at its reserved pads now pass:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - r11
   * - routing
     - 4 shorts at the reserved bond pads (5 of 6 items)
     - every item passes
   * - lvs
     - the same 4 pads (23 of 24 items)
     - every item passes
   * - power
     - the workload bench did not build (``assign n = n``)
     - passes
   * - ir
     - stopped with the power check
     - passes
   * - gatesim
     - the routed netlist's bench did not build
     - 8 of 8 items pass

Their rows are removed from ``signoff/pending``, where each item was still
listed. New misses:

- **electrical**: the reserved ports read as an input driven by the board's
  ``sg13g2_buf_4`` and an output into 10 pF (150 ns and 11 pF against
  2.507 ns and 1.2 pF), since the board constraints took every input and
  output. The board's load and driver now go to the digital ports only
  (f6d418a); ``signoff run --only sdc,electrical`` on the same database
  with those constraints passed the SDC items and left one miss:
  u_offset's ``A_DOUT[30]`` at 113.7 fF against 64 fF (slow corner). Its
  first load, a buffer from the placement's repair, stands 253 um away,
  and the closing session's ``repair_design`` judges that net by its own
  wire estimate and left it. The closing session now buffers an SRAM output
  over its limit on the extracted wires next to the pin (2bba0b7); a trial
  of the step alone on r11's final database (trial ``macro_output``,
  2bba0b7, not routed) put one buffer 8 um from that pin.
- **slack**: setup -0.081 ns at 12 endpoints in ``func`` and ``mbist`` at
  the slow corner (``u_field.at[24]`` to ``g_unit[2].hold_b[10]``), where the
  closing session's own estimate after its repairs read +0.010 ns on the
  rerouted nets; and hold -0.013 ns at one endpoint in ``shift`` at the
  fast corner, the SPI write data into the register file
  (``reg_wdata[3]`` to ``mem_wdata_lo[3]``), which the ECO stage had repaired
  to +0.02 ns before it and the closing session routed nets anew without
  timing shift. Shift hold is now repaired to 0.06 ns in the ECO stage
  (2bba0b7).
- **clocks**: two flops behind the field model's ``g_load[18]`` gate read
  192 ps of clock slew at the typical corner against 150 ps. Their leaf, an
  ``sg13g2_buf_16``, drove six flops up to 966 um apart (half the perimeter
  of their box), with eight antenna diodes on its wire. Leaves that spread
  over more than 400 um are now split (run record "Late clock gates").
- **record**: ``runs/signoff.csv`` still held the first full pass's power
  (136 mW against 121 mW). The record was written again from r11's final
  database with the constraints of 1416836 (``signoff run --only
  bench,size,placement,routing,parasitics,slack,constrained,exceptions,power,record
  --record``, 18 figures; power passed, slack failed as above).

The strict antenna deck (run record "SRAM input antennas") on r11's GDS
found no gate inside an SRAM; it marked two standard-cell gates at
(546.2, 969.0) and (1098.5, 2171.5) um, at cumulative ratios of 200.6 and
200.1 against 200 on the layers from Metal3 and Metal4 up, within the 220
that may stand (1 h 14 min, one thread).

Our checks
----------

``make signoff``'s own checks on r11's final database (aa5950c): the
four-state reset simulation, our power and IR estimate (172 mW; drop
1.66% on VDD and 1.60% on VSS against 2.5%, where the sign-off read
0.66%), the current density of its currents, the scan shift simulation
(4 chains of 3,352 and 3,353 flops) and the pad-path reports of every mode
at both corners pass, each with its damaged inputs caught. Two fail:

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - Limit
   * - clock report: core clock insertion from the pad
     - 3.813 ns (12,054 of 13,129 sinks over 3.5 ns)
     - 3.5 ns
   * - clock report: skew among flops and SRAM clock pins
     - 0.697 ns (flops 3.313 to 3.813 ns, SRAM pins 3.116 to 3.265 ns)
     - 0.6 ns
   * - utilization
     - 60.0%
     - 59%

Every SRAM is clocked 0.19 to 0.35 ns ahead of its earliest read register.
The sensor capture tree is 0.686 ns after its mux (limit 1.5 ns).

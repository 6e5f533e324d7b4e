Cell mapping in synthesis
=========================

The field model's lanes for the other movers took the size check to 101,922
logic cells on a88014b, against its limit of 96,000. Most of the netlist was
two-input cells and inverters (10,499 inverters, 18,392 NAND2 and 10,313 NOR2
beside 14,859 flops), with only 246 MUX2 and no MUX4, although the field model
alone feeds its multipliers through binary multiplexer trees of 259 inputs in
all. The final mapping of
ORFS's area script (``strash; dch; map -B 0.9``, then sizing) chooses cells by
area and delay from a structure of AND nodes and inverters, and it kept the
inverters as cells of their own.

Change
------

The final mapping now runs ABC's newer mapper, ``&nf``, in place of ``map``
(``flow/abc_map.script``)::

    strash; &get -n; &dch -f; &nf -p -F 8 -C 32; &put; topo; stime -c; buffer -c; upsize -c; dnsize -c

``-p`` lets it permute cell pins for more matches, and ``-F 8 -C 32`` give it
eight area flow rounds and 32 cuts per node instead of 4 and 16. The sizing
steps are those of the area script. ORFS names the script of its final abc
call by path when it builds the call's arguments, so ``flow/synth_adders.tcl``
puts a read trace on that list and swaps our script in. The generic pass
(``flow/abc_generic.script``, run record "Carry trees in synthesis") and the
RTL are unchanged.

``&nf`` matches cells with their inverted inputs (NAND2B, NOR2B) and takes
MUX4 and MUX2 for the operand trees, so inverters fell from 5,929 to 840 in
the field model alone, and 1,169 MUX4 and 495 MUX2 replaced most of its
A22OI and NAND2 trees. In the chip the final netlist has 1,608 inverters,
2,241 MUX4 and 1,765 MUX2.

Module on its own
-----------------

``olv_field_model`` at five columns was synthesized through the steps of
ORFS's synthesis (``runs/synthesis_adders_block.tcl``), and the design before
the final mapping was mapped again with each script. Timing is OpenSTA at the
slow corner with a 7.142857 ns ideal clock and zero wire load, with ABC's
buffers left in, over the 6,130 flop D pins.

.. list-table::
   :header-rows: 1

   * - Final mapping
     - Cells without buffers
     - Area (um^2)
     - Worst D slack (ns)
     - Failing D pins
     - D pins under 1 ns
   * - ``map -B 0.9`` (ORFS area script)
     - 58,382
     - 795,349
     - +0.341
     - 0
     - 691
   * - ``map -a -B 0.9``
     - 54,747
     - 754,366
     - -3.791
     - 428
     - 1,342
   * - ``&nf``
     - 45,960
     - 743,633
     - -0.649
     - 30
     - 251
   * - **&nf -p -F 8 -C 32**
     - **43,899**
     - **734,124**
     - **-0.296**
     - **30**
     - **262**
   * - same, MUX4 barred
     - 48,155
     - 741,295
     - -0.319
     - 30
     - 250
   * - ORFS speed script
     - 56,593
     - 835,240
     - -2.764
     - 1,294
     - 1,646

The 30 failing pins are the residuals. Their sums start at the lanes' reach
flags, whose flops drive 110 pins each with no buffer, and ``&nf`` sizes for a
load it does not see. Everywhere else the module has fewer near-critical paths than before.

Whole chip
----------

``make -f flow/Makefile synth`` ran on a88014b with and without the change.
The size check counts the cells without buffers and ties. Timing is as above
but with the flow's constraints (``constraints/flow.sdc``) over all 14,859 flop
D pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``map``
     - ``&nf``
   * - size check, logic cells
     - 101,922
     - 78,439
   * - cell area without buffers (um^2)
     - 1,519,697
     - 1,460,961
   * - cell area with scan flops, floorplan (um^2)
     - 1,735,575
     - 1,676,865
   * - utilization of the frozen core
     - 57.3%
     - 55.7%
   * - worst D slack at zero wire load (ns)
     - -5.300
     - -8.943
   * - failing D pins at zero wire load
     - 1,755
     - 2,060
   * - failing D pins in the field model
     - 890
     - 352

Synthesis took 3 to 4 min in both. At zero wire load the new netlist is worse
in the sequencer (30 failing pins before, 813 after, all of them the slot and
solve pose registers), in the pose transmitter and in the solver's operand
registers. These paths start at flops that drive 150 to 321 select pins
(``u_solver.issue_operand``, ``u_seq.record_slot``), which now belong to MUX4
and MUX2 cells with a larger input capacitance. ABC buffers none of these
flop outputs in either netlist, so the figure ranks the fanout of unrepaired
nets more than the logic.

Placement
---------

The netlist went through the flow's stages up to the repair stage with three
threads, with the core held at 58% as on branch r14, whose run r14 placed the
``map`` netlist of the same RTL. Its figures come from that run's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (``map``)
     - trial (``&nf``)
   * - timing-driven worst slack in global placement (ns)
     - -1.467
     - -0.449
   * - buffers of the timing-driven repair
     - 13,425 on 3,332 nets
     - 12,502 on 3,225 nets
   * - placed cell area (um^2)
     - 2,088,702
     - 1,985,163
   * - cells legalized after global placement, buffers included
     - 120,977
     - 96,898
   * - legalized HPWL (um)
     - 6,435,208
     - 5,684,084
   * - design area after the placement stage (um^2)
     - 2,437,898 (61%)
     - 2,364,997 (59%)
   * - setup after the placement stage (ns)
     - -1.95 (TNS -598.36)
     - -1.44 (TNS -356.97)
   * - setup after the repair stage (ns)
     - -0.69 (TNS -5.59), 43 endpoints
     - -0.82 (TNS -35.28), 139 endpoints
   * - design area after the repair stage (um^2)
     - 2,441,387 (61%)
     - 2,369,208 (59%)

The trial enters the repair stage's setup repair better than r14 (-1.417 ns
on 1,249 endpoints against -1.945 ns on 1,571) but leaves it worse. The worst
endpoint of both is a held value of the field model, ``jacobian_x0`` in the
trial and ``half_x0`` in r14, whose sums start at the multiplier results. The
repair inserted no buffers in either run but sized cells and swapped pins,
and many of the cells that ``&nf`` takes (MUX4, A221OI, XNOR2) come in one
size only, which leaves it less room. The field model changes below take
those paths back. The clock tree stage's repair has not run on the trial.

Field model sums
----------------

Two groups of the field model's held values lead its failing pins at zero
wire load in the new netlist, and both sums carried a step that the result
does not need.

The residuals gated each lane's field with the lane's reach flag inside their
sum, so the sum started at three flag flops of 110 loads each. The
RTL now zeroes a lane's field as it is combined, from the flag's copy held at
that cycle, and the residual adds the stored fields as they are. The flags
stay in the schedule until the residual, so the generated package is
unchanged, and an assertion checks that each flag is still held when the
lane's fields are combined.

The Jacobian columns of x and y (``jacobian_x*``, ``jacobian_y*``) were the
saturated 20-bit sum or difference of two products, negated and then scaled
and saturated to 16 bits. Because the last saturation covers the first, the
entry is now scaled and saturated straight from the 22-bit sum of the two
products, negated or not, which takes the saturation and the negation's carry
chain off the path. The
identity was checked in Python over every boundary value and 300,000 random
pairs.

Both changes were synthesized with ``&nf`` and timed as in the chip table
above. Global placement ran with the same setup as the trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``&nf``
     - reach flags moved
     - and Jacobian sums
   * - size check, logic cells
     - 78,439
     - 78,674
     - 78,514
   * - failing D pins in the field model
     - 352
     - 308
     - 220
   * - residual pins failing, worst (ns)
     - 47, -1.335
     - 15, -0.139
     - 30, -0.932
   * - Jacobian x and y pins failing, worst (ns)
     - 84, -0.594
     - 76, -0.437
     - 0
   * - worst D slack, failing D pins (chip)
     - -8.943, 2,060
     - -8.945, 2,032
     - -9.539, 1,937
   * - timing-driven worst slack in global placement (ns)
     - -0.449
     - not run
     - -0.298
   * - setup after the placement stage (ns)
     - -1.44 (TNS -356.97)
     - not run
     - -1.38 (TNS -299.96)
   * - setup after the repair stage (ns)
     - -0.82 (TNS -35.28), 139 endpoints
     - not run
     - -0.21 (TNS -1.81), 57 endpoints
   * - design area after the repair stage (um^2)
     - 2,369,208 (59%)
     - not run
     - 2,363,094 (59%)

The residual's RTL is the same in the last two netlists, so its figure moves
with the mapping alone. In the last one ABC left two buffers after most cells
of that path, and those buffers come out at the floorplan. The chip's worst pin is a
solver operand register driven through an unbuffered select net, as before.

With both changes the repair stage ends at -0.21 ns (TNS -1.81 ns) against
-0.69 ns (TNS -5.59 ns) in r14, on 57 endpoints against 43, with hold at
+0.03 ns in both. Its worst endpoint is now in the window gatherer
(``u_gather.raw_word``), and no field model path leads any more.

Not done
--------

The netlists were not proven equal. ABC maps one AIG into cells in both
scripts, so the logic is only as safe as ABC's own mapping, and the gate-level
bench of the sign-off has not run on the new netlist. Nothing went beyond the
repair stage.

The field model benches pass at 5, 6 and 9 columns, and so does the engine's
bench. ``make check-cases`` fails on four files (``full_tables``,
``limits_writes``, ``triangle_expect``, ``triangle_times``), and the top bench
fails in its workload run at frame 9 of the triangle case. Both fail in the
same way on a88014b, and every top bench run prints the same lines there as
with these changes.

Carry trees in synthesis
========================

The worst setup paths of run ``third_pass`` end in the field model, in the held
values loaded from the combines (``g_value[*].g_copy[*].held_value``), in the
phase holds of the two sine units (``g_sine[*].hold``) and in the multiplier
result registers. After synthesis the result registers carry the name
``combined``, because ``renames -wire`` names them after a net they drive. A
typical path is a gradient sum (``first + third + (third <<< 1)``, then
``sat20``) whose carry runs through 18 alternating NAND and NOR stages. That is
a ripple carry, although ORFS hands ``synth`` its Kogge-Stone map for ``$lcu``.

Cause
-----

The map does apply. ``alumacc`` turns the three-operand sum into a ``$macc_v2``
cell, ``maccmap`` turns that into a row of full adders and one ``$alu``, and the
``$alu`` goes through ``$lcu`` and the Kogge-Stone file. The tree is lost in the
ABC pass that ``synth`` runs on generic gates before the flow's own mapping.
Its default script is::

    strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf; &put

and ``dc2`` rewrites the AIG for area without keeping its logic levels. It
rebuilds the carry as a chain of majority gates, one NAND3 into a NAND2 for
each bit. The final mapping (``ABC_AREA``, so ``strash; dch; map``) maps for
delay but only chooses among the structures it is given. Its script has no
``{D}``, so ``ABC_CLOCK_PERIOD_IN_PS`` never reaches it, and on the gradient
test below the netlists mapped with ``-D`` at 7,143, 4,000, 2,500 and 1,000 ps
were identical.

Setting
-------

The flow now gives that generic ABC pass the same script without ``dc2``
(``flow/abc_generic.script``). The abc pass reads a script from the yosys
scratchpad (``abc.script``) when its command line names none, so our own
synthesis script (``flow/synth_adders.tcl``, set as ``SYNTH_SCRIPT`` in
``flow/config.mk``) sets that entry and then sources ORFS's ``synth.tcl``
unchanged. The final mapping names its own script and is not affected. The RTL
is unchanged, and the Kogge-Stone map stays.

Module on its own
-----------------

``olv_field_model`` at ``MAC_COLUMNS`` 5 was synthesized alone through the
steps of ORFS's synthesis (``runs/synthesis_adders_block.tcl``) and timed in
openroad with the slow-corner Liberty, a 7.142857 ns ideal clock and zero wire
load (``runs/synthesis_adders_timing.tcl``). ABC's buffers were removed as in
the floorplan stage and ``repair_design`` then ran without placement, which
fixes the slew bound and the kit's fanout limit. Delays are the data arrival
at the worst D pin of each group, and depth counts the cells on that path
without buffers. The held value group has 2,162 D pins, the phase holds 32 and
the result registers 132. Cells and area are those after the repair. All
figures come from the RTL and flow of 897783c.

.. list-table::
   :header-rows: 1

   * - Setting
     - Held values (ns, depth)
     - Phase holds (ns, depth)
     - Results (ns, depth)
     - Held values under 2 ns slack
     - Cells
     - Area (um^2)
   * - ORFS as it was
     - 5.970, 38
     - 4.598, 34
     - 5.417, 23
     - 378
     - 42,704
     - 589,765
   * - **generic pass without dc2**
     - **4.809, 24**
     - **3.382, 27**
     - **5.362, 26**
     - **0**
     - **46,309**
     - **624,520**
   * - same, Han-Carlson map
     - 5.467, 24
     - 3.373, 30
     - 5.219, 21
     - 34
     - 43,176
     - 601,757
   * - generic pass with ``dc2 -l``
     - 5.412, 27
     - 3.399, 30
     - 5.353, 23
     - 49
     - 46,173
     - 627,300
   * - same, Brent-Kung map
     - 6.748, 34
     - 4.457, 34
     - 5.292, 22
     - 444
     - 41,371
     - 581,905
   * - no generic pass (``SYNTH_ARGS = -noabc``)
     - 5.013, 25
     - 3.299, 27
     - 5.496, 21
     - 19
     - 47,306
     - 637,791
   * - same, Han-Carlson map
     - 5.545, 22
     - 3.487, 27
     - 5.141, 25
     - 28
     - 44,191
     - 610,687
   * - same, Brent-Kung map
     - 5.758, 27
     - 5.273, 31
     - 5.220, 24
     - 43
     - 43,061
     - 607,621

Without ``dc2`` the held values gain 1.16 ns and the phase holds 1.22 ns, for
6% more area in this module. The worst result paths start at the sensor
timeline (``at``) and go through the mode decode, the shift and the
saturation, not through an adder, so they hardly move. Dropping the generic
pass altogether costs more area and leaves the held values slower. The
smaller prefix trees save area but give back most of the gain, and ``dc2 -l``
(level updates on) still flattens the Brent-Kung trees.

One gradient sum alone (``runs/synthesis_adders_gradient.sv``, the negated
case) shows the same, on the same setup:

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst path (ns, depth)
     - Cells
     - Area (um^2)
   * - ORFS as it was
     - 3.343, 26
     - 425
     - 6,452
   * - generic pass without dc2
     - 2.553, 18
     - 515
     - 7,230
   * - generic pass with ``dc2 -l``
     - 2.671, 18
     - 502
     - 6,969
   * - no generic pass
     - 2.603, 16
     - 611
     - 7,893

Whole chip
----------

``make -f flow/Makefile synth`` ran on 897783c and, for the reference, with
``SYNTH_SCRIPT`` pointed back at ORFS's ``synth.tcl``. They took 4 min 12 s and
4 min 1 s. The netlists were timed as above, but with the flow's
constraints (``constraints/flow.sdc``, so uncertainty and the core clock's
period apply), and the cell area was taken again after ``scan_replace``, as the
floorplan stage counts it. The count is of endpoints under 1 ns slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - ORFS as it was
     - Generic pass without dc2
   * - cells from synthesis (with ABC's buffers)
     - 178,428
     - 184,580
   * - cells, area after buffer removal (um^2)
     - 86,086, 1,326,551
     - 89,163, 1,347,526
   * - cell area with scan flops (um^2)
     - 1,528,509
     - 1,547,148
   * - held values, worst arrival (ns, depth)
     - 6.694, 34
     - 5.803, 30
   * - held values under 1 ns slack
     - 64
     - 17
   * - phase holds, worst arrival (ns, depth)
     - 6.934, 36
     - 6.542, 38
   * - results, worst arrival (ns, depth)
     - 6.629, 27
     - 5.962, 24
   * - whole field model, worst arrival (ns)
     - 6.976
     - 9.564

The held values gain 0.89 ns and the results 0.67 ns. The worst phase hold in
the chip starts in the sequencer (``u_seq.pass_slot``) and runs through the
slot pose multiplexer and the yaw phase sums, and gains 0.39 ns only.

The frozen outline takes up to 1,570,708 um^2 of cells at 53% utilization
beside the 475,557 um^2 of macros. The new netlist needs a core of 1,984.67 um
against the frozen 1,995.84 um, so 23,560 um^2 of cell area are left.

Equivalence
-----------

The module netlist of the chosen setting was checked against the RTL with
yosys (``runs/synthesis_adders_equiv.tcl``). ``equiv_make`` pairs the nets of
both sides by name, registers included, and ``equiv_simple -seq 2`` and then
``equiv_induct -seq 2`` have to prove every pair. The clock gates are modelled
as AND gates and every register steps on every clock, so the check covers the
logic between registers and the gate enables, not the gating itself.

The field model is not proven. ``equiv_make`` paired 6,833 nets, and
``equiv_simple`` was stopped after 2 h 32 min with 5,652 pairs proven, 3
unproven at two steps (two bits of ``combined`` and one of ``product``, left
for ``equiv_induct``) and 1,178 not yet tried. It slowed down on the operand
holds of the multipliers (``g_unit[*].hold_a``). Every held value (502 pairs),
every output (``row_j``, ``row_r``, the table read ports) and 1,147 of the
1,149 ``combined`` nets were among the proven pairs. A second run over the
gradient, column, residual, decay and sine nets alone proved 647 of its 970
pairs in 53 min, with 6 sine unit bits (``u_sincos.slope_3``, ``value``)
unproven at two steps. Each pair is proven on the assumption that all others
hold, so these counts show no mismatch but prove nothing until every pair is
done. ABC's ``dsec`` on the two designs (the RTL after a generic techmap, and
the netlist) gave no answer within 40 min.

The gradient test netlist passed too (60 of 60 pairs). With one NAND2 of it
turned into a NOR2 (``synthesis_adders.sh fault``), 20 pairs stayed unproven
and the check failed.

Not done
--------

No placement or routing ran. The figures have no wires and no derates, so they
rank settings and do not predict the slack after repair at global routing.
The worst path of the whole field model is a select net of the operand
multiplexers (``at`` into ``g_unit[*].hold_b``), which ``repair_design``
without placement buffers differently in each netlist. In the chip it reads
9.564 ns with the new setting because one NAND3 was left driving the net at
4.3 ns, against 6.976 ns before. The next placement run has to show that
placement and repair close it as before. The equivalence of the field model
netlist is open, as said above. ABC's speed script and ``synth -booth`` were
not tried with the new generic pass.

Commands, from the repository root::

    runs/synthesis_adders.sh SETTING OUT [adder_gradient]
    runs/synthesis_adders.sh chip NETLIST OUT
    runs/synthesis_adders.sh equiv OUT [adder_gradient]
    runs/synthesis_adders.sh fault OUT adder_gradient

with ``SETTING`` one of ``stock``, ``no_dc2``, ``no_dc2_han_carlson``,
``dc2_levels``, ``dc2_levels_brent_kung``, ``no_generic``,
``no_generic_han_carlson`` and ``no_generic_brent_kung``.

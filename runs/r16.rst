Run r16
=======

Run r16 is the layout of the repaired RTL: a field-model lane for each other
mover in reach, ``MEM_ERROR`` for a refused ``MEM_CMD`` write, and the frame
period's handshake into the sensor domain. Its netlist is mapped by ABC's
``&nf`` and carries the two changes to the field model's combines (run record
"Cell mapping in synthesis"). It runs ``make signoff NUM_CORES=8`` from an
empty build folder at 5111747, with the clock balancing of runs r12 and r13
(run record "Late clock gates").

Synthesis and floorplan
-----------------------

::

    pass cells: 78514 cells (at most 96000), buffers and ties aside; 64000 planned
    cells 1685583 um2, macros 475557 um2, core 1995.84 um, die 2721.60 um, utilization 56.0%

Timing to the clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r14 (former mapping)
     - Run r16
   * - placement repair, setup (ns)
     - -0.692 (TNS -5.6, 43 endpoints)
     - -0.21 (TNS -1.81)
   * - placement repair, hold (ns)
     - +0.031
     - +0.03
   * - design area after placement repair (um^2)
     - 2,441,387
     - 2,363,094
   * - clock tree, before repair, setup (ns)
     - -1.36 (TNS -190.7)
     - -1.20 (TNS -102.7)
   * - clock tree, after repair, setup and hold (ns)
     - -0.809 (TNS -18.2) and +0.050
     - -0.432 (TNS -19.3) and +0.050
   * - flop groups at the end of the tree stage, by estimate (ns)
     - 3.251 to 3.351
     - 2.882 to 3.009 (median 2.940)

After the tree the worst setup endpoint is a multiplier result of the field
model (``u_field.product[20]``). Run r13, the same balancing on the RTL with
one neighbour, read -0.35 ns (TNS -5.71) after the tree with its groups at
3.003 to 3.146 ns.

Floorplan check
---------------

r16's global placement ran before the read registers were moved with their
centre on the read point (flow/macro_regions.tcl after 5111747). On its
``5_global_place.odb`` the floorplan check finds one of 473 read registers
1.4 um past the end of its band (``u_mbist.fb1_word[47]`` of ``u_fb1``), and
on its ``7_repair.odb`` none of 376.

Global routing
--------------

Global routing ended with no overflow (30.6% of the resources used, Metal2
47.5%, Metal3 44.2%). Its timing repair then started from::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.020 | -123.1 | -193.2 | 804 | u_core.u_fit_engine.u_field.g_value\[17\].g_copy\[0\].held_value\[2\]$_DFF_PN0_/D

after 713 buffers and 591 resized cells for slew (1,053 slew, 24 load and
one fanout violations). After 75 minutes on one thread it ended at -0.724 ns
(TNS -57.8 ns, 587 endpoints) with 602 buffers inserted. Taking out the 134
cells of rebuffer chains of four or more then left -1.813 ns (TNS -79.7 ns,
586 endpoints), and the repair by sizing alone that follows ended at
-1.550 ns (TNS -52.5 ns, 317 endpoints). After hold repair, legalization and
a second global routing (still no overflow) the stage reports::

    worst slack max -0.59
    worst slack min 0.02
    tns max -52.55
    Design area 2476280 um^2 62% utilization.

Runs r12 and r13 ended this stage at -0.13 and -0.18 ns. The worst paths are
the field model's held values, as after the tree, and the step that takes
out rebuffer chains of four or more cost 0.83 ns by estimate here, where it
was written for chains that cost 1.1 ns once routed on ``second_pass``.

We stopped the run once the stage was recorded, before detailed routing:
at -0.59 ns its timing is not near enough to closure to spend three hours
of routing on, and the next step is to read these paths.

Its global-routed database, flops coloured by unit (``flow/layout_image.tcl``):

.. image:: r16_placed.png
   :width: 480
   :alt: Run r16 after global routing: macros on three core edges, the field
         model's flops spread over the middle and south of the core

Not yet run
-----------

Detailed routing, the ECO stage, the GDS, the sign-off and our own checks.

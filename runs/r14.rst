Run r14
=======

Run r14 is the first layout of the RTL in which the field model subtracts
every other mover in reach of a sensor, with a lane for each of the three
other slots, and which carries the two other repairs of the same change set
(``MEM_ERROR`` for a refused ``MEM_CMD`` write, and the frame period's
handshake into the sensor domain). It ran ``make signoff NUM_CORES=8`` from an
empty build folder on a88014b (the lanes merged onto main's 12a8330), and we
stopped it in global routing, because its synthesis fails the size check.

Floorplan guard
---------------

The first start stopped at the floorplan stage::

    Error: floorplan.tcl, 46 the netlist needs a core of 2072.30 um at 53% utilization, above the frozen 1995.84 um

The die is fixed at RTL freeze, so the guard and the floorplan check's bands
now count from the utilization that the frozen core holds the netlist at
(97c82cd, 58%; 50c2b54, 56% for the netlist of run r15). The run went on from
the floorplan at 97c82cd::

    cells 1735575 um2, macros 475557 um2, core 1995.84 um, die 2721.60 um, utilization 57.3%

Size
----

``signoff run --only size`` on its synthesis::

    fail cells: 1.0192e+05 cells (at most 96000), buffers and ties aside; 64000 planned
    figures: synth_cells=2.1055e+05 logic_cells=1.0192e+05 registers=14859

The same RTL had 89,165 logic cells before the lanes. Each lane costs about
5,300 cells, mostly the two more multipliers (10 instead of 8 at the 18-cycle
sensor period, for 168 products a sensor), their operand selects and the
value store. Run record "Cell mapping in synthesis" gives the change that
followed: the final mapping by ABC's ``&nf`` takes the same RTL to 78,439
cells. Run r15 (that mapping alone, 50c2b54) was stopped in global placement
once two changes to the field model's combines were ready, and run r16 (from
5111747) took its place with 78,514 cells and 56.0% at synthesis.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Design area (um^2, OpenROAD's utilization)
   * - placement repair (``7_repair``)
     - -0.692 at 43 endpoints
     - -5.6
     - +0.031
     - 2,441,387 (61%)
   * - clock tree, before repair
     - -1.36
     - -190.7
     - -0.03
     -
   * - clock tree, after repair
     - -0.809
     - -18.2
     - +0.050
     - 2,536,084 (64%)

The worst path at the placement stage, by ``flow/report_paths.tcl`` on
``7_repair.odb`` with estimated parasitics, runs from a multiplier result
register of the field model through the combine of ``half_x0`` (a difference
of two products with saturation) into its held value, with a weak NAND3 that
drives 0.051 pF at 0.706 ns of slew before the store::

     1    0.051    0.706    0.724    6.934 v _259292_/Y (sg13g2_nand3_1)
                   0.231    0.004    7.273 ^ u_core.u_fit_engine.u_field.g_value[75].g_copy[0].held_value[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -0.725   slack (VIOLATED)

Earlier runs of the RTL with one neighbour met setup after placement repair
(+0.04 ns on ``sixth_pass``). The clock groups after the tree's balancing
spanned 3.251 to 3.351 ns by estimate over 163 groups.

Not run
-------

Global routing was stopped before its first report, so the run has no
routed figures, no sign-off and no layout picture.

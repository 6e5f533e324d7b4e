Synthesis settings
==================

Synthesis has to fit into CI, so we measured where ORFS spends its time on the
full design (53d8e5d, 111,744 cells after buffer removal) and tried the two
settings that change it most. Each run used one yosys process. The flat run
with ABC's area script is the flow's setting.

Where the time goes, from the yosys log footer of the flat area run::

    Time spent: 37% 2x abc (199 sec), 35% 93x opt_merge (184 sec), ...
    Elapsed time: 5:34.63[h:]min:sec. CPU time: user 521.30 sys 6.32 (157%). Peak memory: 1117212KB.

Canonicalization takes under a second. ABC's area script is a single pass
(strash, dch, map), while the speed script repeats its mapping loop five
times, which explains most of the difference below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Time
     - Cells (buffers)
     - Cell area without buffers (um^2)
     - Failing D pins at zero wire load
     - Worst D slack (ns)
   * - flat, area script
     - 334 s
     - 227,634 (115,958)
     - 1,769,884
     - 3,019
     - -11.32
   * - flat, speed script
     - 522 s
     - 220,908 (112,597)
     - 1,840,143
     - 4,390
     - -13.57
   * - hierarchical
     - crashed after 10 s
     -
     -
     -
     -

The timing columns come from OpenSTA on the synthesized netlist with ABC's
buffers left in and no wire load, at the slow corner, over the flops' D pins
only. They rank the two scripts and say nothing about placed timing.

Hierarchical synthesis (``SYNTH_HIERARCHICAL = 1``) crashed yosys 0.69 in the
first cleanup after the hierarchy was kept::

    7.1.4. Executing OPT_CLEAN pass (remove unused cells and wires).
    Command terminated by signal 11

It crashed in the same place with ``SYNTH_MINIMUM_KEEP_SIZE = 2000`` and with
the pad keep hook removed, so it is a fault of the tool on this design. Flat
synthesis loses the module names of combinational cells, so the per-unit path
reports name units by their start and end registers.

Not tried: ABC's speed script with a smaller ``ABC_CLOCK_PERIOD_IN_PS``, and
yosys's ``-booth`` multiplier mapping in the ORFS run.

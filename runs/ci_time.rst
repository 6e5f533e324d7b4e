CI time
=======

We timed each target of ``make ci`` on the RTL of 98c4ab8 with the flow
scripts of abe9fa7, with eight threads, from an empty build folder, one target
at a time. Run that way, each of early and
check-floorplan repeats check-design through its dependency on ``placed``, so
the times below take that repeat out. In one ``make ci`` run, check-design
runs once.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Note
   * - check-cases
     - 2 s
     - failed: the case generator ignored its output folder at this commit
   * - unit
     - 276 s
     -
   * - bench
     - 45 s
     - eight bench runs, 35.9 s of simulation
   * - placed
     - 959 s
     - synthesis 302 s, floorplan to grid 17 s, global placement 261 s,
       check-design about 380 s
   * - early
     - about 246 s
     - SIGNOFF PARTIAL, its three checks 139 s
   * - check-floorplan
     - about 170 s
     - the check and ten damaged copies
   * - total
     - about 1,700 s
     -

check-design ran its three modes one after the other, and each session also
checked the supplies. The modes now run side by side and only func checks the
supplies, which took check-design from about 380 s to 157 s on the same
database, so the whole run comes to about 1,480 s (25 minutes). Synthesis,
global placement and check-design all scale with the cell count, so the
smaller field model should bring the run under the 20 minutes aimed at.

A whole ``make ci`` on the RTL of 6c3c691, where bench runs the mutants as well and the
field model is the redesigned one, passed in 1,962 s (33 minutes) with eight
threads from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - check-cases
     - 18 s
   * - unit
     - 362 s
   * - bench with design and mutants
     - 441 s
   * - synthesis
     - 319 s
   * - floorplan, pads and grid
     - 30 s
   * - global placement
     - 423 s
   * - check-design
     - 157 s
   * - early
     - 147 s
   * - check-floorplan
     - 75 s

Synthesis took 3 min 8 s and global placement 3 min 56 s on the same netlist
in a run on its own, so the times above vary by up to 80% from run to run.
The flow's part (synthesis to check-floorplan) is 19 minutes, and the rest is
the benches and mutants.


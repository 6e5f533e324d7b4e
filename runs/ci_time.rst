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

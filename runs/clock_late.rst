Late clock gates
================

Run r11's core clock reached its sinks about 0.4 ns later than release
1.0's (run record "Run r11"), because our balancing after the tree delays
every group of flops to the latest group's mean, and one gate's group came
late. We measured the groups on r11's placement (its 7_repair database, the
tree stage run again alone at six threads):

.. list-table::
   :header-rows: 1

   * - Group behind
     - Mean latency, slow corner, by estimate
   * - ``u_gather.u_capture_gate`` (176 flops over 1.5 by 0.8 mm)
     - 3.639 ns
   * - ``u_seq.u_solve_pose_gate``
     - 3.450 ns
   * - ``u_solver.delta_gate``
     - 3.424 ns
   * - ``u_seq.gen_pose[2].u_pose_gate``
     - 3.406 ns
   * - median of 147 groups
     - 2.910 ns

The balancing now takes a gate whose group comes more than 0.35 ns after the
median off its net and feeds it from a tap of the tree that is early by the
excess, with the same tap buffers that the SRAMs use. The target then
follows the latest group that is left.

Trial
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - r11
     - Trial ``clock_late`` (3a625bc, r11's placement)
   * - gates taken earlier
     - none
     - none
     - 7
   * - balancing target
     - 3.194 ns
     - 3.639 ns
     - 3.309 ns
   * - setup after the tree, by estimate
     - -0.02 ns
     - -0.21 ns
     - -0.26 ns
   * - setup after global routing, by estimate
     - -0.15 ns
     - -0.10 ns (TNS -0.44 ns)
     - -0.22 ns (TNS -7.29 ns)
   * - hold after global routing
     - +0.01 ns
     - +0.00 ns
     - +0.02 ns
   * - utilization after global routing
     - 58%
     - 58%
     - 58%

The target falls by 0.33 ns, still 0.12 ns above the release's, and setup
at global routing is 0.12 ns worse than r11's, though within the 0.36 ns
that we allow before detailed routing. Which groups set the new target, the
clock spread after global routing and the cause of the setup loss were not
looked at yet, and the trial was not routed.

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

The balancing's target fell by 0.33 ns, but the groups did not follow it.
Measured again on the trial's tree stage database (same sampling, slow
corner, by estimate), the latest groups were still ``u_solve_pose_gate``
at 3.669 ns, ``u_capture_gate`` at 3.614 ns and ``u_field.u_word0_gate``
at 3.606 ns, three of the seven gates taken earlier, against a median of
3.132 ns and an earliest group at 2.751 ns. Their taps had been placed by
estimate, two of them on the ungated tree (``clknet_1_0_0_core_clk_regs``,
``clknet_3_1_0_core_clk_regs``), whose root the balancing then delays with
the rest of that group, and they were legalized afterwards. So this
version does not yet lower the core clock. A tap for a late gate should
come from the gates' own tree, which the balancing does not delay, and be
measured again after legalization.

Setup at global routing is 0.12 ns worse than r11's, though within the
0.36 ns that we allow before detailed routing. The clock spread after
global routing and the cause of the setup loss were not looked at, and the
trial was not routed.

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

Second trial: where the spread comes back
-----------------------------------------

The balancing now prints the groups' spread after each of its steps
(``clock groups`` lines of the tree stage's log, slow corner, by estimate,
sampled sinks). A second trial on r11's placement (``clock_late2``, six
threads; taps for late gates from the gates' own tree only) read:

.. list-table::
   :header-rows: 1

   * - After
     - Earliest group
     - Median
     - Latest
   * - late gates taken earlier (7 gates)
     - 2.166 ns
     - 2.976 ns
     - 3.372 ns
   * - flops balanced to 3.372 ns
     - 3.313 ns
     - 3.356 ns
     - 3.404 ns
   * - leaf trims and the sizing after them
     - 2.602 ns
     - 2.863 ns
     - 3.159 ns
   * - SRAM and test leg taps
     - 2.652 ns
     - 2.913 ns
     - 3.263 ns
   * - SRAMs and test legs balanced, again to 3.372 ns
     - 3.313 ns
     - 3.358 ns
     - 3.406 ns

The late gates no longer set the target, but the leaf trims that follow the
balancing undo it: the larger leaves, and the trunk buffers sized up behind
them, make every group earlier, each by its own amount, by 0.5 ns at the
median. The second balancing then delays every group back to the first
target, 0.2 ns above the latest group as it then stood. The trial's
settling round, which legalized the cells before each estimate, stopped
with EST-0104 (inconsistent parasitics state), so the trial did not reach
the end of the stage.

The balancing now trims the leaves first, each against its own group's
mean, then takes late gates earlier, and then balances the groups to the
latest one as it stands. A settling round at the end changes a delay cell
for a smaller one where a point has come late, without legalizing between
rounds (in trial ``clock_late2`` the legalization ahead of its first
settling round moved cells by 0.1 um on average and 41 um at most). A leaf whose flops spread over
more than 400 um is also split by location (23 of 2,389 leaf nets on r11's
tree; one of them, behind the field model's ``g_load[18]`` gate, spanned
966 um and gave its flops 192 ps of clock slew at the typical corner in
r11's sign-off, against 150 ps).

Run r12's tree stage
--------------------

Run r12 (run record "Run r12") used this balancing from its own placement.
Its tree stage took 13 late gates earlier and read:

.. list-table::
   :header-rows: 1

   * - After
     - Earliest group
     - Median
     - Latest
   * - leaf trims (174 delay cells, 283 leaves larger, 60 leaves split)
     - 2.108 ns
     - 2.654 ns
     - 3.476 ns (``u_capture_gate``)
   * - late gates taken earlier (13 gates)
     - 2.127 ns
     - 2.719 ns
     - 3.176 ns
   * - flops balanced to 3.176 ns
     - 3.119 ns
     - 3.166 ns
     - 3.210 ns
   * - SRAM and test leg taps
     - 3.120 ns
     - 3.210 ns
     - 3.370 ns
   * - settled (3 delay cells made smaller)
     - 3.120 ns
     - 3.207 ns
     - 3.370 ns
   * - end of the stage, after timing repair
     - 3.124 ns
     - 3.233 ns
     - 3.404 ns

Measured the same way, r11's tree stage ended at 3.503 to 4.104 ns (median
3.667 ns). The groups that come late after the taps are solver word gates
below ``clknet_2_1_0_core_clk``, from which four late-gate taps and the SPI
test leg's tap were taken; their nearest delay cell is a buffer that has no
smaller step, so the settling round could not take them back. The closing
session's skew repair is left to mend that after routing.

Third and fourth trials: the taps' own wires
--------------------------------------------

The three solver groups that came late after the SRAM and test leg taps had
no delay cell of their own, so no settling could take them back. Two more
trials on r12's own placement (its 7_repair database, six threads) changed
one thing each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Groups after the SRAM and test leg taps
     - After settling
   * - r12's tree stage
     - (as in run r12)
     - 3.120 to 3.370 ns
     - 3.120 to 3.370 ns
   * - ``clock_late4``
     - settling may make any delay cell of a late point's chain smaller;
       no tap from a late gate's own tap
     - 3.120 to 3.370 ns
     - 3.120 to 3.370 ns (29 cells made smaller)
   * - ``clock_late5``
     - as ``clock_late4``, and each tap starts with a buffer at its source
     - 2.989 to 3.115 ns
     - 2.989 to 3.115 ns

A tap had its first buffer at the far end of its first segment, so its
source net carried up to 400 um of new wire, which made every group below
that net later. With the first buffer at the source, the late gates' taps
are faster too: the balancing target fell from 3.176 to 3.045 ns, and the
flops balanced at 2.985 to 3.081 ns. Trial ``clock_late5`` was stopped after the
balancing (worst setup -0.59 ns before the stage's repair, against -1.02 ns
on r12), since run r13 repeats it in full.

Run r13 starts from r12's placement (its stages to 7_repair copied, with
unchanged inputs) with this balancing, at six threads beside r12.

Run r13 to global routing
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r13's tree stage (1fb313e, six threads, r12's placement) ended with the
groups at 3.003 to 3.146 ns by estimate (median 3.071 ns), setup -0.35 ns
(TNS -5.71 ns) and hold +0.05 ns after its repair, against r12's -0.23 ns
and +0.05 ns. Global routing left no overflow, setup -0.18 ns (TNS
-4.18 ns), hold +0.03 ns and 58% utilization (2,294,335 um^2), within the
0.36 ns that we allow before detailed routing, which started at 02:35.

Run r12
=======

Run r12 is a whole ``make signoff`` at eight threads (``NUM_CORES=8``),
started on r12's branch at 1508c6e from r11's synthesis (whose inputs had
not changed) with every later stage run anew, since the constraints had
changed. It carries the fixes for what run r11 and its sign-off found:

- the board's load and driver on the digital ports only (the reserved
  analog ports had read as a buffer into 11 pF);
- the clock balancing of run record "Late clock gates": leaves trimmed
  against their group's mean before the groups are balanced, late gates
  fed from the gates' own tree, a settling round, and leaves split where
  their flops spread over more than 400 um;
- shift hold repaired to 0.06 ns in the ECO stage, and the closing session
  buffering an SRAM output that is over its load limit on the extracted
  wires.

Up to global routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - r11
     - r12
   * - core clock groups at the end of the tree stage, by estimate
     - not measured
     - 3.503 to 4.104 ns
     - 3.124 to 3.404 ns
   * - setup after the tree, by estimate
     - -0.02 ns
     - -0.21 ns
     - -0.23 ns (TNS -3.69 ns)
   * - hold after the tree
     - not recorded
     - not recorded
     - +0.05 ns
   * - setup after global routing, by estimate
     - -0.15 ns
     - -0.10 ns (TNS -0.44 ns)
     - -0.13 ns (TNS -1.51 ns)
   * - hold after global routing
     - +0.01 ns
     - +0.00 ns
     - +0.02 ns
   * - global routing overflow
     - 0
     - 0
     - 0
   * - utilization after global routing, as the flow reports it (over
       the whole core; ``flow/utilization.py`` gives about 1.5 points more)
     - 58%
     - 58%
     - 58% (2,298,467 um^2)

Both criteria for detailed routing held (no overflow, setup within 0.36 ns
of zero), and detailed routing started at 00:20.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ended with no marker (the router's count fell from 45,813
to 0 over its iterations, 00:20 to about 03:30, beside run r13 and a
partial sign-off). On the routed wires, extracted, the ECO stage read:

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - r11
     - r12
   * - setup, slow corner
     - -0.373 ns at 46 endpoints
     - -0.510 ns at 36 endpoints
   * - hold
     - +0.025 ns
     - +0.038 ns
   * - slew and capacitance misses before the ECO's repair
     - 504 and 24
     - 475 and 21
   * - shift hold before and after the ECO stage's repair to 0.06 ns
     - -0.119 ns, then +0.02 ns
     - +0.029 ns, then +0.05 ns

The worst path, timed on r12's routed database with those parasitics
(``report_checks`` at the slow corner), runs from ``u_field.at[20]`` to
``g_unit[0].hold_a[4]``. Its launch clock (3.058 ns) is 0.237 ns later than
its capture clock, of which the timer credits 0.183 ns back as common path,
so it is nearly all data path: 16 cells through the field model, where an
``sg13g2_nand3_1`` and an ``sg13g2_a22oi_1`` switch with 0.81 and 0.73 ns of
slew and an ``sg13g2_buf_2`` from placement drives 170 fF. The ungated flops
are clocked at about 3.06 ns, against 3.6 ns on r11. Sizing in the ECO stage
took r11's routed setup from -0.373 to -0.215 ns.

In the ECO stage, repair_design resized 167 cells and put in 128 buffers on
211 nets for the slew and load misses, which left 13 endpoints under setup,
and sizing then reached +0.012 ns by its estimate (r11: -0.215 ns). The
stage then routed every net anew, and was doing so when this record was
written.


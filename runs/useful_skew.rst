Trial useful_skew
=================

After the tree, run r16's worst setup misses were paths whose capturing
flops are clocked early against their launches. At global routing the worst
one had 6.15 ns of logic, which fits the period, and lost 0.52 ns to skew::

    3.370  combined[888]$_DFF_PN0_/CLK (launch, ungated tree)
    2.855  g_value[53].g_copy[0].held_value[15]$_DFF_PN0_/CLK (capture, behind g_load[23]'s gate)
   -0.519  slack (VIOLATED)

The group means were balanced (2.882 to 3.009 ns at the end of the tree
stage), but single leaves spread about them: our clock report on the same
database, by estimate, read 2.756 to 3.566 ns over 14,413 flops and SRAM
pins. Sizing cannot reach such a miss.

``flow/useful_skew.tcl`` therefore puts a delay cell at the input of a leaf
buffer that drives only flops, when those flops capture setup misses. The
delay is at most the miss, at most the skew that the path saw plus 0.25 ns,
and no more than the hold slack at the leaf's flops (less 0.05 ns) and the
setup slack of the paths that they launch (less 0.02 ns) allow. The scan
inputs may go down to -0.2 ns of hold, since they alone limited the room on
the worst leaf (0.13 to 0.23 ns, against 0.7 ns at the data inputs) and the
hold repair that follows mends them on scan paths.

On r16's ``9_global_route.odb``, with both corners and parasitics estimated
from the placement, as a scratch session:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After four rounds (20 delay cells)
   * - setup, worst and total (ns)
     - -0.52, -8.66
     - -0.12, -3.28
   * - setup endpoints failing
     - 66
     - 56
   * - hold, worst (ns), before hold repair
     - -0.10 (16 endpoints)
     - -0.13 (21 endpoints)

The worst misses left are SRAM reads into the gatherer's ``raw_word``
(5.59 ns of clock-to-output at the slow corner) and field-model held values
whose leaves had no more room.

The script runs in the ECO stage and in the closing session before
sizing. In both, a delayed leaf's early arrival may reach the latest core
clock sink's early arrival and no more, so that our clock report's bounds
hold. Run r17's first ECO stage bounded it by the latest launch's late
arrival instead, about 0.34 ns later, and its routed core clock spread over
0.891 ns (run record "Run r17"). It is not in the global routing stage: after a
full ``global_route`` in the same session, ``insert_buffer -location``
stopped with a segmentation fault in ``dpl::Opendp::pointOffMacro``, while
in the ECO's order (``global_route -start_incremental``, edits, hold repair,
``detailed_placement``, ``global_route -end_incremental``) the same edits
went through. Run r17's stages up to detailed routing do not carry it, so its
first effect will be seen in r17's ECO stage.

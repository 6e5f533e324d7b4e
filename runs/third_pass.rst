Third pass
==========

Run ``third_pass`` took the current RTL (the netlist of run ``second_pass_clock``,
synthesized from the same RTL and synthesis scripts) through the revised
floorplan with the reworked clock tree, the port delay chains, the reserved
pads' nets and, new here, wire parasitics scaled to the sign-off's corners.
Its stages up to global routing ran on aa91e99, with eight threads. The
routing stage's script is unchanged since then, and the ECO stage ran on
b7b273d.

Cause
-----

On the routed database of run ``second_pass_rtl`` the flow's own extraction
read -0.08 ns of setup and the sign-off read -0.58 ns, on the same path. The
two extractions are the same tool with the same rules, but the sign-off's SPEF
files carry a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at
the fast one (maximum and minimum RC)::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Timed with the flow's SPEF and then with the sign-off's, one session each, the
worst path differs only in its loads (``place42130/X`` 0.172 against 0.190 pF,
``_237287_/Y`` 0.056 against 0.063 pF), and every stage of it is slower.

Fix
---

Each stage now scales the platform's wire estimates by the corner's factor,
and the ECO stage writes one SPEF a corner (plan, "Timing corners"). Read that
way, the flow's extraction of ``second_pass_rtl``'s routed database gives
-0.582 ns, the sign-off's -0.58232 ns.

The ECO stage's extraction now runs in a session of its own. With extraction
and routing in one session the router refused the routed database
(DRT-1010). On ``second_pass_rtl``'s database the split stage resized 13
cells, routed their 79 nets again and ended with no router violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Repair after placement
     - -0.01
     -
     - placement parasitics, scaled
   * - Clock tree, after repair
     - -0.38
     - -0.80
     - hold at the pose outputs, see below
   * - Global routing, before repair
     - -1.14 (TNS -398)
     - -0.92
     - no overflow
   * - Global routing, after repair
     - -0.75 (TNS -48.5, 335 endpoints)
     - -0.93
     - 312 rebuffer cells in chains taken out, 2,315,282 um^2

The hold misses at the pose outputs come from timing both corners in one
session, where the forwarded pose clock's latency mixes them. With one corner
loaded, as the sign-off times them, the same global routes hold
``pose_data_o[5]`` by 4.44 ns (fast) and 4.09 ns (slow). The flow now leaves
the pose outputs' hold to the sign-off.

Setup at global routing is 0.39 ns further from zero than the 0.36 ns that
we allow before detailed routing. Of the 332 worst endpoints, 200 are the
field model's held values (``g_value[*].g_copy[*].held_value``), 82 other field
model registers and 20 in the fit sequencer. In every one of the 332 paths the
launching register's clock arrives later than the capturing one's, by 0.17 to
0.78 ns (median 0.35 ns). The worst path shows why. Its capture flops sit
behind a clock gate (``g_load[23]``), and the gates hang on a tree of their own
that leaves the register tree right after the clock pad buffer::

    clock_pad_u_pad_n_clk48004/X  (sg13g2_buf_16)          0.610  common to both
    clkbuf_leaf_539_core_clk_regs/X (sg13g2_buf_4)         3.607  launch, late
    ...g_load[23].g_gate.u_gate.gclk_o/X (sg13g2_buf_4)    3.303  capture, early
    clock reconvergence pessimism                          0.110
    -0.745 slack (VIOLATED)

The launch clock is timed late (5% derate up) and the capture clock early (5%
down), and only the 0.61 ns above the split is common, so about 3 ns of each
tree carries the derate. Undone, the two latencies are 3.44 and 3.47 ns, so the
trees are balanced, but the derate on the parts they do not share costs about
0.3 ns on every path from an ungated register to a gated one. Timed with one
corner in a session, the register groups on these global routes have mean
latencies of 3.65 ns (ungated) and 3.74 ns (the field model's 2,405 flops behind
its load gates), each with a spread of about 0.1 ns.

The data path itself is a ripple carry of 18 NAND and NOR stages (3.3 ns).
Only 20 of the 332 paths have one stage slower than 0.6 ns (an
``sg13g2_xnor2_1`` driving 92 fF). The fix lies in the clock trees: the gated
and ungated trees should share most of their length (the clock gates driven
from the register tree near their loads), and the balancing delay cells,
which lie on the unshared part, should go.

We routed this database anyway, to see the rest of the sign-off on the
current scripts. Detailed routing started with 47,121 violations (29,585 on
``second_pass_rtl``) and ended its seven iterations with 121, so it did not
converge as before. Check_antennas then found 47 nets, and the stage's
antenna round, run here for the first time, stopped::

    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0034] Detailed placement failed on the following 58 instances:
    [ERROR DPL-0036] Detailed placement failed.

The global routing stage had placed its fillers, so the diodes had no room.
The stage wrote nothing, and the routed database was lost after 70 minutes.
It now takes the fillers out before each antenna round and puts them back
after it, and writes the database as first routed before the rounds
(46910df). The routing stage was started again from this run's global routes
with that script, and had not ended when this record was written, so nothing
from detailed routing on is reported here, and the sign-off has not run.

That routing ended with the session, still in track assignment. It was
started once more on 90ce5c8, with up to 17 iterations, and reached its third
iteration (47,121 violations after the first, 12,003 during the third). It
was stopped there, since run ``fourth_pass`` had reached global routing from
the same tree with 0.15 ns less setup miss, and that run is routed instead.

Not checked on this run: everything after global routing, our clock report
and utilization check, and the sign-off.

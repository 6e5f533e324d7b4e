Sixth pass
==========

Run ``sixth_pass`` is the whole flow from an empty build folder on 7d5140b,
with eight threads. It moves the shift-mode repairs that the ECO stage made
on ``fifth_pass`` ahead of routing, and it cuts the area that placement adds,
since ``fifth_pass`` ended at 60.8% utilization against the 59% that our
check allows (plan, "Outline").

Changes
-------

* Tied pins in each 50 um square share one tie cell, up to the kit's fanout
  limit of 8 (``flow/tie_share.tcl``). ``fifth_pass`` had a tie cell for
  each of 6,803 tied pins, most of them the resets of flops without one.
* The scan enable tree's leaves are ``sg13g2_buf_2`` in place of
  ``sg13g2_buf_4``.
* The scan output gates take the enable from its pad net at the tree stage,
  after the port delay chains go in, instead of in the ECO stage.
* A stage of its own after the clock trees (``flow/shift_hold.tcl``) repairs
  hold under the ``shift`` constraints.

Results
-------

Setup is at the slow corner with maximum RC, hold at the fast corner with
minimum RC, as each stage reads them.

.. list-table::
   :header-rows: 1

   * - Stage
     - fifth_pass
     - sixth_pass
   * - Tie cells after global placement
     - 6,803
     - 1,174
   * - Repair after placement, setup and hold (ns)
     - +0.10
     - +0.04 and +0.03
   * - Clock tree, after repair, setup and hold (ns)
     - +0.01 and +0.05
     - -0.02 and +0.05
   * - Shift hold after the trees (ns)
     - not repaired before routing
     - -0.21 at first, +0.05 after 61 buffers
   * - Shift setup, ``scan_en_i`` to ``scan_out_o`` (ns, estimated)
     - -2.65
     - +0.82
   * - Global routing, after repair, setup (ns)
     - -0.21 (TNS -6.3)
     - -0.15 (TNS -2.0)
   * - Global routing, hold (ns)
     - -0.02
     - +0.01
   * - Overflow
     - 0
     - 0
   * - Utilization at global routing (``flow/utilization.py``)
     - 60.8%
     - 59.5%

The shift figures of ``fifth_pass`` are those of its tree stage's database
read in the new stage (-0.312 ns at 81 endpoints before repair); that run
itself mended them in its ECO stage.

The ties saved 40,900 um^2 and the scan enable leaves about 9,000 um^2, so
utilization fell by 1.3 points, still 0.5 points over the check's limit. The
ECO stage adds its own buffers and diodes on top. What is left above the
synthesized netlist is mostly the placement's buffers: the netlist has 2,107
nets with more than 8 loads, which need about 8,000 buffers for a fanout of
8 besides the tie and clock nets, and global placement's timing repair put in
14,500 (11,094 ``sg13g2_buf_1``, 1,661 ``sg13g2_buf_2``, 1,270
``sg13g2_buf_4`` and larger ones).

Setup at global routing is within the 0.36 ns that we allow before detailed
routing, with no overflow, so this database was routed: 2 h 43 min at eight
threads, 5 markers left after 17 iterations. Its extraction reads -0.727 ns
of setup at 22 endpoints, two of them beyond -0.2 ns (``g_unit[5].hold_a[3]``
and ``[10]``, where an ``sg13g2_nand3_1`` behind the placement's buffer tree
drives 90 fF at 1.23 ns of slew), and hold +0.022 ns.

The ECO stage then ran on 6fa9d56. Its shift session repaired one hold
endpoint (-0.193 ns). Its operation session, with the changed nets now
estimated from the placement, repaired slew and load (159 cells resized, 138
buffers on 219 nets), which took setup from -0.727 ns to -0.056 ns, and sizing
then read +0.004 ns; 382 diodes went in at the gates that the SRAMs drive.
Its routing of every net anew then stopped before its first iteration on a
pin outside its net's global route (``DRT-0222 Pin wire38104/X is not
visited by any guide``). We first took it for a cell moved by the diodes'
legalization and locked every other cell while diodes go in (5d98a12), but
the second run stopped on the same pin. A copy of the database written just
before routing shows the cause: ``wire38104``, a buffer from the global
routing stage, had lost every load to another driver in the ECO's repairs,
and its net held the driver alone, whose global route no longer reached a
second pin. The ECO stage now removes buffers that drive nothing before it
legalizes (one on this database). The locking stays, since a moved cell
would stop the router in the same way.

Started a third time on 9b17a40, the ECO stage removed that buffer, and its
routing ran past the point where it had stopped (5,199 violations at 40% of
its 0th iteration). It was still routing at the end of the session, which
stops every run, so it has to start again.


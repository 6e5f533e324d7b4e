Placement's kept buffers
========================

Trial ``placement_buffers`` asks whether global placement's buffers can go,
as the second attempt at the utilization limit after shared ties (run record
"Sixth pass"). Global placement's timing-driven reweight runs a virtual
repair and keeps its buffers (``keep resizer changes at: 1``): 14,500 of
them on ``sixth_pass``, where a fanout of 8 alone needs about 8,000. The
trial ran the stages of 6fa9d56 from ``sixth_pass``'s grid database with
``-keep_resize_below_overflow 0``, so that the placement stage's
``repair_design`` builds the fanout trees instead, with four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - sixth_pass (buffers kept)
     - trial (buffers dropped)
   * - Cells after global placement (um^2)
     - 1,678,616
     - 1,551,196
   * - Design area after placement's ``repair_design`` (um^2)
     - 2,202,510
     - 2,177,724 (13,112 buffers on 3,942 nets)
   * - Setup after placement (ns)
     - -1.04 (TNS -470)
     - -5.97 (TNS -5,807)
   * - Design area after timing repair (um^2)
     - 2,204,298
     - 2,189,274
   * - Setup after timing repair, sizing alone (ns)
     - +0.04
     - -1.04 (TNS -92)

Dropping the kept buffers saves 15,000 um^2 (0.4 points) after repair, and
``repair_design`` rebuilds almost as many for fanout and slew, but the trees
that it builds are not timing-driven, and sizing alone leaves -1.04 ns where
the kept buffers gave +0.04 ns. The clock tree stage's setup repair starts
from -1.40 ns on the trial. The trade is not worth it, so the flow keeps the
placement's buffers.

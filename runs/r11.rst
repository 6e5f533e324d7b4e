Run r11
=======

Run r11 is the first whole ``make signoff`` with the reserved pads on their
port (``reserved_io``), from an empty build folder at eight threads
(``NUM_CORES=8``, the router at eight). It is meant to clear the reserved
pads' routing, LVS, power, IR and routed gate-level items of release 1.0.
It runs over several sittings, each keeping the stages whose inputs had not
changed.

Sittings
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
   * - 8ce843d
     - synthesis to detailed routing (global placement started again after
       the first sitting stopped)
   * - 2b29e43, b5b9a33
     - the ECO stage, started again on b5b9a33 after the failure below
   * - 646f331
     - the closing session, GDS, sign-off and our checks (to come)

The commits between 8ce843d and 646f331 change no input of synthesis,
placement, the tree, routing or the ECO stage but the ECO stage's setup
repair (b5b9a33), so a run from 646f331 would give the same stages.

Up to detailed routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - r11
   * - setup after the tree, by estimate
     - -0.02 ns
     - -0.21 ns
   * - setup after global routing, by estimate
     - -0.15 ns
     - -0.10 ns
   * - global routing overflow
     - 0
     - 0
   * - detailed routing markers
     - 0
     - 0
   * - setup on the routed wires (slow corner, ECO's extraction)
     - -0.727 ns at 22 endpoints
     - -0.373 ns at 46 endpoints
   * - cells after global routing
     - 113,912
     - 114,248

ECO stage
---------

The first ECO session stopped in its setup repair, on its first move::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove
    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 353 GRT-0703

The repair runs inside the incremental global router, and removing a buffer
joins two nets, whose routes the router could not join. On release 1.0 the
same repair met only 4 endpoints and removed no buffer. Setup repair in the
ECO stage and the closing session now leaves buffer removal out
(``-skip_buffer_removal``, b5b9a33). The second session got past it, and sizing
took the routed setup from -0.373 ns at 36 endpoints to -0.215 ns at 30 by
its estimate, where release 1.0 reached +0.004 ns.

The worst path runs from ``u_field.g_gradient[3].third[1]`` to
``g_value[116].g_copy[0].held_value[9]``, 30 gates through the field model.
Its launch clock arrives 0.34 ns after the capture clock, and four weak gates
on it (``sg13g2_o21ai_1``, ``sg13g2_nand2b_2`` on 97 fF, ``sg13g2_xnor2_1``)
show 0.41 to 0.57 ns of slew. The closing session now repairs whenever setup
fails, and may buffer what sizing leaves (646f331).

Still to come
-------------

The closing session, GDS, the sign-off and our own checks had not run when
this record was written.

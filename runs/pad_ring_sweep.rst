Pad ring stopped on swept scan-in pads
======================================

The first run of the flow on 9943b5d synthesized in 6 min 12 s and stopped in
the pad stage::

    [INFO PAD-0041] Placed 16 pads in IO_NORTH.
    [INFO PAD-0041] Placed 16 pads in IO_EAST.
    Error: pads.tcl, 36 pad u_pad_s_scan_in_0 of the south side is not in the netlist

The four scan-in pads drive ``core_scan_in``, which nothing reads until the
chains are stitched after placement. Yosys therefore swept them together with
their nets. The supply and reserved pads carry ``(* keep *)`` in the RTL, the
scan-in pads do not.

We now keep every pad cell through synthesis (``flow/synth_keep.tcl``, sourced
by ORFS at canonicalization), so the netlist always holds the whole ring and
the RTL can stay as it is. The synthesis rule also starts from an empty ORFS
folder, so that no step of an earlier synthesis is reused.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pad cells in the netlist
     - 60
     - 64
   * - last stage reached
     - 2_floorplan
     - 7_repair

Not checked here: whether any other unread input loses its pad. The pad stage
stops on every pad of the order table that is missing, so it would show.

Run r17
=======

Run r17 is the layout of the RTL with all four repairs: a field-model lane
for each other mover in reach, ``MEM_ERROR`` for a refused ``MEM_CMD`` write,
the frame period's handshake into the sensor domain, and the receiver reset
that no longer counts a frame swapped in its own cycle as cut. It runs
``make signoff`` from an empty build folder at 7e034c5 with the flow of run
r16 and the read registers' band centred on the read point. The stages up to
global routing ran with ``NUM_CORES=8``. make was then restarted with
``NUM_CORES=12`` for detailed routing and every stage after it, since no
other run needed the cores.

Synthesis and placement
-----------------------

::

    pass cells: 78405 cells (at most 96000), buffers and ties aside; 64000 planned
    cells 1676814 um2, macros 475557 um2, core 1995.84 um, die 2721.60 um, utilization 55.7%

The receiver's change takes 109 cells off r16's netlist. Timing, by the
flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r16
     - Run r17
   * - placement repair, setup (ns)
     - -0.21 (TNS -1.81)
     - -0.62 (TNS -14.0)
   * - clock tree, after repair, setup and hold (ns)
     - -0.432 (TNS -19.3) and +0.050
     - -0.82 (TNS -47.8) and +0.05
   * - flop groups at the end of the tree stage (ns)
     - 2.882 to 3.009
     - 2.778 to 2.910 (median 2.845)
   * - global routing, before repair, setup (ns)
     - -1.02 (TNS -193)
     - -1.31 (TNS -440)
   * - global routing, end of stage, setup and hold (ns)
     - -0.59 (TNS -52.6) and +0.02
     - -0.84 (TNS -228) and -0.01
   * - design area at global routing (um^2)
     - 2,476,280
     - 2,473,121

Global routing had no overflow (30.8% of the resources, Metal2 47.0%,
Metal3 43.6%). Its repair stopped with RSZ-0062 at -0.831 ns; the removal of
33 rebuffer cells and the sizing after it ended at -0.769 ns, and the stage
reports -0.84 ns after the second routing.

The worst path after the tree and at global routing is a multiplier's
result stage in the field model, from ``g_unit[2].high_carry[0]`` to the
product register ``combined[218]``: 7.17 ns of logic (the 27-bit add of the
carry-save halves, the shift and saturation of the mode, and the fan-out to
the product registers), launched at 3.30 ns and captured at 2.82 ns after
the tree. That capture launches the held values, so no clock delay helps it,
and the data path alone is 0.5 ns longer than the period allows. By the
placement estimate the database reads -0.55 ns (TNS -16.6, 175 endpoints)
against the stage's -0.84 ns on global-route parasitics, and the ECO stage's
delay cells (trial "useful_skew") take TNS to -10.3 ns there but leave the
worst path as it is.

We let detailed routing start although setup is far from closure. The worst
path is logic depth, which another placement of this netlist would not
remove, and the four repairs need a routed layout and its sign-off, whose
figures the next fixes can then be judged against.

Its global-routed database, flops coloured by unit (``flow/layout_image.tcl``):

.. image:: r17_placed.png
   :width: 480
   :alt: Run r17 after global routing

Detailed routing
----------------

Detailed routing took 2 h 45 min with the router on eight threads (the
flow's routing setting, whatever ``NUM_CORES`` is), 55,441 violations after its
0th iteration, then 12,748, 11,484, 991, 285, 145 and down to none after
its 13th. Total wire
length 7,431,638 um, 878,141 vias. On the routing's own extraction the ECO
stage first reads::

    ECO shift: hold -0.025 ns at 1 endpoints
    ECO: setup -0.944 ns at 494 endpoints, hold 0.060 ns at 0 endpoints, 1059 slew and 24 capacitance misses

with TNS -109.8 ns. The slew and load misses include the output pads' pins
at the board's load, which no repair touches.

The first ECO stage started with the flow of 7e034c5, before the delay cells
at early leaves (trial "useful_skew") were in the flow. Its sizing had taken
setup to -0.527 ns by estimate (183 endpoints, RSZ-0062) when we stopped it,
merged the flow of 7d88e4e, whose stages up to detailed routing are
unchanged, and started make again. The ECO stage then ran from the
extraction anew with the delay cells.

The routed database (``flow/routed_image.tcl``):

.. image:: r17_routed.png
   :width: 480
   :alt: Run r17 after detailed routing

ECO stage
---------

With the delay cells of 8671091, the ECO stage's repairs read, by the
placement estimate over the routed parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Endpoints failing
   * - routed, extracted
     - -0.944 (TNS -109.8)
     - 494
   * - after ``repair_design`` and the delay cells (four rounds, 115 cells)
     - -0.759
     - 
   * - after sizing (45 cells, RSZ-0062)
     - -0.242 (TNS -4.6)
     - 82
   * - first ECO, sizing without the delay cells
     - -0.527 (TNS -28.4)
     - 183

The worst endpoint left is ``combined[218]``, the multiplier result stage of
the global routing stage. Hold repair then added 40 buffers (+0.021 ns), and
the stage routes every net anew.

ECO routing and the closing session
-----------------------------------

The ECO stage routed every net anew with no marker in 1 h 55 min (wire
7,412,075 um, 871,915 vias). On its extracted wires the closing session read::

    close routed: setup -0.270 ns, hold 0.020 ns, 204 slew and 18 capacitance misses
    close: core clock 2.479 to 3.370 ns, skew 0.891 ns at 14413 sinks
    close: 3223 flops ahead of 2.820 ns get a delay cell, 45 clock buffers behind 3.029 ns are sized up

Setup had improved by 0.67 ns, but the core clock now spread 0.891 ns,
against the 0.6 ns that the requirements allow, where the first routing had
read 2.459 to 3.038 ns (0.579 ns). The ECO stage's delay cells had pushed
captures past the latest sink. Their bound was the latest launch's late
arrival, while each delay is counted from the capture's early arrival, which
at the slow corner with 5% OCV lies about 0.34 ns below the late one. The
latest sink, ``u_field.g_unit[8].high_sum[2]``, reads 3.038 ns late and
2.697 ns early.

The closing session's skew step then gave 3,223 flops a delay cell at their
clock pin, which moved no late sink and left 0.873 ns by estimate:

.. list-table::
   :header-rows: 1

   * - Step of the closing session
     - Setup (ns), by estimate
     - Endpoints failing
   * - after the skew step and the delay cells at early leaves
     - -1.079
     - 271
   * - after sizing
     - -0.261
     - 31
   * - after buffering (264 buffers)
     - -0.090
     - 18

We stopped it in its routing (3,846 cells changed, 4,723 nets) since the
result could not meet the skew requirement. The ECO stage now takes the
latest sink's early arrival as the bound (73cda8d), as the closing session
already did, and the ECO stage runs again from its extraction.

A trial of the closing session on the first routing's database, made to test
that session before its turn, stopped with ``no early core clock arrival``:
the resizer's edits leave no arrivals at the clock pins until timing is
updated, and the session now updates it first (6f16a64). With that fix the
trial reached its routing, which we did not run. By its estimate the delay
cells took setup from -0.944 to -0.759 ns, sizing to -0.350 ns and
buffering (670 buffers) to -0.219 ns at 67 endpoints, with the core clock at
2.459 to 3.041 ns (0.582 ns).

Second ECO stage
----------------

The second ECO stage (73cda8d) ran from the extraction of the first
routing, which is unchanged, and found the latest sink as above::

    ECO: latest core clock sink u_core.u_fit_engine.u_field.g_unit[8].high_sum[2]$_DFF_PN0_/CLK at 3.038 ns late, 2.697 ns early
    useful skew, ECO, round 1: 141 leaves wanted a later clock, 64 delayed, setup -0.759 ns, hold 0.028 ns

Its delay cells (79) and sizing then left -0.350 ns at 117 endpoints by
estimate (TNS -16.8 ns), against -0.242 ns at 82 with the loose bound. It
routed every net anew with no marker. The closing session then read, on
that routing's extraction::

    close routed: setup -0.415 ns, hold 0.032 ns, 231 slew and 20 capacitance misses
    close: core clock 2.488 to 3.071 ns, skew 0.583 ns at 14413 sinks

Its delay cells (24), sizing and buffering (461 buffers) left -0.183 ns at
31 endpoints by estimate, with the core clock at 2.488 to 3.083 ns
(0.595 ns), and it changed 679 cells and 1,032 nets.

Not run
-------

The build folder was lost while the closing session routed. The closing session's routing, the GDS, the sign-off
and our own checks were never run on r17, so none of its sign-off items was
judged. Run r18 is a new run of the whole RTL, with the receiver's last mend,
in its place (run record "Run r18").

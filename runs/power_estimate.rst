Power and IR drop estimate
==========================

The sign-off's power and IR checks have had no figure since the first full
pass, because their workload bench does not build on the flattened netlist
(the power and ir rows of the sign-off's pending list). Our own estimate
stands in for them. It was run on the closing-session trial of run sixth_pass (close3),
sign-off parasitics so_close3, at the typical corner (1.20 V, 25 C) in the
func mode::

    make -f flow/Makefile power-estimate POWER_DB=/var/cache/olivinex/close3/final.odb \
      POWER_SPEF=/var/cache/olivinex/so_close3/parasitics/typ_1p20V_25C.spef
    make current-density IR_DIR=build/olivinex_pe/power_estimate \
      SUPPLY_GEOMETRY=build/olivinex_pe/power_estimate/supply_geometry.json

Activity
--------

The activity comes from the bench's workload run (``+test=workload +seed=1
+period_ns=7.142857``) on the RTL. Verilator stops with an internal error in
V3Localize when it traces the bench, and with ``-fno-localize`` it crashes,
so the bench only records the chip's pins and the chip alone replays them
with SAIF tracing on (``flow/workload_activity.sh``). The window is the one
the run prints, from ``steady_start_ns`` 3,249,196 to ``steady_end_ns``
3,649,139 (400 us, four frames). The bench passes, and in the window every
output of the replay toggles as often as in the bench run (28,332 output
changes). 367 of those changes come at other times in the replay, where a pose
byte leaves one pose clock earlier or later.

Synthesis keeps RTL names on most register outputs and packs unpacked arrays
into vectors with element 0 at the top, and the activity table carries both
forms of each name. The annotation then reads:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - bits in the activity table
     - 232,654
   * - bits found in the netlist, as nets
     - 14,051
   * - bits found as pins of cells that the RTL instantiates (pads, clock gates, SRAMs)
     - 2,734
   * - pins set from the replay
     - 16,303
   * - registers with their outputs set
     - 13,376 of 13,421 (99.7%)

The 45 registers left are the four scan lockup latches, which the RTL does
not have, and 41 that synthesis renamed (``u_gather.meas_pipe[0]``, the
solver's ``state``, ``issue_factor_kind`` and ``control_valid``, and the
receiver's ``frame_state``). The list is in ``unannotated_registers.txt``.
Every other pin, the clock tree's buffers and most combinational nets among
them, takes the activity that OpenSTA propagates from the annotated pins and
the SDC's clocks.

Power
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Internal, mW
     - Switching, mW
     - Leakage, mW
     - Total, mW
   * - Sequential
     - 62.23
     - 1.89
     - 0.010
     - 64.13
   * - Combinational
     - 30.71
     - 47.94
     - 0.013
     - 78.67
   * - Clock
     - 11.81
     - 9.23
     - 0.002
     - 21.04
   * - Macro
     - 2.34
     - 0
     - 0.001
     - 2.34
   * - Pad
     - 0.55
     - 3.98
     - 0.000
     - 4.53
   * - Total
     - 107.64
     - 63.04
     - 0.026
     - 170.71

The first full pass measured 136 mW with the sign-off's own gate-level
activity, on a database that has since been through four more passes. We have
not split the 35 mW between the designs and the two ways of counting activity.

Static drop
-----------

Each net is fed at the pad ends of its supply straps, at the nine points of
``[power] sources``, each a pin as wide as the wire under it. An
``analyze_power_grid -vsrc`` file was tried first. It holds its points only on
the net's top layer, and seven VSS pads end on TopMetal1, so the solver fed
those pads from the nearest TopMetal2 node instead: their straps carried 0.03
to 1.76 mA, against 9.5 to 22.1 mA with the pins.

.. list-table::
   :header-rows: 1

   * - Net
     - First full pass
     - ``-vsrc`` trial
     - Estimate
     - Worst point
   * - VDD
     - 9.0 mV (0.75%)
     - 19.15 mV (1.60%)
     - 19.08 mV (1.59%)
     - FILLER_333_3315 (1954.3, 1621.6)
   * - VSS
     - 9.2 mV (0.76%)
     - 17.81 mV (1.48%)
     - 18.95 mV (1.58%)
     - _293724_ (1386.8, 884.9)

Both nets are within the limit of 2.5%. The drop is taken at the instance
pins, like the sign-off's, in percent of 1.20 V.

Current density
---------------

The solver's current tables give each segment and via as two nodes and a
current, with no width or cut count. Judged at the bound (each segment at the
narrowest grid width of its layer or the layer's minimum width, each via row
as one cut), ``make current-density IR_DIR=build/olivinex_pe/power_estimate``
failed with 57 items over the limit, 56 on Metal4 and one on Via4, the worst
at 194.8% on VDD and 156.6% on VSS. All 57 lie inside the outlines of the
SRAMs, on their Metal4 supply pins and the Via4 arrays onto them, which the
bound took at 0.2 um and one cut.

The estimate now also writes the drawn supply geometry
(``supply_geometry.json``, with the special wires, the vias and their cuts,
and the pin shapes of the SRAMs, pads and cells), and the check judges each
row by it::

    make current-density IR_DIR=build/olivinex_pe/power_estimate \
      SUPPLY_GEOMETRY=build/olivinex_pe/power_estimate/supply_geometry.json

A segment takes the width across its current of the narrowest drawn shape that
holds both of its nodes, or, where it runs on across abutting shapes such as
the pad rails, of the narrowest shape in the widest chain that covers it. A
via row takes the cuts of the via whose cut array holds one of its nodes. The
solver splits a via longer than its node pitch into one row per cut and merges
nodes that lie closer than that pitch (ten routing pitches, at most 10 um), so
the rows that fall in one via are added and judged over all of its cuts. A row
that no shape explains stays at the bound and is counted as such.

On close3, so_close3 parasitics, the check passes:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD at the bound
     - VDD drawn
     - VSS at the bound
     - VSS drawn
   * - Metal1
     - 54.1%
     - 72.0% (0.26 um)
     - 69.4%
     - 69.4% (0.44 um)
   * - Via1 to Via3
     - 83.8%
     - 16.8% (5 cuts)
     - 84.9%
     - 17.0% (5 cuts)
   * - Metal4
     - 194.8%
     - 13.9% (2.81 um)
     - 156.6%
     - 11.1% (2.81 um)
   * - Via4
     - 103.9%
     - 16.8% (5 cuts)
     - 84.9%
     - 17.0% (5 cuts)
   * - Metal5
     - 13.6%
     - 13.6% (2.0 um)
     - 16.4%
     - 16.4% (2.0 um)
   * - TopVia1
     - 69.2%
     - 34.6% (2 cuts)
     - 85.1%
     - 42.5% (2 cuts)
   * - TopMetal1
     - 37.1%
     - 11.5% (2.2 um)
     - 67.0%
     - 15.1% (2.2 um)
   * - TopVia2
     - 75.7%
     - 11.2% (1 cut)
     - 87.6%
     - 12.2% (1 cut)
   * - TopMetal2
     - 57.6%
     - 26.8% (1.18 um)
     - 51.2%
     - 14.3% (2.2 um)
   * - Rows at the bound
     - all 639,531
     - 338
     - all 621,053
     - 90

Metal2 and Metal3 stay under 1% drawn. The worst SRAM pin is VDD! of
``u_trim`` at (2070.3, 2280.6), 0.78 mA on 2.81 um. The rows left at the
bound are all TopVia1 and TopVia2 rows whose nodes the solver moved off every
cut array, and they read at most 45.4% (TopVia1) and 13.7% (TopVia2) as one
cut. Most of them lie by one-cut TopVia2 vias, where the bound is what is
drawn.

Metal1 is the one layer that reads higher drawn than at the bound. Its worst
row (72.0%, 0.19 mA) runs along the 0.26 um Metal1 pin finger of cell
``_242180_`` at (1468.7, 532.6), off the 0.44 um rail that the bound assumed,
so the bound never covered the cells' own pins. The worst TopMetal2 row
(26.8%, 5.1 mA) is pessimistic. It crosses the VDD ring's southeast corner
diagonally and is read across its longer step, where a 1.18 um piece joins
the ring to the first strap. Across the other step that piece is 10 um wide.
Note that a via split into rows is judged at its mean over its cuts, so a
single cut of it can carry more than the table shows.

Release database
----------------

The release run's final database is bit for bit the database of close3
(run record "Release 1.0"). The estimate was run on it again with the
release sign-off's own typical parasitics, from the flow of cd0c274::

    make -f flow/Makefile power-estimate POWER_DB=<release build>/final.odb \
      SIGNOFF_RUN=<release build>/../signoff/olivinex_pe
    python3 flow/current_density.py <technology LEF> <estimate folder> \
      signoff/olivinex_pe.toml --geometry <estimate folder>/supply_geometry.json

It gave the same figures as on close3: 13,376 of 13,421 registers annotated,
170.71 mW, a drop of 19.08 mV on ``VDD`` and 18.95 mV on ``VSS``
(``IR DROP ESTIMATE PASSED``), and by the drawn geometry the same worst use
of every layer's limit (``CURRENT DENSITY PASSED``, Metal1 72.0%, TopVia1
42.5% drawn and 45.4% at the bound). The nine ``VDD`` pads carried 12.1 to
20.3 mA and the nine ``VSS`` pads 9.2 to 22.1 mA.

Faults
------

``make -f flow/Makefile power-estimate-faults`` gives the session an activity
table that names no signal of the chip. It stops before the drop with::

    Error: power_estimate.tcl, 140 the activity annotates 0.0% of the registers, under 90%

Run time
--------

``make -f flow/Makefile power-estimate`` took 8 min 43 s at a load of about 8.
The two Verilator builds took 2 min 9 s side by side on two threads each, the
bench run 33 s and the replay 18 s. The openroad session took 5 min 35 s, of
which the annotation and power took about one minute and each net two. The
fault session took 47 s and ``make current-density`` 12 s. The supply
geometry took 27 s in an openroad session of its own (``make -f
flow/Makefile supply-geometry``), and ``make current-density`` with it 45 s.
The whole target, geometry included, took 8 min 55 s at a load of about 4 and
wrote the same current tables bit for bit.

What the estimate leaves out
----------------------------

Against the sign-off's check, the estimate:

* takes its activity from the RTL, so the routed netlist's buffers and most
  of its combinational nets carry propagated activity rather than simulated
  toggles, and neither counts glitches;
* reads the whole func SDC, so a clock net that the replay does not name runs
  at its SDC rate even where it is gated, while the sign-off takes every
  activity from its simulation;
* draws each pad's Liberty power (4.5 mW, core and I/O supplies in one figure)
  from VDD at the pad, where the sign-off leaves the pads out;
* feeds each point as an ideal source, with no bond wire, package or
  resistance inside the pad, and takes the layers' resistances from the
  technology LEF;
* is static, at one corner and one voltage.

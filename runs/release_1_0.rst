Release 1.0
===========

Run ``release_1_0`` is ``make signoff`` on a fresh clone with an empty build
folder, eight threads (``NUM_CORES=8``, the router always at eight). It is the
database that release 1.0 hands over. The run spans three sittings, since
every stop of the machine's session ends its jobs, and each restart took the
stages whose inputs had not changed from the build folder by their content
hashes (``flow/stage_inputs.py``):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Commit
     - Stages made
     - Bit for bit equal to
   * - 864fa7e
     - synthesis to detailed routing (01:48 to 06:06), then the ECO stage,
       stopped in its routing
     - ``9_route.odb`` of run ``sixth_pass``
   * - 1d63c3b
     - synthesis to detailed routing kept, the ECO stage again (06:26 to
       08:21, ``10_eco.odb``)
     - ``final.odb`` of run ``sixth_pass``
   * - 84361ea
     - everything to the ECO kept, the ECO stage's closing session (08:49 to
       09:54, ``final.odb``), the GDS (10:00), the sign-off and our own checks
     - the database of the closing session's clock-step trial (close3)

The flow scripts that made each stage are those of the commit that made it.
Between 864fa7e and 84361ea the stages before the ECO stage did not change,
which their unchanged hashes show.

Closing session
---------------

The ECO stage's closing session read the core clock from 2.730 to 3.375 ns
(0.645 ns) at 12,983 sinks, gave 4 flops a delay cell and sized up 53 clock
buffers, put 28 diodes on the 27 nets over the antenna ratio, repaired 67
slews, 21 fanouts and 2 loads (39 cells resized, 70 buffers on 62 nets),
mended 6 setup endpoints by sizing and 4 hold endpoints with 4 buffers, and
then read 2.756 to 3.337 ns by the placement estimate. It changed 157 cells
and routed 297 nets again. The routing left 4 nets over the ratio, and its
one antenna round (11 diodes and routing again) left none and no router
marker. The session took 65 minutes.

Sign-off
--------

``signoff run`` (eight jobs, 3 h 16 min, most of it the DRC's largest deck)
ended::

    SIGNOFF FAIL olivinex_pe (not signed off): 22 passed; failed: antenna,
    electrical, record; open: gatesim, routing, power, ir, lvs; not
    applicable: frozen, rebuilt, levels, faults

It passes lock, design, placement, size, structure, bench, equivalence,
coverage, grid, crossings, parasitics, slack, corners, exceptions, macros,
clocks, constraints, SDC, mutants, RTL, DRC and goals. Setup and hold meet in
every mode at every corner (setup +0.061 ns in ``func`` and ``mbist`` and
+0.520 ns in ``shift`` at the slow corner, hold +0.022 ns at the fast one).
DRC passes all three items. Its 920 Pad.fR markers where bond pads meet
their I/O cells are noted and not counted, as before.

Antenna and electrical failed only on their pending rows, which named run
``sixth_pass``'s misses: no net is over the antenna ratio and every slew,
load and fanout item passes, so both rows were removed. The record check
failed because ``runs/signoff.csv`` at 84361ea still held ``fifth_pass``'s
figures (setup -0.112 ns, cell area, wire length, 23 exceptions). The figures
were recorded from this database by ``signoff run --only
bench,size,placement,routing,parasitics,slack,constrained,exceptions,record
--record`` (output ``so_rec``), which read the same setup, hold and area.
The same checks with antenna and electrical, run again without
``--record`` from 4471a9c with the stale rows gone (output ``so_rec2``),
passed antenna (1 of 1), electrical (28 of 28), slack (57 of 57) and 18 of
the 19 record items. The 19th failed on its pending row, since a run
without the power check does not ask for ``power_mw``. In a whole run the
measured item fails, as above, so the row stays.

Routing passes 5 of 6 items and LVS 23 of 24, each failing on the 4
reserved bond pads that touch their pads' nets, and power, IR and the routed
netlist's gate-level bench stop where the check's flattening writes
``assign n = n`` for the reserved pads' pins::

    fail shorts: 4 shorts: the unconnected pin IO_BOND_u_pad_w_reserved_0/pad
      to u_pad_w_reserved_0_pad on Metal2 at 140.000 407.000 um, ...
    error run: the bench does not build: %Error: .../activity/flat.sv:159990:19:
      Wire inputs its own output, creating circular logic (wire x=x)

These rows had been listed as faults of the command. Trial
``reserved_ports`` (run record "Trial reserved_ports") shows that the cause
is in our wiring: with the pads' pins on a top-level port the bond pads join
the port nets as at every signal pad, the routing check's trace of the
placed database finds no short, and the flattened placed netlist builds and
passes the gate-level bench. The port is merged after this release and waits
for the next full run, so these five rows stay open for release 1.0 with
that cause.

``signoff run --release`` was not run. With open items it cannot pass, and a
whole run takes over three hours, which did not fit between this run and the
release.

Our own checks
--------------

``make signoff`` at 84361ea ran the reset simulation (it passes on the
netlist and the RTL, and catches its netlist with one reset tied off) and
then the current-density check on the sign-off's IR currents, which failed
because the IR check wrote none::

    CURRENT DENSITY FAILED: current table build/signoff/olivinex_pe/ir/VDD.current.csv is missing

Since ``make -k`` skips a target's own recipe once a prerequisite fails, the
flow's checks under ``own-checks`` did not start. They were run by hand on
the same database and sign-off run (``make -k -f flow/Makefile scan-sim
clock-report utilization pad-paths check-gds check-wells``), and
``own-checks`` now runs each check whatever the others give (4471a9c). Our
power and IR estimate and the current density of its currents ran from
cd0c274 (run record "Power and IR drop estimate").

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Reset simulation
     - passes: 17 pins and 99 control registers known over 451 cycles, on
       the netlist and the RTL; its fault is caught
   * - Scan shift simulation
     - passes through all four chains (3,352 and 3,353 flops, 2, 2, 0 and
       0 lockup latches); its two faults are caught
   * - Clock report
     - passes: insertion 3.332 ns, skew 0.581 ns among 12,983 flops and
       SRAM clock pins, every SRAM 0.112 ns (``u_coef``) to 0.356 ns
       (``u_offset``) ahead of its earliest read register, sensor capture
       tree 0.696 ns after its mux
   * - Utilization
     - fails: 59.7% against 59% (cells 1,828,654 um^2 and macros
       475,557 um^2 over 3,860,877 um^2); its faults are caught
   * - Pad-path report
     - passes in every mode at both corners; its faults are caught, and the
       I/O budget sheet's measured columns come from it
   * - GDS keep-out and density
     - passes: nothing of 52 layers in the keep-out, every 400 um window
       within its density limits (lowest Metal2 27.9% and Activ 28.9%, next
       to the keep-out); its faults are caught
   * - Wells
     - passes: the kit's nwell rules on the whole GDS, macros included, in
       21 minutes; its two faults are caught
   * - Power and IR estimate
     - passes: 170.71 mW, drop 19.08 mV (1.59%) on ``VDD`` and 18.95 mV
       (1.58%) on ``VSS``
   * - Current density of the estimate, by the drawn grid
     - passes: Metal1 72.0% (a cell's 0.26 um pin), TopVia1 42.5% (45.4% on
       rows judged at one cut), every other layer under 30%

The closing session added 74 buffers, 4 delay cells and 39 diodes, so
utilization rose from ``sixth_pass``'s 59.6% to 59.7%.

Views
-----

``make views`` (three jobs) wrote and checked every view from the final
database and this sign-off run in about four minutes::

    views: 34 signal ports, 60 bonded pads, scan chains of 3352, 3353, 3352, 3353 flops,
      clk_i insertion slow_1p08V_125C 2.879 ns, typ_1p20V_25C 1.824 ns, fast_1p32V_m40C 1.233 ns
    VIEWS PASSED

Pictures and reports
--------------------

The final database is in ``release_routed.png`` and
``release_southwest.png`` (``flow/routed_image.tcl``), and the worst paths
of each mode in run record "Release 1.0, flat timing of the final database".
The I/O budget sheet's measured columns and the pad ring plan's order tables
and supply figures come from this run.

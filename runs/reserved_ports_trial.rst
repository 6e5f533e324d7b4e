Trial ``reserved_ports``: the reserved pads on a port
=====================================================

The four reserved analog pads (``u_pad_w_reserved_0`` to ``_3``) are bonded
for the process monitor but carry no signal, and every way of wiring them so
far has failed one sign-off check. Routing and LVS read each reserved bond
pad's unconnected pin touching its pad's own net as a short, and the gate-level
benches of gatesim, power and IR stop on ``assign n = n`` lines. At every
signal pad the bond pad sits on the port's net and no check complains, so this
trial put the reserved pads' pad pins on a port of their own and took the
design through synthesis and global placement. It does not change the
released design.

Change
------

``olivinex_pe`` gets ``inout wire [3:0] reserved_io``, and each reserved pad
is connected by ``.pad(reserved_io[N])`` with ``padres`` left open and
``(* keep *)`` kept. The port is added to the port table of "Olivinex-PE
interface" (section "Ports"). Three other files had to follow:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``signoff/olivinex_pe.toml``
     - ``[[timing.analog_port]]`` for ``reserved_io``
     - the port meets only pad pins and takes no port budget
   * - ``flow/check_design.tcl``
     - ``check_setup`` items on ports that meet only an
       ``sg13g2_IOPadAnalog`` pad pin are left out
     - check-design failed every mode on the four bits (below)
   * - ``flow/check_floorplan.py``
     - ``reserved_`` ports belong to the west side
     - otherwise the port belongs to no pad group

``flow/pads.tcl`` needed no change. Its loop that gives a reserved pad pin a
net of its own skips a pin that already has one, and ``place_bondpad`` now
puts each reserved bond pad on the port's net, as at every signal pad. In
``3_pads.odb``::

    IO_BOND_u_pad_w_reserved_0 pad reserved_io[0] ['reserved_io[0]'] SIGNAL
    IO_BOND_u_pad_w_sensor_data_0 pad sensor_data_i[0] ['sensor_data_i[0]'] SIGNAL
    reserved_io[0] INOUT SIGNAL [('Metal5', 140000, 372000, 143000, 442000)]

No ``u_pad_w_reserved_N_pad`` net is created any more, and the port pin lies
on the pad pin's Metal5 shape at the outer edge like every signal port's.

The testbench was not edited. Its instance leaves ``reserved_io`` open.

Cause of ``assign n = n``
-------------------------

The sign-off's flattening writes a Liberty cell from its ``function``, not
from the kit's Verilog model, and in the kit's Liberty the pad pin of
``sg13g2_IOPadAnalog`` is its own function (``function : "(pad)"``). With the
pad pin on an inner net this gives ``assign n = n``. With the pad pin on a
port, the flattening drives the port bit instead, and the join goes through
the port::

    assign n_so36 = \reserved_io [0];
    ...
    assign \reserved_io [0] = n_so36;  // u_pad_w_reserved_0

Verilator accepts this pair, since neither line is a wire driving itself.

Commands
--------

::

    signoff run signoff/olivinex_pe.toml --only lock,design,bench --out <build>/so_bench -j 4
    make -f flow/Makefile synth NUM_CORES=4
    signoff run signoff/olivinex_pe.toml --only gatesim --out <build>/so_gatesim -j 4
    make placed NUM_CORES=4
    signoff run signoff/olivinex_pe.toml --early build/olivinex_pe/5_global_place.odb --out <build>/so_early -j 4 -v
    make -f flow/Makefile check-design NUM_CORES=3
    openroad -no_init -exit -python flow/check_floorplan.py build/olivinex_pe/5_global_place.odb

The routing and gatesim checks were also run on the placed database, from a
copy of the configuration in the build folder whose ``files.odb`` names
``5_global_place.odb``. The routing check's rule part cannot run there, but
its trace of shorts reads the pins, the supply grid and the bond pads, which
are all placed by then. To show that the trace finds the shorts before
routing, it was run again on a copy of the placed database with the reserved
pads wired as in the released design (pad pin on ``u_pad_w_reserved_N_pad``,
bond pad open, no port). The early check was run once more from a copy of
the configuration without the ``[[timing.analog_port]]`` entry.

Results
-------

The released wiring is that of the released design (pad pin on a net of its
own, bond pad open), from the earlier records or, where marked, from the
same placed database with that wiring put back.

.. list-table::
   :header-rows: 1

   * - Check or item
     - Released wiring
     - Pads on ``reserved_io``
   * - design
     - pass
     - 14 of 14 items
   * - bench
     - pass
     - 9 of 9 items (``BENCH PASS`` in every run)
   * - gatesim, synthesized netlist
     - pass (the pad pins had no net yet)
     - 4 of 4 runs pass from every start
   * - gatesim ``final/build``
     - error, ``assign n = n`` (run ``fifth_pass``)
     - not run on a final database; on the placed netlist it builds and
       4 of 4 runs pass
   * - check-design
     - pass
     - fails every mode on the four port bits without the
       ``check_design.tcl`` change, passes with it
   * - check-floorplan, main check
     - pass
     - pass, with the west-side pattern
   * - early: sdc, constrained, exceptions
     - pass, but constrained fails on ``views`` with the bond pad on a net
       without a port (copy of run ``fifth_pass``'s placement)
     - 31 of 31, 26 of 26 (``views``: 0), 3 of 3
   * - routing ``shorts``, traced on the placed database
     - 4 shorts (same placement)
     - 0 shorts
   * - routing on the routed database
     - 4 shorts (run ``fourth_pass``)
     - not run
   * - lvs
     - 23 of 24 items (run ``fourth_pass``)
     - not run
   * - power, ir
     - the workload bench does not build
     - not run

The flow's own check of the constraints reported the new port in every mode
until its items were left out::

    check_setup (func): Warning: There are 4 input ports missing set_input_delay.
      reserved_io[0]
    ...
    Error: check_design.tcl, 74 3 problems in mode mbist

The sign-off's early check passed with the port listed as an analog port::

    PASS  constrained  26 of 26 items passed, 283 s
            pass views: 0 cells or macros on signal nets have no Liberty view

Traced on the placed database, the routing check found the released
wiring's shorts and none with the port. Its ``rules`` part cannot run before
detailed routing and every signal net is still open there, so only the
``shorts`` item means anything::

    released wiring:
            fail shorts: 4 shorts: the unconnected pin IO_BOND_u_pad_w_reserved_0/pad to u_pad_w_reserved_0_pad on Metal2 at 140.000 407.000 um, ...
    reserved_io:
            pass shorts: 0 shorts

The gate-level bench on the placed netlist, whose bond pads are on the port
nets as they will be in the final one, built and passed::

    PASS  gatesim      8 of 8 items passed, 904 s
            note: nothing fails under the pending row olivinex_pe:gatesim:final/build in signoff 1.6d: remove the row if its fault is mended

The ``[[timing.analog_port]]`` entry is needed. The same early check run
from a copy of the configuration without it failed 9 items, three in each
mode, while ``views`` still passed::

    FAIL  constrained  17 of 26 items passed, 294 s
            fail input_delay/func: 4 inputs have no set_input_delay: reserved_io[0], reserved_io[1], reserved_io[2], reserved_io[3]
            fail output_delay/func: 4 outputs have no set_output_delay: reserved_io[0], ...
            fail endpoints/func: 4 endpoints are unconstrained: reserved_io[0], ...

We expect routing and LVS to lose their four shorts, because the bond pad now
touches only its own net, as at every signal pad, and the trace shows exactly
that before routing. We also expect the power and IR workload bench and the
final gate-level bench to build, because the flattening that they share
builds on the placed netlist, but power and IR need the routed database and
were not shown.

Not run
-------

Detailed routing, extraction, the final database, GDS, LVS, DRC, timing,
power and IR were not run, so the routing and LVS rows and the power, IR and
final gate-level rows of the table are judged from the placed database or
from the flattened netlist only. CI's ``make ci`` was not run as a whole.
check-floorplan ran its main check only, not its faults or the source check.

A full run still has to show:

* routing with 0 shorts on the routed database, and LVS with 24 of 24 items,
  with the bond pads on ``reserved_io``
* the power and IR workload bench building on the final netlist, and the
  final gate-level bench passing
* the electrical items with the board's 10 pF load on the reserved pads'
  pad pins (``board.sdc`` loads every output, ``reserved_io`` included)
* the views: ``flow/write_lef.tcl`` now gives each reserved bond pad a pin in
  the abstract, and its comment that the reserved pads stay out of it no
  longer holds
* the pad ring table, which will name ``reserved_io[N]`` where it said open
* the scan shift simulation, whose bench connects the chip by ``.*`` and
  needs a ``reserved_io`` wire of its own
* the pending rows for routing, LVS, power and gatesim removed once they pass

Fifth pass
==========

Run ``fifth_pass`` is the whole flow from synthesis on the netlist whose
adders keep their prefix trees (run record "Carry trees in synthesis"). Its
synthesis ran on 0f6ca39 and every later stage on the scripts of 4d664eb,
with eight threads.

Global placement stopped twice at its second timing-driven reweight, at 19%
overflow, with an assertion inside the required-time search of its resizer
pass::

    Assertion '__n < this->size()' failed.
    sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    gpl::TimingBase::executeTimingDriven(bool)

The stage now asks for one reweight only, at 64% overflow, where the first
one had passed (4d664eb).

Results
-------

Setup is at the slow corner with maximum RC, hold at the fast corner with
minimum RC, as each stage reads them.

.. list-table::
   :header-rows: 1

   * - Stage
     - fourth_pass (ripple adders)
     - fifth_pass (prefix adders)
   * - Repair after placement, setup (ns)
     - -0.01 (third_pass's placement)
     - +0.10
   * - Clock tree, after repair, setup and hold (ns)
     - -0.38 and -0.80 (third_pass's tree)
     - +0.01 and +0.05
   * - Global routing, before repair (ns)
     - -1.14 (TNS -398)
     - -1.00 (TNS -213)
   * - Global routing, after repair and rerouting (ns)
     - -0.60 (TNS -81.9, 513 endpoints)
     - -0.21 (TNS -6.3, 116 endpoints)
   * - Hold at global routing (ns)
     - -0.08
     - -0.02
   * - Overflow
     - 0
     - 0
   * - Design area (um^2, OpenROAD's utilization)
     - 2,318,038 (58%)
     - 2,344,890 (59%)

At global routing the misses left are 97 held values (-0.21 ns), the
window gather's distance registers (-0.10 ns) and a few single registers
within 0.05 ns. The BIST data inputs and ``committed`` no longer miss.

Repair on the stale routes read -0.156 ns before the rebuffer chains were
taken out (147 cells) and -0.565 ns after, with sizing alone. Routed again, the
same placement reads -0.21 ns, so the estimate on stale routes misleads in
both directions.

Setup at global routing is within the 0.36 ns that we allow before detailed
routing, with no overflow, so this database is routed. Not yet checked:
everything after global routing.

Routing and sign-off
--------------------

Detailed routing ran its 17 iterations and ended with 2 Metal2 shorts, which
the antenna rounds' routing then works on. The database as first routed
(``9_route_first.odb``) was judged by ``signoff run --only
slack,electrical,clocks`` while those rounds ran, without the ECO stage.

.. list-table::
   :header-rows: 1

   * - Item
     - fourth_pass (first routed)
     - fifth_pass (first routed)
   * - Setup, func and mbist, slow (ns)
     - -0.216 (27 endpoints, held values)
     - -0.337 (23 endpoints, operand select)
   * - Hold, func and mbist (ns)
     - met
     - -0.048 (4 endpoints, ``u_fb1`` data inputs at the fast corner)
   * - Hold, shift, slow (ns)
     - -0.23 (27 endpoints)
     - -0.25 (12 endpoints, SPI write toggle into its synchronizer)
   * - ``scan_en_i`` to ``scan_out_o`` (ns)
     - -2.81
     - -2.60
   * - Electrical
     - met
     - SRAM data input slews up to 0.84 ns against 0.595 ns (5 pins) and
       ``u_coef`` outputs at 68.5 fF against 64 fF (2 pins)

The held values no longer miss. The worst path is now the one that the
synthesis study warned of: the field model's sensor timeline (``at``) into
the operand multiplexers' select, whose fanout tree from ``repair_design``
is six stages of ``sg13g2_buf_1`` and ``buf_2`` (about 2.3 ns)::

    u_field.at[22]/Q              3.484
    place23494 .. place23486      5.198 .. 6.993  (buf_1 and buf_2)
    g_unit[2].hold_b[13]/D       10.151   slack -0.337

Sizing those buffers up is within the ECO stage's reach, which has not run on
this database. The SRAM pin slews and loads are new misses of the same kind,
long nets into the macro pins that the repair before routing left weak.
The clocks group passes every item on this database (insertion, slew and the
registers at ports near their mean arrival, in every mode). Not checked on
this database: the layout groups, DRC, LVS and our own reports.

Antenna round and ECO
---------------------

The routing stage's antenna rounds were stopped at the end of a session, so
they ran again in a stage of their own from the first routed database
(a5304a7). ``check_antennas`` found 51 nets and ``repair_antennas`` put in 63
diodes, but the router, started on the routed database in a new session,
first spent 9 minutes on pin access and then read 4,187 violations after its
0th pass, 3,558 after the 1st and 3,534 after the 2nd, 50 minutes in. The
same round in the session of the first routing had read 821 after its 0th
pass. Every call of ``detailed_route`` on a routed database runs its passes
over the whole die, so a separate antenna round costs about as much as the
ECO's own routing. That stage was stopped and removed (4ae9d88): the ECO
stage now puts in the diodes for the first routing's antennas together with
its own changes, ahead of one routing, and repeats antenna rounds only for
what that routing breaks.

The ECO stage (702e060, 4ae9d88) runs three sessions on the routed database:

1. Extraction, one SPEF a corner: setup -0.337 ns, hold -0.048 ns,
   27 failing endpoints, the sign-off's figures on this database.
2. Shift mode, under the constraints that the sign-off uses for ``shift``
   (``flow/eco_shift.tcl``). The four scan output gates took the scan
   enable at the leaves of its tree, behind the port delay chain; they now
   take it from the pad's own net (I/O budget, "Scan"). Hold read -0.255 ns
   at 51 endpoints (the SPI write toggle and the receiver's write data into
   their synchronizers, which in operation are asynchronous crossings), and
   ``repair_timing -hold`` put in 93 hold buffers for a slack of +0.020 ns.
   The same buffers also cleared the four ``func`` hold misses at ``u_fb1``'s
   data inputs, which share the paths: ``func`` hold read +0.024 ns after
   them.
3. Operation, under the flow's own constraints (``flow/eco.tcl``). The
   extracted wires gave 510 pins over the flow's 0.7 ns slew bound or a
   Liberty limit (17 of them the output pads' pins at the board's 10 pF,
   which no repair touches) and 19 over a load limit. ``repair_design``
   resized 179 cells and put 145 buffers on 228 nets. Sizing for setup
   then resized 6 cells and swapped the pins of 2 on the 8 endpoints left,
   for an estimate of +0.004 ns, with the new and moved cells' nets on wire
   load estimates. 1,603 nets lost their wires; ``repair_antennas`` put in
   105 diodes for 71 nets (51 of the first routing and the ECO nets' global
   routes), and the router ran on the whole.

The ECO's routing stopped four times with DRT-1231 ("Pin ... does not have
access point") on pins of cells that the ECO had not changed, each time after
about 20 minutes (extraction and the shift session were not repeated):

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Routing stage as run
     - Outcome
   * - 4ae9d88
     - wires off the nets of the 604 new, resized or moved cells and of the
       shift session's list (1,603 nets)
     - DRT-1231 on 4 pins, among them ``_210207_/A1`` and ``_208155_/A1``
   * - 693f01d
     - also the nets of each changed cell's row neighbours within 1 um (1,005
       cells, 2,688 nets); on DRT-1231 the named pins' nets lose their wires
       and the router runs again in the same session
     - 6 pins, then 1, then 2 more; the violations piled up from run to run
       (63,369, 126,720, 202,222 at 60% of the 0th pass), stopped
   * - 39195fe
     - pin access run once after the changes; the nets of the 819 pins whose
       chosen access point moved lose their wires
     - DRT-1231 on ``_210207_/A1`` and ``_208155_/A1``
   * - 06f9c8d
     - diodes kept a site from their neighbours; every signal pin of a
       standard cell had an access point after pin access
     - the same two pins
   * - 7db3ab9
     - fillers placed again before pin access, as at the first routing
     - DRT-1231 on ``_210207_/A1``
   * - e84c080
     - the nets of the nine pins named so far routed anew (seven of them
       still had their wires)
     - 64,430 violations at 80% of the 0th pass, then DRT-1231 on a tenth
       pin, ``_321483_/A1``
   * - 06bf9d1
     - every net loses its wires (119,401 more) and is routed from its
       global route; no antenna round after it
     - 48,031 violations after the 0th pass (35 minutes), 13,451 after the
       1st (30 minutes); stopped at the session's end
   * - ff87660 (the same ECO scripts, run again from the start)
     - the same, in one session of 2 h 40 min at eight threads
     - 17 iterations, 2 Metal2 spacing markers left between the clock net
       ``clknet_5_24__leaf_..g_load[16]..gclk_o`` and a signal beside a pin;
       ``check_antennas`` 24 nets; this is the final database below
   * - d04df7a
     - the same on the shift session's database, with the unchanged cells
       locked for legalization, a diode at each gate that an SRAM drives
       (382), diodes for the new global routes at a 50% margin (454), the
       clock rule's double spacing off Metal2 and up to 24 iterations
     - ran without error into its routing (712 cells changed, 454 more
       diodes for the global routes, none left by estimate) and was stopped
       there, since its repairs still had no wire estimate (below), and the
       threads went to ``sixth_pass``'s ECO

Both ``sg13g2_a22oi_1`` cells that stopped every run are unchanged, and each
input's access point lies within a micron of a line of the 7.2 um global
routing grid. The router raises this message when none of a pin's access
points lies inside the box of the worker that routes the pin's net (its
source), and the nets of the named pins had kept their wires. The nets of
such pins are now listed in the flow's settings (``eco_reroute_pins``). That list fits this netlist only, and a rule that
finds such pins ahead of the routing is still wanted.

The database as first routed, whole and at the south-west corner, is in
``fifth_pass_routed.png`` and ``fifth_pass_southwest.png``
(``flow/routed_image.tcl``).

``signoff run --only equiv,rtl,gatesim,structure,crossings`` on the database
as first routed (scripts of 785d428): structure, equiv (6 of 6), crossings
(19 of 19) and rtl (7 of 7, 4 of 42,192 compare points on random cycles) pass
on the netlist with the prefix-tree adders. gatesim passes 4 of its 5 items;
the routed netlist's bench does not build, since the check's flattening
writes ``assign n = n`` for each reserved ``sg13g2_IOPadAnalog`` pad, as in
the power check.

Our own reports on the same database, with the sign-off run's slow SPEF:
``make -f flow/Makefile clock-report`` passes (core clock insertion 3.462 ns,
skew among flops and macros 0.557 ns, sensor capture tree 0.877 ns after its
mux, every SRAM clocked 0.110 to 0.298 ns ahead of its earliest read
register); ``scan-sim`` passes through all four chains; the utilization check
fails at 60.8% against 59%; the pad-path report passes in every mode at both
corners but ``shift`` at the slow corner, where ``scan_en_i`` to
``scan_out_o`` misses by 2.33 to 2.60 ns on the four outputs.

Final database
--------------

The ECO run of ff87660 routed every net anew and wrote the final database,
which ``make -f flow/Makefile gds`` streamed and ``signoff run`` judged
whole (output folder ``so_r8f``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - As first routed
     - Final
   * - Setup, slow corner (``func``, ``mbist``)
     - -0.337 ns, 23 endpoints
     - -0.112 ns, 10 endpoints
   * - Hold, every mode and corner
     - -0.048 ns (``func``), -0.25 ns (``shift``)
     - met, worst +0.012 ns
   * - ``scan_en_i`` to ``scan_out_o``, shift, slow
     - -2.60 ns
     - +1.24 ns
   * - SRAM data input slew, slow corner
     - 0.84 ns, 5 pins
     - 1.228 ns, 10 pins
   * - ``check_antennas``
     - 51 nets
     - 24 nets
   * - Router's markers at the end
     - 2 (Metal2 short, clock net and scan enable)
     - 2 (Metal2 spacing, clock net and a signal)
   * - Clock insertion and skew
     - 3.462 and 0.557 ns
     - 3.462 and 0.561 ns
   * - Utilization
     - 60.8%
     - 60.9%

The sign-off passes design, bench, coverage, mutants, size, structure,
equiv, rtl, crossings, placement, grid, macros, parasitics, corners,
constrained, exceptions, sdc and goals, and every DRC and clocks item; those
two checks failed only on their stale pending rows. DRC (2 h 50 min) notes
920 Pad.fR markers where the bond pads meet their I/O cells and counts none,
and counts none of the NW.b1 markers that its wells part reports inside the
turned frame buffers; the TM1.b and TM2.b notches of ``fourth_pass`` are
filled. The record check failed, since ``runs/signoff.csv`` still held the
first full pass's figures. Routing passes its rules (it holds nets with a
non-default rule to the LEF's spacing, so the router's 2 markers against the
clock rule are not counted) and fails on the reserved pads' 4 shorts; LVS
passes 23 of 24 items, the 24th the same pads; gatesim, power and IR drop
stop on the reserved pads as before (``tool:`` rows). Our scan shift
simulation and clock report pass, and every pad path closes.

The ECO's repairs ran with no estimate of the nets they changed, so the
resizer fell back on wire load models (``EST-0027`` before each repair),
which this kit lacks. Its buffers therefore saw no wire: ``sg13g2_buf_1``
cells 340 um from ``u_decay``'s data pins (1.228 ns once routed), and an
``sg13g2_buf_1`` fanout buffer driving 112 fF on the worst setup path. Its
setup estimate of +0.004 ns became -0.112 ns. The ECO sessions now estimate
changed nets from the placement and read the extracted SPEF over the rest
(6ada0e0, 6fa9d56). The antenna nets are new ones of the ECO's own routing,
which the ECO stage now meets with diodes for the new global routes
(d04df7a). Neither is judged yet on a routed database.

Running ``make gds`` for this database in its worktree rebuilt stages 1 to 7
first, since their scripts had changed since 4d664eb; it was stopped before
the clock tree stage. The rebuilt databases had the sizes of the old ones, to
the byte, and the clock tree, routing and final databases were not
touched. The GDS was then streamed with every stage database named old
(``make -o``).


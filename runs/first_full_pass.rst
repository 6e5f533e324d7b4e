First full pass
===============

The first pass of the whole flow on the frozen netlist, from synthesis to GDS,
followed by the full sign-off run. It ran at commits 7967855 to 7ef52fd, the
flow on eight threads. Its purpose was to put every remaining problem in view,
so the routing stages were bounded to reach GDS (see below), and the result is
not clean.

Scan and placement
------------------

The global placement stage now stitches the 13,416 scan flops into four chains
of 3,354 with four lockup latches (plan, section "Scan"). The first run with
the chains spent 25 minutes in ``repair_design`` of the placement stage, on
the scan enable, which the functional constraints had held constant until then
and which now fans out to every flop::

    2   0.233  0.308  0.246  0.246 v scan_en_i (in)
  153   2.278  5.617  1.030  4.545 v u_pad_s_scan_en/p2c (sg13g2_IOPadIn)
              10.725  4.663  9.208 v u_core.u_spi_slave.u_gate_write_data.gate_cell/SCE
                                   -3.749   slack (VIOLATED)

The flow now reads its own constraints (``constraints/flow.sdc``), which leave
the scan enable free so that shift paths get setup and hold repair, and the
placement stage builds the enable's buffer tree by location before
``repair_design`` (1,919 buffers, repair in 3 minutes). The scan outputs are
left to the shift constraints, since a 4 mA pad into the board load read
-5.28 ns when held to one core period.

Clock trees
-----------

The first tree, built with buffers every 100 um on the development placement,
reached the flops 2.77 to 3.84 ns after the ``clk_i`` pad at the slow corner,
with 1.43 ns of skew among flops and SRAMs (``make -f flow/Makefile
clock-report``). Buffers every 200 um took the insertion to 3.42 ns. The
spread comes from the tree builder, which hangs the 146 clock gates and the
SRAMs on one tree and the ungated flops on another and does not balance the
gated subtrees against them::

    ('core_clk', 'gated') 8490 flops  2.418 to 3.227 ns (mid), 2 to 5 buffer levels
    ('core_clk', 'pad')   4492 flops  2.015 to 2.925 ns
    macro clock pins      2.142 to 2.314 ns

``-balance_levels`` changed nothing. The clock tree stage now balances the
core tree itself (``flow/clock_balance.tcl``): it measures the mean latency
behind each clock gate, at the ungated tree's root and at each SRAM clock pin,
and puts delay cells ahead of the early ones, keeping the SRAMs about 0.4 ns
ahead of the flops. On the flow's tree this took 305 delay cells::

    core_clk from the clk_i pad
      flops                             2.827 to  3.229 ns, 12975 sinks
      macro clock pins                  2.634 to  3.092 ns, 14 sinks
      insertion 3.229 ns (limit 3.5), skew among flops and macros 0.595 ns (limit 0.6)
      capture tree 0.891 ns after the mux (limit 1.5)
    FAIL u_core.u_mem_system.u_coef.macro/A_CLK is clocked 0.179 ns after its read register
    FAIL u_core.u_mem_system.u_fb0.macro/A_CLK is clocked 0.053 ns after its read register

The balancing is coarse, because it works with three cell sizes and stops
after six rounds, and two SRAMs ended up behind their earliest read register.
The tree has 3,240 clock buffers, nearly all ``sg13g2_buf_16``. A trial with
``sg13g2_buf_8`` at the leaves gave 3.44 ns of insertion before balancing
against 3.42, and would save about 30,000 um^2 and some clock power; it is
not in the flow yet.

After the tree, with the constraints read again and timing repaired, setup
was -0.12 ns at the slow corner (two field-model sine paths) and hold -0.13 ns
on the pose outputs. The hold figure comes from timing both corners in one
session, where the forwarded pose clock takes the slow corner's latency; with
the fast corner alone the same outputs have +4.41 ns.

Congestion at the west macro column
-----------------------------------

Global routing of the clock-tree database did not converge. After 50 rounds
the router took the tree's non-default rule off one clock net and started its
rounds again, which it would have repeated for every such net::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_core.u_fit_engine.u_gather.capture_clock
    [INFO GRT-0102] Start extra iteration 1/50

With the clock nets on the default rule, 30 rounds ended at an overflow of
756 (667 with the 15 rounds the stage now runs)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          434461        177751           40.91%             1 /  1 / 216
    Metal3          757576        289366           38.20%             3 /  1 / 126
    Metal4         1068894        221509           20.72%             1 /  2 / 319
    Metal5         1290564        156691           12.14%             3 /  0 / 95

The overflow (picture ``congestion.png``) sits at the east mouth of the
channel between ``u_offset`` and ``u_gain`` and over ``u_gain``, with little
elsewhere. The nets there are the SRAM read data and the outputs of the BIST
capture registers (``gain_word``, ``offset_word``, ``trim_word``), which every
SPI read now selects from. Each channel takes the pins of two macros, and the
``_bm_bist`` macros have a BIST copy of every input, so an 80 um channel
carries about twice the wires that its mouth holds. Lower layer adjustments
(0.5, 0.4 and 0.15, or 0.3 throughout) overflowed as well. A trial with every
macro of the column facing up into a channel of its own, 100 um high, gave an
overflow of 1,448 at the placement stage, spread over the same two macros and
the west pads, so it is no cure either. The column of five macros stacked over
800 um blocks the vertical layers, and its traffic must leave through the
channel mouths. The next pass needs the column split or turned so that the
pins face the core, and the BIST capture registers moved next to their macros'
pins; the figures above are the baseline for that.

Global routing at this congestion reads setup at -3.67 ns (TNS -532 ns) with
estimated parasitics, against -0.12 ns after the tree, since the detours
lengthen the nets through the channel mouths.

Routing and the ECO stage
-------------------------

To reach GDS, the routing stages were bounded: 15 global routing rounds, no
antenna repair (each round of it rerouted the congested design for over ten
minutes) and six detailed routing iterations. The router also needed one pin a
port, since the pad stage leaves a pin on the pad cell's edge and one over the
bond pad (DRT-0302). Detailed routing took 48 minutes on eight threads::

    [INFO DRT-0199]   Number of violations = 27700.     (after the first pass)
    [INFO DRT-0199]   Number of violations = 5789.
    [INFO DRT-0199]   Number of violations = 244.
    Viol/Layer      Metal2 Metal4 Metal5
    Metal Spacing        3     39      3
    Short                0    195      4
    Total wire length = 6121882 um, vias 801930
    [INFO ANT-0002] Found 220 net violations.

The ECO stage extracted the routed database and found setup at -4.38 ns
(TNS -125 ns) and hold at -0.21 ns with 326 failing endpoints, beyond what an
ECO mends, so it kept the routed database. Its first run wrote the database
after extraction, which drops the router's patches, and printed the slack in
seconds as -0.000 ns; both are fixed (b601837), and the final database of this
pass is the routed one.

GDS
---

The GDS stage streamed the routed database with the kit's cells, the seal
ring and fill in 6 minutes, to 166 MB. Its via check first failed on the
routed DEF, because the router writes a stack as several via names after one
point and the check counted only the first::

    stream: 754842 vias in the DEF, 875681 in the GDS
    stream: vias lost in streaming

The GDS held all of them (801,930 signal and 73,751 supply vias), and the
check now counts every via of a stack (875,681 of 875,681).

Sign-off
--------

``signoff run signoff/olivinex_pe.toml --record`` ran in full on the GDS and
the routed database, with twelve jobs. These lines are its own::

    PASS  placement    3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    19 of 19 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   1 of 28 items passed
    FAIL  slack        42 of 57 items passed
    FAIL  clocks       22 of 27 items passed
    FAIL  sdc          25 of 31 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed

    FAIL  routing      3 of 10 items passed
    FAIL  rtl          5 of 6 items passed
    PASS  ir           2 of 2 items passed

    FAIL  lvs          24 of 25 items passed
    FAIL  drc          3 of 14 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL olivinex_pe (not signed off): 20 passed; failed: rtl, routing, antenna, drc, lvs, slack, clocks, electrical, sdc

DRC finds Metal2 to Metal5 coverage with fill under the 25% minimum in 46
windows of the routed core (``M2Fil.h`` to ``M5Fil.h``) and Metal2 under its
35% global minimum (``M2.j``), because the tile fill keeps clear of the routing
and leaves too little, three Metal2 spacing faults of the router, and 194
``NW.b1`` inside the SRAM ``u_fb0``. LVS finds the router's 7 shorts. The
run took 2 h 50 min, most of it in the DRC decks, and wrote its figures to
``runs/signoff.csv``.

The routing check finds the router's 244 faults (213 Metal4 shorts, 41 of them
to the supply) and, beyond them, 34 port nets on TopMetal2, where the pad stage
puts each port's pin over its bond pad while the limits allow signals up to
Metal5 only. The rtl check found 300 registers whose next states differ from
the RTL over its random cycles (``committed[1]``, ``committed[2]`` and
``slot_pose`` in the fit sequencer, and the reciprocal's leading-zero count),
with 19 points undecided. Equivalence from synthesis to the final netlist
passes and the bench passes on both netlists, so the difference lies between
the RTL and synthesis; it is not diagnosed yet. IR drop is 9.0 mV on VDD and
9.2 mV on VSS (0.75% and 0.76%) at the workload's 136 mW.

After this run the sensor, SPI and scan port budgets were changed to count
from the clock's edge at its pad (ea8bd0a), since the sign-off judges pad
ports against the pin edge. The timing groups, run again on the same database
(``--only sdc,slack,clocks,constrained,exceptions``), then pass ``sdc`` 31 of
31 and show the hold misses at the inputs that the old budgets hid::

    hold/func/slow_1p08V_125C: -1.321 ns, spi_mosi_i to u_core.u_spi_slave.reg_wdata[0]$_DFF_PN0_/D; 65 of 27043 endpoints miss
    hold/shift/slow_1p08V_125C: -3.562 ns, sensor_data_i[2] to u_core.u_receiver.data_q[2]$_DFF_PN0_/D; 13490 of 41348 endpoints miss
    output_setup/shift/slow_1p08V_125C: -6.4986 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso_o; 5 of 17 endpoints miss
    removal/func/fast_1p32V_m40C: -0.12718 ns, spi_cs_n_i to u_core.u_spi_slave.shift_in[8]$_DFF_PN0_/RESET_B; 5 of 7214 endpoints miss

In shift most of the hold misses are the scan enable and scan inputs, which
reach their flops before the 3 ns core tree does; the flow repairs hold only
against its own constraints, which still timed them from the mean arrival.

The worst setup and hold paths of each mode, from its slack items::

    setup/func/slow_1p08V_125C: -5.2569 ns, u_core.u_fit_engine.u_gather.axis[1]$_SDFF_PP1_/Q to u_core.u_fit_engine.u_gather.difference[12]$_DFF_P_/D; 670 of 27776 endpoints miss
    hold/func/slow_1p08V_125C: -0.17666 ns, u_core.u_mem_system.u_mbist.bist_addr[3]$_DFFE_PN0P_/Q to u_core.u_mem_system.u_offset.macro/A_BIST_ADDR[3]; 57 of 27043 endpoints miss
    hold/func/fast_1p32V_m40C: -0.17194 ns, u_core.u_receiver.word_fifo.gen_row[2].row_data[16]$_DFF_P_/Q to u_core.u_receiver.word_fifo.gen_row[1].row_data[16]$_DFF_P_/SCD; 103 of 27043 endpoints miss
    output_setup/shift/slow_1p08V_125C: -4.9939 ns, scan_en_i to scan_out_o[2]; 5 of 17 endpoints miss
    hold/shift/slow_1p08V_125C: -1.1514 ns, u_core.u_regfile.frame_period[2]$_DFF_PN0_/Q to u_core.u_receiver.period_hold[2]$_DFF_P_/D; 131 of 41348 endpoints miss
    setup/mbist/slow_1p08V_125C: -5.2569 ns, the same path as in func; 670 of 27775 endpoints miss
    hold/mbist/slow_1p08V_125C: -0.17666 ns, the same path as in func; 57 of 27042 endpoints miss

The worst setup path is a weak driver on a detoured net, repeated::

     4  357.1660    2.2504    1.7748    4.6964 ^ u_core.u_fit_engine.u_gather.axis[1]$_SDFF_PP1_/Q (sg13g2_sdfrbpq_1)
     5  299.9568    1.7689    2.4021    7.0985 v _172687_/Y (sg13g2_nand2_2)
     4  271.8016    1.7131    1.3415    8.9435 ^ place37493/X (sg13g2_buf_1)
     1  330.2510    2.0850    1.4590   14.0521 ^ place33875/X (sg13g2_buf_1)
                                       -5.2569   slack (VIOLATED)

Nets of 270 to 360 fF with 1.7 to 2.3 ns slews carry 6.5 ns of the path. They
run through the west column's channel mouths, and the flow has no repair after
global routing, where the router's detours first show. The shift-mode hold
misses are the functional crossings between the trees (``frame_period`` into
``period_hold``), which operation cuts as held data but shift times on one
clock through trees 1.85 ns apart. The ``sdc`` failures come from our port
budgets, which count from the mean register arrival of the built tree, while
the sign-off times pad ports against the clock's pin edge; the budgets need
``-clock`` alone at the pads.

Our own checks on the same results:

* Scan shift simulation on the routed netlist: SCAN PASS on all four chains,
  and both of its faulty inputs fail.
* Clock report with the sign-off run's slow SPEF: insertion 3.45 ns, skew
  1.02 ns (limit 0.6), sensor capture tree 1.21 ns after its mux, ``u_coef``
  0.002 ns and ``u_offset``'s BIST clock 0.043 ns after their earliest read
  registers.
* Utilization 60.8% (limit 59%).
* Current density (``make current-density``, upper bounds): worst 62% of the
  Metal4 limit at the SRAM supply pins, 42% on TopVia2; the core supply pads
  carry 6.6 to 11.6 mA each.
* GDS check: the keep-out is free of every layer below TopMetal2, but Metal2 to
  Metal5 fall to 15.1% to 24.1% in four south-west windows against the 25%
  minimum, since fill may not enter the keep-out.
* Pad-path report with the pin-edge budgets: ``func`` and ``mbist`` at the
  slow corner each find 7 ports over budget (the SPI and sensor input holds).
  In ``shift`` the report stops with STA-2204, where a path starts at an input
  port, so the I/O budget's measured columns stay unfilled.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``placement_slew_bound`` (4c1693d)
     - this pass
   * - stage reached
     - timing repair after placement
     - GDS and the full sign-off run
   * - flops on scan chains
     - none
     - 13,416 in four chains of 3,354
   * - setup WNS, slow corner (ns)
     - -0.008 (ideal clocks)
     - +0.02 at placement, -0.12 after the tree, -5.26 at sign-off
   * - hold WNS (ns)
     - +0.04 (ideal clocks)
     - -0.18 in ``func``, -1.15 in ``shift`` at sign-off
   * - global route overflow
     - 95 (trial route of the placement)
     - 667 after 15 rounds
   * - design area (um^2)
     - 2,155,441
     - 2,184,795 after placement repair, 2,345,822 after the tree
   * - router faults
     - not routed
     - 244
   * - flow time
     - 13 min to timing repair
     - about 1 h 40 min to GDS on eight threads with the stages back to back:
       synthesis 4, placement stages 17, clock tree 12, global routing 6,
       detailed routing 48, ECO 4 and GDS 6 minutes

What failed or went unchecked
-----------------------------

* Antenna repair was not run, and the stricter antenna deck for the SRAM
  edges was not run either.
* The ECO stage made no repair, since the misses were far beyond what an ECO
  mends.
* The I/O budget's measured columns are not filled, since the pad-path report
  stops in ``shift``.
* The four-state reset simulation ran on the synthesized netlist and the RTL,
  not on the routed netlist.
* The buffer-8 clock tree and the floorplan changes for the west column were
  tried only up to the clock tree and the placement stage.

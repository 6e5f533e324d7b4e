Run r18
=======

Run r18 is the layout of the RTL with all five mends: a field-model lane for
each other mover in reach, ``MEM_ERROR`` for a refused ``MEM_CMD`` write, the
frame period's handshake into the sensor domain, the receiver reset that no
longer counts a frame swapped in its own cycle as cut, and the conversion
start toggle that lets a receiver reset count a start still in the FIFO. It
runs ``make signoff NUM_CORES=12`` from an empty build folder at 9ce36e3,
with the flow of run r17 and the router on twelve threads instead of eight.
Run r17's build folder was lost while its closing session routed, so no
database of it was left to carry the last mend by an ECO.

Synthesis and placement
-----------------------

::

    cells 1683658 um2, macros 475557 um2, core 1995.84 um, die 2721.60 um, utilization 55.9%
    78646 cells (at most 96000), buffers and ties aside; 64000 planned

The netlist has 241 logic cells more than r17's, of which the mend itself
is three flops and a few gates. The rest is ABC's mapping of the same logic
coming out differently. Timing by the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r17
     - Run r18
   * - placement repair, setup (ns)
     - -0.62 (TNS -14.0)
     - -0.25 (TNS -2.53)
   * - clock tree, after repair, setup and hold (ns)
     - -0.82 (TNS -47.8) and +0.05
     - -0.64 (TNS -22.8) and +0.05
   * - flop groups at the end of the tree stage (ns)
     - 2.778 to 2.910 (median 2.845)
     - 3.091 to 3.266 (median 3.168)
   * - global routing, before repair, setup (ns)
     - -1.31 (TNS -440)
     - -1.24 (TNS -205)
   * - global routing, end of stage, setup and hold (ns)
     - -0.84 (TNS -228) and -0.01
     - -0.69 (TNS -110) and +0.02
   * - design area at global routing (um^2)
     - 2,473,121
     - 2,469,909

Global routing had no overflow (30.5% of the resources, Metal2 46.8%,
Metal3 43.5%). Its repair stopped with RSZ-0062 at -0.551 ns (634
endpoints), from -1.133 ns. The worst endpoints are again the field model's
multiplier result registers (``combined[220]`` and ``combined[222]``).

The flop groups settle 0.3 ns later than on r17. Before the balancing, the
latest group (behind ``u_gather.u_capture_gate``) stood at 3.427 ns, and
taking late gates earlier brought the latest to 3.147 ns, which then set the
target for every group. Our clock report allows 3.5 ns of insertion after
routing, so r18 has less room there than r17 had.

We let detailed routing start at -0.69 ns for the same reason as on r17:
the worst path is the multiplier's result stage, whose logic alone is
longer than the period, and the mends need a routed layout and its
sign-off.

Detailed routing
----------------

Detailed routing took 53 minutes on twelve threads (r17's took 2 h 45 min
on eight), with 58,649
violations after its 0th iteration, then 12,516, 11,497, 931, 247, 131, 68,
52, 40, 40, 27, 27 and none after its 12th. Total wire length 7,363,163 um,
876,589 vias. On the routing's own extraction the ECO stage first reads::

    ECO shift: hold 0.032 ns at 0 endpoints
    ECO: setup -1.155 ns at 417 endpoints, hold 0.042 ns at 0 endpoints, 1078 slew and 21 capacitance misses

with TNS -103.6 ns, against r17's -0.944 ns at 494 endpoints (TNS
-109.8 ns). The slew misses include the output pads' pins at the board's
load, which no repair touches.

ECO stage
---------

::

    ECO: latest core clock sink u_core.u_fit_engine.u_field.g_value[47].g_copy[0].held_value[4]$_DFF_PN0_/CLK at 3.366 ns late, 2.994 ns early
    useful skew, ECO, round 1: 143 leaves wanted a later clock, 83 delayed, setup -0.854 ns, hold 0.010 ns
    useful skew, ECO, round 2: 143 leaves wanted a later clock, 21 delayed, setup -0.829 ns, hold -0.017 ns

After ``repair_design`` (298 cells resized, 235 buffers) and the delay cells
(104), sizing took setup to -0.445 ns at 49 endpoints by estimate (TNS
-7.3 ns, RSZ-0062, worst ``g_value[45].g_copy[0].held_value[14]``), and hold
repair added 9 buffers (+0.021 ns). With 413 diodes at the SRAM-driven gates
the stage changed 1,108 cells and routes every net anew.

The ECO stage routed every net anew in 30 minutes with no marker after its
5th iteration (wire 7,345,623 um, 869,795 vias).

Closing session
---------------

On the ECO routing's own extraction the closing session read::

    close routed: setup -0.782 ns, hold 0.008 ns, 178 slew and 18 capacitance misses
    close: core clock 2.680 to 3.380 ns, skew 0.700 ns at 14416 sinks
    close: 2 flops ahead of 2.830 ns get a delay cell, 82 clock buffers behind 3.230 ns are sized up

Setup came out 0.34 ns worse than the ECO stage's estimate of -0.445 ns,
which had timed every net on its old routes. Its repairs then read, by
estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Endpoints failing
   * - ``repair_design`` (59 cells resized, 105 buffers) and 19 delay cells
     - -1.358
     -
   * - sizing (33 cells, RSZ-0062)
     - -0.535 (TNS -11.3)
     - 72
   * - buffering (223 buffers, RSZ-0062)
     - -0.037 (TNS -0.1)
     - 4

Hold repair added 4 buffers (+0.023 ns). The session changed 521 cells and
routed 897 nets again, with no marker after its 5th iteration (14 minutes).
The core clock still spread over 2.680 to 3.388 ns by estimate (0.707 ns),
against the 0.6 ns of our clock report: the two early flops got their delay
cells and the sized clock buffers moved the latest sinks by 8 ps.

The closing session's antenna round found 9 nets over the ratio on its
routing, and after their diodes and one more routing none (final database
at 04:15).

GDS
---

The GDS stage streamed 949,371 vias from the DEF (as many as the DEF has)
and filled the die in 150 s, with the seal ring. The final database
(``flow/routed_image.tcl``):

.. image:: r18_final.png
   :width: 480
   :alt: Run r18's final database

The sign-off run started at 04:18 from a checkout of 8d3cd06, whose
commits after 9ce36e3 change only the bench, the documents and the records,
so that the bench of the receiver reset's start sweep runs in it. It ended
at 05:58, DRC (97 minutes) last.

Sign-off
--------

``signoff run`` (1.6d) on the final database, from 04:18. DRC passed (863
rules and density) and LVS 24 of 24 items, and every group but four passed: lock, placement, size,
structure, antenna, design, equiv, bench (9 of 9), grid, coverage,
parasitics, crossings (22 of 22, the conversion start's synchronizer
included), corners, macros, constrained, exceptions, sdc, gatesim (8 of 8),
routing, mutants, power (133.3 mW on the workload), rtl, ir (0.73% on each
rail) and goals. The verdict was SIGNOFF FAIL, with slack, clocks,
electrical and record failed. The misses::

    FAIL  slack        55 of 58 items passed
        fail setup/func/slow_1p08V_125C: -2.6733 ns (at least 0), u_core.u_fit_engine.u_field.combined[193]$_DFF_PN0_/Q to u_core.u_fit_engine.u_field.g_value[114].g_copy[0].held_value[2]$_DFF_PN0_/D; 157 of 30686 endpoints miss, by 29.12 ns in all
        fail setup/mbist/slow_1p08V_125C: the same
    FAIL  electrical   25 of 29 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_mem_system.u_coef.macro/A_ADDR[0] 0.643 ns (at most 0.5952), u_core.u_mem_system.u_coef.macro/A_DIN[40] 0.6245 ns (at most 0.5952)
        (shift and mbist: the same two pins)

The record's figures moved with the new netlist and layout (setup, power
133.3 mW against 121.0, cell area, wire length and cell counts) and were
renewed by ``--record``. The other failing items of slack, electrical and
clocks are pending rows with nothing left to fail under them: hold in ``shift`` at the fast corner,
the SRAM output's load and the clock slew all pass on r18, so their rows
leave the pending list.

Hold is met in every mode at every corner. The worst setup path runs from
the multiplier's result register through 47 ``sg13g2_buf_1`` rebuffer cells
in a row, which the closing session's buffering strung on the held-value
logic (``rebuffer42460`` to ``rebuffer42568``, none of them in the ECO
stage's database). Its estimate put the worst path at -0.037 ns, the
sign-off reads 7.0 ns of buffers on it. The next four paths carry 33, 23
and 16 rebuffer cells and none (-0.983, -0.981, -0.657 and -0.630 ns). The
flow's own extraction of the final database in ``flow/eco_extract.tcl``
reads the same, setup -2.673 ns and 158 failing endpoints.

Our own checks
--------------

Run by hand on the final database while the sign-off ran, with the same
targets that ``make signoff`` runs after it. We stopped make's own run of
them after the sign-off, since its worktree had been moved to the changed
closing session and make would have redone that session in r18's build
folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset simulation (``make reset-x``)
     - passes; its damaged copy fails
   * - scan shift through every chain (``scan-sim``)
     - passes; its two damaged copies fail
   * - clock report, with the sign-off's slow SPEF
     - fails: core clock insertion 3.397 ns (limit 3.5), skew among flops
       and SRAM clock pins 0.720 ns (limit 0.6). The flops alone spread
       over 2.840 to 3.397 ns. The SRAM clock pins come at 2.677 to
       2.776 ns and lead their earliest read registers by 0.218 to
       0.307 ns. The sensor capture tree is 0.787 ns after its mux
       (limit 1.5)
   * - utilization
     - fails: 64.5% against 62%
   * - pad paths, every mode at both corners
     - pass
   * - GDS keep-out and density, wells
     - pass
   * - power estimate and IR drop
     - 213 mW, worst drop 1.97% (VDD) and 1.93% (VSS) against 2.5%, and
       the current density of every supply layer within its limit

Closing session, trial of its fix
---------------------------------

The chains came from the closing session's buffering step, whose estimate
times each new net on its placement while the nets around it keep their
extracted wires. The closing session (``flow/eco_close.tcl``) now takes out
rebuffer chains of four or more cells after that step and repairs by
sizing alone what they held, as the global routing stage already does, and
routes the net that joins each chain's driver to its loads anew. It also
gives each SRAM clock net ahead of its skew bound an ``sg13g2_buf_1``, so
that the SRAMs, which led their earliest read registers by 0.218 to
0.307 ns, come within 0.6 ns of the latest flop.

A trial of that session on r18's ECO database, in a build folder of its
own with the router on four threads, read by estimate::

    close: 2 flops ahead of 2.830 ns get a delay cell, 0 clock buffers behind 3.392 ns are sized up
    close: 7 SRAM clock nets ahead of the bound get a buffer
    close: 129 cells of rebuffer chains removed, longest chain 46
    close: core clock 2.807 to 3.380 ns after the repairs, by estimate, skew 0.573 ns

With the chains taken out, sizing left -1.272 ns at 114 endpoints by
estimate, against -0.078 ns with them, so the estimate had counted the
chains as a gain where the extraction read a loss of up to 7 ns. The
trial routed 753 nets again with no marker, and its antenna round left no
net over the ratio. On its own extraction (``flow/eco_extract.tcl``) and
with our clock report on that SPEF::

    extracted: setup -0.368 ns, hold 0.025 ns, 83 failing endpoints
    flops and macros                  2.778 to  3.375 ns, 14416 sinks
    insertion 3.375 ns (limit 3.5), skew among flops and macros 0.597 ns (limit 0.6)
    CLOCK REPORT PASSED

against -2.673 ns and 0.720 ns on r18's final database. The SRAMs now lead
their earliest read registers by 0.103 ns (``u_gain``) or more. The trial's
database is not r18's: its router ran on four threads, and the run's
closing session, GDS and sign-off are to be made again from r18's ECO
database with ``make signoff``, which redoes the closing session since its
script changed. Setup will still miss there, by about 0.37 ns, on the field
model's combines into the held values.

Closing session again
---------------------

With the pending list of d3f72a5, ``signoff run --only
slack,electrical,clocks,record`` on r18's final database reads OPEN for
slack and electrical, and clocks and record pass: every miss is a pending
row. The closing session of
618edde then started at 06:29 from a copy of r18's build folder, at
d3f72a5 with ``make signoff NUM_CORES=12``, which redoes only that session
before the GDS and the sign-off. It had not finished when this record was
written.

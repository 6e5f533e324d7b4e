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
so that the bench of the receiver reset's start sweep runs in it.

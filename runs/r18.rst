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

Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. Every run of a
mutant starts the simulation from all ones (``+verilator+rand+reset+1`` in
the runs' command lines), runs the chip for 150 ns without reset, and then
applies ``rst_n_i`` for at least 200 ns with both clocks running, as the
interface requires.

In the check of the last CI run (7ef52fd) three mutants survived, all of them
a register that loses its reset. The same draw on the bench of 96ebd3a, with
the new reset, saturation and coverage tests, catches 29 of 30 and 18 of 20,
and the same three survive (``signoff run --only coverage,mutants -j 3``,
1,524 s). We looked for a test of each and found none that any port can see,
for the reasons below. The design was not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port can see it
   * - ``product_phase`` in ``olv_mac_array`` never reset (line 163)
     - It loads ``operand_phase`` in every core cycle, in reset or not, and
       ``operand_phase`` is reset. One core cycle into the reset it holds 0,
       as the original does. Its only readers are gated by
       ``product_valid``, which is reset. The chip reset lasts at least 28
       core cycles, and the fit reset is no reset of this register (the MAC
       array has none).
   * - ``sending_end`` in ``olv_fit_seq`` never reset (line 389)
     - Without its reset it keeps its value through a chip reset. It is read
       only while ``sending`` is 1 (record bytes and ``rec_last`` reach the
       pose queue only with ``rec_valid``), ``sending`` is reset, and every
       assignment that sets ``sending`` sets ``sending_end`` as well (frame
       start, record start, end of a record). So it is written again before
       it is read.
   * - ``access_state`` in ``olv_mem_system`` never reset (line 93)
     - It steps from ``ACCESS_ENABLE`` through ``ACCESS_DATA`` and
       ``ACCESS_DONE`` to ``ACCESS_IDLE`` on its own, and leaves idle only on
       a request from the register file, which is in reset. So it is idle
       three core cycles into the reset. In those cycles the macro is
       enabled with the register file's reset operands (a read of frame
       buffer word 0), ``mem_done`` is held by its own reset, and the BIST
       controller, which reads ``mem_busy``, is in reset too. Only the
       macro's pins move, which the check sets aside for RAM pins but could
       not decide on this design in its time.

A test could only see these with a reset shorter than three core cycles or
with ``clk_i`` stopped for the whole reset, and the interface allows
neither. The random-start runs of ``make bench-starts`` cover the same
registers from random values, and pass.

Field-model lanes and the frame period handover
-----------------------------------------------

The RTL with a field-model lane for each other mover and the frame period's
handshake changes the draw. Its check in ``make ci-sources`` on 7261681
(three threads, 1,458 s) caught 27 of 30 and 18 of 20, with two new
survivors besides the three registers above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - ``frame_period != period_source`` stuck at 1 in ``period_load`` of
       ``olv_receiver``
     - The handshake then sends the same period again and again, and a new
       write can wait for a handover in flight, so it reaches the timer up to
       about 150 ns after the write instead of within 100 ns. The value is
       still a whole written one, which is all the bench checked. The bench
       now writes ``FRAME_PERIOD`` 100 to 118 ns before the capture of ten
       BIST restarts and requires the new period at the pins ("Olivinex-PE
       interface", section "Sensor port"). The check on 7a9af10 (1,007 s)
       catches it in ``test=spi,seed=8``, 28 of 30 and 18 of 20 in all. A
       hand-made copy of the mutant fails that run and 15 of 17 seeds of
       ``test=bist_period``, since whether the mutant is late depends on the
       phase of the handover in flight.
   * - ``test_enable_i`` of a field-model clock gate stuck at 0 at the SCE
       pin of ``g_load[14]``
     - Survives. ``test_enable_i`` is ``scan_en_i``, which only opens the
       gates for scan shift. The RTL has no chains, and the interface allows
       ``scan_en_i`` only in test mode, where no fit runs, so no port can
       see a gate that fails to open. A gate that does not open in shift is
       what the netlist's scan shift simulation (``make -f flow/Makefile
       scan-sim``) finds, since the chain through its flops would then not
       shift; that simulation was not run with this mutant.

Saturation of the pose update
-----------------------------

x, y, z, roll and pitch saturate at 24 bits and yaw wraps. Until bc68da7 only
the saturation of x at -128 pitches was tested. The limit case now has one
step for each of y, z, roll and pitch that ends with that component at
0x800000, and one that takes yaw from 0.01 rad below zero, where it wraps to
0xFE.... The starts were found by a search over the bit-exact model, and
``tests/gen_cases.py`` stops if a step no longer ends as its name says.

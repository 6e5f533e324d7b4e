Bench run time
==============

The top-level bench is held to 40 s for all its runs together, because the
gate-level check and the mutants repeat every run many times. On aa91e99 its
four runs took 84 s (``signoff run --only lock,design,bench -j 4``, machine at
a load of about 8). After the changes below they take 60 to 66 s in the same
command on d93fc15 at loads of 9 to 17, which is still over the limit.

Where the time goes
-------------------

Verilator spends nearly all of a run evaluating the design at clock edges, and
the chip costs about the same per core clock edge whether it fits a frame or
waits for SPI. Wall times on this shared machine move by 30% from run to run,
so we counted instructions with callgrind instead. The bare benches below are
built the way the sign-off builds its bench (``--binary --timing``, ``-O1``,
its probe bound in) and do nothing but toggle the clocks after a reset.

.. list-table::
   :header-rows: 1

   * - Bench
     - Instructions per simulated ms
   * - bare, clk_i alone
     - 6.2 billion
   * - bare, clk_i and sensor_clk_i
     - 7.5 billion
   * - spi run, aa91e99
     - 10.9 billion
   * - spi run, 2102003
     - 8.1 billion

So a third of the old run's instructions were the bench's own cost. They came
from the way Verilator schedules a bench built with ``--timing`` rather than
from the bench's work:

* Every distinct wait expression (``wait (board_words >= 40)`` and 16 more)
  and every edge that a task waits on gets a trigger and a scheduler. Verilator
  evaluates all of them in every pass of its active region, about 800,000
  passes per simulated ms.
* The test-mode read waited on ``@(posedge clk_i)`` and ``@(negedge clk_i)``.
  That put both core clock edges into the active region for the whole run, an
  extra pass at every falling edge.
* The pose monitors woke on ``pose_clk_o``, which the design drives from its
  non-blocking region. Verilator then evaluates the design once more after
  every pose clock edge, 70,000 times per ms.
* The board looked at every sensor clock for a conversion start, and the
  frame loops polled the job queue every 20 ns.

The remaining 7.5 billion instructions per ms are the design and its two
clocks, and no bench goes below that. Scaled from the runs below, this floor
alone is about 3.3 s per simulated ms on this machine, or 55 s for the
17.0 ms that the runs now simulate.

The simulated time is set by SPI. A transfer is 48 bits at the interface's
10 MHz limit plus the 100 ns chip-select gap, 4.96 us, and the four runs make
about 2,300 of them (11.6 ms). Most of the rest is frames, and every frame
that starts from a stopped timer first waits one ``FRAME_PERIOD`` (2,000
sensor clocks, 40 us) for its conversion start.

Changes
-------

* All waits on bench state sleep on one named event, ``progress``, which the
  board, the SPI master and the pose monitor trigger when that state changes.
  The board waits on it for a conversion start, and the job queue is no longer
  polled (ba560bc).
* The test-mode read takes the core clock edges from the clock's own schedule
  (``next_core_edge``) instead of waiting on clk_i (ba560bc).
* The pose monitor samples the port at every rising edge of clk_i, before the
  edge acts, and judges a rise of pose_clk_o as at the edge before (d10a54e,
  2102003). Every pose output changes only at rising edges of clk_i, so the
  checks are the same ones: period and high time of pose_clk_o in core cycles,
  outputs changing one core cycle after its rise, and the record bytes and the
  interrupt pin at each rise. Tasks that waited for pose clock rises count the
  monitor's rises. What they used to change at a rise (the interrupt pin state
  after a CTRL or IRQ_STATUS write, a quiet port after a fit reset) the
  monitor now applies before it judges that rise, and a chip reset from the
  bench first samples the port, so a rise just before the reset is judged as
  it was.
* A step's writes start the frame timer seven transfers before their end at
  ``FRAME_PERIOD`` 2,000, the transfers that fit in one period less one,
  instead of after them (2102003). The run fails if a conversion starts before
  those writes and the reads after them are done, so every frame meets the
  chip as before. The mover, limit, frame, BIST and reset cases do this. The
  workload's own frames keep their timing, because the figures come from them.
* One process shifts every SPI transfer, and ``spi_transfer`` hands it the
  request (31138df). The shifting was inlined at several hundred call sites,
  and the test code came to 7.0 MB of C++. It is now 4.6 MB, which shortens
  every build of the bench: the sign-off's, coverage's, the mutants' and
  bench-starts'.

No case, step or check was dropped, SPI runs at 10 MHz with the same gaps, and
the workload's figures are unchanged (``bench_latency_cycles`` 8956,
``bench_frame_cycles`` 13999, steady window 3,249,198 to 3,649,141 ns).

Results
-------

Both benches ran side by side on the same machine at a load of 17, each its
four runs one after the other, from the command lines that the sign-off
writes beside its logs. The bench of d93fc15 is that of 31138df.

.. list-table::
   :header-rows: 1

   * - Run
     - aa91e99, simulated
     - aa91e99, wall
     - d93fc15, simulated
     - d93fc15, wall
   * - workload
     - 10.05 ms
     - 48.3 s
     - 9.39 ms
     - 38.8 s
   * - frames
     - 3.59 ms
     - 17.7 s
     - 3.34 ms
     - 13.7 s
   * - reset_sweep
     - 2.63 ms
     - 13.8 s
     - 2.63 ms
     - 10.7 s
   * - spi
     - 1.63 ms
     - 6.9 s
     - 1.63 ms
     - 5.8 s
   * - all
     - 17.87 ms
     - 86.8 s
     - 16.99 ms
     - 69.0 s

Callgrind counted 17.8 billion instructions for the spi run on aa91e99, 14.2
billion after ba560bc, 13.9 billion after d10a54e and 13.2 billion after
2102003, a cut of 26%. The wall time fell by less, 16% for that run and 20%
for all four, since what was cut is the cheap bookkeeping of the scheduler
and what is left is the design's evaluation, which waits on memory more. The
sign-off's own runs took 60 s on 2102003 and 66 s on d93fc15 at a load of 17. Coverage (100% of lines and
branches, 7 of 7 items) and mutants (29 of 30 and 18 of 20, the same three survivors as before, 892 s) were run on d93fc15 with their
own output folders, ``signoff run --only coverage`` and ``--only mutants`` with
four jobs.

What is left
------------

The floor above puts 40 s out of reach on this machine without cutting
simulated time. The 17.0 ms left are 11.6 ms of SPI at its limit and about
5.4 ms of frames and fits that the cases need. Only a faster simulation of
the design itself, or fewer cases, would get under the limit, and neither was
done. The workload run is still more than half of the total, so it is also
the slowest run for every mutant that survives.

Profile by module
-----------------

The rounds above left 8.1 to 8.3 billion instructions per simulated ms, which
they took for the design's own floor. To see where those go, we built the
bench of 8ce843d from the command lines that the sign-off writes beside its
logs, with ``--prof-cfuncs`` added so that every generated function is named
after its module and line, and counted the spi and frames runs with
callgrind. That build spreads the logic over 5,300 functions and counts 27%
more instructions than the sign-off's (16.75 against 13.24 billion for the
spi run), the cost of calling them one by one. The shares of the design's
parts are what the table is for.

.. list-table:: Billion instructions per simulated ms in the ``--prof-cfuncs`` build of 8ce843d
   :header-rows: 1

   * - Part
     - spi run
     - Share
     - frames run
     - Share
   * - clock gate cells (153 latches with their AND gates)
     - 1.97
     - 19.2%
     - 1.99
     - 19.3%
   * - trigger evaluation (168 triggers, 153 of them gated clocks)
     - 2.12
     - 20.7%
     - 2.14
     - 20.6%
   * - clock muxes and reset synchronizers
     - 0.03
     - 0.3%
     - 0.03
     - 0.3%
   * - field model
     - 1.65
     - 16.0%
     - 1.66
     - 16.0%
   * - MAC array
     - 0.55
     - 5.3%
     - 0.56
     - 5.4%
   * - solver with its reciprocal
     - 0.36
     - 3.5%
     - 0.36
     - 3.5%
   * - seven SRAM instances (kit models and wrappers)
     - 0.10
     - 1.0%
     - 0.10
     - 1.0%
   * - rest of the design
     - 0.68
     - 6.6%
     - 0.68
     - 6.6%
   * - design assertions
     - 0.08
     - 0.8%
     - 0.08
     - 0.8%
   * - scheduler loops and the code inlined into them
     - 2.38
     - 23.2%
     - 2.39
     - 23.1%
   * - bench processes and the sign-off's probe
     - 0.08
     - 0.8%
     - 0.08
     - 0.8%
   * - Verilator's timing runtime (delays, coroutines, heap)
     - 0.27
     - 2.6%
     - 0.27
     - 2.6%
   * - all
     - 10.28
     - 100%
     - 10.35
     - 100%

The chip costs the same per ms whether it fits frames or waits for SPI. Two
fifths of the cost is clock gating. Verilator evaluates all 153 latches in
every time step in which a bench process wakes from a delay, and it computes
the 168 triggers three to four times in each time step (2.3 million times in
the spi run). The field model's multipliers are another 16%, since they are
evaluated whether the fit engine runs or not.

The seven SRAM instances cost 1%, so we wrote no model of our own for the
``[[macro]]`` entries. A throwaway build with such a model in place of the
kit's counted 13,237,993,320 instructions for the spi run against
13,238,085,861 with the kit's. Verilator makes nearly the same code of both,
since the kit's model is a plain memory behind its BIST muxes and the
wrappers tie both clocks and the bit masks to constants. The bench's own
processes, the probe and the timing runtime come to 3.4%.

Instructions overstate what clock gating costs in time. A sampled profile
(``perf record -e cpu-clock``) of the sign-off's own build of 8ce843d puts 9%
of the spi run's time into the trigger evaluation, which is 24% of its
instructions, and 28% into the scheduler functions ``_eval_act`` and
``_eval_nba``, which are 13% of them and run in every time step.

Time steps without work
-----------------------

The profile shows what a time step costs when nothing in the design acts.
Every wake of a bench process evaluates the latches, the triggers and the
logic after them, about 11,000 instructions. The falling edge of the sensor
clock alone made 50,000 such steps per simulated ms, and no flop in the
design uses it. The bare benches of the first round toggled the sensor
clock in the same way, so this edge was part of the floor they measured. We
moved that edge, and other bench events whose exact time no check needs,
onto edges of clk_i, whose time steps are evaluated anyway. The sensor
clock's rising edges and all SPI edges keep their random phase to the core
clock, since the crossing tests need it.

* The sensor clock falls at the edge of clk_i nearest to its nominal fall
  (53e9106), so its high time stays within 1.8 ns of 10 ns. All four runs
  print the same lines as before, every frame time and the probe's clock
  lines included, and count 6.7% fewer instructions.
* The sensor board changes its outputs at the edge of clk_i nearest to 3 ns
  after its clock rises (5b60971). We first had it wait for the sensor
  clock's falling edge, which counted 1.2% more instructions in the frames
  run (25.82 against 25.52 billion), because a process woken by an edge
  inside a time step adds a pass through the triggers. A delay that ends on a
  core clock edge wakes together with the clock's own process.
* The shadow case starts its frame timer under the last of its first step's
  writes, as the mover, limit, frame, BIST and reset cases already did
  (45e6896). The run still fails if a conversion starts before those writes
  are done. This saves 114 us of the workload run, after its figures.
* The frame waits poll on core clock edges instead of every 100 ns
  (2b83a64).

No case, step or check was dropped, SPI runs at 10 MHz with its gaps and its
random lead, and the workload's figures are unchanged
(``bench_latency_cycles`` 8956, ``bench_frame_cycles`` 13999, steady window
3,249,198 to 3,649,141 ns).

The instructions below were counted by callgrind on benches built from the
sign-off's command lines and run with the arguments of its ``.cmd`` files.
The wall times are the sign-off's own, ``signoff run --only
lock,design,bench -j 3``, run twice on each commit in turn with the machine
at a load of 12 to 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 8ce843d
     - Simulated, 2b83a64
     - Instructions, 8ce843d
     - Instructions, 2b83a64
     - Wall, 8ce843d
     - Wall, 2b83a64
   * - workload
     - 9.39 ms
     - 9.28 ms
     - 76.75 billion
     - 70.00 billion
     - 28.0 s, 24.6 s
     - 23.9 s, 23.5 s
   * - frames
     - 3.34 ms
     - 3.34 ms
     - 27.36 billion
     - 25.07 billion
     - 9.5 s, 8.7 s
     - 8.7 s, 8.1 s
   * - reset_sweep
     - 2.63 ms
     - 2.63 ms
     - 21.70 billion
     - 19.51 billion
     - 8.5 s, 7.3 s
     - 7.1 s, 8.0 s
   * - spi
     - 1.63 ms
     - 1.63 ms
     - 13.24 billion
     - 12.32 billion
     - 5.0 s, 4.4 s
     - 4.3 s, 4.1 s
   * - all
     - 16.99 ms
     - 16.88 ms
     - 139.05 billion
     - 126.90 billion
     - 51 s, 45 s
     - 44 s, 44 s

The four runs count 8.7% fewer instructions, and the sign-off's runs took
44 s against 45 to 51 s::

    PASS  bench        9 of 9 items passed, 95 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

Two sign-off runs of the same bench differ by up to 12% at this load, so the
wall times confirm the cut only roughly. On 2b83a64 coverage passes as before
(``signoff run --only lock,design,bench,coverage -j 3``), with 1953 of 1953
lines and 703 of 703 branches. The mutants (``--only mutants -j 3``, 936 s)
catch 29 of 30 and 18 of 20 with the same three survivors::

    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Since the board's outputs now follow the nearest core clock edge, a run fails
at once if the core period is 12 ns or longer, where that edge could fall on
the board clock's own rise (57e3aeb). At the design's period every run prints
the same lines as on 2b83a64, and the sign-off's runs took 43 s on 57e3aeb.

Not done, and not reached
~~~~~~~~~~~~~~~~~~~~~~~~~

The runs are still 4 s over the limit at this load. What is left is the
design's evaluation at the core clock's 280,000 edges per ms, the sensor
clock's rising edges and the SPI edges at their random phase, and 16.9 ms of
simulated time that the cases need. Only fewer gated clocks in the frozen
RTL, other cell models than the sign-off's, or fewer cases would close the
gap.

Two more cuts were looked at and left out.

* The movers, limits, shadow and reload cases write 95 registers with the
  value they already hold, about 0.47 ms of SPI. The case generator cannot
  tell them from writes that follow one of the bench's chip resets (step 4
  of the reload case does), and dropping them changes the cases' stimulus.
* ``SPI_HALF`` is exactly 14 core half periods, so a transfer that started on
  a core clock edge would put all its SCK edges into core time steps, about
  2% of the instructions. It would also take away the random phase of SPI to
  the core clock that the crossing tests rely on.

``make bench-starts`` passes on 57e3aeb (147 s with three threads). Gatesim
was not run, since its netlists come from the flow.

Earlier cuts
------------

On e2a2210 the bench had six runs that took 74 s. The workload run then
loaded the full tables once and ran the shadow, mover and limit cases after a
chip reset, the frames run started with the BIST part of the old bist run,
``FRAME_PERIOD`` was written only when it changed, and the random lead before
a transfer was cut to 0 to 20 ns. That saved 3.9 ms of simulated time, and new
reset, saturation and coverage tests then added 3.3 ms, for 62 s on 96ebd3a.

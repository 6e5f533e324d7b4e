CI time
=======

``make ci`` runs two streams side by side, each on half of the threads that
``.ci/run`` gives it (eight). The sources stream checks the generated cases,
runs the unit benches, runs the sign-off's design, bench, coverage and
mutant checks, and runs the bench from random starts. The flow stream runs
synthesis, floorplan to global placement, the constraint checks of each mode,
the reset simulation, the early sign-off check, the floorplan checks and the
current-density faults. The last CI run took 2,695 s, against the 20 minutes
aimed at, and the whole run ends with the slower stream.

Sources stream
--------------

We timed the sources stream's steps one at a time with four threads, the
share that the stream gets in CI, on a machine shared with other jobs (load
8 to 17). The flow stream was not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, aa91e99
     - After, d93fc15
   * - check-cases
     - not timed
     - 7 s
   * - unit
     - not timed
     - not timed
   * - design
     - 20 s
     - 18 s
   * - bench, with its build
     - 166 s (runs 84 s)
     - 120 s (runs 66 s)
   * - coverage
     - not timed
     - 163 s
   * - mutants
     - not timed
     - 892 s
   * - bench-starts
     - 777 s
     - 193 s

The two bench columns ran at loads of 8 and 17. Run side by side at a load of
17, the four runs of the two benches took 86.8 s and 69.0 s. Coverage and
mutants of aa91e99 were not timed at four threads. They repeat the bench's
runs, the mutants once for every mutant drawn and for the replacements of
those proved equivalent, so they shrink with the runs. On 96ebd3a they took
304 s and 1,524 s with three threads, and in CI on 7ef52fd 205 s and 746 s
with eight.

Where the time went in bench-starts: its two builds compiled the bench's test
code, 7.0 MB of C++ in one function, at ``-O1``, about ten minutes each, and
its eight runs went one after the other. With the SPI shifting in one bench
process the test code is 4.6 MB and a build takes about two minutes, and the
runs now go side by side, as many at a time as the target has threads
(``NUM_CORES=2`` in both columns, which gave each of the two builds two
compile jobs). The smaller test code also shortens the sign-off's own builds
of the bench for the bench, coverage and mutant checks. The bench's runs
themselves are about 20% shorter (run record "Bench run time").

The unit benches were not timed, since nothing in them changed. What is left
in the sources stream is mostly the mutants, which repeat the
runs, and the unit benches, whose scripts build their variants one after the
other (five field-model widths, three fit-engine widths, five MAC array
widths and the solver, each in Verilator and some in Icarus). Each script
could hand its builds to make as separate targets, so that ``make unit`` runs
every build side by side; this was not done.

Flow stream
-----------

The flow stream was not run for this record. The times of its steps come from
the whole ``make ci`` on 6c3c691 below (eight threads, before the streams):
synthesis 319 s, floorplan to grid 30 s, global placement 423 s, check-design
157 s, early 147 s and check-floorplan 75 s, 1,151 s in all. In the stream
they get four threads, so synthesis and global placement will take longer;
these are estimates. ``ci-flow`` runs its targets in one make without
``-j``, so all of them go one after the other. We propose, in the order of
what they save:

* The reset simulation reads only the synthesized netlist, but runs after
  check-design. A rule that makes ``reset-x`` depend on
  ``build/olivinex_pe/1_synth.v`` and two make jobs in ``ci-flow`` would run
  it, single-threaded in Icarus, beside global placement. That saves its
  whole run time.
* ``early`` and ``check-floorplan`` both read only the placed database and
  share nothing, so they can run side by side after check-design, with
  ``early`` on the threads and the floorplan checks (single-threaded) beside
  it. That saves about 75 s.
* ``current-density-faults`` reads only ``tests/current_density`` and takes
  seconds, so it can move to the sources stream.
* The threads are split evenly, but the sources stream now needs less than
  the flow: synthesis and global placement alone are about 740 s at eight
  threads. If the sources stream finishes well ahead, ``FLOW_CORES`` can take
  five of the eight threads and ``SOURCE_CORES`` three.

None of these changes what is checked. They were not made, because the flow
stream could not be run to confirm them.

Earlier runs
------------

We timed each target of ``make ci`` on the RTL of 98c4ab8 with the flow
scripts of abe9fa7, with eight threads, from an empty build folder, one target
at a time: check-cases 2 s (it failed then, as the case generator ignored its
output folder), unit 276 s, bench 45 s, placed 959 s (synthesis 302 s,
floorplan to grid 17 s, global placement 261 s, check-design about 380 s),
early about 246 s and check-floorplan about 170 s, about 1,700 s in all.
check-design then ran its three modes one after the other, and each session
also checked the supplies. The modes now run side by side and only func
checks the supplies, which took check-design from about 380 s to 157 s on the
same database.

A whole ``make ci`` on the RTL of 6c3c691, where bench runs the mutants as
well and the field model is the redesigned one, passed in 1,962 s (33 minutes)
with eight threads from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - check-cases
     - 18 s
   * - unit
     - 362 s
   * - bench with design and mutants
     - 441 s
   * - synthesis
     - 319 s
   * - floorplan, pads and grid
     - 30 s
   * - global placement
     - 423 s
   * - check-design
     - 157 s
   * - early
     - 147 s
   * - check-floorplan
     - 75 s

Synthesis took 3 min 8 s and global placement 3 min 56 s on the same netlist
in a run on its own, so these times vary by up to 80% from run to run. In
that run the checks on the sources took 821 s and the flow's part 1,151 s,
one after the other. The two parts share no file, so ``make ci`` now runs
them as the two streams, and a failure in one does not stop the other. The
five unit benches run side by side, two compile jobs each, and the new
``bench-starts`` target added two builds of the bench and eight runs.

Whole run on c13ea98
--------------------

``make ci NUM_CORES=6`` on a fresh clone of c13ea98 with an empty build
folder passed in 2,450 s, on a machine that was running detailed routing on
eight other threads. The sources stream had three threads, and its mutant
check alone took 1,404 s of it (bench 290 s and coverage 331 s before it). The
flow stream, with synthesis first and then reset-x beside global placement and
early beside check-floorplan, ended before the mutants did (by the order of the log). The mutants are
therefore what keeps CI over 20 minutes, and the next step is to give the
sources stream the larger share of the threads.

Whole run on 702e060
--------------------

``.ci/run`` (``make ci NUM_CORES=8``) on a fresh clone of 702e060, with an
empty build folder and an empty home folder, passed in 1,701 s (28 minutes),
started at 12:37:40 and ended at 13:06:01 by the log's dates, on a machine
that was running detailed routing on eight other threads. The sources stream
had four threads: design 16 s, bench 190 s, coverage 212 s and mutants 940 s
by the sign-off's own figures. The mutants are still the longest step, and
CI is still over the 20 minutes that it aims at. The threads were not
reallocated between the streams.

Every core of the runner
------------------------

CI on ff87660 passed in 1,559 s (26 minutes) by the CI system's own figure,
still with eight threads. Since both streams scale with their threads and the
runner has 15 cores, ``.ci/run`` now gives ``make ci`` all of them
(``nproc``), seven to the sources stream and eight to the flow stream. By the
four-thread figures above the mutants alone would fall from about 940 s to
about 540 s. This has not been timed yet: the machine was routing on sixteen
threads when the change was made.

The CI system's run of the landing that ended at 84361ea, at every core of
the runner, passed in 1,326 s (22 minutes) by its own figure. That is the
first timing of the split at fifteen threads, still 126 s over the 20
minutes aimed at. The CI system gives only the total, so we do not know
which stream ended last there.


A check at four threads
-----------------------

``make ci NUM_CORES=4`` on a fresh clone of fde025f with an empty build
folder and an empty home folder passed in about 55 minutes (07:02 to 07:57,
from the dates of its log), beside two runs routing on eight threads each.
The mutants took 2,166 s of it. This checks that CI passes on the flow of
``sixth_pass`` and the closing session; it is no figure against the 20
minutes, since it ran on four threads of a loaded machine, and the run at
every core is still untimed.

Every core, timed by stream
---------------------------

``.ci/run`` on a fresh clone of 8ccdc50 (the tree of 8aae461 with the
reserved pads' port merged), with an empty build folder and an empty home
folder, passed in 1,694 s (28 minutes), from 12:22:09 to 12:50:23 by its
clock, with ``nproc`` at 15 (seven threads to the sources stream, eight to
the flow stream). The machine ran one DRC deck of a sign-off beside it. The
times of the steps come from the dates of their logs:

.. list-table::
   :header-rows: 1

   * - Stream
     - Step
     - From
     - To
   * - sources
     - check-cases and unit
     - 12:22
     - 12:30
   * - sources
     - design, bench, coverage and mutants (the sign-off's own figures 22,
       154, 193 and 698 s)
     - 12:30
     - 12:42
   * - sources
     - bench-starts
     - 12:42
     - 12:45
   * - flow
     - synthesis
     - 12:22
     - 12:27
   * - flow
     - floorplan, pads and grid, then reset-x beside global placement
     - 12:27
     - 12:39
   * - flow
     - check-design
     - 12:39
     - 12:42
   * - flow
     - early, beside check-floorplan
     - 12:42
     - 12:45
   * - flow
     - check-floorplan with its faults and the supply sources' fault
     - 12:42
     - 12:50

The flow stream ends last. Global placement took 11 minutes at eight
threads, and the floorplan check with its damaged copies another 8 minutes
after check-design, while the sources stream was done at 12:45.
The CI system's own run at every core took 1,326 s, so this machine's run
was slower by a quarter, and the split between the streams may differ
there. Moving threads from the sources stream to the flow stream, or
running the floorplan check's damaged copies beside check-design, are the
next things to try; neither was done.

Flow stream, step by step
-------------------------

We ran ``make ci-flow FLOW_CORES=4`` from an empty build folder on 8ce843d
and again on fe0dbaf, which has the changes below. The stream had four
threads and one single-threaded job beside them (reset-x during global
placement, or one check after it), five in all, on a machine that was
running a flow on eight other threads and a DRC deck. The times come from
the dates of the logs.

Before, the checks after global placement took 768 s, more than global
placement itself. check-design took 159 s, of which 130 s were the two
supply grid checks that the func session ran after its constraints::

   15:02:35 mode mbist: constraints complete
   15:03:28 [INFO PSM-0040] All shapes on net VDD are connected.
   15:04:45 [INFO PSM-0040] All shapes on net VSS are connected.

The early run and the floorplan check waited for it, and the floorplan
check then ran its 24 damaged copies one after the other, 574 s in all, or
about 24 s each. Each copy was read, damaged and written (about 2 s), and a
new openroad session read it again and ran the whole check. Reading and
writing the placed database take 0.7 s and 0.5 s, so sharing one read among
the copies would save little. The cost was the check itself, 16.1 s on the
undamaged database. Much of that went to walking every instance again for
each of 14 macro look-ups and reading each master's pins again for each flop
test.

Everything after global placement reads the placed database, since the scan
chains are stitched in that stage, so none of it can start earlier. The
reset simulation, which needs only the netlist, already ran beside global
placement. Global placement took 728 s and 659 s in the two runs, and used
1.8 threads on average (``ps`` every 20 s in the first run). From 14:53 to
14:57, in its timing-driven repair, it used 1.1.

The changes, in the order of the commits:

* The floorplan check keeps each master's pins, and the block's macros,
  once. It takes 10.0 s instead of 16.1 s on the same database, with the
  same output.
* The damaged copies run side by side, each damaged in an openroad session
  of its own and checked in another, with the same verdict as before for
  each copy. ``check-floorplan`` is split into its rules, its damaged copies
  and the sources check, so that ``make -k`` runs all three when one fails.
* The two supply grids are checked in sessions of their own beside the
  three modes, each on one thread, since ``check_power_grid`` runs on one
  (VSS took 67 s at one thread and 62 s at two). check-design alone took
  70 s.
* ``make -f flow/Makefile ci`` places the design once and then starts the
  early run beside the single-threaded checks. These take a third of the
  stream's threads, rounded up, and the early run the rest and one more.
  The supply, mode, floorplan and sources checks come first and the
  damaged copies after them, and a failure in either group still runs the
  other.

.. list-table::
   :header-rows: 1

   * - Step, four threads
     - Before, 8ce843d
     - After, fe0dbaf
   * - synthesis
     - 276 s
     - 283 s
   * - floorplan, pads and grid
     - 35 s
     - 34 s
   * - reset-x, beside floorplan and global placement
     - 99 s
     - 85 s
   * - global placement
     - 728 s
     - 659 s
   * - check-design
     - 159 s, before the rest
     - 118 s with the floorplan rules and the sources check, two at a time
   * - floorplan check, undamaged
     - 24 s
     - 10 s
   * - damaged copies
     - 574 s, one at a time
     - 175 s, two at a time
   * - early run
     - 295 s on four threads, beside the floorplan checks
     - 427 s on three threads, beside all the checks
   * - after global placement
     - 768 s
     - 428 s
   * - whole stream
     - 1,807 s
     - 1,403 s

Each of the 24 damaged copies was still caught, and the log of the second
run ends its list with::

   15:47:57 caught signals_on_topmetal
   15:48:00 caught utilization_target
   15:48:00 the floorplan check caught 24 of 24 damaged copies

At four threads the early run is now the longest branch. It ran its three
audits at the slow corner one at a time on three threads (two at a time on
four), 85 to 120 s each, after its nine STA sessions. In CI the flow stream
has eight threads, which gives the early run six and the other checks three.

A failure still fails the stream. With a supply net that does not exist
(``make -f flow/Makefile ci-checks NUM_CORES=4 SUPPLIES="VDD NOSUCH"``) its
session failed, the modes, the floorplan rules, the sources check and all
24 damaged copies still ran, and make ended with status 2.

The second run used 2,866 s of CPU (user and system) in 1,403 s, two threads
on average of the five that it could use. Synthesis (116% by its own log)
and most of global placement run on about one.

Whole run at three threads
--------------------------

``make ci NUM_CORES=3`` on dcc9ee7, from an empty build folder and an empty
home folder, passed in 2,542 s beside the same other work. Each stream had
two threads, and the flow stream one more job beside them, five in all.

.. list-table::
   :header-rows: 1

   * - Stream
     - Step
     - Time
   * - flow
     - synthesis
     - 257 s
   * - flow
     - floorplan, pads and grid
     - 36 s
   * - flow
     - global placement, on two threads
     - 679 s
   * - flow
     - checks after placement: the early run on two threads (378 s) beside
       the other checks one at a time (supplies, modes, floorplan rules and
       sources 180 s, then the damaged copies 266 s)
     - 446 s
   * - sources
     - check-cases
     - 5 s
   * - sources
     - unit
     - 774 s
   * - sources
     - design, bench, coverage and mutants (the sign-off's mutants figure
       1,618 s)
     - 1,620 s
   * - sources
     - bench-starts
     - 142 s

The flow stream ended after 1,418 s, and the sources stream took the whole
2,542 s. Global placement took about as long on two threads (679 s) as on
four (659 s and 728 s), so the flow stream gains from more threads only in
its checks after placement, its last few minutes. The sources stream is the longer one by
far at equal threads, so it now gets ``NUM_CORES`` less half of the flow
stream's share, 11 of 15 threads instead of 7, while the flow stream keeps
8 for its last checks. The two streams then ask for 19 threads on 15 cores,
but only while the flow stream runs its checks after placement.

A whole ``make ci`` at every core was not possible on this machine, which
was running a flow on eight other threads. The new split, and the early run
on six threads that it gives in CI, have therefore not been timed, and the
CI system's next run will be the first figure for them.

The CI system's run of the landing that ended at 8ce843d, before these
changes, passed in 1,505 s by its own figure, again with fifteen threads
split seven and eight.

Merged tree at four threads
---------------------------

``make ci NUM_CORES=4`` on a fresh clone of 2b29e43, where these changes
and the bench's shorter runs (run record "Bench run time") are merged,
passed in 1,881 s from an empty build folder, beside a flow routing on
eight threads and a DRC deck on one. The sources stream had three threads
and ended last: the sign-off's own figures were design 16 s, bench 203 s,
coverage 215 s and mutants 1,143 s. The floorplan check caught 24 of 24
damaged copies. This confirms that the merged CI passes; it is no figure
against the 20 minutes.

CI system, after the split
--------------------------

The CI system's run of the landing that ended at aa5950c, the first with the
checks after placement side by side and the sources stream's larger share,
passed in 911 s by its own figure, within the 20 minutes that CI aims at.

Its run of the landing that ended at d355798 passed in 1,251 s, over the
20 minutes. We have only that figure, not the time of each stream, so the
340 s of difference are not explained.

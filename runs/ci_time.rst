CI time
=======

CI ran its steps one after another, so its wall time was the sum of the
steps, although the function checks need only the sources and no layout step
reads what they write. The aim is 20 minutes (1,200 s). Commit f145c19 runs the
steps with ``make -j 4``, each step as soon as those whose products it reads
have passed:

- lock first, then the function checks of both levels and the partition's
  placement;
- the partition's placed, equivalence, early and floorplan checks and the
  top's placement after the partition's placement;
- the top's placed, equivalence, early and floorplan checks after the top's
  placement.

The top's function checks are the longest step, so they run with 8 threads.
The layout flow keeps THREADS=4 (8 for detailed routing), which fixes its
result, and the partition's function checks and the early sign-off keep 4.
Each step writes its output to build/ci/logs/STEP.log, which is shown when
the step ends. passed.txt lists each step that passed with its own time and
then the wall time, and a failing step still fails CI once the running steps
end. The stamps of the flow stages are now written through a temporary file
of each make's own, because parallel steps check the same stamps.

Each run below is ``.ci/run`` on a fresh clone in /work/ci_hp with an empty
HOME. The machine was shared with other runs throughout, which held the load
average at about 7 to 15 outside these runs. During them it reached 17
(before) and 29 and 28 (after), so all times are under load, and a machine
running CI alone will give other figures.

.. list-table::
   :header-rows: 1

   * - step
     - before, 25f5534 (s)
     - after, f145c19, first run (s)
     - after, f145c19, second run (s)
   * - lock
     - 1
     - 1
     - 1
   * - function-slice
     - 295
     - 965
     - 640
   * - function-top
     - 648
     - 1,044
     - 770
   * - place-slice
     - 19
     - 45
     - 29
   * - placed-slice
     - 1
     - 4
     - 2
   * - equiv-slice
     - 5
     - 13
     - 9
   * - early-slice
     - 121
     - 430
     - 220
   * - floorplan-slice
     - 1
     - 0
     - 1
   * - place-top
     - 296
     - 952
     - 670
   * - placed-top
     - 2
     - 3
     - 3
   * - equiv-top
     - not a step
     - 14
     - 13
   * - early-top
     - 33
     - 44
     - 38
   * - floorplan-top
     - 1
     - 2
     - 1
   * - sum of the steps
     - 1,423
     - 3,517
     - 2,397
   * - wall time
     - 1,423 (23 min 43 s)
     - 1,056 (17 min 36 s)
     - 771 (12 min 51 s)

The steps take longer side by side because they share the cores. At the
peak the four jobs ask for about 24 threads (8 for the top's function checks,
4 for the partition's, 8 for the router and 4 for the early sign-off) on 15
cores, besides the other runs. The processor time of the whole run rose only
from 73 to 84 minutes. The longest chains are now the top's function checks
(770 s in the second run) and the layout chain of place-slice, place-top and
early-top (737 s).

Both runs after the change gave the same mutant survivors as the run before
it, and the same slacks at every stage. The placed top and the partition's
ECO layout of the second run are equal byte for byte to those of the run
before. A run on an idle machine was not made.

A CI check of commit 21eb0c1 (fresh clone, empty HOME, ``.ci/run``) passed
its 13 steps in 506 s of wall time, beside a make signoff that was running
its own scripts. Times of the steps from build/ci/passed.txt:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - lock
     - 1
   * - place-slice
     - 21
   * - placed-slice
     - 2
   * - equiv-slice
     - 6
   * - floorplan-slice
     - 0
   * - early-slice
     - 157
   * - place-top (with the partition's route, ECO and views)
     - 389
   * - placed-top
     - 3
   * - equiv-top
     - 12
   * - function-slice
     - 429
   * - floorplan-top
     - 1
   * - early-top
     - 35
   * - function-top
     - 505
   * - sum of the steps
     - 1,561
   * - wall time
     - 506 (8 min 26 s)

The top's function checks are the longest chain, so the wall time is theirs.

Thread shares
-------------

Side by side, the steps asked for more threads than the machine has. At the
peak the top's function checks (8), the partition's function checks (4), the
router inside place-top (8) and the partition's early sign-off (4) ran
together, 24 threads on 15 cores.

Commits 60a9790 and d17d38a share out ``CI_CORES``, which is ``nproc``
unless you set it. The layout steps keep ``THREADS`` (4) and
``ROUTE_THREADS`` (8). ``ROUTE_THREADS`` is in the route and ECO stamps of
both levels, and ``THREADS`` is in no stamp but sets the thread count of
synthesis, placement and the clock tree, so neither may follow the machine.
The cores left over are shared out in sevenths: four to the top's function
checks, two to the partition's function checks and one to each check of a
placed level, so that the steps that can run at once ask for no more threads
than ``CI_CORES``. Here the 7 cores left over give 4, 2 and 1, and the largest
set of steps that can run at once asks for 4 + 2 + 8 + 1 = 15 threads.
``make ci`` prints the shares and that peak first, and stops before any step
if the peak is higher, as on a machine with fewer cores than
``ROUTE_THREADS`` or with a share set too high by hand. A step's own targets now run one at a
time, so place-top can no longer synthesize the top beside the partition's
router when a job slot is free. In this run it synthesized the top after the
partition's views, and the checks of the placed levels ran their router
sessions and equivalence jobs with 1 thread. The first line of the run was::

    ci: CI_JOBS=4, at most 15 threads on 15 cores (function checks 4 and 2, layout 8, checks 1)

``make ci CI_TOP_FUNCTION_THREADS=12`` (23 threads) and ``make ci
CI_CORES=4`` (the layout steps alone take 8) both stopped with exit 2 before
any step started.

The first CI check of the shares was ``.ci/run`` on a fresh clone of commit
a459188 in /tmp with an empty HOME, at the default ``CI_CORES`` of 15. It passed its 13
steps in 662 s of wall time (``time``: real 11 min 2 s, user 63 min 11 s).
Another CI check on the machine had ended a minute before it started, but
other simulations kept running. Sampled every 5 to 6 s, the load average
was 30.4 on average (36.9 at most), and 32 threads were runnable
machine-wide on average, of which the CI's own were 6.8. All times below are
therefore under heavy load.

.. list-table::
   :header-rows: 1

   * - step
     - 21eb0c1, up to 24 threads (s)
     - a459188, up to 15 threads (s)
     - b59c01a, up to 15 threads (s)
   * - lock
     - 1
     - 0
     - 1
   * - place-slice
     - 21
     - 22
     - 23
   * - placed-slice
     - 2
     - 4
     - 3
   * - equiv-slice
     - 6
     - 12
     - 11
   * - floorplan-slice
     - 0
     - 0
     - 1
   * - early-slice
     - 157
     - 334
     - 316
   * - place-top
     - 389
     - 355
     - 335
   * - placed-top
     - 3
     - 4
     - 3
   * - equiv-top
     - 12
     - 18
     - 16
   * - floorplan-top
     - 1
     - 1
     - 1
   * - early-top
     - 35
     - 84
     - 88
   * - function-slice
     - 429
     - 617
     - 664
   * - function-top
     - 505
     - 661
     - 729
   * - sum of the steps
     - 1,561
     - 2,112
     - 2,191
   * - wall time
     - 506
     - 662 (11 min 2 s)
     - 730 (12 min 10 s)

The wall time is again that of the top's function checks, which now run with
4 threads instead of 8. The layout chain (place-slice, place-top, early-top)
took 461 s. The placed databases of both levels, the partition's route and
ECO databases and its views in this run are equal byte for byte to a plain
``make`` build of the same files in another folder, so the shares did not
change the layout.

The peak of 15 counts each sign-off run as its ``-j``. The sign-off command
builds the testbench for its bench, coverage and mutant checks at once, each
build with that ``-j``, so a function step can briefly hold more runnable
threads than its share. The CI's own runnable threads reached 19 in one
sample (38 s in, while both function steps built their benches), more than
12 in six of 112 samples, and averaged 6.8.

The shares are fixed when the run starts. After place-top ended (377 s) and
the partition's function checks ended (617 s), their cores stayed idle while
the top's function checks ran on with 4 threads. A machine with fewer cores
than ``ROUTE_THREADS`` fails CI, since the layout would change at any other
count. A run on an idle machine was not made, so the cost of the smaller
shares on their own is not known.

Release 1.4
-----------

Commit a459188 and the two before it were made on release 1.3's records
(42e5855). On main the same three changes are commits 60a9790 (the
equivalence job's thread count), d17d38a (the shares) and 81bdc17 (one fill
definition), on top of this release's testbench and SRAM check changes, and
b59c01a adds the records above. The run of a459188 above therefore ran the
testbench of release 1.3.

The CI check of the merged head was ``.ci/run`` on a fresh clone of commit
b59c01a in /work/ci_p3 with an empty HOME, at the default ``CI_CORES`` of
15. It passed its 13 steps in 730 s of wall time (``time``: real 12 min
10 s, user 86 min 7 s). The column b59c01a of the table above gives each
step's time from its build/ci/passed.txt. The machine had just started, and
for the whole run a mutant draw of the top (``-j 2``) and
``make checks-faults-rtl THREADS=3`` ran beside it (load average 8.8 over
the last minutes of the run), so these times are under load too. The top's
function checks are again the longest step, and their mutant check took 728
of their 729 s.

Release 1.5
-----------

Release 1.5 adds the step grade-slice, which reads both configurations of
the 1.2 GHz grade with ``signoff validate``, synthesizes and places the
grade's partition (after the released grade's partition floorplan, whose
pins it takes) and runs its early sign-off on the placed DEF. It waits for
place-top, so that it runs beside the checks of the placed levels, and the
largest thread set that CI prints stays at 15 on 15 cores.

The CI check was ``.ci/run`` on a fresh clone of commit 0f7aaaf in
/var/cache/ci15 with an empty HOME. It passed its 14 steps in 874 s of wall
time (``time``: real 14 min 34 s, user 101 min 20 s), with the release run
of the 1.2 GHz grade and a build of the released grade beside it.

.. list-table::
   :header-rows: 1

   * - step
     - 0f7aaaf (s)
   * - lock
     - 1
   * - function-slice
     - 759
   * - function-top
     - 845
   * - place-slice
     - 28
   * - placed-slice
     - 4
   * - equiv-slice
     - 13
   * - early-slice
     - 356
   * - floorplan-slice
     - 1
   * - place-top
     - 382
   * - placed-top
     - 3
   * - equiv-top
     - 19
   * - early-top
     - 126
   * - floorplan-top
     - 1
   * - grade-slice
     - 429

After the top's RTL repair
--------------------------

Two steps changed. early-top now runs the top's early sign-off on the DEF
that place-top writes, as early-slice does for the partition, in place of
the synthesized netlist, so taps, scan inputs and the scan outputs' delays
are judged. The new step banks builds the testbench on a copy of the RTL
with 6 banks and runs test=banks (``make bench-banks BANKS_TESTS=banks``),
on one thread of the checks' share. It starts after lock, beside the
function checks, and its bench build on one thread is now the longest step.
While it runs it holds one of the four step slots, so place-top started
only when function-slice ended.

The CI check was ``.ci/run`` on a fresh clone of commit 183b293 in
/var/cache/ci-run with an empty HOME. It passed its 15 steps in 1,405 s of
wall time (``time``: real 23 min 25 s, user 124 min 32 s), with the
1.2 GHz grade's ``make checks`` and the released grade's fault targets
running beside it. That is over the aim of 20 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - 183b293 (s)
   * - lock
     - 0
   * - function-slice
     - 734
   * - function-top
     - 781
   * - banks
     - 1,111
   * - place-slice
     - 16
   * - placed-slice
     - 2
   * - equiv-slice
     - 8
   * - early-slice
     - 308
   * - floorplan-slice
     - 0
   * - place-top
     - 319
   * - placed-top
     - 3
   * - equiv-top
     - 16
   * - early-top
     - 144
   * - floorplan-top
     - 1
   * - grade-slice
     - 312

After the testbench repair at 6 banks
-------------------------------------

The banks step now runs the whole ``make bench-banks``, test=banks and
test=workload at 6 banks, on one thread of the checks' share as before.

The CI check was ``.ci/run`` on a fresh clone of commit dbe1969 in
/var/cache/ciclone2, run with an environment holding only PATH and an empty
HOME. It passed its 15 steps in 1,224 s of wall time (3,488 s of steps),
with no other run on the machine. That is over the aim of 20 minutes by 24
seconds; the banks step, nearly all of it the bench build on one thread, is
the longest and ends the run.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - lock
     - 0
   * - function-slice
     - 621
   * - function-top
     - 666
   * - banks
     - 1,223
   * - place-slice
     - 16
   * - placed-slice
     - 3
   * - equiv-slice
     - 8
   * - early-slice
     - 262
   * - floorplan-slice
     - 0
   * - place-top
     - 262
   * - placed-top
     - 3
   * - equiv-top
     - 13
   * - early-top
     - 131
   * - floorplan-top
     - 1
   * - grade-slice
     - 279

After the passing workload and the check repairs
------------------------------------------------

The CI check was ``.ci/run`` on a fresh clone of commit ce099f1 (testbench of
71d983e) in /var/cache/ciclone3, run with an environment holding only PATH and
an empty HOME, with no other run on the machine. It passed its 15 steps in
1,284 s of wall time (3,651 s of steps), 84 s over the aim of 20 minutes. The
banks step is again the longest and ends the run: 1,283 s against 1,223 s
before, nearly all of it the 6-bank bench's build on one thread. The
function steps took 35 and 31 s longer. Which of the testbench's changes
added the time was not measured.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - lock
     - 1
   * - function-slice
     - 656
   * - function-top
     - 697
   * - banks
     - 1,283
   * - place-slice
     - 17
   * - placed-slice
     - 2
   * - equiv-slice
     - 9
   * - early-slice
     - 271
   * - floorplan-slice
     - 1
   * - place-top
     - 278
   * - placed-top
     - 2
   * - equiv-top
     - 14
   * - early-top
     - 131
   * - floorplan-top
     - 0
   * - grade-slice
     - 289

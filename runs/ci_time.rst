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

Full load with every response passing, and the flood cost over eight seeds
==========================================================================

This record covers the workload window in which every response passes
(commit dc16b04), the flood-cost runs over eight seeds, and the two check
faults and the test fault that those runs found (commit 71d983e). The RTL,
the layouts and the sign-off runs of every level are those of commit
a4f2215 (runs/rtl_repair.rst): nothing here changed the design.

Full load with every response passing
-------------------------------------

The probe rate that signoff/pending listed for 6 banks came from the
workload's windows, in which not every response passes: the 6-bank
workload sends a response of a key never recorded whenever no recorded key
is old enough, and over 120,000 cycles the answered keys of the longer
preload expire. Those responses drop and write no decrement. The counts
below are the runs' own lines ``N of the window's M responses checked so far
passed``:

.. list-table::
   :header-rows: 1

   * - run (testbench of df6e896)
     - banks
     - responses of the window that passed
   * - test=workload, sign-off window, seed 1
     - 8
     - 23,978 of 23,978
   * - make bench-sustained, seeds 1 to 4
     - 8
     - 99,144 to 99,209 of about 119,870 (82.7 to 82.8 %)
   * - make bench-banks and seeds 2 to 4
     - 6
     - 19,845 to 19,940 of about 23,740 (83.6 to 83.9 %)
   * - make bench-sustained-banks, seeds 1 to 4
     - 6
     - 84,113 to 84,524 of about 118,690 (70.9 to 71.2 %)

test=workload now takes ``+preload_keys=K`` and ``+epoch_len=N`` (commit
dc16b04; doc/testplan.rst, Full load with every response passing), and make
bench-passing and bench-passing-banks run it with 12,000 keys landed before a
24,000-cycle window at EPOCH_LEN = 8,192, bench seeds 1 to 16. Every run
passed, and every response of every window passed:

.. list-table::
   :header-rows: 1

   * - run (testbench of 71d983e)
     - probes per 1,000 cycles
     - inserts per 1,000 cycles
     - r_ready falls outside read-back holes
   * - make bench-passing, 8 banks, 24,000 cycles, seeds 1 to 16
     - 999.583 to 1,000.000 (1,000.000 at 9 seeds)
     - 953.9 to 957.0
     - 0 to 2, up to 10 cycles, longest 7
   * - make bench-passing, 8 banks, 120,000 cycles (PASSING_CYCLES),
       seeds 1 to 4
     - 999.900 to 999.958
     - 954.5 to 955.5
     - 3 to 6, up to 12 cycles, longest 5
   * - make bench-passing-banks, 6 banks, 24,000 cycles, seeds 1 to 16
     - 990.974 to 994.771
     - 648.1 to 664.5
     - 46 to 74, 125 to 216 cycles, longest 8

The same runs on the testbench of dc16b04 gave the same figures, with one
failure of the bench at 6 banks, seed 9: ``r_ready low in 293 window cycles,
but the holes and falls add up to 292``. The low edges counted at the pins
ran on until the closing STATUS read was accepted, one edge past the
window's last, and r_ready was low there. That commit counts only the edges
up to the closing read.

A passing window over 120,000 cycles was also tried at 6 banks, with 44,000
keys at EPOCH_LEN = 32,768 (seeds 1 to 4, testbench of dc16b04). Every seed
failed with 21 responses ``dropped under full load, beyond INSERT_BOUND``,
the first about 29,000 cycles into the window. The model allowed each of
those drops (its own check of a recorded key did not fire). The preload's
first epoch put about 32,800 keys into one slot, about 8 to a counter of
banks 0 and 1, which take bank fields 6 and 7 as well, and the drops came
late in the answering of that slot, so by reasoning they are keys on
counters held at 15 (specification, Hash function). This was not traced,
and no longer passing window at 6 banks was run.

The retry push rule on correct RTL
----------------------------------

The first 120,000-cycle passing run at 8 banks (testbench of dc16b04) failed
at seed 2 with ``retry SRAM written at edge 99678 for the insert accepted at
99673, which every partition issued at its claim``. A traced copy of the
bench, not kept, showed the scheduler issuing that insert fresh in
partitions 0 to 2 and giving partition 3 to window entry 6, an older insert
on the same word of bank 3, as the issue rule says. The insert was pushed
with mask 1000, and partition 3 issued it from the window at claim 100,147,
once. The SRAM check had given a sweep read of that word at edge 99,348 to
the older insert, which then sat in the retry SRAMs, so that insert's own
read at 99,679 was taken as the fresh insert's, for certain, although the
check's own count showed a read still owed on the word. Commit 71d983e takes
no read as certain while one is owed. The issue rule then judges far fewer
window entries in this run (3 against 49 and 66 at seeds 1 and 2). Seeds 1
to 8 of the long run and make bench-passing then passed.

Flood cost over eight seeds
---------------------------

make bench-flood on the testbench of dc16b04, spacings 2 to 32 at seeds 1 to
8, failed in five of 248 runs:

* +period=12, seed 3: nine errors from the r_ready check between acceptance
  edges 1,891 and 1,938, the first ``r_ready low for acceptance edges 1891
  and 1892, flood-rule holes fewer than 6 edges apart``; +period=3, seed 7,
  eleven such errors.
* +period=3, seeds 1, 4, 6 and 8: the watchdog at 64,000 cycles.

A traced copy, not kept, showed the scheduler's hold at those edges
(bank_ok of partition 0, bank 5 low, no hole asked for) as the Safety rule
gives it: an insert granted against PROBE_LIMIT at claim 1,885 read word 60
from the pending writes at SRAM edge 1,887, with the SRAM off, and the walk
for acceptance edge 1,891 then reaches 7. The r_ready check had taken that
idle slot as free, because it asked its lower bound of the occupancy
whether the pending writes held anything, and three unseen accesses before
had left that bound at 0 with two entries pending. Its upper bound then ran
two below the scheduler's occupancy, and the holds looked like holes. Commit
71d983e keeps the words that the pending writes may hold instead
(doc/testplan.rst, r_ready check). On p12 seed 3 the upper bound then equals the
scheduler's occupancy at the edges traced.

The watchdog runs were the test's own: it waited for 4,000 / N answers
rounded down, and sends that number rounded up, so at N = 3 the count could
step past its end. The test now waits for every answer.

The same trace found the scheduler's access checks, which run a cycle ahead
of their claim, leaving the slot of the probe at the ingress register free
where r_ready was low at its acceptance edge, while the specification's
Safety rule counted that slot either way. In 248 flood runs of a traced copy 15,222 of
97,134 grants against PROBE_LIMIT, and 608 of 294,674 ordinary grants,
depended on that free slot. No probe can be in that slot, so the RTL is
safe there, and the specification now states the rule as the RTL applies it.

Keeping the words costs the check some resolution: it takes an idle slot as
a possible unseen access more often, and judges only the first direction
there. The sign-off command's bench runs of rve_top, on the testbench of
df6e896 (the function checks of bench_repair.rst) and of 71d983e (below),
give these counts of its closing line ``N r_ready edges judged, M of them
exactly``; gaps, hash, idle and reset are unchanged or within 2:

.. list-table::
   :header-rows: 1

   * - run
     - edges judged
     - exactly, df6e896
     - exactly, 71d983e
   * - test=bank
     - 23,448
     - 15,841
     - 16,785
   * - test=bound +then=late
     - 9,307
     - 2,045
     - 1,626
   * - test=config
     - 34,409
     - 34,409
     - 33,397
   * - test=drain +then=flood
     - 9,997
     - 9,325
     - 8,518
   * - test=epoch
     - 37,911
     - 34,482
     - 30,978
   * - test=quarter
     - 5,340
     - 3,789
     - 3,486
   * - test=replay
     - 16,214
     - 13,839
     - 11,253
   * - test=workload
     - 29,889
     - 861
     - 719

With 71d983e all 24 spacings of FLOOD_PERIODS at seeds 1 to 8 pass (192
runs). doc/spec.rst (Flood rules) and doc/testplan.rst (Flood cost) give the
counts. The insert bound guard fired in 7 of 8 runs at N = 9, 4 at 10, 3 at
each of 17, 18 and 19, every run at N = 2 to 5, and no run at 6 to 8, 11 to
16 and 20 to 32.

Planted faults for the changed checks
-------------------------------------

Each was built in its own bench with the testbench of 71d983e (not through
make checks-faults-rtl, which now runs both):

.. list-table::
   :header-rows: 1

   * - planted fault in tests/cases/
     - run
     - result
   * - retry_push_issued.patch
     - test=gaps
     - BENCH FAIL, 43 errors, the first ``retry SRAM written at edge 8751
       for the insert accepted at 8746, which every partition issued at its
       claim``
   * - sched_hole_doubled.patch
     - test=holes
     - BENCH FAIL, 17 errors, the first ``r_ready low for acceptance edges
       660 and 661, flood-rule holes fewer than 6 edges apart``

The whole of make checks-faults-rtl was not run on 71d983e.

Sign-off function checks
------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``,
each level with its own --out, on the tree of 71d983e with the documents
of this record (RTL and layouts of a4f2215):

.. list-table::
   :header-rows: 1

   * - level
     - result
     - mutants caught, survivors
   * - rve_slice
     - 5 of 5 checks pass
     - 44 of 51 rows caught; 13, 16, 23, 26, 93, 100, 103
   * - rve_top
     - 5 of 5 checks pass
     - 45 of 50 rows caught; 14, 17, 94, 96, 100
   * - rve_slice_1200
     - 5 of 5 checks pass
     - 44 of 51 rows caught; 13, 16, 23, 26, 93, 100, 103
   * - rve_top_1200
     - 5 of 5 checks pass
     - 45 of 50 rows caught; 14, 17, 94, 96, 100

The rows count every line of mutants.csv, the control runs among them. The
survivors and the bench figures (1,000.000 probes and 935.6 inserts per
1,000 cycles, no fall) are those of the same checks on the testbench of
df6e896. make bench-sustained, bench-banks (and seeds 2 to 4 of its
workload) and bench-sustained-banks were run again on 71d983e and gave the
figures of df6e896 (doc/testplan.rst). The whole sign-off, make
checks-faults and make checks-faults-rtl were not run.

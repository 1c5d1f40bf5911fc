The testbench at 6 banks, and the flood-cost runs
=================================================

This record follows the testbench's repair at 6 banks (commits 292603c and
df6e896), the make targets that came with it (96a06bd, 0ad9752) and the runs
that measure the sustained probe rate at 6 banks and the cost of a flood on
one bank. The RTL, the layouts and the sign-off runs of every level are
those of commit a4f2215 (runs/rtl_repair.rst): nothing here changed the
design.

The workload at 6 banks, 24,000-cycle window
--------------------------------------------

make bench-banks on a4f2215 ran test=banks, which passed, and test=workload,
which failed with 197 errors:

* 192 from the SRAM check, from edge 12,736 on, during the third sweep:
  reads of partition 2, bank 0, words 13 to 52 "that no probe, insert or
  sweep asked for";
* "the bench left a stream idle in 3,203 window cycles";
* three responses of the closing counter check passed where a drop was
  wanted, and "3 of 512 counters ... passed alone".

A copy of the 6-bank bench with two traces, not kept (a line for every read
at each bank's pins, and one for every read of partition 2, bank 0 that the
SRAM check judged), showed the SRAM check's sweep pointer for that bank
jump from word 12 to word 222 at edge 12,720. The read there was of word
221 with the bank's read input high and its sweep input low, an access; the
check had no insert waiting on that word but owed it one read, and took the
read as the sweep's because word 221 lay beyond the sweep's next word. The
sweep's real reads of words 12 to 52 then came below the check's pointer.
At 6 banks, banks 0 and 1 take bank fields 6 and 7 as well (12,279 to
12,553 reads each in that run, against 6,926 to 7,306 for banks 2 to 5), so
owed reads of one word are common there. The other two failures came from
the bench: the closing check read the model's counters at raw indices,
which the model keeps folded, and the preload's stock of keys ran out since
6 banks take fewer inserts. Commit 292603c mends all three (its message
gives the rules). The RTL was not changed.

After 292603c the workload passed at 6 banks, and the two planted faults
that reach the SRAM check's stray-read and early-sweep rules still failed
it, run by the commands of make checks-faults-rtl:

.. list-table::
   :header-rows: 1

   * - fault, test
     - result
   * - tests/cases/rve_sram_always_enabled.v, test=idle
     - BENCH FAIL, 6,968 errors, the first "retry SRAM even enabled at edge
       6 for a read of entry 0, which holds no queued insert"
   * - tests/cases/epoch_early_sweep.patch, test=idle
     - BENCH FAIL, 48,324 errors, the first "partition 0 bank 0 SRAM enabled
       at edge 337 for a read of word 0 that no probe, insert or sweep asked
       for (no rotation allows sweep 1 of this bank yet)"

The rest of make checks-faults was not run.

The workload at 6 banks, 120,000 cycles
---------------------------------------

make bench-sustained-banks (commit 0ad9752) failed at all four seeds:

* seeds 1 and 3: the model stopped rotating at edges 102,696 and 114,987.
  A trace of every STATUS read after edge 95,000 at seed 1 (a copy, not
  kept) showed the last read of the rotation window at 98,595, slot 3, the
  window running from 98,579 to 98,605; the design rotated after that read,
  the model closed its window and placed none for the next rotation, and
  the workload read STATUS only inside a placed window. The reads after the
  window failed ("STATUS read accepted at 130781 shows slot 3, the bench
  expects 0"), and at seed 3 every counter of the closing check was unknown
  to the model.
* seeds 2 and 4: "only 433" and "only 381 counters of keys answered late in
  the window are held at 0 by the model, fewer than 512"; 7,711 of the
  8,192 counters looked at were unknown to the model.

Commit df6e896 keeps the workload reading STATUS while the model has
rotated and no read has shown it, and makes the closing check look at the
last 8,192 keys answered instead of 2,048. The runs then pass.

Runs on the testbench of df6e896
--------------------------------

RTL of a4f2215, bench builds at THREADS=4.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - make bench-banks
     - PASS: test=banks; test=workload at seed 1, 995.052 probes and 662.7
       inserts per 1,000 cycles, 47 r_ready falls in 118 cycles (longest 8)
   * - test=workload +banks=6, seeds 2 to 4 (bench_run.py on the same bench)
     - PASS, 996.019, 994.635 and 995.721 probes per 1,000 cycles
   * - make bench-sustained-banks
     - PASS, seeds 1 to 4: 995.136, 995.430, 995.705 and 995.345 probes and
       685.7 to 690.5 inserts per 1,000 cycles, 189 to 200 falls of up to 8
       cycles
   * - make bench-sustained
     - PASS, seeds 1 to 4: 999.950, 999.950, 999.858 and 999.925 probes and
       941.0 to 941.5 inserts per 1,000 cycles, no fill response; the
       figures of the runs on the testbench before the repair
   * - test=workload at 8 banks, seed 1 (the sign-off run)
     - PASS: 1000.000 probes, 935.6 inserts per 1,000 cycles, no fall,
       power window 7,571.613 to 8,256.143 ns, as before

doc/testplan.rst (Designs with fewer banks) gives each run's figures.

At 8 banks the closing counter check now checks other counters than it did
before 292603c. It walks the list of keys answered, from the newest back,
and before that commit its own responses joined that list while it walked
it, and the list's cap of 2,048 then moved the entries under the walk; the
list now holds only keys that the window's generator answered. The FIGURE
lines of every run are unchanged, but the sign-off power figures, whose
workload runs to the end of the test, moved by about 0.1 % (Release run
below). That the moved walk is the cause is reasoned, not shown by a run;
the other change that can alter the 8-bank traffic, the STATUS reads that
df6e896 adds while a read has not yet shown a rotation, was not counted
separately.

The sign-off command's function checks (lock, design, bench, coverage and
mutants, as CI runs them) were run on both levels of the released grade with
this testbench, each with its own --out: see Sign-off below.

Flood cost
----------

make bench-flood (commit 0ad9752; test=flood_cost is unchanged by df6e896)
at FLOOD_SEED 1 to 4, each into a folder of its own, on the 8-bank bench.
The counts are in doc/testplan.rst (Flood cost), and doc/spec.rst (Flood
rules) gives them as the design's behaviour. Two more spacings, N = 7 at
seeds 1 and 2, gave 34.0 % of 5,092 cycles with every answer passing and
q_ready high; they are not in the target's default list.

In every run the commonest spacing of single-cycle r_ready lows was nine
edges, which the flood rule gives: the hole's own slot has no probe read,
so the bank's run of three probe-read claims restarts there.

Sign-off
--------

``signoff run signoff/rve_top.toml --only lock,design,bench,coverage,mutants``
and the same for the other three levels, each with its own --out, on the
testbench of df6e896 (RTL and layouts of a4f2215), as CI's function steps
run them:

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - rve_top
     - lock, design, bench (15 of 15), coverage and mutants PASS; the same
       five survivors (14, 17, 94, 96, 100) and bench figures as the whole
       sign-off of a4f2215 (probes 1000, inserts 935.6, power window
       7571.6 to 8256.1 ns)
   * - rve_slice
     - lock, design, bench (15 of 15), coverage and mutants PASS; the same
       five survivors (16, 26, 93, 100, 103)
   * - rve_top_1200
     - lock, design, bench (15 of 15), coverage and mutants PASS; the same
       five survivors as its whole sign-off of a4f2215 (14, 17, 94, 96, 100)
   * - rve_slice_1200
     - lock, design, bench (15 of 15), coverage and mutants PASS; the same
       five survivors (16, 26, 93, 100, 103)

The sign-off command reports these runs as SIGNOFF PARTIAL (five checks
run). The whole sign-off of every level was not run again: the RTL, the
layouts and the sign-off configurations are unchanged since a4f2215, whose
whole runs gave SIGNOFF PASS (runs/rtl_repair.rst), and only the testbench
changed.

Release run
-----------

``make signoff`` on a clean clone of commit fb76463 (cloned under an
earlier hash of the same tree, before a commit message below it was
reworded; the testbench of
df6e896, the RTL of a4f2215), with an empty build/ and an empty HOME, at the
default THREADS=4, ROUTE_THREADS=8 and SIGNOFF_THREADS=8.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels, synthesis to GDS, views, pictures
     - done; the ECO databases and the GDS of both levels have the same
       SHA-256 digests as those of the working build that was signed off on
       a4f2215
   * - signoff rve_slice, whole run
     - SIGNOFF PASS, 27 checks; lock not applicable there ("there is no
       ../shared/lock, so nothing was compared", since the clone stood
       outside the project's folder); setup +58.6 ps, hold +8.5 ps, power
       31.823 mW (31.786 in the working build)
   * - signoff rve_top, whole run
     - SIGNOFF PASS, 28 checks; lock not applicable, as above; setup
       +67.8 ps, hold +10.3 ps, IR 1.08 %, power 151.64 mW (151.48)
   * - make checks
     - PASS (area growth, clock gating, SLVT share 9.86 %, SRAM enables,
       four-state reset, scan shift of both levels)
   * - make checks-faults
     - not run: make signoff was stopped at its first case, since its dozen
       bench builds take about three hours one after another
   * - make flat-timing, flat-timing-fault
     - PASS; setup +52.2 ps, hold +26.4 ps (SS) and +8.5 ps (FF), as in the
       working build
   * - make power, power-fault
     - PASS; 54.296 mW at full load, quarter 37.3 %, idle 7.1 %
   * - make ir-maps, ir-maps-fault
     - PASS; sums 1.468 % (VDD) and 1.458 % (VSS), as in the working build

The last three pairs were run by hand in the clone after make signoff was
stopped, side by side. make ir-maps ran before make power had written its
power.json and so took its estimated load (cells at activity 0.1; sums
1.368 % and 1.345 %); it and ir-maps-fault were run again once the power run
had ended, and gave the figures above, which make signoff, running the own
scripts one after another, would have given.

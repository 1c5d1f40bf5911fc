Design review
=============

The first findings were raised on the plan before design work, against the
requirements alone. A second set of cases was raised later from the plan. Each row gives the failing case, its severity, the fix in
doc/spec.rst and the test or run that covers it. Bench runs are named by
their plusargs (tb/rve_tb.sv), and model runs by their file (doc/models.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Inserts issued from a single retry head: a head pending on one busy
       partition sends every later insert into the queue, and the insert
       rate falls to about 0.43 a cycle.
     - high
     - The eight oldest entries are held in flops, and each partition takes
       the oldest that needs it and has a safe bank, else the fresh insert.
     - test=workload (FIGURE inserts_per_kcycle, goal at least 700 with the
       sweep running); the retry drain run
   * - DR-2
     - With four pending writes a bank and bank bits known only at hash stage
       3, the r_ready hold fires in about 2 % of cycles.
     - high
     - Bank bits leave hash stage 1, each bank has six pending writes, writes
       to one word join, and the hold rule is the safety rule of the
       specification, which credits the drains that are certain.
     - test=workload (FIGURE probes_per_kcycle 1,000); the one-bank
       collision run; model/bank_pipeline.m
   * - DR-3
     - A sweep walker that picks slots inside the partition collides with an
       insert that the scheduler issued, and an increment is lost.
     - high
     - The scheduler grants every slot, sweep reads included, and keeps the
       sweep pointers and an upper bound of each bank's pending writes.
     - test=workload with the sweep running and the model checking every
       pass; model/messages.m
   * - DR-4
     - One response replayed at line rate, or distinct responses on one bank,
       take every slot of that bank, so inserts and the sweep starve and the
       rotation stops.
     - high
     - A copy of a word claimed one to four cycles earlier is taken from the
       probe word pipeline without an SRAM read. An access that waited 64
       cycles gets an r_ready hole and the slot it leaves, and holes go on
       nine cycles apart while the probes keep its bank busy (FR-2, FR-3).
     - test=replay; the one-bank collision run with a rotation due;
       test=holes
   * - DR-5
     - The platform's SRAM model ORs writes and starts unknown, so a
       decrement from 2 stores 3 and the sweep clears nothing.
     - high
     - The project's own model sim/fakeram_256x64.v overwrites the word and is
       used by every simulation and named as the macro's model for sign-off.
     - every bench run; the init check of test=config
   * - DR-6
     - A partition clock gate closed when a decrement, a retry issue or a
       sweep start arrives after an idle gap, so the command is lost.
     - high
     - The gate enable is registered one cycle ahead from every command
       source for the partition and from its busy output.
     - the idle-gap run; the retry drain run; test=epoch
   * - DR-7
     - A transfer accepted after core_rst_n falls, and a one-cycle reset
       pulse in an idle window that never reaches a gated partition.
     - high
     - The ready registers are cleared by core_rst_n itself, the internal
       reset is stretched to four cycles, and the partition gates are forced
       on until init has started.
     - test=reset
   * - DR-8
     - At full load an insert can reach its last partition about 600 cycles
       after its query, and a response inside that window drops.
     - medium
     - The specification states INSERT_BOUND = 1,024 cycles and leaves the
       outcome free inside it.
     - the bench's scoreboard; the run with a response just beyond the bound
   * - DR-9
     - 773 north-edge pins do not fit one vertical layer in 72 um.
     - medium
     - The pins alternate between two vertical layers, named in the
       floorplan script.
     - CI floorplan check
   * - DR-10
     - A keep-out off the spine's centre leaves lanes of 24 and 18 um.
     - medium
     - The keep-out is centred in the spine, x 190 to 220 um.
     - CI floorplan check

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or outcome
     - covered by
   * - CR-1
     - An insert or sweep read granted in a slot with nothing pending takes an
       entry that the decrements of accepted probes need later, so an update
       is lost.
     - high
     - Fixed in the plan before the RTL: an access is granted only if its
       bank stays safe against ACCESS_LIMIT with the decrements of every
       accepted probe counted (specification, Safety rule).
     - model/bank_pipeline.m; the one-bank collision run
   * - CR-2
     - Four copies of one seeded hash that differ only by a constant collide
       together, so the filter acts as a single hash.
     - high
     - Fixed in the plan: each partition has its own matrix of 13 rows, and
       the 52 rows are linearly independent (specification, Hash function).
     - tests/unit/hash_rows.py; the bench's independence check
   * - CR-3
     - The 64-cycle r_ready hole goes to a pending write, so the waiting
       insert still starves.
     - high
     - Fixed in the plan: the slot of the hole goes to the overdue access
       ahead of drains and inserts, if its bank is safe. Where the slot only
       drains a pending write, the next hole serves the access (FR-3).
     - the one-bank collision run; test=holes, case with every 32nd
       response passing
   * - CR-4
     - A one-cycle reset while every partition gate is closed resets nothing
       in the partitions, and the readies rise over old counters.
     - high
     - Fixed in the plan: the gates stay forced on until each partition's
       busy output shows that init has started, and the readies wait for an
       init done seen after the reset.
     - test=reset
   * - CR-5
     - The slot that a passing probe decrements is not defined; decrementing
       the newest live slot drops a valid response after the next rotation.
     - medium
     - Fixed in the plan: each partition decrements its oldest live nonzero
       counter (specification, Snapshot and the resolver's adjustment).
     - test=epoch

Found by the models and the bench
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or outcome
     - covered by
   * - MB-1
     - A free slot drains entry 0 (word A) while a decrement of A joins it
       and an insert of word B needs a new entry at the same edge. If the
       drained entry counts as free, B takes it and the decrement overwrites
       B's increment.
     - high
     - The specification places joins first and counts a drained entry as
       free only if nothing joins it. The RTL already placed writes so.
     - model/bank_pipeline.m; scenario drain_join_allocate in
       tests/cases/model_counterexamples.txt; tests/unit/run_rve_slice.sh
   * - MB-2
     - With one access command a partition, the sweep of 2,048 words needs
       at least 2,048 cycles and stalls under full insert load, so epochs
       stop rotating.
     - high
     - Sweep reads are granted per bank, in every bank of a partition at
       once, with a sweep pointer per bank. The full-load sweep fell from
       over 40,000 cycles to at most 1,344.
     - test=workload (the sweep must end within 4,096 cycles)
   * - MB-3
     - After the retry queue has filled behind one flooded bank, responses
       sent 1,025 cycles after their queries drop while the queue drains.
     - low
     - No change to the bound, which holds only if q_ready did not fall for
       the queue in the 1,024 cycles after the query. Since FR-3 the queue
       lowers q_ready once an insert has waited 945 to 960 cycles, so a
       response whose query met that condition finds it recorded, and
       fewer drop (19 in the sign-off run of a4f2215, against 361).
     - test=bound (FIGURE deep_queue_drops); test=late

Found after RTL freeze
----------------------

The RTL was frozen at commit 7821bd6 (specification, RTL freeze). Up to
release 1.5 the fix of FR-1 below is its only change. A coverage probe of the
testbench, run after the freeze, found a case that the rows above count as
covered. FR-2 to FR-5 were found by running traffic at the ports of rve_top,
and their fixes change only the top's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or outcome
     - covered by
   * - FR-1
     - The flood grant (rve_sched, ``first = flood_first``) is never taken.
       The r_ready hole fires on time, but the check of its slot counted an
       access write for the claim before, which was not granted, and the
       decrement of the probe claimed six cycles earlier, whose drop is
       known only in the grant cycle. With responses that drop on an empty
       bank the Safety rule's worst case is five decrements and the access's
       write, 6, which is safe against PROBE_LIMIT, while the scheduler
       counted 8. So the fixes of DR-4 and CR-3 never took effect.
     - high
     - Fixed after the freeze in commit e3edbd4: the flood check is
       registered without the first write, and both with and without the
       second, and the drop picks. With responses that pass, the rule never
       grants the hole's slot (8 decrements and the write), and the r_ready
       hold frees slots instead, as the specification's Flood rules allow.
       Since FR-2 and FR-3 the same check also grants an overdue bank's
       other free slots, and the bank stays overdue through such grants.
     - test=drain with the flood run after it (+then=flood), which fails on
       the frozen RTL and passes with the change; the flood branch at
       rtl/rve_sched.v is covered

   * - FR-2
     - A slot without a probe read restarts the wait count, although the
       plain access check refuses a flooded bank there. With one free edge
       in 40 or a STATUS read every 40 edges, a waiting insert never gets a
       hole, and under a flood on one bank of every partition the sweep of
       the retired slot never ends, so the epoch stops rotating.
     - high
     - Fixed in commit 0a190ae: the count rises in every claim in which an
       insert or the sweep waits for the bank, and restarts only at an
       ordinary grant (safe against ACCESS_LIMIT) or when nothing waits.
     - test=holes (cases with a free edge in 40, STATUS reads every 40
       edges, and the sweep under a flood across the first rotation), which
       fails on the RTL before the fix

   * - FR-3
     - Under a flood on one bank, each insert that needs it waits for a hole
       of its own after 64 cycles, and the first hole often only drains the
       previous insert's write. The bank takes about one insert in 130
       cycles, so with one such query every 32 cycles the ninth response
       sent 1,100 cycles after its query drops while q_ready stays high.
       Queries aimed at one bank faster than it takes inserts break the
       bound without any flood.
     - high
     - Fixed in commits 0a190ae and 31c8133: an overdue bank stays overdue
       until an ordinary grant or until nothing waits, and while the probes
       read it in each of its last three claims it gets a hole nine cycles
       apart, and it takes one insert in 18 cycles while it holds a pending
       write, faster where the hold frees it (specification, Flood rules). Each queued insert carries
       a push stamp, and q_ready falls once the oldest has waited 945 to 960
       cycles, until the queue is empty (specification, Ordering bound).
     - test=holes (twelve inserts on a flooded bank, one every 32 edges);
       test=late (queries on one bank faster than it takes inserts); both
       fail on the RTL before the fix

   * - FR-4
     - rve_top built with BANKS = 6 keeps eight banks in every partition,
       while the scheduler folds the bank field modulo 6 and sweeps banks 0
       to 5 only. Responses drop for recorded queries.
     - medium (the released block has 8 banks)
     - Fixed in commits 0a190ae and a4f2215: one macro, RVE_BANKS, sets the
       bank count of rve_top and of its partitions, which take no parameter
       override.
     - make bench-banks (test=banks and the workload at 6 banks), which
       fails on the RTL before the fix

   * - FR-5
     - At fewer than 8 banks the resolver compares raw indices, so a
       response on an index whose bank field differs by BANKS, which names
       the same counter, does not see a decrement in flight and passes.
     - medium (the released block has 8 banks)
     - Fixed in commit 0a190ae: the resolver compares counters (bank field
       modulo BANKS, word and group).
     - make bench-banks, test=banks, responses 1 to 6 edges apart; it
       fails only on RTL whose partitions already have the top's bank count

Review of the 1.2 GHz grade
---------------------------

The findings on the grade (specification, Speed grades) were raised against
the requirements, the plan and its constraints, with the grade's first
sign-off timing runs, flat timing, power and IR maps on commit 79caa5d as
figures. The budget split across the partition
boundary, the IR drop and scan shift showed no fault: commands take 416 ps
plus the top's 417 ps less setup, snapshots 500 ps plus the top's 333 ps,
each summing to 833 ps with the uncertainty charged once.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or outcome
     - covered by
   * - GR-1
     - The requirements give the descriptor input delay as 355 ps and the
       verdict output delay as 445 ps. The grade times its ports at 333 ps
       and 417 ps, so a chip whose parser and verdict logic keep 355 ps and
       445 ps of delay at 833 ps would have 22 ps and 28 ps less than the
       grade's sign-off shows.
     - high
     - No change. The grade's locked limits set 333 ps and 417 ps, the
       released budgets' shares of the period, and chip integration is told
       so (integration notes, Clock and port budgets). The grade's worst input
       path keeps +70.4 ps at 333 ps (q_desc[380] to
       u_ingress.config_read, run so_top1200_timing), which is +48.4 ps at
       355 ps. The output paths at 445 ps were not timed.
     - sign-off timing of rve_top_1200 (slack, sdc)
   * - GR-2
     - Quarter load comes to 39.5 % of full load at 833 ps (22.51 of
       57.02 mW), under the 40 % limit by 0.3 mW, against 38.1 % at 889 ps.
       Full load rose 6.4 % with the clock and quarter load 10.4 %, so a
       change of the Vt mix or of the tree could cross the limit.
     - medium
     - No change, as the target is met. ``make power GRADE=1200`` runs in
       the grade's ``make signoff`` and must be run again after any change to
       the grade's Vt mix, clock tree or useful skew.
     - make power GRADE=1200 (runs/power.rst, the release run of the grade)
   * - GR-3
     - The plan's SRAM path budget (889 ps less 240 ps of read and 25 ps of
       uncertainty, about 580 ps for merge and select) is 56 ps shorter at
       833 ps, about 524 ps, and the plan does not budget the input side,
       where the grade's worst partition path in the flow ends (probe_bypass
       to an SRAM's chip enable, 50 ps setup).
     - low
     - No change. Sign-off times both sides of every SRAM, and the grade's
       partition keeps +56.2 ps at SS (run so_slice1200_timing).
     - sign-off timing of rve_slice_1200
   * - GR-4
     - The SRAM's 10 % derate is on its delay arcs (``-cell_delay``), not on
       its setup and hold checks, which stay at the typical view's 50 ps,
       about 5 ps less pessimistic than a derated check.
     - low
     - No change, in both grades: the derate is the one that sign-off asks
       for, and the chip enable keeps +66.5 ps in the grade.
     - sign-off sdc and slack of both grades
   * - GR-5
     - Comments that give 889 ps figures in files that the grade also reads:
       the partition's budgets in its SDC (marked as at 889 ps), the SRAM's
       3.16 mW in the partition's common sign-off settings (3.36 mW at
       833 ps), and the specification's Power grid figures (30.8 mW a
       partition and a path under 0.3 ohm, about 32.8 mW and 0.284 ohm at
       833 ps).
     - low
     - The arguments hold at 833 ps (3.36 mW is still above the
       specification's 2.0 mW). The comments were left as they stand in the
       release commit.
     - none, documents only

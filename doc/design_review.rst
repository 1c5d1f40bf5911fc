Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
against the requirements alone. A second set of cases was raised later by
reading the plan. Each row gives the failing case, its severity, the fix in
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
       cycles gets an r_ready hole and the slot it leaves.
     - test=replay; the one-bank collision run with a rotation due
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
       ahead of drains and inserts, if its bank is safe.
     - the one-bank collision run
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
     - No change. The interface makes the bound hold only while q_ready
       stays high, and those inserts pass once the queue drains.
     - test=bound (FIGURE deep_queue_drops)

Found after RTL freeze
----------------------

The RTL was frozen at commit 7821bd6 (specification, RTL freeze). Up to
release 1.4 the fix of FR-1 below is its only change. A coverage probe of the
testbench, run after the freeze, found a case that the rows above count as
covered.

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
     - test=drain with the flood run after it (+then=flood), which fails on
       the frozen RTL and passes with the change; the flood branch at
       rtl/rve_sched.v is covered

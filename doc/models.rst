Protocol models
===============

Two Murphi models check the rules by which the top drives one bank of a
partition. They are checked with rumur. The first follows the commands
between the top and the partition as messages. The second follows one bank's
pipeline cycle by cycle, with the scheduler's pending-write model and hold
rule. Both step once per clock edge and number edges as the specification
does.

Run them with ``make model``. The target generates the C verifiers under
build/model/, compiles them with ``-O2 -mcx16``, runs them on four threads and
fails if either reports an error or does not report "No error found". The
target ``make model-faults`` seeds one fault at a time into the pipeline model
and fails unless every fault is reported. It fails today on the
candidate-probe fault, which is a listed miss. CI does not run either target.

Command messages
----------------

model/messages.m holds the top and one partition with one bank of two words,
one group and two epoch slots, and up to two probes and one insert in flight.
Every command is a register that the top loads and the partition takes at the
next edge: init, probe read with or without bypass, insert and sweep access,
and decrement. The partition returns the snapshot and init done. The SRAM
starts unknown, so every word must be written by init before it is read.

A message that the receiving side does not expect in its state is an error:

* any command before init done, and init while the partition runs
* a probe read and an access in one SRAM slot
* a bypassed probe with no copy of its word in stages 7 to 10
* a decrement when no probe is at stage 11, or for another probe than the one
  whose command arrived six edges earlier (each probe carries a tag)
* a snapshot that arrives for no probe, or out of order, and a missing one
* init done in any state but init, and an init that takes too long

The model checks data against a reference that applies every modification
in the order the specification defines: in write order, with the access
before the decrement at one edge. Every copy of a word (pending entry, probe
word pipeline, access merge register) must equal that reference at every
edge. At each resolve, the adjusted count must equal a sequential reference
in which every earlier probe has already decremented, less the inserts that
landed after the snapshot. After the one rotation, the retired slot of every
word must be clean once the sweep is done.

Bank pipeline
-------------

model/bank_pipeline.m holds one bank with the probe front end (ingress
register and hash stages 1 to 3), the claim, the SRAM edge at claim + 2, the
five probe word pipeline stages loaded at edges 7 to 11, the access merge
register at edge 7, buffer writes at claim + 4 and claim + 8, the combine rule,
the pending-write buffer with drains in free slots, the bypass rule, the
snapshot, the resolver's five-deep adjustment, the OCC register, the safety
rule and the r_ready hold, and the r_ready hole of the flood rule. Each edge
the environment chooses whether a probe arrives and for which word (or for
another bank), whether an insert arrives, whether the other partitions let a
probe pass, and whether a waiting insert has become overdue.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - design
   * - words of the bank
     - 2
     - 256
   * - counter ceiling
     - 2
     - 15
   * - PWB_DEPTH
     - 3
     - 6
   * - PROBE_LIMIT, ACCESS_LIMIT
     - 3, 1
     - 6, 4
   * - probes in flight
     - 3
     - 12

The limits keep the design's margin of two between them. The model checks
that every counter equals the reference, that no write finds the buffer full,
that the snapshot with the adjustment equals the sequential reference, that
OCC is never below the valid entries and never above PROBE_LIMIT, that no two
reads share an SRAM slot, that a passing probe's decrement never meets a zero
counter, and that r_ready is never held for more than 15 cycles.

What the models leave out
-------------------------

* Counter saturation at the ceiling. The environment never sends an insert
  that could saturate, because a probe and an insert that meet on a full
  counter are ordered freely and the reference would need both orders.
* More than two words, except in an unfinished run described below. With two
  words at most two entries are valid, so a real overflow cannot occur, and
  the buffer checks rest on OCC never exceeding PROBE_LIMIT.
* The other three partitions, which appear only as the pass choice.
* The retry queue and issue window, which appear as one waiting insert, and
  the 64-cycle wait, which appears as the overdue choice.
* In the message model, the hold rule and OCC, and more than one rotation
  with two slots in place of four.
* Liveness. A check that every waiting insert can still be granted made the
  run too slow and was removed. The hold bound stands in for deadlock.

Note that at this size the hold never fires. A run with the hold removed
(r_ready always high) reaches exactly the same 3,800,093 states, so the
safety rule, the OCC limit and the hold bound are not exercised by the
default run. Runs with three words that carry no data and no probes of other
banks did not finish: with up to six probes in flight, 8.8 million states in
280 seconds, and with up to four, 3.2 million states in 250 seconds, both
without an error. With up to four probes, neither the hold removed nor the
candidate probe dropped from the check was reported within its run.

What the writer had to decide
-----------------------------

* A stage loaded at an edge also compares with the buffer writes of that
  edge. The probe word stage 7 and the access merge register need this,
  because a write at edge 7 is not in the merged word of cycle 6.
* "The candidate probe" in the safety rule is the probe that the r_ready
  being decided would admit. With the ingress register and the coming edge
  that makes the three probes of unknown bank. It takes the slot of SRAM
  edge c + 7.
* Probes at hash stages 1 and 2, whose banks are known, take this bank's slot
  if they are on it. The check does not credit them with a bypass.
* A hole's slot goes to the overdue insert only if the bank is safe against
  PROBE_LIMIT with the insert counted. The overdue mark is cleared when the
  hole's slot passes, whether or not the insert was granted.

What the models found
---------------------

The buffer rules let one entry be taken twice at one edge. The specification
says that a write may take an entry freed by a drain at the same edge, and
that an entry drained and written at the same edge stays valid. When a slot
is free, the bank drains entry 0 (word A), a decrement of A joins entry 0,
and an insert of word B needs a new entry, entry 0 looks free to the insert.
If the insert takes it, the decrement then overwrites it and the increment of
B is lost. The first version of the pipeline model made exactly this
allocation, and the check "newest value equals the reference" failed after
16 edges. The corrected rule is:

   Writes at one edge first join an entry of their own word, a drained
   entry included. Only then does a write that needs a new entry take the
   lowest free entry, and an entry freed by a drain at that edge counts as
   free only if no write at that edge joins it.

The specification's Bank model section needs this sentence. The bench
scenario drain_join_allocate in tests/cases/model_counterexamples.txt
replays the case.

With that rule, neither model found a fault in the adjustment window, the
combine rule or the bypass window at the sizes above. The safety rule is not
shown sound by these runs (see What the models leave out). The seeded faults
show which checks can fail:

.. list-table::
   :header-rows: 1

   * - seeded fault
     - reported as
   * - adjustment over four results
     - snapshot and adjustment differ from the reference
   * - bypass for a word claimed five cycles earlier
     - bypass finds no copy in stages 7 to 10
   * - safety check without the candidate probe
     - not reported, listed as a miss
   * - stage 7 does not compare with the writes of its loading edge
     - held copies equal the newest value

Last run
--------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - messages
     - 3,788,965
     - 14,207,037
     - 67 s
     - no error
   * - bank_pipeline
     - 3,800,093
     - 34,436,913
     - 200 s
     - no error

The message model with three probes in flight did not finish in 280 seconds
(16 million states, no error), so it runs with two.

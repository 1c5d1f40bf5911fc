Test plan
=========

The testbench tb/rve_tb.sv drives rve_top from its ports alone. It sends
queries, responses and configuration packets on the two descriptor streams,
and checks every verdict beat, read-back beat and ready against the reference
model model/rve_model.sv, which was written from the specification. Each run
is selected with a plusarg (``+test=NAME``), resets the block, waits for init
and then follows its own script. A run prints its steps as it goes, ends with
``BENCH PASS`` or ``BENCH FAIL`` and stops at a watchdog of its own length.
The partition rve_slice is verified inside the same testbench, as
``dut.u_slice0``. tb/rve_sram_check.sv, instantiated in the bench, checks
the SRAM enables. ``+banks=N`` gives the model and the SRAM check the bank
count of the design under test (8 unless given). Only make bench-banks sets
it.

Checks made in every run
------------------------

The checks below run in every cycle of every run. A run adds the outcome that
its own script needs (a pass or a drop) on top of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - verdict beat
     - A response accepted at edge n gives one beat in the cycle that begins
       with edge n+11, with its tag and v_readback low. The latency is fixed.
   * - pass or drop
     - The model bounds each verdict. A response passes only if the model has
       a live counter for it in all four partitions. It must pass if its query
       was recorded more than INSERT_BOUND cycles earlier with q_ready high in
       between. A passing response decrements the oldest live counter in the
       model too.
   * - read-back
     - A configuration read accepted at edge n gives its beat at edge n+14,
       with the address and the register's value. r_ready is low at edge n+3
       and q_ready is low until the beat. Every bit of STATUS is checked:
       init done set, the epoch slot that the model expects, no sweep before a
       rotation can have happened, the retry queue count within the bounds
       of the SRAM enable check (see Retry queue count below), and bits 31:14
       zero.
   * - idle outputs
     - Every verdict output is 0 in a cycle without a beat.
   * - readies in reset
     - Both readies are low from the first edge at which core_rst_n is low.
       They rise together between 258 and 270 edges after it returns high.
   * - SRAM enables
     - After the first reset, each of the 34 SRAMs is enabled only to write
       or for a read that a probe, an insert, the sweep or a retry refill
       needs, and never in test mode. Where the issue rule decides the claim
       of an insert, its read must come at that claim's SRAM edge, and a
       retry SRAM is written only for a push that cannot go straight into the
       window (see SRAM enable check below).
   * - r_ready
     - r_ready is high at an edge only if every bank of every partition is
       safe against PROBE_LIMIT by the Safety rule, and low only at a
       read-back hole, a possible flood hole, or when some bank is unsafe
       (see r_ready check below).

The model does not know the exact cycle of a rotation. It keeps a window for
it, narrows the window with every STATUS read, and accepts either live mask
for a response that resolves inside the window.

SRAM enable check
~~~~~~~~~~~~~~~~~

The sign-off command's design check does not let the testbench reach inside
dut, by hierarchical names or by bind, because the same bench also runs on the
netlists. The check in tb/rve_sram_check.sv therefore sees only what a bench
may see: the two descriptor streams at the ports, and the pins of every SRAM,
which the SRAM's simulation model (sim/fakeram_256x64.v) records at each of
its edges in the package rve_sram_use. The check places each SRAM by its
instance path (``u_sliceN`` and ``g_bank[N]``, or ``u_retry`` and
``u_even`` or ``u_odd``). A run fails if it does not find four partitions with
the same number of banks (6 to 8) and both retry SRAMs, or if that number
differs from the bank count that the bench is given with ``+banks=N`` (8
unless given).

The check hashes every accepted descriptor with its own copy of the model,
with the seeds written on the query stream. A response is hashed before a
seed write accepted at the same edge, as the interface orders them, and
rve_tb's own model does the same. From the first edge after each reset ends,
every edge at which an SRAM's chip enable is high must fit one of these
rules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - access
     - accepted when
   * - bank write
     - always (init, drains of the pending writes)
   * - retry SRAM write
     - the push of the query accepted five edges earlier, while the SRAM part
       holds an entry, a refill read the edge before, or the window may hold
       eight entries (see Insert issue below)
   * - bank read for a probe
     - a response accepted at edge n reads at edge n+6, at the bank and word
       of its index in that partition, unless it is bypassed. It is bypassed
       when a response accepted at edge n-1 to n-4 has the same bank and
       word in that partition (specification, Bank model).
   * - bank read for an insert
     - a query accepted at edge n has one read open in each partition, at
       its bank and word, from edge n+6 on, until a read takes it. Where the
       issue rule gives the insert a claim c, the read must come at c+2
       (see Insert issue below).
   * - bank read for the sweep
     - the word lies above the last sweep word read in that bank. A read
       below it, or the first one after a reset, starts a new sweep. Sweep k
       of a bank may start only once a k-th rotation can have happened:
       k times the smallest EPOCH_LEN written since the reset, counted from
       the edge at which the readies rose, with 16 edges of slack.
   * - retry SRAM read
     - it reads back an entry that was written after the last reset and has
       not been read since

A bank read passes only if its word is not in the pending writes. The check
keeps, for each bank, the words that the buffer certainly holds, from what it
sees at the ports and pins:

* a passing verdict beat at edge n+11 writes the decrement of the response
  accepted at edge n into each partition's word at edge n+12,
* a bank read that is not a probe's is an insert or sweep access, whose
  result is written back two edges later,
* an SRAM write of a word is a drain, which frees the word unless a known
  write of it lands at the same edge.

A read of a word that the buffer holds, or that a known write reaches at the
same edge, is an error, because the bank must take it from the buffer. A
write that the check cannot see (an access that read from the buffer) only
makes the set smaller, so the rule never refuses a read that the design may
make.

In test mode every SRAM's chip enable must be low at every edge that it
takes, whatever the reset or traffic (specification, Scan). A macro that is
enabled there is reported once. A run that sets test_mode also fails if any
of the 34 SRAMs took no edge in test mode, since the rule was not applied to
it.

Any other enabled edge is a bench error that names the SRAM, the edge and
the rule::

    BENCH FAIL [1234] sram check: partition 2 bank 4 SRAM enabled at edge 1234 for a read of word 17 that no probe, insert or sweep asked for
    BENCH FAIL [1378] sram check: partition 0 bank 1 SRAM enabled at edge 1378 for a read of word 234, which the pending writes hold
    BENCH FAIL [1315] sram check: partition 2 bank 2 SRAM enabled at edge 1315 for a read of word 44, which a bypassed probe takes from the probe word pipeline

It counts into the run's errors, so the run ends with ``BENCH FAIL``. Each
run closes with a line of counts: inserts and probes seen, bypassed probe
reads, probe reads that the pending writes must serve, bank reads matched to
probes, inserts and sweep words, refills and writes. A run with test mode
adds the SRAMs clocked and enabled there.

A read that fits an open insert is matched to the insert first. If a sweep
could also read that word, the next read of that word that fits nothing else
is taken as the insert's, because the sweep may read a word while an insert
on it still waits. While such a read is owed on a word, a later read of the
word is not taken as a younger insert's for certain, because it may be the
owed read of the older one. A partition's clock is gated at the top, so an
SRAM that takes no edge in a cycle is not judged in that cycle. The pending-write rule
is not applied while core_rst_n is low, since the reset reaches the banks a
few edges after the pin. The pin is registered at the top at its first low
edge, which clears the partition commands from the next edge, so a probe or
insert claimed before the pin may still read two edges after it. The check
keeps those claims until then, even for a one-cycle pulse, and fails any
other read in those two edges (``where only requests claimed before the pin
may still read``). The fault ``sram_reset_probe_kept`` keeps stage 3's probe
through reset. Only a bench change that makes test=reset's mid-traffic reset
a one-cycle pulse one edge later (``sram_reset_pulse_traffic.patch``,
applied by ``make checks-faults-rtl`` alone) catches it: no run of sign-off
sends a one-cycle reset while probes are in flight.

``make check-sram-enables`` binds monitors into the RTL outside the sign-off
runs, sorts every read by what takes its data at the next edge, and fails on
a read whose value a pending write replaces or that nothing takes. It sees
every pending write, where the bench check sees only those above. The bench
check runs in every run of both levels, mutants and netlists included.

The check has these limits:

* Within a sweep, any read above the last sweep word passes as a sweep
  read, because a sweep read of a word that the buffer holds leaves the SRAM
  off and the check cannot tell such a skip from a stray read.
* An insert whose read was served by the buffer keeps its read open, so a
  later stray read of that word passes once.
* A read that a request asked for, but whose data the bank then drops, is
  not seen here. The verdict and counter checks judge the data.
* A netlist that renamed the SRAM instances beyond the paths above would
  fail every run at the map step (``cannot place the macro``).

Insert issue
~~~~~~~~~~~~

The check also holds an insert, wherever the pins tell its state, to the
claim at which the specification (Insert issue and the retry queue) issues
it. At each claim c, each
partition takes the oldest window entry that needs it and whose bank is free
and safe, or else the fresh insert, which reaches the scheduler at its edge
3 and is claimed at edge 4. The check follows each insert through the queue
from the SRAM pins. An insert that is not issued at edge 4 in some partition
is pushed at edge 4. It takes the window at edge 5 and can be claimed from
edge 6 on, unless a retry SRAM is written at edge 5. Then it is claimed at
the earliest two edges after the refill read of its entry. The
specification does not give these edges. The check takes them from the
queue's design and states them here.

At claim c, the check looks in each partition for the insert that the rule
issues: the oldest insert that may still need the partition, skipping those
whose bank has a probe read at SRAM edge c+2 and those still in the push
stage or the SRAM part. That insert must read its word at edge c+2 if all of
these hold:

* no older insert may still need the partition, as far as the pins show,
* no bank of the partition may be overdue, since an overdue access would go
  first (Flood rules). The check keeps a wait count for each bank as the
  r_ready check does (see r_ready check below) and skips the claim once the
  count may have reached 60, four short of WAIT_LIMIT. An insert waits there
  from its acceptance until its read is seen, unless it has landed for
  certain: it was accepted before a STATUS read that showed an empty queue,
  or INSERT_BOUND edges have passed with q_ready high,
* the word is not one that the pending writes may hold, since the bank would
  then take it from the buffer with the SRAM off,
* the bank is safe against ACCESS_LIMIT = 4 by the Safety rule's walk, with
  the access and the candidate probe counted.

The walk starts from an upper bound of the scheduler's occupancy at SRAM
edge c-1, kept with the recurrence of the Pending-write model. A slot with
no SRAM activity and no probe read counts as taken, and its write as landing
two edges later, when an access may be open on the bank and a word may be
pending, because such a slot would otherwise have drained an entry. The
scheduler's access check runs one cycle before the claim, so it is stricter
than the rule in three places, which the walk copies: the occupancy at c-1
itself must be within the limit, an access write lands at c+3 whether or not
claim c-1 granted one, and a probe accepted at c-2 takes slot c+4 whatever
its bank. A probe that resolves in the cycle of the decision counts as
passing.

Inserts of one word accepted up to four edges apart are judged as a set.
Reads of a word are first given to its inserts in the order of acceptance,
so the read that the rule demands for one of them may have been given to
the other. When the rule issues an insert whose read went elsewhere, the
check moves the read of that edge from the insert that took it, which then
waits again or takes the other's read. The pair must then read the word at
every edge that either claim gives, and at no edge that neither gives.
Before this, such pairs were left unjudged: the coverage build, whose
registers start at zero, had failed clean RTL in test=epoch six times with
two inserts of one word accepted on consecutive edges. Traced on that case,
the design was right: the second insert read the SRAM at its own claim and
the third and fourth of the word were served by the pending writes. The
check never closed an insert whose read the pending writes served, so later
reads of the word went to 22 stale inserts of it. An insert is now closed
once it is out of the queue for certain (two edges past its last possible
claim). The fault ``sram_twin_refused`` of ``make checks-faults-rtl``
refuses a fresh insert whose word an access of the same partition takes at
its claim, so the second of two inserts of one word goes through the retry
window. test=reset, whose keys recorded twice at line rate give such pairs,
fails on it with the message below, and passes on it when the pairs are left
unjudged as before.

The words that the pending writes may hold are kept per bank as a superset
of those that they do hold. A known write (a decrement after a passing beat,
the write-back of an access read on the pins) adds its word. A drain of a
word removes it, and a slot with no SRAM activity, no probe read and no
possible unseen access shows that the buffer was empty, which clears the
bank. An insert whose word is in that set while it may be issued is no
longer followed in that partition, since it may have been issued unseen.

A retry SRAM write is the push of the query accepted five edges earlier, and
it fails the run when there is no such query or every partition issued it at
its edge 4. It is also refused when the SRAM part was empty (as many refills
as writes on the retry pins, and no refill the edge before) and at most seven
inserts may be in the window, because the push then goes straight into the
window. That count is an upper bound: it takes every insert that the pins
have not shown out of the queue for certain.

Messages of the two rules::

    BENCH FAIL [327] sram check: partition 1 bank 1 SRAM not enabled at edge 327 for the insert accepted at 321 (word 91), which must be issued fresh at claim 325: no probe reads the bank, the walk peaks at 4 pending writes, and no older insert waits for the partition
    BENCH FAIL [621] sram check: retry SRAM written at edge 620 for the insert accepted at 615, but the SRAM part is empty and the window holds at most 0 entries, so the push goes straight into the window

A second closing line gives the inserts that the issue rule judged, fresh and
from the window, how many of them had another insert of the same word
within four edges and how many reads were moved between such inserts, the
retry pushes judged, the STATUS counts judged, and the bank reads seen in
the two edges after a reset pin.

Retry queue count
~~~~~~~~~~~~~~~~~

STATUS bits 13:4 of a read accepted at edge n show the queue as it stands
after edge n. The SRAM check bounds that count from the same records. The
lower bound counts the inserts accepted by n-5 that read their word in some
partition at a claim after n, where that read could be no other request's.
The upper bound counts the inserts accepted by n-4 that are not out of the
queue for certain after edge n, that is, not every partition has its claim
from a read of its own or from the issue rule. A count of 0 puts every
insert accepted by n-5 out of the queue. An insert whose read the buffer
served stays in the upper bound until such a read, so the bound is exact in
quiet windows only (16 of 16 reads in test=gaps, none in test=workload in run
so_bench_top). A count outside the bounds fails the run::

    BENCH FAIL [340] gaps: STATUS read accepted at 326 shows a retry queue count of 1, where the issue rule leaves at most 0 entries

The rules have these limits:

* The push and window edges are the queue's own, not the specification's. A
  queue that took a push into the window one edge earlier, which the
  specification allows, would fail the issue rule.
* An insert is judged only while the pins tell its state. Once a possibly
  unseen issue or an ambiguous read (a sweep or a second insert on the same
  word could have made it) is in the way, the younger inserts of that
  partition are not judged until it clears, so in full-load traffic the rule
  applies at few claims (test=workload: 1,288 fresh inserts and no window
  entry in run so_bench_top).
* A word keeps an owed read until a read that fits nothing else pays it, even
  where the insert made the read itself, so after the first sweep many words
  hold one and their reads no longer close an insert for certain. In the
  120,000-cycle passing workload (12,000 preloaded keys, EPOCH_LEN 8,192) at
  bench seeds 1 and 2, the issue rule judged 3 window entries in each run,
  against 49 and 66 when such reads counted as certain.
* The interface's INSERT_BOUND does not close an open insert here, and ends
  only its wait in the flood count. With it, test=bank failed the issue rule
  on the frozen RTL at a window entry accepted 1,031 edges earlier, behind
  entries that the bound had closed while they still waited on a flooded
  bank.
* The flood count takes every open insert as waiting, also those still in
  the retry SRAMs, so it skips more claims than the scheduler's overdue
  banks explain. Against the count of probe reads in a row that it
  replaced, the issue rule judged 4,846 inserts in test=replay against
  5,526, 143 against 150 in test=bank and 898 against 915 in test=epoch, in
  runs of the testbench merged at commit 1d4873c.
* The sweep bit of STATUS is judged only before the first rotation after
  each reset.

``make checks-faults-rtl`` runs each rule, and the seed-write edge of
test=config, on a planted fault, and must see the run fail with the rule's
own message. With the three faults of the insert issue, retry push and
STATUS rules, the target took 33 and 37 minutes in two runs at THREADS=4,
against about 17 before:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - planted fault in tests/cases/
     - run
     - result
   * - rve_sram_always_enabled.v (every macro enabled in every cycle)
     - test=idle
     - 6,968 enabled edges reported, none passed as a sweep word (96 did
       before the rotation bound)
   * - slice_bypass_reads_sram.patch (every bank reads for a bypassed probe)
     - test=hash
     - all 16 bypassed probe reads of the run reported
   * - bank_reads_pending_word.patch (the bank reads a word that its buffer
       holds)
     - test=replay
     - 61 reads of pending words reported, in every partition
   * - epoch_early_sweep.patch (rotation 64 cycles after init, whatever
       EPOCH_LEN holds)
     - test=idle
     - all 48,320 sweep reads reported, since EPOCH_LEN allows no rotation
       in the run
   * - rve_sram_test_mode_ignored.v (the wrapper passes the chip enable in
       test mode)
     - test=shift
     - 34 of 34 SRAMs enabled in test mode
   * - tb_seed_write_first.patch (the bench model takes a seed write before
       a response of the same edge)
     - test=config
     - the four responses at the seed writes' edges pass where the bench
       model has no counter for them
   * - sched_fresh_refused.patch (a fresh insert is refused on a bank that
       took an access at the claim before)
     - test=gaps
     - 272 errors, first the second record of the lone burst on bank 0 in
       every partition (``which must be issued fresh at claim 279``)
   * - retry_push_stored.patch (the window never has room for a push)
     - test=gaps
     - all 8 pushes of the run, one in each burst beside responses, each
       written into a retry SRAM with the window empty
   * - status_queue_high.patch (the STATUS count reads one entry high)
     - test=gaps
     - all 16 STATUS reads of the bursts (``a retry queue count of 1, where
       the issue rule leaves at most 0 entries``)
   * - retry_push_issued.patch (an insert that every partition issued is
       pushed as well, with an empty mask)
     - test=gaps
     - 43 errors, the first ``retry SRAM written at edge 8751 for the insert
       accepted at 8746, which every partition issued at its claim``
   * - sched_hole_doubled.patch (a flood hole lasts two acceptance edges; an
       r_ready check fault, listed here with the rest)
     - test=holes
     - 17 errors, the first ``r_ready low for acceptance edges 660 and 661,
       flood-rule holes fewer than 6 edges apart``

r_ready check
~~~~~~~~~~~~~

The check judges func mode only. While test_mode is high every SRAM stays
off, so the bench cannot follow the pending writes. In the four-state
simulation of the shift run the check once reported 568 low edges in test
mode, which the two-state runs of the sign-off command did not show. The
check now forgets its records and disarms while test_mode is high, as it
does in reset.

The Safety rule fixes r_ready exactly. Outside reset and init, r_ready for
an edge is high if every bank of every partition is safe against
PROBE_LIMIT with the candidate probe counted, and low otherwise, except at
a read-back hole and a flood hole. The check in rve_tb (module
rve_ready_check) follows the rule from what a bench can see: the
descriptor streams, the verdict beats and the SRAM pins that the SRAM model
records. For each bank it keeps the scheduler's occupancy OCC with the
recurrence of the Pending-write model:

* A response accepted at edge n claims its bank at n+4 and reads at SRAM
  edge n+6, unless a response of the same partition, bank and word was
  accepted one to four edges earlier, in which case it is bypassed and
  leaves the slot free. Its decrement lands at n+12 if its verdict passes.
* A bank read on the SRAM pins that no probe explains is an access claimed
  two edges earlier, and its write lands two edges after the read.
* A slot with neither is free.

Each edge is then judged as the rule states it. The walk starts from OCC at
SRAM edge c-1 and steps through c+8, where c = n-1 for the acceptance edge
n being judged: slots c+5 to c+7 are taken, the slots of the probes known at
hash stages 1 and 2 are taken whether bypassed or not, every probe not
resolved at c-1 passes, and no access is granted after claim c-1. The check
runs two edges after the edge it judges, when the verdicts and SRAM reads
that the decision could know have been seen.

The bench cannot see an access that reads its word from the pending writes,
because the bank then leaves the SRAM off. The check therefore keeps a
lower and an upper bound of OCC. A slot with no SRAM activity counts as an
access in the upper bound when an insert on that bank has not yet been seen
reading its word and that word may be pending or is written at that edge, or
when the sweep may run and some word may be pending or is written there. The
words that may be pending are kept as in the SRAM check above, except that a
drained word stays in the set while such a slot of the two edges before may
still write it back. An insert counts as open until a read of its
word, until INSERT_BOUND edges have passed with q_ready high, or until a
STATUS read shows an empty queue. The sweep may run from 8 edges before the
earliest predicted rotation until every bank has read word 255 or a STATUS
read shows the new slot and no sweep, for at most 8,192 edges. The lower
bound is not used for this, because it falls below the real count after
every unseen access. The run fails:

* at once, when r_ready is high and the lower bound puts some bank over
  PROBE_LIMIT (the direction that the rule forbids),
* when r_ready is low and the upper bound keeps every bank safe, unless a
  configuration read was accepted three edges earlier or the edge can be a
  flood-rule hole.

Where an access may be hidden, only the first direction is judged.

The bench does not see which inserts are in the issue window, so it cannot
predict a flood hole. It keeps a wait count of its own for each bank by the
Flood rules of the specification, which is never below the scheduler's. The
count rises in every claim in which an insert may wait for the bank, from
the claim at its query's edge 4 until its read is seen on the pins or it is
closed as above, or in which the sweep may still need the bank. It returns
to 0 when nothing waits, or at a grant that was certainly ordinary: one made
before the count can have reached WAIT_LIMIT, or one whose access walk stays
within ACCESS_LIMIT. A low edge that the upper bound leaves unexplained is
excused as a flood hole when some bank may be overdue after the claim before
the decision. Two such holes fewer than six edges apart fail the run. A low
edge while no bank can be overdue fails it too, with the message ``r_ready
low for acceptance edge N, but every bank of every partition is safe and no
access has waited 64 cycles for a bank``.

This excuse is looser than the one that it replaced, which needed a probe
read of one bank in each of the last 64 claims. It cannot see what it does
not follow:

* which queued inserts are in the issue window. Every insert that has not
  been seen reading counts as waiting, including those in the retry SRAMs,
  so a bank can be overdue by the bench's count long before it is by the
  scheduler's,
* the scheduler's condition that the overdue bank had a probe read in each
  of its last three claims. Any bank that may be overdue excuses a low edge.

A spurious hole in an edge with a bank that may be overdue is caught only
if it comes within six edges of another. The share of such edges was as
below in runs of the testbench merged at commit 1d4873c, made during the
work on the RTL of commit 0a190ae, with test=workload still in its window
of 768 cycles:

.. list-table::
   :header-rows: 1

   * - run
     - edges with a bank that may be overdue
     - edges judged
   * - test=workload
     - 171
     - 5,483
   * - test=quarter
     - 716
     - 5,340
   * - test=replay
     - 3,158
     - 16,440
   * - test=bank
     - 12,408
     - 23,177
   * - test=epoch
     - 7,962
     - 37,911
   * - test=config
     - 970
     - 34,409
   * - test=reset
     - 4
     - 6,712
   * - test=gaps
     - 0
     - 10,565

The check of a low edge while nothing can be overdue was seen to fail once,
in test=holes on a copy of the RTL whose wait count rose with every probe
read whether or not anything waited (errors at edges 344, 1,698 and 2,746).
That copy is not kept in tests/cases/, so no make target repeats it.

The flood run and test=holes check their own holes. Each run closes with a
line of counts. In run so_bench_after3, test=bank closed with the line
below. The line now also gives the number of edges judged while some bank
may be overdue::

    ready check: 11298 r_ready edges judged, 8299 of them exactly, 812 held by the Safety rule, 425 with a bank at PROBE_LIMIT, 1 low edges excused as holes, 0 errors

In the same run the share of edges judged in both directions was 100 % in
test=config, test=gaps, test=hash and test=idle, over 99 % in test=reset,
98 % in test=epoch, 95 % in the drain and flood run, 73 % in test=bank,
71 % in test=quarter and 65 % in test=replay, but 31 % in test=bound and
7 % in test=workload, where inserts are open on every bank in every cycle.
In one timing of test=config on the same machine, the run took 4.14 s with
the check and 3.93 s without it.

The check fails in both directions on bad RTL. rve_top mutant 1 of the
default draw, which holds r_ready one edge longer than the rule, fails
test=bank in the hold patterns (replay below). With the planted fault
tests/cases/sched_hold_demand_low.patch, which leaves the writes of the
fourth SRAM edge ahead out of the hold of partition 3, bank 2, test=bank
fails at its first burst on that bank::

    BENCH FAIL [3793] ready check: r_ready high for acceptance edge 3792, but partition 3 bank 2 can reach 7 pending writes

Every run passes with the check on the netlists as well (the sign-off
command's gatesim, run so_gs, 24 of 24 items). test=idle, test=quarter and
test=workload, the power runs, also passed with it on the RTL in the power
runs' simulator. The power runs on netlists were not repeated. The check
with its present flood excuse has not been run on the netlists or in the
power runs' simulator.

Runs
----

The runs are listed in design.json (the top) and designs/rve_slice.json (the
partition), in the same order. The partition's list runs test=bound and
test=hash without the runs chained after them there (test=late and
test=holes). Review rows are those of the design review document.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - plusargs
     - what the run exercises and checks
     - covers
   * - +test=workload
     - Random seeds and EPOCH_LEN = 4,096. After 4,500 cycles of queries
       alone, both streams are valid in every cycle for a sustained window
       of 24,000 acceptance edges, opened and closed by a STATUS read. Each
       response is for the oldest unanswered key whose query is at least
       1,100 cycles old, so every response must pass. STATUS reads come
       back to back across each predicted rotation and then poll every 64
       cycles for the end of its sweep, which must come within 4,064 cycles
       of the rotation. The window must hold at least two rotations, and
       every sweep but the last must be seen to end (five rotations with
       their sweeps at seed 1). The run measures probes per
       1,000 cycles over the edges outside read-back holes, inserts per
       1,000 cycles, the fixed latency and the longest sweep, and counts and
       lists every r_ready fall outside the read-back holes with the bank
       that most of the eight probes before it read (FIGURE
       workload_window_cycles, r_ready_falls, r_ready_fall_cycles). The
       holes and falls must account for every low r_ready edge of the
       window. After it, an anchor key is recorded on each bank, the queue
       drains, and 512 counters of keys answered late in the window, which
       the model holds at 0, are probed each in its partition alone beside
       the anchors in turn. A counter that passes there lost a decrement.
       The power window is the 770 cycles from 40 cycles after the first
       rotation in the window (FIGURE workload_start_ns, workload_end_ns).
       make power stops the run 6,000 cycles into its window
       (``+workload_cycles=6000``), after the power window. With
       ``+preload_keys=K`` the preload ends after K accepted queries that
       land before the window, and every response of the window is a
       recorded key; ``+epoch_len=N`` writes N in place of 4,096. Figures are
       under Sustained workload below.
     - DR-1, DR-2, DR-3, MB-2; specification, Probe pipeline, Safety rule,
       and Insert issue and the retry queue
   * - +test=quarter
     - A window of 2,048 cycles at a quarter of both rates, then an idle
       window with the retry queue empty, then a passing response out of
       idle.
     - DR-6; power at quarter load
   * - +test=replay
     - Replays one cycle behind the first copy and 2 to 9 cycles behind it,
       keys recorded twice, and one response replayed at line rate across a
       rotation with inserts flowing. The inserts made during the flood pass
       afterwards. Before the replays, inserts write a probe's word as each
       of stages 7 to 11 loads it. After the flood come three copies of a
       response at spacings of 1 to 4 edges with one partition a count
       short, and inserts in the slots of bypassed probes, all on every bank
       (see Bank pipeline cases).
     - DR-4; interface, probe and probe on one counter and on one bank slot
   * - +test=bank
     - Bursts of 14 passing responses sent back to back on one bank of one
       partition, whose pending writes are empty, for every bank of every
       partition in turn. The hold rule admits 12 of them in a row, which
       fills the bank's six pending entries exactly. Each burst is followed
       by a probe of each of its counters in that partition alone, which
       must drop. Then a counter saturated at 15, eight keys on one counter,
       and the four groups of one word. Then 640 passing responses, 80 at a
       time on each bank of every partition in turn, across a rotation
       (EPOCH_LEN = 8,192), with inserts on the same bank. Every replay must
       drop, so no decrement was lost, and every insert made during the flood
       must pass. Last, seven keys are recorded on each bank, and each bank
       of every partition in turn gets the pattern ``PPPPPP_P_DDD__`` (P a
       passing response, D a response that drops, _ an edge without a
       response, all on distinct words of the bank). The Safety rule's walk
       then reaches PROBE_LIMIT exactly: five pending writes at the third
       SRAM edge ahead, a free slot without a write at the fourth, and a
       demand of two after it. r_ready must stay high there, and the r_ready
       check must have seen a bank at the limit during each pattern. Then a
       second write of one word joins each of the six pending entries on
       every bank (see Bank pipeline cases).
     - DR-2, DR-4, CR-1, MB-1; interface, many probes on one bank;
       specification, Safety rule
   * - +test=epoch
     - Six rotations at EPOCH_LEN = 6,144, each in an idle window. Checks
       the rotation against EPOCH_LEN, the length of a sweep without traffic,
       the oldest-first decrement and that a query is forgotten after three
       rotations. In each epoch, keys in every bank and group of every
       partition are recorded and answered bank by bank in the next epoch,
       so that words are read again while their decrements wait in the
       pending writes. Probes that match the other three partitions of a
       recorded anchor key then check single counters: an insert and a
       decrement leave the other groups of their word alone, a passing
       response decrements its counter in every partition, and slots 0, 1
       and 2 are clean in every bank, group and partition when they become
       current again. Four responses that each miss a key in one partition
       must not hide its count from the response right behind them.
       During the idle sweep of the second rotation, passing responses on
       bank 6 of partition 0 are timed so that the sweep writes the word
       with bit 5 inverted as the probe's word enters stage 10, and on bank 7
       of partition 1 so that the sweep loads the probe's word as its
       decrement lands. An idle bank's sweep reads two words every four
       cycles after its first six, which fixes that timing. The first keys
       must pass again, and anchored probes must find the second keys'
       counters at 0 in partition 1. In epoch 2 a word of bank 1 of
       partition 0 is read from pending entry 4 with a slot-2 count of 4,
       and 48 passing responses on distinct words of bank 0 of partition 0
       fill its pending writes to the hold limit, after which anchored
       probes must find each of their counters there at 0. During the idle
       sweep of the third rotation, which clears epoch 0, bank k of every
       partition gets two probes of word 8 + 4k one cycle apart: a response
       that drops because its group differs in one partition, then a
       passing response for a key recorded in epochs 0 and 2. The second
       probe is bypassed, so the sweep reads the word in its SRAM slot and
       writes it as that probe's copy enters stage 8. After the fourth
       rotation the key's counter must be 0 in every partition. The run
       also holds the sweep, combined, pending-write and heavy-word cases of
       Bank pipeline cases below, and ends near edge 38,200, so its watchdog
       is 52,000 cycles.
     - CR-5, DR-6; specification, Bank model, Snapshot and the resolver's
       adjustment, and Epochs and the sweep
   * - +test=config
     - An access on each stream in the first cycle after init, every
       register read, the EPOCH_LEN floor, writes without effect, unused ops
       on both streams, decrements from 2 and from 15, and a probe of every
       counter of every partition after init (32,768 responses). Then, for
       each partition, a key recorded twice is answered at the edge of a
       write that changes that partition's seed, and must pass with the old
       seed, and again at the next edge, where it must drop with the new
       one. The new seed is chosen so that the key's new index holds no
       count.
     - DR-5; interface, Descriptors, Configuration registers and
       configuration write and descriptor
   * - +test=reset
     - A reset with both streams valid in mid-traffic, accesses in the first
       cycle after init, registers and counters back at their reset values,
       and a one-cycle reset pulse in an idle window. Then, on each bank in
       turn, a one-cycle reset at the end of a burst of passing responses
       while the bank holds six pending writes (see Bank pipeline cases).
     - DR-7, CR-4; interface, Reset
   * - +test=gaps
     - First, for every bank, six records at line rate on distinct words of
       that bank, the same bank in every partition, from an empty queue, once alone and once beside responses that read the other
       banks. A STATUS read is accepted five edges after the last record.
       The issue rule must apply to all 24 reads of each lone burst (20 of
       24 are judged beside responses, where the walk refuses the last
       record in run so_bench_top). Then a response alone in an idle window
       and its replay after 1 to 300 cycles, and a key recorded again after
       its response was used.
     - DR-6; specification, Insert issue and the retry queue
   * - +test=drain +then=flood
     - Unknown responses read one bank of every partition in every cycle
       while every query needs that bank, for 190 cycles on each bank in
       turn. The query stream then stops, the retry queue drains, and every
       query must pass. The flood run follows (``+then=flood``): responses
       that drop read one bank of partition 0 in every slot while inserts
       wait on it. The r_ready hole must come within 80 edges of an insert,
       its slot must go to the insert when the bank is safe against
       PROBE_LIMIT, and with two inserts waiting the holes go to the older
       one, then to none (the older one's increment still counts), then to
       the younger one. Responses for the inserts' keys that must pass or
       drop check each grant. Then each bank of every partition is flooded
       again with an insert waiting, and one passing response is placed six
       edges before the hole, at the delay that the dropping flood measured.
       The probe resolving as the hole's slot is decided then passes, so the
       flood check without its drop decides. Its decrement and the five
       unresolved flood probes keep the bank above ACCESS_LIMIT with the
       insert counted, so the plain access check refuses the slot. No
       response is sent at the edge after the hole, and the Safety rule's
       walk then peaks at PROBE_LIMIT, so the slot must go to the insert. A
       response for its key two edges after the hole must pass. Last, for
       each issue window position from 0 to 7, that many inserts wait in the
       window for one bank each of partitions 0 to 2, and one more waits for
       one bank of partition 3 alone. The flood reads all four banks. Each
       entry starts to wait as it enters the window, one edge after the one
       before it, so every waiting bank is overdue by the third hole. The
       SRAM pins must show the read of the last entry in partition 3 six
       edges after one of the first three holes, and a response for its key
       must then pass. In the runs of the testbench merged at commit 1d4873c
       the entries at positions 6 and 7 were granted at the second hole.
     - DR-1, DR-4, DR-6, CR-3, FR-1; interface, retry push and refill;
       specification, Flood rules
   * - +test=bound +then=late
     - A response just beyond INSERT_BOUND when idle and at full load, and
       early responses whose outcome is free. Then queries and responses on
       one bank of partition 0 for 800 cycles fill the retry queue behind
       that bank. Its oldest inserts wait longer than the insert bound guard
       allows, so q_ready falls and stays low until the queue is empty, as
       well as while fewer than 16 entries are free. The queries of the
       1,500 cycles of uniform full load that follow are answered just
       beyond INSERT_BOUND. Those that drop are counted (FIGURE
       deep_queue_drops), which the interface allows, since q_ready fell
       after their queries, and each must pass when it is answered again
       once the queue has drained. test=late follows (``+then=late``):
       for 600 cycles, queries on one bank of partition 0 come faster than
       the bank takes inserts, with no flood, while responses on unknown
       keys read that bank in every second edge. The queries pause whenever
       the retry SRAMs hold 320 entries, which keeps q_ready up for free
       entries, and the SRAMs must reach 320. Every eighth query is
       answered 1,040 edges after it, and the model requires a pass of
       every answer whose query was followed by q_ready high for
       INSERT_BOUND cycles. On the RTL before commit 0a190ae, 30 of the 55
       answers dropped. On the RTL of that commit, q_ready fell by the
       insert bound guard first, and the 13 answers that still met the
       condition passed (runs of the testbench merged at commit 1d4873c).
     - DR-8, MB-3, FR-3; specification, Ordering bound and Insert issue
       and the retry queue
   * - +test=hash +then=holes
     - Known answers of the hash, the independence of the four partition
       hashes over 4,096 key pairs, a key matching four partitions passes and
       keys matching three drop, and new seeds apply from the descriptor after
       the write. test=holes follows (``+then=holes``), at EPOCH_LEN =
       4,096 and inside the wait for the first rotation. Dropping responses
       flood one bank of partition 0, one word a cycle, while inserts on
       other words of that bank wait. First, twelve inserts come one every
       32 edges, each answered 1,100 edges after its query. Every answer
       must pass, and q_ready must stay high throughout. Two floods follow,
       one with a free edge in every 40 and one with a STATUS read every 40
       edges. In each, 100 edges of flood with nothing waiting may bring no
       hole, and an insert must then get a flood-rule hole within 100 edges
       and pass 240 edges after its query. Then every 32nd flood response is
       a recorded key that passes, and an insert must again pass 240 edges
       after its query. Last, from 48 edges before the first rotation, a
       flood with one free edge in 40 reads words 128 to 255 of one bank in
       every partition, and the sweep must read the other words of that
       bank at least 8 times in each partition within 300 edges of the
       rotation (23 in each in the runs on the RTL of commit 0a190ae). On
       the RTL before that commit, the sign-off bench's run of test=hash
       and test=holes fails with 13 errors. Among them, no hole comes within
       100 edges of the insert in the floods with free edges and with
       STATUS reads, the 9th to 12th answers of the backlog drop, and the
       sweep does not read the flooded bank in any partition. The case with
       passing responses passes on that RTL too.
     - CR-2, FR-2, FR-3; specification, Hash function and Flood rules
   * - +test=idle +then=shift
     - No traffic after init and no sweep (EPOCH_LEN at its reset value) for
       3,072 cycles. The readies stay high and every verdict output stays 0.
       Gives the idle window for power (FIGURE idle_start_ns, idle_end_ns).
       The shift run follows (``+then=shift``), because the sign-off command
       takes twelve runs at most.
     - power at idle
   * - +then=shift
     - Shift mode. test_mode rises during a reset and stays high through
       init, 160 cycles of queries and responses on bank 0 of every
       partition, which push inserts into the retry SRAMs, 160 idle cycles
       in which the window refills from them, and four scan loads of 64
       cycles with scan_en high, random scan_in and random traffic, each
       followed by a capture cycle. The port checks are off in test mode,
       because the SRAMs return nothing there. test_mode falls during a
       second reset, after which the readies must rise on time, a recorded
       key must pass once and drop once, and an unknown key must drop. The
       SRAM check fails if any of the 34 SRAMs is enabled in test mode.
       On netlists the sign-off command holds scan_en at 0, so the loads run
       as plain traffic there.
     - specification, Scan; interface, test_mode

Bank pipeline cases
~~~~~~~~~~~~~~~~~~~

Nine sequences aim at the places where the probe word pipeline, the pending
writes and the insert merge meet one word. Each uses keys whose index is the
same in all four partitions, so one response tests a bank of every partition
at once, and each key's counters are kept out of the other probes of its run.
The last five take words whose counters the model holds at 0 and that no
other case uses, and check the counts with probes that match a recorded
anchor key in the other three partitions.
While a sequence runs, the testbench reads the pins of every bank SRAM from
the SRAM model (as the SRAM enable check does) to see which case it reached.
A sequence fails when it does not reach its case.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - sequence
     - what it does and checks
     - what it does not reach
   * - sweep against the probe word pipeline (test=epoch)
     - Keys on about 50 words of every bank are recorded in epochs 0, 1 and
       2. During the idle sweeps of the third and fourth rotations, one
       passing response at a time is timed from the newest sweep reads of
       its bank, so that the sweep reads its word e edges after the
       response was accepted. The sweep then writes the word as stage
       e + 2 loads it (e = 5 to 9 for stages 7 to 11), or meets the
       decrement as it is written (10) or as the sweep's merge register
       loads (11). At e = 6 the response follows a miss of its word and is
       bypassed. The achieved offset is read from the SRAM pins, and the
       learned timing moves on to the next offset, again in each quarter of
       the bank's words. Right after each sweep every tried counter must be
       0 in each partition (the decrement was kept), and again after the
       next rotation, when the swept slot is current (the sweep write was
       kept). Offsets 7, 8, 9 and 11 must each be met on some bank.
     - Offsets 4 to 6 and 10 are seldom met. A quiet bank sweeps at its
       pending-write limit, and a probe's decrement, counted from hash
       stage 1, holds the sweep back past the probe's own read. At 10 the
       sweep write and the decrement would land at one edge, which the
       access check refuses. Not every bank meets every offset (run
       so_bench_pipe: 22 of the 40 cases of bank and offset 7 to 11).
       Stage 8 on every bank is reached by the bypassed probes of the third
       rotation.
   * - combined insert and decrement (test=epoch)
     - For each group g and slot e, a key on its own word of bank
       (4g + e) mod 8, recorded twice in epoch e. Its response at edge n,
       an insert of it at n + 4, which is claimed at once so that its write
       meets the decrement at n + 12, and a copy at n + 5, whose stage 7
       loads the word at that edge. Slots 0 to 2 run in epoch 2, slot 3 in
       epoch 3. The insert's SRAM read at n + 10 must be seen. Beyond
       INSERT_BOUND one more copy must pass and every partition's counter
       must then be 0.
     - The decrement always lands in the slot of the key's records, and the
       insert is of the same key, so the insert's own increment meets the
       decrement in one counter only when e is the current slot.
   * - reads from the pending writes (test=epoch)
     - The four groups of one word on every bank hold counts of 15, 12, 9
       and 4 in slots 1 to 3 (rotated with the bank). In epoch 3, four
       banks at a time, the four keys are answered in turn, six or seven
       cycles apart, until each drops, so that each probe reads the word
       from the decrement that the one before wrote into the pending
       writes. Every decrement writes the whole word back, so a bit read
       wrongly from the pending writes changes a count that a later probe
       uses up. At least half of the probes of each bank of each partition
       must leave the SRAM off at their read edge. Every counter must then
       be 0 in each partition.
     - Slot 0 is the retired slot in epoch 3, so its 16 counter bits are
       read only as 0.
   * - inserts in bypassed slots (test=replay)
     - On every bank a key recorded twice, then four copies of a response
       on another word of the bank at line rate, and a third record of the
       key accepted with the second copy, whose claim is bypassed. The
       insert's SRAM read of its own word at that claim's read edge must be
       seen. Beyond INSERT_BOUND the key must pass three times and then
       drop.
     - A longer replay holds the insert back, because the scheduler counts
       every unresolved probe as a write, so only the second copy's slot is
       used.
   * - pending entry joins (test=bank)
     - For each entry j of the pending writes on every bank, a second write
       of one word joins entry j. For j = 0 to 3, j keys and then key W twice
       are recorded at line rate on distinct words, and a response that
       drops reads the bank at the edge of W's first write, so that no entry
       drains before W's second write. Decrements take the highest free
       entry. For j = 5 one passing response, for a key recorded twice,
       places its word in entry 5, and for j = 4 two such responses fill
       entries 5 and 4. An insert of the last key then joins its entry while
       the insert's own read and two dropping responses keep the slots read. A case is met when every read
       is seen on the SRAM pins at its edge and the bank writes its SRAM at
       no edge from the first buffer write to the joining write. Every key
       must then pass exactly as often as it was recorded.
     - An access leaves at most ACCESS_LIMIT = 4 entries, so an insert
       reaches entries 4 and 5 only where a decrement placed its word. A
       decrement that joins an entry is not aimed at.
   * - resets with full pending writes (test=reset)
     - On each bank in turn, 14 keys recorded twice are answered back to
       back from empty pending writes. The hold rule admits 12 of them,
       whose first six decrements fill the six entries while the later reads
       keep every slot taken, and core_rst_n is low at edge 18 of the burst
       alone. The pin is registered at the top and again at the partition,
       so the reset reaches the bank two edges later at the earliest. The
       decrements written until then, less the drains seen on the SRAM pins,
       must be five or more, which is more than the four reset edges could
       drain. After init an anchor key is recorded, and each burst counter,
       probed in each partition alone, must drop. A key taken in the first
       cycle after init must pass once and then drop.
     - The pin falls after the last admitted response's read, as it did
       when the SRAM enable check still forgot the probes accepted before
       the pin (it reported their reads one and two edges after it when the
       pin fell at edge 15). The check now keeps them for two edges, but the
       timing was left as it was, so a reset that cuts off probe reads still
       to come is not made here. The bench sees only the specification's lower
       bound of the reset's edge in the partition, not the edge itself.
   * - inserts at stages 7 to 11 (test=replay)
     - For stage e = 7 to 11 on every bank, key K is answered at edge 0 and
       an insert of key J, on another group of K's word, is accepted at
       e - 8, so that it reads at e - 2 and writes the word at e as stage e
       loads it. At e = 8 that read takes K's own slot, so K follows a miss
       of its word by one edge and is bypassed. The cases run in epoch 0. A
       case is met when the SRAM pins show the reads of K (or of the miss)
       and of J at their edges in every partition. J must then pass once,
       and anchored probes of all four groups of the word must drop in each
       partition.
     - Slot 1 is retired in epoch 0, so its 16 bits of the word are not
       checked. The insert at stage 12 is the combined case above.
   * - heavy words against the sweep (test=epoch)
     - On one word of every bank the four groups hold a count of 8 in each
       of the two older live slots of the sweeps of the fifth and sixth
       rotations, which retire slots 2 and 3 (one set of words for each,
       recorded in epochs 3 and 4, and in epochs 4 and 5). Two copies of one
       group's key, one edge apart and timed as the third rotation's pairs,
       make the sweep read the word in the second copy's bypassed slot and
       write it as that copy enters stage 8. A case is met when the sweep's
       read of the word is seen at the second copy's read edge in every
       partition. After the sweep each group's key must pass exactly as
       often as the model counts it, and every counter of the word must then
       be 0 in each partition.
     - Only stage 8 is aimed at on heavy words. Stages 7 and 9 to 11 meet
       the sweep on words with small counts only (first row). The new
       current slot is empty when the sweep passes.
   * - three copies, one partition short (test=replay)
     - For every bank, every partition p and every pair of spacings s1 and
       s2 from 1 to 4 (512 cases), key K and a key that matches K outside p
       are recorded once, so that K counts 1 in p and 2 elsewhere. Copies of
       K's response are accepted at edges 0, s1 and s1 + s2. The first must
       pass and the other two drop. EPOCH_LEN is raised first, so that no
       sweep read takes a free slot. A case is met when the copies come at
       their edges and the later two leave the SRAM off in every partition.
       The partner key must then pass once and drop.
     - The copies are of one key, so a bypass between probes of different
       keys on one word is not in this sequence.

Every count of cases met ends in ``reach``, which fails the run when a
case is short. ``make checks-faults-reach``, which ``make checks-faults-rtl``
calls, shows each of them failing: one patch a count
(``tests/cases/reach_*.patch``) shortens its sequence, all of them go into
one copy of the testbench, which is built once, and each patch's test must
fail with its own count (11 counts, one bench build).

The last five sequences met every case in each run of the top and the
partition (runs so_bench_top and so_bench_slice), and with bench seeds 2 to
4 as well:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - sequence
     - cases met
     - closing line of the run
   * - pending entry joins
     - 48 of 48
     - ``pending entry joins met in 48 of 48 cases of bank and entry``
   * - resets with full pending writes
     - 8 of 8, with 6 pending writes each
     - ``resets with five or more pending writes met on 8 of 8 banks``
   * - inserts at stages 7 to 11
     - 40 of 40
     - ``inserts met stages 7 to 11 in 40 of 40 cases``
   * - heavy words against the sweep
     - 8 of 8 in each of the two sweeps
     - ``stage 8 met the sweep on a heavy word on 8 of 8 banks``
   * - three copies, one partition short
     - 512 of 512
     - ``three bypassed copies at their spacings in 512 of 512 cases``

The reach check of the pending entry joins fails on rve_top 31 of the third
draw, which refuses the second insert at its first claim. Each of the five
is also seen failing on its short sequence in ``make checks-faults-reach``.

Four more sequences and checks came with the same counts:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - sequence
     - what it does and checks
     - what it does not reach
   * - reads from pending entries 1 to 5 (test=bank)
     - A probe reads its word from pending entry j of its bank, for j = 1
       to 5 on every bank of every partition. Decrements take the highest
       free entry, so 6 - j passing responses on distinct words at edges 0
       to 5 - j fill entries 5 down to j, and responses that drop at edges
       6 to 11 - j keep every slot read, so no entry drains. A copy of the
       last passing response at edge 12 - j then reads its word from entry
       j with the SRAM off. Each key was recorded twice, so the copy must
       pass and later responses drop. ``pending entry reads met in 40 of
       40 cases``.
     - Entry 0, which would take 13 responses in a row, one more than the
       hold rule admits from empty pending writes.
   * - reset during init (test=reset)
     - A one-cycle reset while an insert sits in hash stage 1, and a second
       pulse while the first init runs. The readies must rise in their
       window after the second pulse, the insert before the reset must
       leave no count, and an insert in the first cycle after init must
       count once in each partition alone.
     - A pulse at every edge of init.
   * - inserts as the scheduler goes idle (test=gaps)
     - Four passing responses on distinct words of one bank, then an insert
       on another word of the bank d edges after the last, for d = 6 to 25
       on the banks in turn. The claims fall from before the bank's last
       drain to well after it, and the insert issue rule of the SRAM check
       must judge an insert at each claim offset 0 to 5 from the last
       drain (``inserts judged at 6 of 6 claim offsets``).
     - Offsets beyond 5, where the bank is idle anyway.
   * - idle clock (test=idle)
     - After the idle window settles, no bank SRAM of any partition may take
       a clock edge: with no command and no busy partition, every partition
       gate stays closed. ``make checks-faults-rtl`` holds a partition's busy
       output high (``slice_busy_held``) and sees the run fail.
     - Gates opened by activity that ends inside the settling time.

Runs outside the sign-off bench
-------------------------------

Six make targets build a bench of their own, or use one of these, and run
what the sign-off bench cannot: the workload over a longer window, the
workload with every response passing, the design built with fewer banks (its
tests, and both workloads), and the cost of a flood on one bank. CI runs
make bench-banks; the others do not run in CI. Run them from the
repository's root::

    make bench-sustained THREADS=4
    make bench-passing THREADS=4
    make bench-banks THREADS=4
    make bench-sustained-banks THREADS=4
    make bench-passing-banks THREADS=4
    make bench-flood THREADS=4

Each bench is built once in its folder under build/ and built again only when
the content of the RTL, the bench sources or the cell model changes. The
figures below come from runs on the RTL of commit a4f2215 with the
testbench of commit 71d983e. Those of make bench-sustained, bench-banks and
bench-sustained-banks were the same on the testbench of commit df6e896, and
those of make bench-sustained also on the testbench before commit 292603c.

Sustained workload
~~~~~~~~~~~~~~~~~~

make bench-sustained runs test=workload with ``+workload_cycles=120000``
(SUSTAINED_CYCLES) at bench seeds 1 to 4 (SUSTAINED_SEEDS). It builds its
bench once in build/sustained and runs up to THREADS seeds at once. The
preload of queries grows with the window, to 10,500 cycles, and the window
holds 29 rotations with their sweeps. Every check of the workload run
applies. The target prints each run's FIGURE lines and r_ready falls, and
fails on any ``BENCH FAIL`` and on a run that gives no figures.

With the window open, each cycle in which no recorded key is old enough to
answer gets a response of a key that was never recorded (a fill response),
so that both streams stay busy; at 8 banks the preload's stock of keys lasts
the window and no fill response is sent. The workload answers about one key
in 16 more than it records (about 935 inserts against 1,000 probes in 1,000
cycles). In the long window about
20,700 responses (17 %) therefore answer keys whose epoch has expired, and
drop, as the model expects. A drop there fails only where the model
requires a pass, while in the sign-off window every response must pass.

.. list-table::
   :header-rows: 1

   * - run
     - window (cycles)
     - seed
     - probes per 1,000 cycles
     - inserts per 1,000 cycles
     - r_ready falls outside read-back holes (cycles of each)
   * - test=workload
     - 24,000
     - 1
     - 1000.000
     - 935.6
     - 0
   * - test=workload
     - 24,000
     - 2
     - 999.917
     - 935.3
     - 2 (1, 1)
   * - test=workload
     - 24,000
     - 3
     - 1000.000
     - 936.9
     - 0
   * - test=workload
     - 24,000
     - 4
     - 1000.000
     - 936.3
     - 0
   * - make bench-sustained
     - 120,000
     - 1
     - 999.950
     - 941.2
     - 3 (1, 4, 1)
   * - make bench-sustained
     - 120,000
     - 2
     - 999.950
     - 941.5
     - 3 (2, 2, 2)
   * - make bench-sustained
     - 120,000
     - 3
     - 999.858
     - 941.0
     - 6 (1, 1, 5, 1, 4, 5)
   * - make bench-sustained
     - 120,000
     - 4
     - 999.925
     - 941.5
     - 6 (2, 1, 2, 1, 2, 1)

The RTL before commit 0a190ae gave the same window figures. At seed 1 the
window of the sign-off run held 24,003 acceptance edges and five rotations
with their sweeps, and all 23,978 of its responses passed. Every fall
followed a burst in which 4 to 7 of the 8 probes before it read one bank of
one partition, which the hold rule answers (specification, Safety rule). The
full-load sweep ended at most 1,091 cycles after its rotation (1,155 in one
long run), as seen by the poll of 64 cycles. No run gave a wrong verdict or
lost a decrement. With ``+workload_cycles=6000``, as make power runs it, the
power window is the same as in the full run (7,571.613 to 8,256.143 ns).

The closing counter check was seen to fail on a copy of the RTL in which one
bank drops every decrement of words 0 to 15: 5 of the 512 counters passed
alone. That copy is not kept in tests/cases/.

On the RTL of commit 0a190ae, the closing probes of the long runs drew 40 to
85 flood-rule holes, six cycles apart, from edge 131,480 on. The sweep had
just started, no insert waited, and the probes read one word of each bank
every eight cycles. A bank went overdue while the sweep waited for it and was
granted only against PROBE_LIMIT in its free slots, so nothing ended its
overdue state before its sweep did. Since commit 31c8133 only an overdue
bank whose last three claims all read a probe asks for holes (specification,
Flood rules).

The sign-off window is 24,000 cycles so that the twelve runs stay within the
sign-off command's budget of 40 seconds on a shared machine. In timing runs
made while the window was chosen, the workload alone took 5.4, 9.4, 11.7 and 21.1
seconds with windows of 16,000, 24,000, 32,000 and 48,000 cycles.

Full load with every response passing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

make bench-passing runs test=workload with ``+preload_keys=12000
+epoch_len=8192`` (PASSING_KEYS, PASSING_EPOCH_LEN) over a window of 24,000
cycles (PASSING_CYCLES) at bench seeds 1 to 16 (PASSING_SEEDS), on the bench
of make bench-sustained; make bench-passing-banks runs the same on the
6-bank bench (Designs with fewer banks). The preload sends 12,000 queries
alone and waits until a STATUS read shows the retry queue empty. In the
window both streams are valid in every cycle, each query is a new random
key, and each response is the oldest recorded key not yet answered whose
query is at least 1,100 cycles old. No fill response is sent, so a cycle
without such a key fails the run (``the bench left a stream idle``). At
EPOCH_LEN = 8,192 no key expires before its response, and the window holds
three rotations with their sweeps, so every response must pass, and the
model holds each one to it. Every other check of the workload run applies.

On the RTL of commit a4f2215 with the testbench of commit 71d983e (runs
passing and passing_banks6, runs/bench_load.rst), every run passed and every
response of the window passed:

.. list-table::
   :header-rows: 1

   * - run
     - banks
     - probes per 1,000 cycles
     - inserts per 1,000 cycles
     - r_ready falls outside read-back holes (cycles, longest)
   * - make bench-passing
     - 8
     - 999.583 to 1,000.000 (1,000.000 at 9 of 16 seeds)
     - 953.9 to 957.0
     - 0 to 2 (up to 10 cycles, longest 7)
   * - make bench-passing PASSING_CYCLES=120000 PASSING_SEEDS="1 2 3 4"
     - 8
     - 999.900 to 999.958
     - 954.5 to 955.5
     - 3 to 6 (up to 12 cycles, longest 5)
   * - make bench-passing-banks
     - 6
     - 990.974 to 994.771
     - 648.1 to 664.5
     - 46 to 74 (125 to 216 cycles, longest 8)

The 120,000-cycle runs use the same 12,000 keys, which last the window at 8
banks, and hold 15 rotations with their sweeps. The workload runs of the
sign-off window and of make bench-sustained are
full load in the same sense only where every response passes. In the
sign-off window at seed 1 all 23,978 responses passed. Over 120,000 cycles
at 8 banks 82.7 to 82.8 % passed, since the answered keys of the longer
preload expire, so those runs leave the hold less to do. At 6 banks the
share in the workload's windows is lower still (Designs with fewer banks).

Designs with fewer banks
~~~~~~~~~~~~~~~~~~~~~~~~

A partition may have 6 to 8 banks. The sign-off bench runs rve_top as it
stands, with 8 banks, and may not override a parameter of the design. make
bench-banks copies the RTL files to build/bench_banks6/rtl, sets the macro
RVE_BANKS to 6 there (BANKS_COUNT) in rve_top.v and rve_slice.v, and fails
if it finds no default of 8 to set in either. It builds a bench on that copy
(build/bench_banks6/obj/bench) and runs test=banks and test=workload
(BANKS_TESTS), each with ``+banks=6``; CI runs both. With it, the model
takes each bank field modulo 6, so indices whose bank fields differ by 6
name one counter, and the SRAM check expects six bank SRAMs in each
partition. make bench-sustained-banks runs the workload over 120,000 cycles
on the same bench at bench seeds 1 to 4. The build takes 10 to 15 minutes at
THREADS=4; test=banks takes about 2 seconds and test=workload about 7.

test=banks fails at once when it is given 8 banks. It has three parts:

* Aliases. For each partition, two keys whose bank field there has an alias,
  one at 6 or 7 and one at 0 or 1, are recorded once. Once the queue has
  drained, each is answered by the key that differs from it only by the
  alias, which must pass on the same four counters, and then by itself,
  which must drop.
* Decrements in flight. Key K is recorded once, then K's passing response
  and, 1 to 6 edges later, the response of key J, whose index in one
  partition is K's alias and whose other counters are held by another key.
  J must drop, because K has used up the shared counter. At spacings 1 to
  5, K's decrement is still in flight at J's snapshot (specification,
  Snapshot and the resolver's adjustment). The other key must then pass.
  All 12 cases must come at their spacing.
* Sweep. Two keys are recorded in slot 0, each on a bank field of 6 or 7 in
  every partition. The first must pass after two rotations, and the second must
  drop once slot 0 is current again, four rotations on, because the third
  rotation's sweep cleared it in the aliased banks.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - run at 6 banks
     - RTL before commit 0a190ae
     - RTL of commit 0a190ae
   * - test=banks, aliases
     - fails: the SRAM check finds 8 bank SRAMs in each partition where the
       design is built with 6 banks, all 8 alias answers drop, and 4
       recorded keys then pass
     - passes
   * - test=banks, decrements in flight
     - passes, because the partitions keep the aliased counters apart
     - passes
   * - test=banks, sweep
     - passes, for a reason that was not found
     - passes
   * - test=workload
     - fails on insert claims
     - passes (the columns' runs used the workload's earlier window of 768
       cycles)

In a copy of the old RTL that passed BANKS to the partitions and left the
resolver as it was, 7 of the 10 cases of decrements in flight that rely on
the resolver's adjustment (spacings 1 to 5) failed (``passed, but the model
has no live counter``).

At 6 banks, bank fields 6 and 7 name banks 0 and 1, which therefore take
twice the probes and inserts of banks 2 to 5. The workload's preload of
queries does not last its window there, since the design takes about 660 to
690 inserts per 1,000 cycles, so fill responses of keys never recorded keep
the response stream busy once the stock of recorded keys is used up
(Sustained workload). The runs below, on the RTL of commit a4f2215 with the
testbenches of commits df6e896 and 71d983e (the same figures), all pass:

.. list-table::
   :header-rows: 1

   * - run at 6 banks
     - window (cycles)
     - seed
     - probes per 1,000 cycles
     - inserts per 1,000 cycles
     - r_ready falls outside read-back holes (cycles, longest)
     - fill responses
   * - test=workload
     - 24,000
     - 1
     - 995.052
     - 662.7
     - 47 (118, 8)
     - 3,886
   * - test=workload
     - 24,000
     - 2
     - 996.019
     - 667.2
     - 36 (95, 6)
     - 3,832
   * - test=workload
     - 24,000
     - 3
     - 994.635
     - 663.7
     - 48 (128, 7)
     - 3,863
   * - test=workload
     - 24,000
     - 4
     - 995.721
     - 663.8
     - 41 (102, 7)
     - 3,835
   * - make bench-sustained-banks
     - 120,000
     - 1
     - 995.136
     - 685.7
     - 200 (580, 8)
     - 26,797
   * - make bench-sustained-banks
     - 120,000
     - 2
     - 995.430
     - 687.1
     - 198 (545, 8)
     - 26,706
   * - make bench-sustained-banks
     - 120,000
     - 3
     - 995.705
     - 688.7
     - 189 (512, 8)
     - 26,433
   * - make bench-sustained-banks
     - 120,000
     - 4
     - 995.345
     - 690.5
     - 192 (555, 8)
     - 26,186

The full-load sweep ended at most 2,755 to 3,267 cycles after its rotation,
against 1,091 to 1,155 at 8 banks. The closing counter check found its 512
counters held at 0 in every run, but passed over 277 to 359 counters that
the model no longer knows in the short window and 9,925 to 10,690 in the
long one, against 25 and 109 to 132 at 8 banks (Known weaknesses). The
160 falls that the eight runs list (the first 20 of each) all followed a
burst on bank 0 or 1 of one partition.

Not every response of these runs passes. In the 24,000-cycle window 83.6 to
83.9 % passed and the fill responses were about 16 %. Over 120,000 cycles
70.9 to 71.2 % passed, with fill responses about 22 % and the rest keys
whose epoch had expired. Dropping responses write no decrement, so they
leave the hold less to do. With every response passing (make
bench-passing-banks, Full load with every response passing above) the
probe rate is 990.974 to 994.771, and that figure is listed as a miss in
signoff/pending.

A passing window much longer than 24,000 cycles was not reached at 6 banks.
A window of W cycles needs about W / 3 keys recorded before it, and a run
with 44,000 keys at EPOCH_LEN = 32,768 over 120,000 cycles (PASSING_KEYS,
PASSING_EPOCH_LEN and PASSING_CYCLES given to make bench-passing-banks,
seeds 1 to 4) failed at every seed: 21 responses a run dropped, from about
29,000 cycles into the window on, which the workload's own condition of
every response passing fails. The model allowed each of those drops. By
reasoning they are counters filled to 15: the preload's first epoch put
about 32,800 keys into one slot, about 8 a counter in banks 0 and 1 and
more than 15 in about 70 counters, and the drops came as the last keys of
that slot were answered. This was not traced.

Flood cost
~~~~~~~~~~

make bench-flood runs test=flood_cost on the bench of make bench-sustained,
once for each query spacing N of FLOOD_PERIODS (32, 28, 24, 22, 21, and 20
down to 2) and each bench seed of FLOOD_SEEDS (1 to 8),
THREADS seeds at once, and prints each run's counts. The test floods bank B
of partition 0 (B at random) with dropping responses, one in every cycle at
a new word of the bank, for 200 cycles before the first query and then
throughout. Each flood key has an odd index in partition 1 and each query an
even one, so no flood response can pass on counters that the queries hold.
Queries whose partition-0 index is in bank B, at any word, come one every N
cycles for 4,000 cycles (4,000 / N of them, rounded up), random elsewhere,
and the run ends once each is answered. Each is answered 1,100
cycles after its acceptance in place of one flood response. From the first
query's acceptance to the last answer's, the run counts the cycles in which
r_ready and q_ready are low (no register is read, so every r_ready low
belongs to the flood rule or the hold rule), the answers that passed, the
single-cycle r_ready lows and the spacing between them, and the longer runs.
Every check of the bench applies; the run fails if an answer is not sent
within 60,000 cycles. It makes no pass or fail judgement of the counts.

At bench seeds 1 to 8 (RTL of commit a4f2215, testbench of commit 71d983e,
runs/bench_load.rst) the runs gave the shares of r_ready
and q_ready and the answers that passed that the specification's table
gives (Flood rules), and these counts of r_ready lows over the eight seeds:

.. list-table::
   :header-rows: 1

   * - N
     - single-cycle lows nine edges apart
     - longest run of lows
   * - 32
     - 240 to 252
     - 4
   * - 28
     - 147 to 345
     - 3 to 5
   * - 24
     - 184 to 193
     - 4 to 5
   * - 22
     - 202 to 215
     - 5
   * - 21
     - 200 to 212
     - 5
   * - 20
     - 164 to 384
     - 5
   * - 19
     - 302 to 518
     - 3 to 7
   * - 18
     - 150 to 495
     - 6 to 8
   * - 17
     - 355 to 516
     - 7
   * - 16
     - 332 to 466
     - 7
   * - 15
     - 230 to 243
     - 7
   * - 14
     - 183 to 250
     - 7
   * - 13
     - 164 to 247
     - 7
   * - 12
     - 168 to 177
     - 7
   * - 11
     - 192 to 219
     - 7
   * - 10
     - 140 to 487
     - 7 to 8
   * - 9
     - 120 to 508
     - 7 to 8
   * - 8
     - 122 to 130
     - 7
   * - 7
     - 115 to 124
     - 7
   * - 6
     - 118 to 122
     - 7
   * - 5
     - 300 to 346
     - 8
   * - 4
     - 346
     - 8
   * - 3
     - 346
     - 8
   * - 2
     - 461
     - 8

Nine edges is the commonest spacing of single-cycle lows in every run. The
insert bound guard fired in every run at N = 2 to 5, in 7 of 8 at 9, in
4 at 10 and in 3 at each of 17, 18 and 19, and some answers dropped in all
of those but the three at 19, one at 17 and one at 9. The Ordering bound allows those
drops once q_ready has fallen for the queue; which answers dropped was not
listed. No run gave a verdict that the model contradicts. These counts are
measurements of these runs, not limits.

Running the tests
-----------------

The sign-off command builds the testbench with Verilator and runs every
plusargs entry. Run it from the repository's root::

    signoff run signoff/rve_top.toml --only design,bench
    signoff run signoff/rve_slice.toml --only design,bench

Each run's log and a ``.cmd`` file that repeats it are written beside the
report. You can add ``+seed=N`` to a run to change the bench's random keys
(the default is 1).

The table gives each run's simulation time from its log (the simulator's
wall time) in the bench checks before the cases for the third draw (runs
so_bench_top_before and so_bench_slice_before, the testbench of commit
25f5534) and with them (runs so_bench_top and so_bench_slice), against the
sign-off command's budget of 40 seconds for the twelve runs together.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - top before (s)
     - top after (s)
     - partition before (s)
     - partition after (s)
   * - test=workload
     - 5,755
     - 5,755
     - 0.73
     - 0.59
     - 0.51
     - 0.68
   * - test=quarter
     - 5,612
     - 5,612
     - 0.58
     - 0.39
     - 0.34
     - 0.73
   * - test=replay
     - 8,508
     - 12,567
     - 0.58
     - 1.21
     - 0.68
     - 1.11
   * - test=bank
     - 11,570
     - 13,934
     - 1.37
     - 0.87
     - 0.80
     - 1.65
   * - test=epoch
     - 37,416
     - 38,183
     - 2.70
     - 2.53
     - 2.60
     - 2.97
   * - test=config
     - 34,681
     - 34,681
     - 4.31
     - 2.85
     - 2.78
     - 3.69
   * - test=reset
     - 5,233
     - 9,593
     - 0.34
     - 0.64
     - 0.20
     - 0.65
   * - test=gaps
     - 6,273
     - 6,273
     - 0.57
     - 0.22
     - 0.22
     - 0.22
   * - test=drain +then=flood
     - 9,254
     - 9,254
     - 1.34
     - 0.93
     - 1.08
     - 0.87
   * - test=bound
     - 7,358
     - 7,358
     - 0.96
     - 0.55
     - 0.74
     - 0.88
   * - test=hash
     - 2,408
     - 2,408
     - 0.22
     - 0.23
     - 0.17
     - 0.10
   * - test=idle +then=shift
     - 4,531
     - 4,531
     - 0.62
     - 0.44
     - 0.51
     - 0.59
   * - all twelve
     - 138,599
     - 150,149
     - 14.3
     - 11.4
     - 10.6
     - 14.1

The machine was shared with other runs, and its load moved the times by
more than the new cases did. Run back to back twice on the same machine,
the top's twelve runs took 10.1 and 11.6 seconds with the binary of
so_bench_top_before and 11.3 and 12.8 seconds with that of so_bench_top, so
the cases add about 1.2 seconds, or 8 % more cycles. test=config and
test=epoch are the longest, and the shift run adds about 0.1 seconds to
test=idle.

With the insert issue, retry push and STATUS rules and the six-record bursts
of test=gaps, the twelve runs took 19.6 seconds in the top's bench check
(run so_bench_top, test=config 5.7 s and test=epoch 4.3 s the longest) and
15.5 seconds in the partition's (run so_bench_slice). Run one after another
on the same machine, the bench without and with the new rules took 24.2 and
25.6 seconds of wall time (run so_tbchk13_time).

With test=holes, test=late and the 24,000-cycle workload, the top's twelve
runs took 32.7 seconds in all on the RTL of commit 0a190ae, in a bench built
by the project's scripts (scripts/bench_build.py) on a shared machine. With
the new workload window alone, the twelve runs took 26.2 seconds, of which 7.07
for test=workload, against 20.5 seconds with the window of 768 cycles. The
sign-off command's own build ran the twelve runs with the new tests in 19.9
seconds, where the project's build took 31.5. That build takes 10 to 14
minutes, against 1.6 minutes for the sign-off command's.

Known weaknesses
----------------

These weaknesses of the testbench and of the runs above are known and open:

* At 6 banks the model loses track of most counters over a long window
  (Designs with fewer banks): by the end of the 120,000-cycle runs the
  closing check passed over about 10,000 unknown counters, against about 120
  at 8 banks. A decrement of a pass may fall in one of two slots while
  inserts are still pending, and the model then marks the counter unknown at
  the next sweep and never learns it again, so later verdicts on it are not
  judged. Inserts wait longer at 6 banks, so this happens far more often.
* The SRAM check takes a read beyond the sweep's next word as the sweep's
  when no insert read is owed on the word, so a sweep that skipped a word
  would not be caught there; the model's counters catch it only if the
  skipped word held live counts of the retired slot.
* At 6 banks, the workload's fill responses take about a sixth of the
  24,000-cycle window and about a fifth of the 120,000-cycle one, so fewer
  of its responses decrement counters than at 8 banks. The passing window
  of make bench-passing-banks has none, but runs for 24,000 cycles only.
* In test=holes, the flood in which every 32nd response passes also passes
  on the RTL before commit 0a190ae. The hold rule's free slots give the
  insert an ordinary grant there, 70 to 130 edges after it, and no query
  offset from 16 to 172 edges made the insert's response drop on that RTL.
  The case only guards the repaired rule.
* The decrements in flight of test=banks fail only on RTL whose partitions
  already have the top's bank count. On the RTL before commit 0a190ae they pass,
  because the partitions keep the aliased counters apart. The sweep part of
  test=banks passes on that RTL for a reason that was not found.
* BANKS = 7 is not tested. At 6 banks only test=banks and test=workload
  run, since the other tests assume 8 banks.
* The r_ready check excuses a low edge as a flood hole wherever some bank
  may be overdue by its own count, which is looser than the scheduler's
  rule (see r_ready check). A spurious hole there is caught only within six
  edges of another.
* The SRAM check's flood count makes the issue rule judge fewer inserts
  than before (see Insert issue).
* No check judges an access grant against the Safety rule. The r_ready check
  follows grants only as reads on the pins, and the SRAM check only the issue
  order. An access check that grants too often would show only where it
  overfills the pending writes or holds r_ready where the rule does not.
* The r_ready check takes an idle slot as a possible unseen access wherever
  an open insert's word may be pending. After an unseen access that did not
  happen, the word stays in that set until the bank is seen empty, so edges
  where only the first direction is judged are more common than they need
  be.
* The check of a low r_ready while nothing can be overdue and the workload's
  closing counter check were each seen to fail only on a copy of the RTL
  that is not kept in tests/cases/, so no make target repeats either.
* The closing counter check did not catch a rarer fault, a decrement lost
  when the pending writes are nearly full. The SRAM check caught it.
* The sign-off figure of 1000.000 probes per 1,000 cycles holds only
  because seed 1 has no r_ready fall in its window. Seed 2 gives 999.917,
  and every 120,000-cycle run of make bench-sustained is below 1,000
  (999.858 to 999.950).
* The model takes every insert older than 1,100 cycles in the workload as
  landed. The interface guarantees that only while q_ready stays high.
* The SRAM check keeps every insert that it cannot close under full load,
  so the workload's run time grows faster than its window.
* The sign-off command's power check averages the whole workload run,
  which now includes the preload of queries alone.
* No run of the testbench merged at commits 1d4873c and 265bab0 on
  netlists, for coverage or mutants, in make power or the sign-off
  command's power check, or beside make check-sram-enables is recorded.

Coverage and mutants
--------------------

Coverage and mutants are measured by the sign-off command with
``--only coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control logic
   * - rve_slice
     - 100 % (169 of 169)
     - 100 % (54 of 54)
     - 27 of 30 (90 %, bar 85 %)
     - 16 of 20 (80 %, bar 70 %)
   * - rve_top
     - 100 % (572 of 572)
     - 100 % (194 of 194)
     - 27 of 30 (90 %, bar 85 %)
     - 17 of 20 (85 %, bar 70 %)

The figures come from runs so_bench11 of both levels (``--only
design,bench,coverage,mutants -j 8``) on the RTL of commit e3edbd4, with the
testbench that holds the SRAM enable check and the directed sequences of
test=bank and test=epoch below.

The SRAM enable check catches the five mutants that hold an SRAM enable
high: rve_slice 2 and 108 and rve_top 91, 104 and 108. They are equivalent
at the ports, but they break the requirement that each SRAM is enabled only
in the cycles that read or write it. With the check alone (runs so_slice and
so_top on the testbench of commit 1b0b713) the partition's draw had 27 and 16
caught and the top's 26 and 17. The bypassed probes of test=epoch then catch
rve_top 28 (run so_top on commit a89cc18: 27 of 30 in all, without the SRAM
check). The bursts of test=bank catch no further mutant. Before both
changes, the partition's draw had 26 and 15 caught and the top's 26 and 14.

Earlier figures came from runs of this testbench on the RTL of commit e3edbd4
(the frozen RTL with the scheduler change of finding FR-1), in which no
register repeats its own clock gate's enable as its load condition. On the
frozen RTL itself the top had 570 of 570 lines and 193 of 194 branches. The
scheduler change gave the top's draw new mutants in the flood check, and
with the flood run on one bank only it caught 25 of 30, so the flood run
now covers every bank (run so_mut3: 26 of 30). Before that commit, and with the eleven runs that preceded
test=idle, the figures were 85.3 % and 84.7 % of branches, and 20 of 30
mutants caught at both levels. Before the directed sequences of test=epoch
against the sweep and the pending entries, 24 and 25 of 30 were caught. The
bank-fold arm of the scheduler's bank_hot
function is excluded in signoff/rve_top.toml, because a 3-bit bank field
never reaches BANKS = 8.

The two sequences were seen to fail on planted faults kept in tests/cases/.
With sched_hold_demand_low.patch, which leaves the writes of the fourth SRAM
edge ahead out of the hold of partition 3, bank 2, test=bank loses a
decrement in that bank's burst, and r_ready then stays low until the run's
watchdog fails it. With slice_stage8_sweep_ignored.patch, test=epoch fails
on the anchored probes after the fourth rotation. Apply a patch to a copy
of rtl/ and run the test in the simulator. No make target runs them.

The flood choice in rve_sched
(``first = (|flood_ok_any) ? flood_first : plain_first``) was the branch left
open at the top on the frozen RTL. A monitor bound into the scheduler
(tests/flood/flood_monitor.sv, not part of the sign-off runs) showed the
r_ready hole firing once in test=drain, 5 times in test=bank and 8 times in
test=bound, and the flood check refusing every one of those slots with 8
writes counted against PROBE_LIMIT = 6. The flood run fails on that RTL, which
is the reason for the scheduler change of commit e3edbd4 (finding FR-1 in
doc/design_review.rst). With it the drain run's one hole, the bank run's 6
and 4 of the bound run's 7 are granted, and every branch at the top is
covered. The flood run has known gaps: it takes any low r_ready 68 edges
or more after the query for the hole, since a hold and a hole look alike at
the ports, and it has no hole during the sweep, which test=holes floods
across the first rotation. Its flood with a passing
response places that response at the hole delay that the dropping flood
measured (71 edges after the insert in run so_bench_after3), and fails if the
hole moves, so it depends on both floods filling the window alike. The plain access check (access_ok) still counts the same two writes.
That is stricter than the Safety rule and costs inserts only, so it was
left as it is.

Mutants argued equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survive every run, and each is equivalent at the ports of
rve_top in func mode (scan_en and test_mode low) for the reason given.
Numbers are those of the sign-off command's mutants.csv for the level. These
reasons are arguments. None of these mutants was put through the
equivalence proofs below, which so far cover the top's second draw (see
Proofs of the second draw).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level, number
     - change
     - argument
   * - rve_slice 11
     - stage 11 of the probe word pipeline live during reset
     - A decrement needs dec_valid as well, which the same reset clears, and
       no command reaches the partition before init is done. busy is high in
       reset and init anyway.
   * - rve_slice 100
     - probe_live set during reset
     - It starts one empty pass through stages 7 to 11 while init runs. No
       probe, bypass or decrement can meet it, because the readies are low
       until init is done.
   * - rve_slice 103
     - stage 8 live not cleared by reset
     - Stage 8 copies stage 7 at every edge, and stage 7 is cleared, so it is
       clear one edge into a reset that lasts at least four.
   * - rve_slice 16
     - a bypassed probe takes the oldest stage that holds its word instead
       of the youngest
     - Every stage that holds a word takes each write of that word at the
       edge of the write (specification, Bank model), so all copies are equal.
   * - rve_slice 26
     - entry 5 of bank 2 never chosen as the lowest free entry
     - Only inserts and sweep writes take the lowest free entry, and they are
       granted only if the bank stays within ACCESS_LIMIT = 4 with them
       (specification, Safety rule). They never find entries 0 to 4 taken.
   * - rve_slice 92
     - the partition's busy output held high
     - busy only keeps the partition's clock gate open at the top.
   * - rve_slice 93
     - a bank drains during init
     - The buffer is empty in init, because the reset that starts init clears
       it and no command arrives before init is done.
   * - rve_top 17, rve_top 93
     - the occupancy and claim gates of rve_sched held open
     - When the gate would be closed, every register behind it already holds
       the value that it would load (zero occupancy, no claims), except the
       words of earlier probes, which are only read together with a claim
       bit that is then 0.
   * - rve_top 99
     - the safety gate's enable inverted on the access term
     - The gate then closes only when an access is possible with no probe,
       access or occupancy in flight. The safety registers then hold 1,
       which is also the value that they would load.
   * - rve_top 14
     - the flood check of partition 3, bank 7 steps its demand wrongly at
       SRAM edge c+3 of claim c when the probe claimed at c-5 is not on
       that bank
     - The flood check decides a grant only for an overdue bank, whose wait
       count reached 64 because a probe read the bank in each of the 64
       claims before c. The count restarts at every claim without a probe
       read, so the probe claimed at c-5 is always on the bank when the
       check counts. A monitor bound into the scheduler, which is not kept
       in the repository, saw no overdue bank without it in test=bank,
       test=drain with test=flood, test=bound, test=epoch, test=workload and
       test=replay. This argument holds for the RTL of the draw. Since
       commit 0a190ae a claim without a probe read no longer restarts the
       count, so it does not carry over to the current RTL, and no draw on
       that RTL is recorded.

rve_top 95 shortens the stretch of the internal reset from three edges after
the pin to one. The readies then rise two edges earlier, 261 edges after the
pin returns high in its run of test=config against 263 without it, which is
still inside the interface's window of 258 to 270.
The testbench checks that window, so the mutant survives. It would be caught
if the interface gave the exact edge.

Survivors caught after the draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rve_top 28 (stage 8 of partition 3 ignoring a sweep write of its word) was
listed here before. The bypassed probes of test=epoch against the third
rotation's sweep now reach its case on every bank of every partition, and
the run catches it (run so_top).

rve_top 1 was the last survivor of this draw that changes the function. It
sets one bit of the probe hold's demand for partition 3, bank 2 (demand of
at least 2 from SRAM edge T+4 on, in the decision cycle T). In the netlist
that the sign-off command mutates, the bit reads the demand of the later
edges alone whenever the edge carries neither one write without a free slot
nor two writes with one. An access granted against ACCESS_LIMIT leaves at
most 4 entries at T+3, and the bit decides only with 5, so the mutant can
only hold r_ready one cycle longer than the Safety rule, with 5 entries at
T+3, no write and a free slot at T+4, and a later demand of exactly 2. The
hold patterns at the end of test=bank make that case on every bank of every
partition, and the r_ready check sees the extra low edge. To replay it, the
Verilator command of the draw's bench (bench0/build.log.cmd of the top's
so_bench11 mutant folder) was rerun with this testbench, and the binary run
as the draw runs it. +signoff_mutant selects a mutant, and 150, which is no
mutant of the draw, selects none. With +signoff_mutant=1, test=bank fails::

    BENCH FAIL [11341] ready check: r_ready low for acceptance edge 11340, but every bank of every partition is safe

and with +signoff_mutant=150 it passes. No survivor of the default draw that
changes the function is left. The draw itself was not run again.

Equivalence proofs of survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A survivor of a draw of the top can be proved equivalent to the design with
the equivalence checker. ``make mutant-proofs`` reads the draw's mutated
netlist (mutants/mutated.v in the draw's folder), which holds the flattened
top with rve_slice inside. scripts/mutant_fixed.py writes one copy with the
mutant's selection tied on and one with every selection tied off, the
design. Both are written as a reference and mapped to gates in the same way,
so that their registers keep the names of the draw's netlist. The checker
then compares them at the ports of rve_top in func mode:

* scan_en and test_mode are held at 0, and the scan outputs, which the RTL
  ties low, are left out,
* the 34 SRAMs are compared at their pins,
* no reset is named. The mutant may power up in any state, and the proof
  has to find a power-up of the design from which every input sequence gives
  the same outputs. A pass therefore holds from any start, with or without a
  reset.

Only a verdict of equivalence with exit status 0 counts as proved, and
only a verdict of difference with status 1 as a difference. Every other
end, exit status 2 among them, is recorded as no answer. The target fails
unless every mutant in MUTANT_PROOFS is proved. Run it from the
repository's root on the folder of a draw::

    signoff run signoff/rve_top.toml --only mutants --seed 2 --out build/seed2_top
    make mutant-proofs MUTANT_DRAW=build/seed2_top/mutants MUTANT_PROOFS="14"

Each mutant's run is build/mutant_proofs/so_mutN_proof, with the job, the
checker's log and verdict.txt. A mutant that needs hints has them in
tools/mutant_hints/. They name nets of the seed-2 draw's netlist, so a new
draw or a change of the RTL needs them written again.

``make mutant-proofs-faults`` proves the mutants in
tests/cases/mutant_proof_faults.txt under the hints of a proved one, and
passes only if the checker finds a difference for each. It holds rve_top 1
of the seed-2 draw, which test=hash catches, under the hints of rve_top 14.
The checker found r_ready different after 76 seconds (run so_mut1_fault;
an earlier run of the same target took 81).

Word, bank and window cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five more sequences aim at places where the schedule rarely goes by itself:
the pending writes of one bank, the probe word pipeline between two copies
of a word, and the issue window. They were written as the general cases of
the fourth draw's survivors (Fourth draw) and work as the bank pipeline
cases do. Keys have the same index in all four partitions, take words that
no other case uses, and have their counts checked with anchored probes at
the end. Each sequence reads the SRAM pins to see which cases it met,
prints a closing line ``... met in N of M ...``, and fails the run for
every case that it did not meet. ``make checks-faults-reach`` shortens each
of them once (``tests/cases/cases_*.patch``) and sees its run fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - sequence
     - what it does and checks
     - what it does not reach
   * - decrements beside a flipped word (test=bank)
     - For every bank and every bit k of the 8-bit word (64 cases), keys A
       and C on two groups of word W and keys B and D on two groups of W
       with bit k inverted, each recorded once. A, B, C and D are answered
       at edges 0 to 3 (C and D are bypassed), and six responses that drop
       read other words of the bank at edges 4 to 9. The decrements land at
       12 to 15, each while entries hold the other word, which differs in
       bit k, and from 14 on the same word too. One of B and C has bit k
       set and meets an entry with it clear, and the other the reverse. The
       reads keep every slot from 10 to 15 taken, so no entry drains in
       between. A case is met when every response comes at its edge, the
       reads of A, B and the six are seen at their edge 6, and the bank
       writes its SRAM at no edge from 12 to 15. Every count of both words
       must then be 0 in each partition.
     - The older entry always holds a decrement. An insert or sweep write
       one bit away from a later decrement is not aimed at.
   * - flood after an idle gap (test=gaps)
     - On every bank, ten passing responses back to back from empty pending
       writes. Their reads keep the slots taken through edge 15, so four
       decrements (ACCESS_LIMIT) are still pending as the last one lands at
       edge 21. After 10 + 90b/7 idle edges on bank b (10 to 100), 14
       passing responses on the same bank come back to back, and the hold
       rule admits 12 of them in a row, which fill the six entries only if
       the four have drained in the gap. A case is met when the burst and
       the first 12 of the flood come at their edges and the pins show at
       most six drains of the burst's words by edge 21 in every partition.
       Every counter of both bursts must then be 0 in each partition.
     - Gaps shorter than 10 edges.
   * - probe pairs around a write (test=replay)
     - For every bank, probes P and Q of one word s = 3 or 4 edges apart
       with no response between them, and a write of the word that lands d
       edges after P, for d = 7 to s + 6, as P's copy loads stage d. The
       write is the decrement of a passing response accepted at d - 12, or
       the insert of a query accepted at d - 8 (96 cases). Q is bypassed and
       takes the word from the youngest stage that holds it. A case is met
       when every descriptor comes at its edge, Q leaves the SRAM off, and
       the pins show the read of the response or insert at its edge, and
       P's read where no copy of the word is younger than five edges. Q must
       pass, the inserted key must pass once beyond the queue, and every
       count of the word must then be 0 in each partition.
     - An insert landing at d = 8, whose read would take P's slot. A write
       landing as Q's own copy loads stage 7 is met by the inserts at stages
       7 to 11.
   * - insert from the window as a partition's only work (test=drain, then
       flood)
     - For each partition p, 48 queries at line rate whose index in
       partition p + 1 lies on one bank fill the window and the retry SRAMs
       there, while the other partitions take them fresh. Query J comes
       last, with a response at the same edge that reads J's bank in p at
       J's claim, so p refuses J and J is stored behind the 48 for p alone.
       When the queue refills it, p has had no SRAM activity for 16 edges,
       and J must read its word in p four edges after its refill read, at
       the first claim after it enters the window, as window entry 7. J
       must then pass once and its counters be 0.
     - Entries 0 to 6. An entry reaches them only after a claim that passed
       it over, and each reason for that also keeps the partition busy (see
       rve_top 5 under Fourth draw).
   * - six records with a free edge (test=gaps)
     - On every bank, from an empty queue, five records at line rate on
       distinct words of the bank, one edge without a record, then the
       sixth. The sixth is claimed two claims after the fifth with no access
       on its bank in the claim between. The Safety rule's walk of that
       claim then holds exactly one write at the fourth SRAM edge ahead, the
       fourth record's, and peaks at ACCESS_LIMIT. The bank drains one entry
       in the free slot, which the pins show, so the issue rule's bound is
       exact there. A case is met when every record reads its word at its
       edge 6 in every partition and the issue rule judges all 24 reads. A
       STATUS read follows five edges after the sixth record.
     - The same timing beside responses, where the bound is loose.

No sequence aims at the case of rve_slice 7 (the sweep against stage 7 on a
word whose retired slot holds counts), which stays open (Fourth draw).

Second draw (seed 2)
~~~~~~~~~~~~~~~~~~~~

The sign-off command drew the mutants of both levels again with ``--seed 2``
(runs so_mut_seed2_rve_slice and so_mut_seed2_rve_top), on the same RTL and
testbench as runs so_bench11. The partition caught 26 of 30 and 17 of 20, and
passes both bars. The top caught 20 of 30 and 18 of 20, so its draw is below
the 85 % bar. The run record Mutant draws compares the two draws. Numbers
below are those of the second draw's mutants.csv, and name other mutants
than the same numbers above. In the partition's draw every copy of rve_slice
is built from the mutated netlist, so a partition mutant sits in all four
partitions.

Apart from the sign-off runs and the replays below, no survivor was
simulated. Each reason below comes from reading the mutated line against the
specification and the interface, and is an argument that was not proved.

The sequences of Bank pipeline cases catch five survivors of this draw. Each
was replayed with this testbench on the mutant benches of runs
so_mut_seed2_rve_slice and so_mut_seed2_rve_top (the sign-off command's
Verilator build of those runs, pointed at this testbench, run as in its
``runs/N.log.cmd`` with ``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - level, number
     - run
     - first failure
   * - rve_slice 4
     - test=epoch
     - an anchored probe of a counter tried against the third rotation's
       sweep passes after the fourth rotation, where the swept slot must
       be 0
   * - rve_slice 20
     - test=epoch
     - a key answered from the pending writes drops before its count is
       used up
   * - rve_slice 21
     - test=epoch
     - an anchored probe finds a count left by a combined case in slot 2
   * - rve_slice 92
     - test=replay
     - the insert on bank 6 does not read its word in the bypassed slot,
       and the key then drops before its third pass
   * - rve_top 24
     - test=epoch
     - an anchored probe finds partition 3's count of a combined case in
       group 0, slot 2
   * - rve_top 26
     - test=epoch
     - right after the third rotation's sweep, an anchored probe finds a
       count that a decrement meeting the sweep's merge register on bank 2
       should have removed

``+signoff_mutant=0`` does not switch the mutants off: it selects mutant 0
of the draw. In the partition's draw that is a real mutant (bank 7's
match_dec stuck at 0, rtl/rve_bank.v line 141), and test=epoch catches it at
a response that passes once more than its key was recorded. With a number
that the draw does not hold (``+signoff_mutant=150``) test=epoch passes on
that bench.

Three survivors of this draw are now caught by the flood run. Each was
replayed as rve_top 1 above, on the draw's bench (so_mut_seed2_rve_top)
rebuilt with this testbench, in the run ``+test=drain +then=flood``, which
passes with +signoff_mutant=150:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level, number
     - change
     - caught by
   * - rve_top 6
     - Window entry 6 is never issued to partition 3 and does not count as
       waiting there.
     - The window position 6: partition 3's bank is never overdue, the first
       hole comes for the six older entries, and the entry's response two
       edges after the hole drops (``BENCH FAIL [9050] flood: response
       accepted at 9039 (tag a5000000198c) dropped; this test needs a
       pass``).
   * - rve_top 15
     - The flood check of partition 3, bank 4 also refuses the hole's slot
       whenever the demand that it steps back over the later SRAM edges
       (e5_plain) is 2 or more.
     - The flood hole with a passing response on bank 4: the insert is not
       granted in partition 3, and the response for its key drops
       (``BENCH FAIL [7028] flood: response accepted at 7017 (tag
       a500000013e6) dropped; this test needs a pass``).
   * - rve_top 32
     - The flood check of partition 3, bank 3 always refuses (its flood_ok
       is held low).
     - The same sequence on bank 3 (``BENCH FAIL [7966] flood: response
       accepted at 7955 (tag a5000000166a) dropped; this test needs a
       pass``).

The dropping flood did not catch rve_top 15 and rve_top 32, because a slot
whose deciding probe drops is granted by the flood check without that
probe's decrement (safe_flood_dropped), which neither mutant touches.

The same replay builds ran all twelve runs on the other survivors of both
draws (rve_top 14, 17, 93, 95 and 99 of the default draw, rve_top 5, 8, 12,
14, 19, 24, 26, 96 and 106 of the second). None failed, so the r_ready
check flags none of the mutants argued equivalent. rve_top 24 and 26 were
caught only by the bank pipeline cases above.

Every survivor of this draw that changes the function at the ports or
breaks a rule of the specification is now caught on replay.

Three survivors of this draw are now caught. The SRAM enable check refuses
a read for a bypassed probe and a read of a word that the pending writes
hold, and the shift run holds every SRAM's chip enable low in test mode
(see SRAM enable check above). Each was replayed on the new testbench with
the draw's own bench build (the Verilator command of the draw's
bench0/build.log.cmd with the worktree's model, testbench and SRAM model),
over all twelve runs with ``+verilator+seed+1 +verilator+rand+reset+1``:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level, number
     - change
     - runs that fail
   * - rve_slice 92
     - Bank 6 reads its SRAM for a bypassed probe. The scheduler gives a
       bypassed probe's slot to an access, and the bank then reads the
       probe's word for an insert there.
     - test=config (2,034 errors), test=epoch, test=bank, test=flood,
       test=replay, test=bound, test=workload and test=gaps, each first on
       the SRAM check (``which a bypassed probe takes from the probe word
       pipeline``)
   * - rve_slice 101
     - test_mode no longer holds bank 6's SRAM disabled.
     - test=shift, with bank 6 of all four partitions enabled in test mode.
       The partition's bench (designs/rve_slice.json) holds the shift run
       too.
   * - rve_top 96
     - Bank 5 of partition 2 enables its SRAM for a read whose word the
       pending writes hold.
     - test=epoch, test=workload, test=replay, test=bank, test=flood and
       test=bound (``which the pending writes hold``)

With no mutant (``+signoff_mutant=150``) every run passed in both builds.
The other survivors of this draw (rve_slice 4, 20, 21, 31 and 105, rve_top 5,
6, 8, 12, 14, 15, 19, 24, 26, 32 and 106) were replayed the same way, on a
testbench without the bank pipeline cases and the scheduler tests, and
passed every run.

The survivors below are argued equivalent at the ports of rve_top in func
mode. rve_top 14 of this draw, which was listed here, is now proved (see
Proofs of the second draw below), and the proofs of the others are open.

* rve_slice 31, bank 3's pending flag held high. busy then stays high, which
  keeps the partition's gate at the top open. busy is read only by that
  enable and by the reset's init start marks, where it is high anyway in
  reset and init. Only the idle clock power changes.
* rve_slice 105, bit 6 of init_word inverted at the register's output. The
  walker visits the words in another order (64, 1, 66, 3 and so on), but
  writes all 256 in 256 cycles and reaches 255 at the same edge. This was
  checked by stepping the walker's next-state function through its 256
  states, not on the netlist.
* rve_top 5, stage-1 valid of partition 3's insert hash set by reset. Its
  stage-3 valid reaches only partition 3's gate enable, in the second cycle
  after reset while busy holds that gate open. The index it loads is used
  only with partition 0's insert valid, which it does not raise.
* rve_top 8, partition 0's init start mark not cleared by reset. gate_force
  waits for all four marks, and marks 1 to 3 rise at the edge at which mark
  0 would, since the four partitions take one reset register and are forced
  alike.
* rve_top 12, partition 2's gate enable held high. The enable is built from
  every command source and busy, so the gate only saves power.
* rve_top 19, init_write of partition 0, bank 0 not masked by the
  partition's reset. During reset the bank writes 0 to word 0, because
  init_active is set and init_word is 0 from the first reset edge. Init
  clears every word afterwards, and nothing is read meanwhile. These enables
  are writes, which the enable rule allows.
* rve_top 106, active_last held at 0, so the scheduler's safety gate closes
  one cycle earlier after activity. In the last active cycle no probe, claim
  or access is in flight and the stepped occupancy is at most 1, so the
  safety registers already hold 1, the value that the extra edge would load.

The second draw was run again on the testbench of release 1.2 (runs
so_mut12_seed2_rve_slice and so_mut12_seed2_rve_top, commit 83bd798). The
partition caught 29 of 30 and 19 of 20, with survivors rve_slice 31 and 105.
The top caught 25 of 30 and 19 of 20, one short of the 85 % bar, and its
survivors are rve_top 5, 8, 12, 14, 19 and 106. No test was written for
them, since none changes what the ports show. The draw of release 1.3 (run
seed2_top, on main) has the same survivors, and 3 further mutants that the
sign-off command proved equivalent (rve_top 0, 16 and 25).

Proofs of the second draw
^^^^^^^^^^^^^^^^^^^^^^^^^

Each survivor of the top's draw in run seed2_top was put through the
equivalence checker with ``make mutant-proofs`` (see Equivalence proofs of
survivors above). A run ends as proved, as a difference, or without an
answer:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - level, number
     - run
     - result
   * - rve_top 14
     - so_mut14_proof
     - proved in 7 seconds (5 in an earlier run), with the hints of
       tools/mutant_hints/rve_top_14.lec
   * - rve_top 19
     - so_mut19_proof
     - differs at the pins of the SRAM of partition 0, bank 0 (first at its
       write enable, in a trace of 8 edges), after 21 seconds
   * - rve_top 5
     - so_mut5_proof
     - no answer after 74 seconds
   * - rve_top 8
     - so_mut8_proof
     - no answer after 78 seconds
   * - rve_top 12
     - so_mut12_proof
     - no answer after 42 seconds
   * - rve_top 106
     - so_mut106_proof
     - no answer after 85 seconds

The runs without an answer stopped on their own, well inside the budget of
600 seconds, because the checker found neither a relation between the
registers of the two designs nor a run that parts them at the ports. Every
figure is wall time on 4 threads.

rve_top 14 is equivalent at the ports. The mutant's wait count of partition 0,
bank 3 runs on from 64 to 72 and stays there, where the design's stops at 64.
The hint gives the design's count as 64 wherever the mutant's lies from 64 to
72, and as the mutant's otherwise, and every other register pairs by name.
Since no reset is named, the proof holds from every power-up of the mutant,
reset or not, against a power-up of the design that the checker chooses.

The other five stay argued. The checker's listing of the goals that stay open
when registers pair by name (runs so_mutN_open, on the jobs of the runs above)
shows where each proof stops:

* rve_top 12: 148,600 of 148,601 goals hold, and the one left is partition
  2's gate enable register, which the mutant holds at 1 after reset. With
  design and mutant swapped and that register taken from the partition reset
  copy (run so_mut12_swapped, whose hints were not kept), the goals at the
  clock pins of partition 2's eight SRAMs fail, because that gate drives
  them directly. The mutant clocks them in cycles in which the design's gate
  is closed. A proof at the ports would need a model of these SRAMs and an
  invariant that their chip enables are low in those cycles.
* rve_top 106: 148,604 of 148,605 goals hold, and the one left is the
  scheduler's safety clock gate, whose enable lacks active_last in the
  mutant. A proof needs an invariant that the safety registers already hold
  the value of the design's extra edge in the first idle cycle. That reaches
  back over the occupancy pipeline, and no hint for it was written.
* rve_top 5 and rve_top 8: the designs part at the first reset edge, in
  stage-1 valid of partition 3's insert hash and in init start mark 0. After
  a reset the mutant of rve_top 5 loads the stage-2 and stage-3 index
  registers of that hash, which can then hold other values than the
  design's until the next insert. The mutant of rve_top 8 keeps mark 0 set
  where the design clears it. By the argument above it matches the design
  because the four partitions' busy outputs rise together after each reset,
  which is a property of the partitions' own registers. In both, the
  design's registers are not a function of the mutant's, which is the form
  that a hint of this proof takes, so no proof was found.
* rve_top 19: the checker compares the SRAMs at their pins, so it stops at
  the write that the argument describes. This is no difference at the ports.
  A testbench case cannot separate it, since the enable rule allows every
  write and init clears the word before any read. A proof at the ports would
  need a model of that SRAM and a relation in which words not yet cleared by
  init may differ, which the hints used here cannot state either.

Proofs from reset were tried on rve_top 14 and 106 (runs so_mut14_reset and
so_mut106_reset), with the pin held low for 1 or 6 edges. The reset then sets
7 or 2,919 of the 24,635 register bits, and longer resets set no more. Each
ended without an answer after 11 to 15 minutes, since the checker could not
show that the reset leads both designs into the relation, whether the bits
that no reset sets power up apart or alike. For rve_top 14 the proof from
any power-up holds, and it covers every reset.

The idle clock check of test=idle (Bank pipeline cases) separates the two
survivors that hold a gate open: replayed on the seed-2 mutant benches rebuilt
with this testbench, rve_top 12 fails test=idle,then=shift with 1 error and
rve_slice 31 with 4 (partition SRAMs clocked after the idle window settled).
rve_top 5, 8 and 106 passed every test of that replay. The cases that would
separate them need a state that the arguments above show the ports cannot
reach after a reset, so they stay argued.

Third draw (seed 3)
~~~~~~~~~~~~~~~~~~~

The sign-off command drew the mutants of both levels a third time with
``--seed 3`` (runs so_mut12_seed3_rve_top and so_mut12_seed3_rve_slice), on
the RTL and testbench of commit 83bd798. The partition caught 29 of 30 and 19 of 20, and
passes both bars. The top caught 22 of 30 (73 %, bar 85 %) and 18 of 20, so
its draw fails the bar for all mutants. Numbers below are those of this draw's
mutants.csv. In the partition's draw every copy of rve_slice is built from the
mutated netlist, so a partition mutant sits in all four partitions. The
top's draw was made again on commit 25f5534 and gave the same 22 of 30, 18
of 20 and survivors.

The last five sequences of Bank pipeline cases were written as the general
cases of the third column below, without running the testbench against
this draw. The survivors were then replayed once on the repeated draw's
mutant bench, rebuilt with the new testbench (run so_tb13_replay), to
confirm them, and rve_top 28, 31 and 103 again with the narrowed insert
issue, retry push and STATUS checks (run so_tbchk13_replay). No other seed
was drawn.

Each class below comes from reading the mutated cell in the draw's netlist
(mutated.v and rtl.json of the run) against the RTL, the specification and
the interface. It is an argument, not a proof. The edges of each sequence count from the first
descriptor named in it, and the partition and bank named are those of the
mutated copy.

Nine survivors of the top change what the ports show in func mode. Six of
them change a verdict. The other three (rve_top 28, 31 and 103) change only
the cycle at which an insert or a sweep read is issued. The verdicts stay the
same there, and the ports show the change only in the retry queue count of a
STATUS read, but each of the three breaks a rule of Insert issue and the
retry queue. No survivor is equivalent at the ports while breaking a stated
rule. Two gaps of the testbench let the last three through: the SRAM enable
check accepted an insert's read at any edge from edge 6 on, and every write
to a retry SRAM, and the read-back check looked at the init done and epoch
slot bits of STATUS only. The rules of Insert issue and Retry queue count
above close both gaps, and the six-record bursts of test=gaps reach the
cases of rve_top 28 and 31.

The three were replayed on the draw's own bench build (the Verilator command
of the draw's bench0/build.log.cmd with this worktree's model, testbench and
SRAM model, run so_tbchk13_replay), over all twelve runs with
``+verilator+seed+1``. With ``+signoff_mutant=150`` every run passes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - level, number
     - runs that fail
     - first failure
   * - rve_top 28
     - test=gaps
     - the issue rule, on the sixth record of the lone burst on bank 1
       (``partition 1 bank 1 SRAM not enabled at edge 327 for the insert
       accepted at 321 (word 91), which must be issued fresh at claim 325``),
       then the STATUS read five edges later (``a retry queue count of 1,
       where the issue rule leaves at most 0 entries``)
   * - rve_top 31
     - test=gaps
     - the issue rule, on four of the six records of the burst on bank 4
       beside responses (first at edge 785, ``which must be issued fresh at
       claim 783``), then the STATUS read (a count of 2 where the rule
       leaves at most 1)
   * - rve_top 103
     - test=workload, test=quarter, test=replay, test=bank, test=epoch,
       test=config, test=reset, test=gaps, the drain and flood run and
       test=bound
     - the retry push rule at the first push of each run (test=gaps: ``retry
       SRAM written at edge 620 for the insert accepted at 615, but the SRAM
       part is empty and the window holds at most 0 entries``). No STATUS
       read samples its late window entries.

The draw itself was not run again.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level, number
     - change
     - case that would catch it
   * - rve_top 14
     - Partition 1, bank 0. An insert or sweep write never joins pending entry
       3, so the write takes a free entry and the word is held twice. The
       older copy drains last and undoes the write.

       Queries X, Y, Z, W and W again at edges 0 to 4, on distinct words of
       that bank, and a response that drops on a sixth word of the bank at
       edge 5. The five inserts are claimed at edges 4 to 8. The first four
       writes land at 8 to 11 in entries 0 to 3 while the reads of the later inserts and
       the dropping probe (at 11) keep every slot busy. At edge 12 the slot
       is free, so entry 0 drains, and W's second write takes entry 0 in
       place of joining entry 3. After INSERT_BOUND, W's second response
       drops where the interface requires a pass.
     - For every bank of every partition and each entry j from 1 to 3, j keys
       and then one key twice, recorded at line rate on distinct words of the
       bank, with a dropping response that reads the bank at the edge of the
       key's first write. After INSERT_BOUND the key must pass twice and then
       drop.

       Closest: test=bank records one key 20 times in a row, so inserts join
       a pending entry. No other word is pending there, so the joined entry is
       always entry 0.

       Caught on replay: the pending entry joins of test=bank. W's second
       response on bank 0 drops where its query was recorded beyond
       INSERT_BOUND (``BENCH FAIL [13674]``).
   * - rve_top 25
     - Partition 1, bank 6. The same fault on entry 1.

       Queries X, W and W again at edges 0 to 2 on distinct words of that
       bank, and a dropping response on the bank at edge 3, whose read at
       edge 9 keeps entry 0 from draining as W's first write takes entry 1.
       At edge 10 entry 0 drains and W's second write takes it. W's second
       response drops where it must pass.
     - The case of rve_top 14 with j = 1.

       Closest: as for rve_top 14.

       Caught on replay: the pending entry joins of test=bank, as for
       rve_top 14 (``BENCH FAIL [13855]``).
   * - rve_top 24
     - Partition 1, bank 1. Reset does not clear the pending-write entries.
       The partition's reset lasts four edges, and each of them drains one
       entry, so a bank that holds more than four at the reset keeps the rest
       through init. They drain over the cleared words after init.

       Keys K0 and K1 on that bank recorded twice, ten more keys on other
       words of it recorded once. After INSERT_BOUND, their 12 responses pass
       at edges 0 to 11, K0 first, and core_rst_n is low at edge 15 only.
       The decrements of edges 0 to 5 land at 12 to 17 in entries 5 down to 0
       while the later reads keep every slot busy. The reset edges 18 to 21
       drain entries 0 to 3, so K0's and K1's words, each with a count of 1,
       stay pending. After init, record a key whose indices equal K0's in
       partitions 0, 2 and 3 only. After INSERT_BOUND, K0's next response
       passes, where the
       interface (Reset) requires every counter to be 0.
     - For every bank of every partition, a one-cycle reset pulse at the end
       of a burst of passing responses, while the bank holds six pending
       writes. After init, each burst key is probed with a key that matches
       it in the other three partitions and was recorded after the reset. The
       probe must drop.

       Closest: test=reset resets in mid-traffic, where a bank holds few
       pending writes and the four reset edges drain them, and sends its
       one-cycle pulse in an idle window.

       Caught on replay: the resets with full pending writes of test=reset.
       After the reset on bank 1, a burst counter probed alone passes where
       the model holds 0 (``BENCH FAIL [6234]``).
   * - rve_top 18
     - Partition 0. When stage 11 of the probe word pipeline takes an insert
       write of its word, bit 57 (group 3, slot 2, bit 1) is inverted, and
       the decrement writes the word back with it.

       Key A on word W of partition 0 recorded in epoch 0, where slot 2 is
       live. After INSERT_BOUND, A's response at edge 0 and, at edge 3, a
       query of another key on W in partition 0. Its insert is claimed at 7
       and writes W at 11 as A's word enters stage 11, and A's decrement at 12
       leaves group 3's slot-2 counter of W at 2. A probe of that counter,
       with the other three partitions matched by a recorded key, passes
       where it must drop.
     - For every bank of every partition and e = 7 to 11, a passing response
       at edge 0 and an insert on the same word that lands at edge e (its
       query accepted at e - 8). Then anchored probes check every group and
       live slot of the word.

       Closest: the combined case of test=epoch lands the insert at edge 12,
       where it meets the decrement and stage 7 of a copy. No insert lands as
       stages 8 to 11 load.

       Caught on replay: the inserts at stages 7 to 11 of test=replay. An
       anchored probe of the word passes where the model holds 0
       (``BENCH FAIL [1245]``).
   * - rve_top 26
     - Partition 0. When stage 8 takes a sweep write of its word, bit 35
       (group 2, slot 0, bit 3) is cleared. This matters only for a count of
       8 or more in a slot that the sweep keeps.

       In epoch 0, key H on group 2 of word W in partition 0 recorded 8 times
       and key A on another group of W once. In the idle sweep after the
       first rotation, which clears slot 2, a response that drops on W and
       then A's response one edge later, timed so that the sweep reads W in
       A's bypassed slot at A's edge 6 and writes it at edge 8 as A's word
       enters stage 8. A's decrement at 12 writes W back with H's count at 0,
       and H's first response after the sweep drops where it must pass.
     - The sweep cases of test=epoch, on words whose other counters hold 8 or
       more in every slot that stays live, in sweeps whose retired slot is
       not 0 too. Every such count is checked after the sweep.

       Closest: the probe pairs of test=epoch's third rotation reach stage 8
       on every bank, but that sweep clears slot 0 itself, and no chased
       word holds a count above 2.

       Caught on replay: the heavy words against the fifth rotation's sweep
       in test=epoch. Group keys drop before their counts are used up
       (``BENCH FAIL [31452]``, 296 errors).
   * - rve_top 104
     - Partition 0. Stage 8's live bit is held at 1. A bypassed probe can
       then take an old image of its word from stage 8, which is loaded only
       when a probe passes through it, ahead of the younger copy in stage 9.

       Key K recorded once, and a key that matches K in partitions 1 to 3
       only recorded once, so K's count is 1 in partition 0 and 2 elsewhere.
       After INSERT_BOUND, K's response at edges 0, 3 and 6 with no response
       between. The first passes and the second drops. Stage 8 keeps the
       second's word as loaded at edge 11, before the first's decrement
       lands at 12, and the third copy takes it from there and passes where
       it must drop.
     - For every bank of every partition, three copies of a response at
       spacings of one to four edges, with the key's count in one partition
       one below the others. Each copy must pass or drop as that count
       allows.

       Closest: test=replay sends copies 1 to 9 cycles behind the first, but
       with two copies the old image in stage 8 equals the copy in stage 9,
       since no decrement lands between them.

       Caught on replay: the three copies with one partition short in
       test=replay. Third copies pass where the model has no count left
       (``BENCH FAIL [10004]``, 24 errors).
   * - rve_top 28
     - Partition 1, bank 1. After an access granted on the bank in the claim
       before, an access is refused whenever the walk holds four entries at
       the fourth SRAM edge ahead, even with no demand after it.

       Six queries on distinct words of that bank at edges 0 to 5, with no
       responses. The sixth insert keeps the bank at ACCESS_LIMIT exactly, so
       the rule issues it at edge 9. The mutant pushes it into the retry
       queue and issues it from the window a few claims later, and a STATUS
       read that samples the queue in between shows one entry where the rule
       leaves none.
     - Caught on replay by the six-record bursts of test=gaps (replays
       above). Each
       insert must read its word at its edge 6 on the SRAM pins while the
       walk stays within ACCESS_LIMIT, and the STATUS read after the burst
       must show no queue entry.
   * - rve_top 31
     - Partition 1, bank 4. After an access granted on the bank in the claim
       before, an access is refused whenever any demand remains from the
       fourth SRAM edge ahead, whatever the occupancy.

       Queries on two distinct words of that bank at edges 0 and 1, while
       responses arrive at every edge on banks that the queries do not use
       in any partition. The second insert is
       refused at its claim and pushed, and a STATUS read shows one entry
       where the rule leaves none.
     - The case of rve_top 28, with responses on the other banks.

       Closest: test=workload issues back-to-back inserts on one bank with
       responses flowing all the time, but checks only the verdicts, which
       stay the same.

       Caught on replay by the reach check of the pending entry joins in
       test=bank: the second record on bank 4 is not issued at its first
       claim for entries 0 to 3 (``BENCH FAIL [12660] bank: pending entry 0
       of bank 4: the case was not met``). The sequence was not written for
       this mutant, and its message names the unmet case, not the rule.

       Also caught on replay by the issue rule, in the bursts of test=gaps
       beside responses on the other banks (run so_tbchk13_replay).
   * - rve_top 103
     - The retry window never takes a push directly, so every pushed insert
       is written into a retry SRAM and read back, two cycles later than the
       rule's direct path, even with the SRAM part empty and room in the
       window.

       A query and a response at edge 0 whose indices share a bank in
       partition 0 only. The insert is pushed for partition 0 and goes through
       a retry SRAM, and a STATUS read that samples the queue in the
       two cycles after the push shows one entry where the rule leaves none.
     - Caught on replay by the retry push rule in ten of the twelve runs
       (replays above): a retry SRAM write while the SRAM part is empty and the
       window has room is refused.

The replay rebuilt the repeated draw's bench with the Verilator command of
its bench0/build.log.cmd, with this repository's model, testbench and SRAM
model, and ran all twelve runs as the draw runs them (``+verilator+seed+1
+verilator+rand+reset+1 +period_ns=0.889``), once with each survivor's
``+signoff_mutant=N`` and once with 150, which selects no mutant:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mutant
     - runs that fail
     - sequence that catches it
   * - none (150)
     - none
     -
   * - rve_top 14, rve_top 25
     - test=bank
     - pending entry joins
   * - rve_top 24
     - test=reset
     - resets with full pending writes
   * - rve_top 18
     - test=replay
     - inserts at stages 7 to 11
   * - rve_top 26
     - test=epoch
     - heavy words against the sweep
   * - rve_top 104
     - test=replay
     - three copies, one partition short
   * - rve_top 31
     - test=bank
     - reach check of the pending entry joins
   * - rve_top 13, 28, 103
     - none
     -

Counted from these replays, the top's draw would catch 28 of 30 (rve_top 13
and 28 survive) and 19 of 20 (rve_top 103 survives), which passes both
bars. The draw itself was not run again with this testbench, so this is not
a draw's result. rve_top 13 is argued equivalent below. rve_top 28 and 103
need the insert-issue read timing and the retry SRAM write rule of the SRAM
enable check and the whole-word STATUS check, which this testbench does not
hold.

The survivors below are argued equivalent at the ports of rve_top in func
mode. Two of them rest on one bound. An insert or sweep write leaves at most
ACCESS_LIMIT = 4 valid entries in its bank after its edge. A plain grant is
checked against that limit. A grant in a flood hole is checked against
PROBE_LIMIT = 6, but its bank had a probe read in each of the 64 claims
before the hole's slot. The decrements of the last two of those probes land
two and three SRAM edges after the access, in slots that the walk counts as
taken, so the walk allows at most 4 after the access there too. This holds
for the draw's RTL. Since commit 0a190ae an overdue bank is also granted
against PROBE_LIMIT in slots that need not follow probe reads, so the bound
and the two arguments that rest on it were not checked for the current RTL.

* rve_top 13, partition 2, bank 2. An entry that drains at an edge no longer
  counts as free at that edge, for entry 1 only. Entry 1 drains only with
  entry 0 empty. An insert or sweep write takes the lowest free entry, which
  is entry 0 either way. A decrement takes the highest free entry, and it
  gets entry 0 in place of entry 1 only when entries 2 to 5 are held. That
  puts the same word and value in another entry, which drains first in both
  cases. The two writes collide in entry 0 only when both need a new entry
  at that edge, which leaves six entries valid after an access write, above
  the bound.
* rve_slice 0, bank 0 of every partition. The lowest free entry is also
  marked at entry 5 when entries 1 and 5 are the only free ones, so an
  insert or sweep write would take both. That needs entries 0, 2, 3 and 4
  held after the edge as well as the new word, five entries after an access
  write, above the bound. Decrements take the highest free entry and are not
  affected.
* rve_slice 97, busy held high in every partition. busy is read only by the
  partition's gate enable and by the reset's init start marks. The gate then
  stays open, which costs only clock power. In reset and init, busy is high
  anyway, because the gate is forced open from the start of the reset, so
  the start marks rise at the same edge.

On the release 1.3 testbench the partition's seed-3 draw (run
so_mut13_seed3_rve_slice) left rve_slice 0, 9 and 97 (28 of 30, 19 of 20),
where the draw on 83bd798 left 0 and 97. rve_slice 9 clears the ``~load``
term of entry 2 in the read's hit search of bank 2 in every partition. A
read of a word that entry 2 holds, and that no write loads at the same edge,
still turns the SRAM off, because the hit compare sees the entry, but the
read takes the SRAM's stale output instead of the entry's value. The run that
caught it on 83bd798 is not in the records at hand, so the cause was not
found. Two changes of the stimulus can have moved it. In test=epoch the heavy
words are now chosen before the keys of the reads from the pending writes,
and they take words, so those keys sit on other words of every bank and meet
other buffer states. In test=gaps the six-record bursts now run first, so
every later gaps case gets other random keys and times.

Replays of the seed-3 mutant bench on the testbench of each commit found the
change: test=epoch caught rve_slice 9 on d902b4f, caf797c and 83bd798 and no
test did on bf0cc43, whose heavy words of the fifth and sixth rotations take
random keys first and so move every later key of test=epoch. The mutant
needs a read of a word that entry 2 holds while no write loads it; the reads
from pending entries 1 to 5 in test=bank (Bank pipeline cases) make that
read on every bank, and test=bank now catches rve_slice 9 (5 errors in the
replay on this testbench).

Fourth draw (seed 4)
~~~~~~~~~~~~~~~~~~~~

The sign-off command drew the mutants of both levels with ``--seed 4``
(runs so_mut13_seed4_rve_top and so_mut13_seed4_rve_slice) on the release
1.3 RTL and testbench of commit 6a5f7ea. The top caught 25 of 30 (83 %, bar
85 %) and 17 of 20, so its draw fails the bar for all mutants. The partition
caught 27 of 30 and 15 of 20 and passes both bars. In the partition's draw
every copy of rve_slice is built from the mutated netlist. Numbers below are
those of this draw's mutants.csv.

The testbench was not changed for this draw and was not run against it, and
no survivor was replayed. The draw therefore stays one on which the bench
was not tuned, and the cases below are written down only.

Each class comes from reading the mutated cell (mutants.csv, mutated.v and
rtl.json of the run) against the RTL, the specification and the interface. It
is an argument, not a proof. Four survivors change what the ports show in
func mode (rve_top 6, rve_top 18, rve_top 5, rve_slice 105 and rve_slice
7). For rve_top 5 and rve_top 18 the case is narrow, and whether the schedule
reaches it was not settled. rve_top 20 breaks the rule of Insert issue and
shows at the ports only in the retry queue count of a STATUS read. The other
ten are argued equivalent below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level, number
     - change
     - case that would catch it
   * - rve_top 6
     - Partition 1, bank 0. The decrement's placement compares the entry words
       with bit 6 of its word cleared. A decrement of a word W with bit 6 set
       then joins an entry that holds W - 64, which it overwrites with W, so
       the pending write of W - 64 is lost. If only W is pending, the
       decrement takes a second entry, and a read of W in between returns
       both entries ORed together.

       An insert on W - 64 of that bank whose write is still pending, held
       by probe reads of the bank, when a passing response on W decrements.
       A later response on W - 64 drops where its record requires a pass.
     - For every bank of every partition and every bit of the word, a
       decrement that lands while an entry holds the word with that bit
       flipped, and one while an entry holds the same word, with the counts
       of both words checked afterwards.

       Closest: the pending entry joins of test=bank place distinct words
       and second writes of one word in entries 0 to 5, but no decrement
       meets a pending word 64 apart from its own.
   * - rve_top 18
     - Partition 0, bank 4. The bank's pending output ignores its valid
       entries, so busy can fall while the bank still holds writes. Two
       edges after the last write the partition gate closes with the rest of
       the entries frozen, while the scheduler's occupancy drains them at
       every idle slot. The gate rule of Clocks and gating is met only
       through busy, so the rule itself is kept, but the bank then holds
       more entries than the walk allows for.

       A burst that leaves four pending writes on that bank and then silence,
       so that two stay frozen. Then a flood on the bank with a hole checked
       against PROBE_LIMIT = 6 needs eight entries, and a write is lost, so
       a later response drops where it must pass (argued, not shown).
     - For every bank of every partition, a burst that fills the buffer to
       ACCESS_LIMIT, an idle gap of 10 to 100 cycles, then a flood on the
       same bank and every counter of the flood keys checked.

       Closest: the drain and flood run floods only after the queue has
       drained, and test=reset's full banks end with a reset, which forces
       the gate on.
   * - rve_top 5
     - Partition 2 gate enable. The window term takes bit 14 (entry 3)
       inverted, so the term is high nearly always, which costs only clock
       power, but it is low when entry 3 is the only window entry that needs
       partition 2. If that entry is issued while partition 2 is idle and no
       other source raises the enable, the partition misses the insert
       command.

       An insert pushed through a retry SRAM that needs only partition 2 and
       is refilled into entry 3 after partition 2 has gone idle. Its later
       responses in partition 2 drop where they must pass (argued, not
       shown).
     - For each partition and each window entry, an insert issued from the
       window as that partition's only work, and its counts checked.

       Closest: test=gaps and the drain and flood run fill and empty the
       queue, but the window issues there come while the partitions are
       still busy with the traffic that refused them.
   * - rve_slice 105
     - Every partition. Stage 9's live bit is held at 1, so stages 10 and 11
       load at every edge and stay live. A bypassed probe can then find its
       word in stage 9 as left there by an older probe, which no descriptor
       has reloaded, ahead of the younger copy in stage 10 that took a
       write of the word as it loaded.

       Probe P of word W with no descriptor one edge behind it, an insert of
       W whose write lands as P's word enters stage 10, and a bypassed
       response on W three edges behind P. The response takes the copy
       without the insert and drops where it must pass.
     - For every bank of every partition, two probes of one word three and
       four edges apart with no descriptor between them, and an insert or
       decrement of the word landing at each of the stage loads between,
       with the second's verdict and every count of the word checked.

       Closest: test=replay's inserts at stages 7 to 11 and its three copies
       at spacings of 1 to 4. Which of their timings would meet the condition
       was not worked out. The draw shows that none does.
   * - rve_slice 7
     - Every partition. Stage 7 ORs a sweep write of its word into the
       probe's read value instead of taking the write alone. The sweep reads
       the word one edge before the probe, and both see the same writes, so
       the stage keeps the retired slot's old counts that the sweep clears.
       A passing response writes them back with its decrement, and the slot
       holds them again when it becomes current.

       Word W with a count in the slot that the next rotation retires. In
       that rotation's sweep, a passing response on W whose probe reads W
       one edge after the sweep reads it. After the rotations bring the slot
       back, a key on W recorded there once passes twice where the second
       must drop.
     - The sweep chases of test=epoch at e = 5 (stage 7), on words whose
       retired slot holds counts, with every count of the word checked after
       the slot comes back.

       Closest: test=epoch chases the sweep with probes at offsets e = 5
       to 9 (stages 7 to 11), and its heavy words hold counts of 8 against
       the sweeps of the fifth and sixth rotations. A chased word whose
       retired slot holds no count shows no change. Which chases meet a
       counted slot was not worked out.
   * - rve_top 20
     - Partition 3, bank 6. In the scheduler's walk the step at the fourth
       SRAM edge ahead counts one write as two, so the plain access check is
       stricter by one there. An insert that the rule issues fresh with the
       walk at ACCESS_LIMIT exactly is refused and pushed. It is issued from
       the window a few claims later, so the verdicts stay the same, and a
       STATUS read in between shows a retry queue entry where the rule leaves
       none.
     - The six-record bursts of test=gaps on bank 6, timed so that exactly
       one write lands at the fourth SRAM edge ahead of a claim while the
       walk peaks at ACCESS_LIMIT.

       Closest: those bursts on bank 6. The issue rule judges an insert only
       where its upper bound of the occupancy stays within the limit, and in
       these bursts the bound is loose at the edges where the mutant refuses,
       as far as the draw shows.

The survivors below are argued equivalent at the ports in func mode. Six of
them touch only a clock gate enable or busy. A gate held open costs only
clock power, so those arguments need only the edges that a gate loses and
the registers that load while it would be closed.

* rve_top 23, partition 1. init_done is loaded with 1 at every edge out of
  reset, so it rises at the first edge after the partition's reset rather
  than after init. init_ok needs the init done of all four partitions, which
  take every reset and init together, so partitions 0, 2 and 3 still set the
  edge at which it rises. Partition 1's own flag shows 0 in the cycle after
  the forcing ends, so its cleared mark is still set.
* rve_top 94, the scheduler's safety registers. The enable takes
  ``~(rst | active)``, so the registers load in idle cycles, and not in reset
  nor in the first cycle of activity. Their input is a function of the walk
  and the grants, which stay at their idle values in both cases: in the first
  active cycle only stage 1 of the hash holds a descriptor, and after a reset
  the idle init cycles load the values that the reset would have set.
* rve_top 97, the scheduler's claim gate held open. Whenever the gate would
  be closed, s2_hot, s2_read and the masked bypass are 0 and the probe line
  holds only zeros, so those registers load what they hold. The probe words
  then load stale indices, but each is read only with the probe line bit
  that shifts beside it, which stays 0.
* rve_top 100. The gates are forced only while the stretched reset is
  active, not until every partition shows busy. The gate enables are cleared
  in reset, so the partitions lose the first edge after it, at which they
  would only take one more reset edge. busy is still high from the reset, so
  the enables open the gates from the next edge on, and the partitions leave
  reset and start init at the same edge as before.
* rve_slice 15, bank 5 of every partition. pending ignores the merge stage
  of a sweep. That stage is live two edges after a sweep read, which
  sweep_active covers except for the last reads of a sweep. There the
  partition can lose one edge, after the sweep write has drained and when no
  command is under way, since any command, read or decrement raises busy or
  the enable itself.
* rve_slice 94 and rve_slice 103, every partition. busy is held high (the
  ``~core_rst_n`` term and the bank pending term stuck at 1), as for
  rve_slice 97 of the third draw. The partition gates stay open, and in reset
  and init busy is high in the original too.
* rve_slice 6, every partition. The insert merge register takes a sweep
  write of its word even when the previous insert writes the same word at
  that edge. Both writes would come from reads of one bank at one edge, and
  a bank takes one read or sweep read an edge, so the two never meet.
* rve_slice 95, every partition. dec_valid is set in reset instead of
  cleared. It is read only with stage 11 live, which the same reset edges
  clear, and by busy, which is high in reset anyway.
* rve_slice 97, bank 0 of every partition. The init write is not masked by
  rst, so in reset the bank writes zero to its init word and does not drain.
  No traffic is accepted before init done, the reset discards the entries
  either way, and init then writes zero to every word.

The fourth draw was made again on the release 1.4 testbench (runs
so_seed4_rve_top and so_seed4_rve_slice, commit b59c01a). The top caught 28
of 30 and 17 of 20 and passes both bars. rve_top 5 is caught by the idle
clock check of ``test=idle,then=shift``, because the window term holds
partition 2's gate open in idle. rve_top 18 and 20 are caught in test=gaps.
rve_top 6 and 23 survive. rve_top 6 changes the compare of one entry of
partition 1, bank 0, and the decrements beside a flipped word (Word, bank
and window cases) did not catch it. Which entry the mutated compare
belongs to, and so whether those decrements meet it, was not worked out.
The case of rve_top 5 that changes a verdict, entry 3 issued from the window
as partition 2's only work, is argued unreachable: an entry sits below entry
7 only after a claim that passed it over, and each reason for that also
keeps the partition busy. The window case of Word, bank and window cases
reaches entry 7 only. The partition caught 27 of 30 and 18 of 20, with
rve_slice 6, 7, 15, 95 and 97 left. No sequence aims at the case of
rve_slice 7 (Word, bank and window cases), so it stays open. rve_slice 95
was proved equivalent by the sign-off command in the draw on b9db72f, and
its proof ended here without an answer.

Fifth draw (seed 5)
~~~~~~~~~~~~~~~~~~~

The sign-off command drew the mutants of both levels with ``--seed 5`` (runs
so_seed5_rve_top and so_seed5_rve_slice) on the files of commit b59c01a, which
hold the release 1.4 testbench. The top caught 23 of 30 (76.7 %, bar 85 %),
with 2 more proved equivalent, and 19 of 20, with 1 more proved equivalent, so
its draw fails the bar for all mutants. The partition caught 26 of 30 (86.7 %)
and 19 of 20 and passes both bars. In the partition's draw every copy of
rve_slice is built from the mutated netlist. Numbers below are those of this
draw's mutants.csv.

The testbench was not changed for this draw and no case was written for it, so
the bench was not tuned on it. rve_top 1, 22 and 29 were replayed on the
draw's own bench build (below), and the cases in the table are written down
only.

Each class comes from reading the mutated cell (mutants.csv, mutated.v and
rtl.json of the run) against the RTL, the specification and the interface. It
is an argument, not a proof. mutants.csv does not name the bank of rve_top 14
and 22, the stage and bank of rve_slice 15 or the entry of rve_slice 22, so
the mutated net was followed in mutated.v to the registers that it reaches.
For rve_top 29, mutants.csv gives line 89 of rve_sched.v (the arm for one
write), but the forced input in mutated.v is that of the default arm, which
takes two writes, and the entry below follows mutated.v. The command's own
proofs gave no answer for any survivor of the top within their limits. For the
partition, where they start from any state with free inputs, they found
rve_slice 15 and 21 different and gave no answer for 22, 25 and 108.

Seven survivors change what the ports show in func mode (rve_top 1, 17, 22, 24
and 29, rve_slice 15 and 22). rve_top 29, and rve_top 24 outside a flood,
change only the claim at which an insert is issued. The verdicts stay the same
there and the ports show the change only in the retry queue count of a STATUS
read, but each breaks the rule of Insert issue. No survivor is left unsettled.
The other six are argued equivalent below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level, number
     - change
     - case that would catch it
   * - rve_top 1
     - Partition 2, bank 3. A decrement that lands as the sweep writes its
       word is placed on its own as well, although the sweep's write already
       holds it. Where no entry holds the word, the two writes take two
       entries: the lower one the swept word, and the higher one the
       decremented word with the retired slot's counts still in it. A read
       returns both ORed together, which is the higher one, and the higher one
       drains last, so the slot keeps its counts.

       Word 0 of that bank holds a count of key K in the slot that a rotation
       retires, and the bank has no pending write. A passing response A on
       word 0 is accepted, with no other descriptor near it, so that the
       sweep's first read of the bank comes at A's edge 10. The bank is empty,
       so the access check grants that read, and A's decrement lands as the
       sweep writes the word. After the next rotation the slot is current, and
       K's counter in partition 2, probed with the other three partitions
       matched by a recorded key, passes where it must drop (argued, not
       shown).
     - For every bank of every partition, a passing response whose decrement
       lands as the sweep writes its word (chase offset 10), on a word whose
       retired slot holds counts, where the bank's pending writes leave room
       for both writes, and every count of the word checked once the slot is
       current again.

       Closest: the sweep chases of test=epoch plan offset 10, but they start
       16 edges after the rotation, where a quiet bank's sweep runs at its
       pending write limit, and the access check refuses the read at that
       offset, as the bench's own note says.
   * - rve_top 17
     - Partition 1, bank 2. The sweep's merge register compares a decrement's
       word with bit 0 taken as 0. For an odd swept word it misses the
       decrement of that word, so the sweep writes back the count from before
       the decrement. For an even swept word S it takes the decrement of word
       S + 1 as its own, so the sweep writes S with the counters of S + 1.

       Key K on even word S of that bank and key A on another group of S + 1,
       each recorded once beyond INSERT_BOUND. A's response is accepted 11
       edges before the sweep reads S, so that A's decrement lands as the
       merge register loads S. Partition 1 then holds the counters of S + 1 at
       S, and K's response drops where it must pass (argued, not shown).
     - For every bank of every partition, a passing decrement that lands as
       the sweep's merge register loads its word (chase offset 11), on odd and
       even words, and a passing decrement of word S + 1 that lands as it
       loads an even word S, with every count of both words checked.

       Closest: the chases at offset 11 land the decrement of the swept word
       itself, which would catch an odd word on this bank, but offset 11 need
       be met on some bank only. No chase lands the decrement of another word.
   * - rve_top 22
     - Partition 1, bank 7. The flood check of a hole's slot (flood_ok) loses
       the first four terms of its last sum, so that sum never exceeds
       PROBE_LIMIT while the walk holds three writes or fewer at the fourth
       SRAM edge ahead. Where the probe that resolves as the slot is decided
       passes, or a write is still pending, the slot is then granted although
       the walk with the access exceeds PROBE_LIMIT.

       Two inserts on distinct words of that bank wait behind a flood of
       dropping responses on it. The first hole goes to the older insert,
       whose increment stays pending, since the flood reads the bank in every
       slot. At the second hole the walk makes 7, so the rule refuses the slot
       and the younger insert takes the third hole. The mutant grants it the
       second hole, so no third hole comes, and r_ready is high at the edge
       where the rule holds it low. Whether the extra grant can also overfill
       the pending writes was not worked out.
     - The two-insert case of the drain and flood run, on every bank of every
       partition, with the holes counted.

       Closest: that case runs on one random bank of partition 0 only. The
       floods with a passing response run on every bank, but there the walk
       peaks at PROBE_LIMIT and the rule grants the slot too.
   * - rve_top 24
     - Partition 0, bank 5. The sweep's turn is applied with the overdue bit
       inverted, so the bank is reserved for the sweep when it is not overdue,
       and never when it is. sweep_turn toggles at each hole of a flood, sweep
       or not, and keeps its value after the flood.

       A flood of dropping responses on that bank with one insert waiting,
       stopped after the insert's hole, leaves sweep_turn at 1. In a later
       sweep, while the bank's sweep is pending, a query on the bank is
       refused at its first claim although the bank is free and safe, and it
       waits in the queue until the bank's last sweep read. A STATUS read in
       between shows an entry where the rule leaves none. In a flood where two
       inserts and the sweep wait on the bank, the younger insert takes the
       sweep's hole.
     - For every bank of every partition, a flood with one insert waiting,
       then a rotation and a fresh insert on the same bank while its sweep
       runs, judged by the issue rule and a STATUS read.

       Closest: the drain and flood run floods every bank, but it makes no
       rotation (EPOCH_LEN stays at its reset value), so no sweep is pending
       there.
   * - rve_top 29
     - Partition 3, bank 7. In the walk's step at the fourth SRAM edge ahead,
       two writes after an edge at which the walk holds nothing count as
       three, so the plain access check is stricter by one there. It refuses
       an access where the walk with it peaks at ACCESS_LIMIT exactly and both
       an insert claimed two claims before and the decrement of a probe
       claimed six claims before land at that edge.

       Edges from the first descriptor: a response on that bank at 0, a query
       on the bank at 4, a response on the bank at 5, a query on another word
       of the bank at 6 and a response on another bank at 8, with no other
       descriptor on the bank. The rule issues the second insert fresh at
       claim 10, with the walk peaking at 4. The mutant pushes it and issues
       it from the window a few claims later, so the verdicts stay the same,
       and a STATUS read in between shows an entry where the rule leaves none
       (argued, not shown).
     - For every bank of every partition, that sequence, with the issue rule
       applied to the second insert.

       Closest: the six records with a free edge of test=gaps hold exactly one
       write at the fourth SRAM edge ahead, the fourth record's, and no probe
       reads the burst's bank.
   * - rve_slice 15
     - Every partition. When stage 10 loads a word of bank 4 as the sweep
       writes that word, it takes the swept value with bit 21 (group 1, slot
       1, bit 1) cleared. Unless slot 1 is the one swept, group 1's slot-1
       count loses 2 when it holds 2, 3, 6, 7, 10, 11, 14 or 15, and a passing
       probe's decrement writes the word back that way.

       Key K on group 1 of word W of bank 4, recorded twice while slot 1 is
       current. In a later sweep that retires another slot, K's response is
       accepted 8 edges before the sweep reads W. The sweep writes W as K's
       word enters stage 10, and K's decrement writes W back with the count at
       0 instead of 1, so K's second response drops where it must pass.
     - The sweep chases of test=epoch at offset 8 (stage 10), and at the other
       offsets, on words whose live slots hold counts with every bit set (15
       in every group), with every count of the word checked.

       Closest: test=epoch chases offsets 5 to 9 on every bank, but a chased
       key is recorded once in each epoch and the heavy words hold 8, so no
       chased word has bit 1 of a count set.
   * - rve_slice 22
     - Every partition, bank 7. A decrement never joins pending entry 0, so
       where entry 0 holds its word it takes the highest free entry. Until
       entry 0 drains, the word is held twice, and a read of it returns both
       values ORed together, which holds at least the count from before the
       decrement. Entry 0 drains first, so the SRAM ends right unless an
       insert read the ORed word in between.

       Key A on word W of that bank recorded once beyond INSERT_BOUND. An
       insert on another group of W writes W into entry 0 of the empty buffer,
       and A's response is accepted so that its decrement lands while entry 0
       still holds W, with dropping responses on other words of the bank
       keeping every slot read. A's copy, accepted 6 or more edges after A and
       before entry 0 drains, passes where it must drop.
     - For every bank of every partition and each entry from 0 to 5, a passing
       decrement that lands while that entry holds its word from an insert,
       then a copy read from the pending writes, which must drop.

       Closest: the pending entry joins of test=bank join entries 0 to 3 with
       inserts and entries 4 and 5 with decrements, and the decrements beside
       a flipped word join entries 5 and 4, so no decrement meets its word in
       entry 0.

rve_top 1, 22 and 29 were replayed on the draw's bench (run replay5, runs/README.rst). Each of
them, and 150, which selects no mutant, had its own build of the bench from
the Verilator command in bench0/build.log.cmd of so_seed5_rve_top, in the
draw's checkout. Every test ran at bench seeds 1, 2 and 3 (``+seed=N``), each
with and without ``+verilator+rand+reset+1``, always with ``+verilator+seed+1
+period_ns=0.889``, so 72 runs a mutant:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mutant
     - runs
     - runs that fail
   * - none (150)
     - 72
     - none
   * - rve_top 1
     - 72
     - none
   * - rve_top 22
     - 72
     - none
   * - rve_top 29
     - 72
     - none

None of the three fails at any bench seed, with or without random initial
values, which agrees with the cases above, since no test makes their
sequences. The draw itself was not run again.

The survivors below are argued equivalent at the ports of rve_top in func
mode.

* rve_top 9, the reset's start marks. init_started bit 1 is held at 1, so the
  gate forcing ends when partitions 0, 2 and 3 show busy after a reset. All
  four partitions take the same reset copy and no command while their gates
  are forced, so their busy outputs rise at one edge, and the forcing ends at
  the same edge as before. The mark is read nowhere else.
* rve_top 14, partition 1, bank 2. The sum of the first five terms in the last
  check of flood_dropped_ok_after is inverted. That check is registered for
  the claim after one that granted the bank, but a grant needs a slot without
  a probe read, which clears the bank's wait count, so the bank is not overdue
  at that claim and safe_overdue is not read. An overdue bank has had a probe
  read in each of the 64 claims before, which keep the safe gate open and
  grant nothing there, so the register holds the plain check whenever it is
  read. This rests on the draw's flood rule. Since commit 0a190ae a bank
  stays overdue through grants against PROBE_LIMIT, so the register can be
  read in the claim after such a grant, and the argument does not hold for
  the current RTL.
* rve_top 105, the scheduler's claim gate held open, as for rve_top 97 of the
  fourth draw. Whenever the gate would be closed, prb_s2_valid, s3_hot and the
  probe line are 0, so s3_hot, s3_read, s3_bypass and the probe line load what
  they hold. The probe words load other indices, but each is read only with
  the probe line bit beside it, which stays 0.
* rve_slice 21, every partition. The insert merge register takes a sweep write
  of its word even when the previous insert writes the same word at that edge,
  and takes both ORed. Both writes would come from accesses of one bank
  claimed at one edge, and the scheduler grants a bank either an insert or a
  sweep read in a claim, so the two never meet. The command's proof, which
  drives the partition's inputs freely, finds a difference. Its trace was not
  read, and the argument rests on the commands that rve_top drives.
* rve_slice 25 (bank 6, init writes the drain value) and rve_slice 108 (bank
  1, a drain is not held off by init), every partition. Both differ only while
  init writes and an entry is valid. The reset clears every entry at its first
  edge, init starts after the partition's reset ends, and no command reaches a
  partition before init done, so the buffer stays empty through init, the
  drain value is 0 and no drain is due.

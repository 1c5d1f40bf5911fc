Maipu-RVE specification
=======================

Maipu-RVE passes a DNS response only if a matching query left the network
and no earlier response has used that query up. Every outbound query is
recorded by incrementing one 4-bit counter in each of four partitions, at an
index that the partition's own hash of the query key selects. A response is
checked by reading the same four counters. It passes only if all four are
live and nonzero, and a passing response decrements them, so a replayed copy
drops. Counters age in four epochs, and a background sweep clears the oldest.

This document is the plan of record for the RTL, the testbench, the models and
the layout. doc/interface.rst gives the ports, registers and the outcome of
every collision, and is the part that the testbench is written from.

Levels and units
----------------

The design has two levels. rve_top holds the spine logic and four copies of
the hardened partition rve_slice (u_slice0 north-west, u_slice1 north-east,
u_slice2 south-west, u_slice3 south-east; the east pair is mirrored).
Partition p holds the counters addressed by hash p.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - rve_ingress
     - top
     - stream handshakes, op decode, configuration registers, read-back holes
   * - rve_hash
     - top, 8 copies
     - one partition's index of one stream's key
   * - rve_sched
     - top
     - every bank slot of every partition, the pending-write model, insert
       issue, sweep pointers, the r_ready hold rule, partition commands
   * - rve_retry
     - top
     - 512-entry insert queue in two SRAMs, eight-entry issue window in flops
   * - rve_resolve
     - top
     - adjustment for unapplied decrements, pass or drop, slot to decrement
   * - rve_epoch
     - top
     - epoch counter, rotation, sweep start and done
   * - rve_egress
     - top
     - verdict and read-back beats
   * - rve_reset
     - top
     - reset entry register, stretch, partition gate forcing
   * - rve_slice
     - partition
     - command decode, init walker, sweep word pointers, insert merge and
       increment, decrement, probe word pipeline, eight banks
   * - rve_bank
     - partition, BANKS copies
     - one SRAM, its pending writes, write placement, read merge, sweep
       clear and drain
   * - rve_sram
     - wrapper
     - fakeram_256x64, test_mode gating of the chip enable
   * - rve_icg
     - wrapper
     - clock gate with test enable

BANKS, the number of banks in each partition (6 to 8, default 8), is set once
for both levels by the macro RVE_BANKS. It is the default of rve_slice's BANKS
parameter and the value of rve_top's local BANKS. A hardened partition takes
no parameter override, so you build a block with fewer banks by defining
RVE_BANKS, for example +define+RVE_BANKS=6. Capacity and insert rate
follow it, and so does the sustained probe rate: with fewer than 8 banks the
bank fields 6 and 7 name banks 0 and 1, which then take twice the probes of
the others, so the Safety rule's hold fires more often. Under uniform full
load with every response passing, over a window of 24,000 cycles, the block
takes 999.583 to 1,000.000 probes per 1,000 cycles at 8 banks (999.900 to
999.958 over 120,000 cycles) and 990.974 to 994.771 at 6 banks (make
bench-passing and make bench-passing-banks, bench seeds 1 to 16), short of
one probe per cycle at both counts; both are listed misses
(signoff/pending). At 6 banks the block takes about 650 inserts per
1,000 cycles, so a window in which every response passes needs about a third
of its length in keys recorded before it, and it cannot be much longer
before those keys fill counters to 15. Windows in which some responses drop
give higher rates, listed with their passing shares in doc/testplan.rst
(Sustained workload, Designs with fewer banks). BANKS = 7 is not tested. The
rest of this document assumes 8.

Top size
~~~~~~~~

The top's own logic was estimated at 15,000 cells. Synthesis of the released
RTL gives it 22,392 cells, 4,633 of them registers, and that figure is now the
top's planned size. Synthesis reports 22,398 cells, because it also counts the
four partitions and the two retry SRAMs, which are black boxes at this level.
The top stays under its sign-off ceiling of 30,000 cells, and no RTL change
follows from the new figure.

The table below is printed by scripts/cells_by_unit.py from the top's
synthesized netlist of commit b59c01a, the RTL of release 1.4. A build of
commit 60a2085 gives the same netlist byte for byte. You can print it with
``python3 scripts/cells_by_unit.py build/flow/rve_top/synth/rve_top.v --lef``
followed by the kit's LEF files (the Makefile's LEFS).

Synthesis flattens the top, and only its registers and the RTL's own clock
gates keep their hierarchical names (4,700 cells). The script places each of
the other 17,692 cells by its connections. A cell goes to the unit whose named
cells it feeds. If it feeds several units, it goes to the one among them that
also feeds it, and where more than one does, to the one that it feeds most. A
cell that feeds several units but is fed by only one, such as a buffer on a
wide fan-out, goes to the unit that feeds it, and so does a cell that feeds
only partitions or ports. The r_ready hold rule is combinational logic of
rve_sched that only the ingress ready registers load, so it counts with the
scheduler. Registers are the cells whose master name begins with DFF or SDF,
and inverters those whose master name begins with INV.

.. list-table::
   :header-rows: 1

   * - unit
     - RTL module
     - cells
     - registers
     - inverters
     - what makes it large
   * - hash units
     - rve_hash, 8 copies
     - 3,528
     - 336
     - 386
     - 104 parity trees (one for each index bit, partition and stream) over
       the 64-bit seeded fold, and the fold of each stream's 332-bit key
   * - ingress
     - rve_ingress
     - 1,247
     - 931
     - 122
     - registers of the two 332-bit keys, the 48-bit probe tag, the four
       seeds, EPOCH_LEN and the read-back tag
   * - scheduler
     - rve_sched
     - 12,462
     - 1,620
     - 1,948
     - the occupancy walk, the r_ready hold, the access and flood checks, a
       7-bit wait count and an 8-bit sweep pointer for each of the 32 banks,
       the seven-stage probe line and the insert grants
   * - resolver
     - rve_resolve
     - 1,743
     - 509
     - 528
     - four 52-bit index stages, the indices of the last four results
       (208 bits), 20 compares of 13-bit indices and the adjustment of
       16 counters
   * - retry queue
     - rve_retry
     - 1,835
     - 561
     - 614
     - the issue window of eight 58-bit entries in flops, which closes a hole
       in every cycle, the push stage and the ring pointers
   * - epoch
     - rve_epoch
     - 233
     - 38
     - 63
     - the 32-bit cycle counter and its compare with EPOCH_LEN
   * - egress
     - rve_egress
     - 1,182
     - 553
     - 544
     - ten 48-bit tag stages that carry each probe's tag to its verdict beat
   * - reset
     - rve_reset
     - 66
     - 17
     - 30
     - reset entry and stretch, the partitions' reset copies, gate forcing
       and the fan-out of the internal reset
   * - top statements
     - rve_top
     - 92
     - 68
     - 2
     - the 64-bit snapshot register, the four partition gate enables and
       five clock gates
   * - other
     -
     - 4
     - 0
     - 0
     - buffers on scan_out[3:0], which is tied low until layout stitches the
       top's own chains
   * - own cells
     -
     - 22,392
     - 4,633
     - 4,237
     -
   * - black boxes
     - rve_slice, fakeram_256x64
     - 6
     -
     -
     - four partitions and the two retry SRAMs
   * - all instances
     -
     - 22,398
     - 4,633
     -
     -

The top is 7,392 cells (49 %) over the estimate, for two reasons. The first
is the scheduler, whose 12,462 cells alone come to 83 % of the estimate. Its
checks are built once for each of the 32 banks of the four partitions, and its
10,832 cells of logic make about 340 a bank. The hash units add 3,528 cells,
most of them XOR trees. The second reason is the inverters, 4,237 cells (19 %)
spread over every unit. Every register is a DFFHQN flop, whose scan twin SDFH
replaces it after the floorplan, and both have only an inverted output.
Synthesis keeps every register in its RTL polarity. A register that feeds
another register or a port with no logic between them therefore needs an
inverter, so the pipelines of the egress, the resolver and the retry queue
carry about one inverter a register.

Counters and indices
--------------------

The key is descriptor bits 331:0. A query's key is its descriptor's bits as
they stand. A response's key is formed with source and destination swapped,
so that it equals the key of its query:
``{dst_addr, src_addr, dst_port, src_port, dns_id, name_hash}``.

The index of partition p is 13 bits: bank = index[12:10], word =
index[9:2], group = index[1:0]. With fewer than 8 banks the bank is
index[12:10] modulo BANKS. Bits 16g+4e+3 down to 16g+4e of a word hold the
counter of group g in epoch slot e. Counters saturate at 15 on increment and
at 0 on decrement.

Hash function
~~~~~~~~~~~~~

The key is first folded to 64 bits, then each partition applies its own
13 x 64 bit matrix to the fold, with its seed added to the fold first::

    fold     = key[63:0] ^ key[127:64] ^ key[191:128] ^ key[255:192]
             ^ key[319:256] ^ {52'b0, key[331:320]}
    index_p[j] = ^( row(p, j) & (fold ^ {SEEDp, SEEDp}) )      j = 0..12

    row(p, j) = {mix(32p + 2j + 1), mix(32p + 2j)}
    mix(x):  x = x + 32'h9E3779B9
             x = (x ^ (x >> 16)) * 32'h85EBCA6B
             x = (x ^ (x >> 13)) * 32'hC2B2AE35
             x =  x ^ (x >> 16)                  (all arithmetic mod 2^32)

The 52 rows of the four partitions are linearly independent, so two keys
that share an index in one partition share it in another only by chance
(probability 2^-13 for each further partition). The fold maps the DNS ID and
both ports, the fields an off-path sender must guess, to 48 distinct fold
bits, so no two keys that differ only there fold alike. A seed is a secret
offset: with it unknown, a sender cannot aim at a given bank or word, but it
can make its own keys share a bank with each other. The flood rules below
cover that case.

The whole index is computed from the ingress register in one cycle and
registered at hash stage 1. Stages 2 and 3 only carry it to the scheduler.
A descriptor is hashed with the seeds in force in the cycle after it is
accepted.

Probe pipeline
--------------

Edges are numbered from the edge at which a descriptor is accepted (edge 0).
"Registered at n" means loaded at edge n.

.. list-table::
   :header-rows: 1

   * - edge
     - probe step
   * - 0
     - r_desc registered at the north edge
   * - 1
     - four indices registered (hash stage 1)
   * - 2, 3
     - hash stages 2 and 3
   * - 4
     - bank slots claimed in all four partitions, commands registered in the
       spine
   * - 5
     - command registered at the partition edge; SRAM inputs driven in cycle 5
   * - 6
     - SRAM read (rd_out valid in cycle 6)
   * - 7
     - read data merged with pending writes, group selected, snapshot
       (16 bits) registered in the partition; the word enters the probe word
       pipeline
   * - 8
     - snapshot registered in the spine
   * - 9
     - resolve result registered: pass or drop, slot to decrement per
       partition
   * - 10
     - verdict moved south; decrement commands registered in the spine
   * - 11
     - verdict beat on the ports (the cycle that begins with edge 11);
       decrement command registered at the partition edge
   * - 12
     - decremented word written into the pending writes

A response accepted at edge n gives its verdict beat in the cycle that begins
with edge n+11, always. An insert takes edges 0 to 3 the same way, is claimed
at 4 at the earliest, reads at 6, is merged at 7 and writes its incremented
word into the pending writes at 8. A sweep read follows the same steps.

Bank model
----------

Each bank holds one SRAM (256 x 64) and a pending-write buffer of
PWB_DEPTH = 6 entries, each an 8-bit word address and a 64-bit value. The
newest value of a word is its pending entry if there is one, and the SRAM's
word otherwise. Every modification (increment, decrement, clear) is applied
to the newest value and written into the buffer, joining the entry of the same
address if there is one and taking a free entry otherwise. The SRAM is written
only by a drain, which copies one entry (the lowest numbered valid one) into
the SRAM in a cycle whose SRAM slot has no read, and frees it.

The writes of one edge are placed in two steps. First every write joins the
entry of its own word, a drained entry included, which then stays valid with
the new value. Only then does a write that needs a new entry take a free one,
and an entry freed by a drain at that edge counts as free only if no write at
that edge joins it. Without the second condition one entry could be given to
two writes, and an increment would be lost (doc/models.rst).

Up to two writes reach a bank's buffer at one edge: an insert or sweep
modification (access, at claim + 4) and a decrement (at probe claim + 8). If
both name one word, the bank applies the access first and the decrement to
its result, and writes once.

Every register that holds a word with its address (the merge register of an
access, the five stages of the probe word pipeline) compares that address at
every edge with the buffer writes of its bank at that edge, and takes the
written value on a match. This includes the edge at which the register is
loaded. All copies of a word therefore stay equal to its
newest value.

A probe whose command carries the bypass flag does not enable the SRAM. In
cycle 6 it takes the word from the probe word pipeline (stages 7 to 10),
where an earlier probe of the same bank and word is still held. The scheduler
sets the flag exactly when a probe of the same bank and word was claimed in
the same partition one to four cycles earlier, so the copy is always there.

Snapshot and the resolver's adjustment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot is the probe's group as the word stood in cycle 6: it contains
every buffer write made at edge 6 or earlier. A decrement of a probe claimed
k cycles earlier is written at that probe's edge 12, which is this probe's
edge 12 - k. It is missing from this snapshot for k = 1 to 5.

The resolver therefore keeps the last five resolve results (valid, pass, the
four indices, the slot decremented in each partition). For a probe it
computes, for each partition p and slot e::

    adjusted[p][e] = max(0, snapshot[p][e]
                         - count of k in 1..5 with pass[k] and
                           same_counter(index[k][p], index[p]) and
                           slot[k][p] == e)

    same_counter(a, b) = (a[9:0] == b[9:0]) and
                         (a[12:10] mod BANKS == b[12:10] mod BANKS)

Two indices name one counter when their words and groups are equal and their
banks are equal (see Counters and indices). With 8 banks this is equality of
the whole index.

With current slot c, the live slots are c, c-1 and c-2 (mod 4). Partition p
matches if some live slot has adjusted count above 0. The probe passes if all
four partitions match. Each partition then decrements its own oldest live
nonzero counter, searching c-2, c-1, c in that order, so a query recorded in
two epochs is used from the older one first.

Inserts and probes that meet on one counter are ordered either way until the
insert has reached every partition (see Ordering bound).

Scheduler
---------

rve_sched decides, in the cycle before edge 4 of each slot, the use of every
bank's SRAM slot in all four partitions. The SRAM edge of a claim at edge c is
c + 2.

Slot order for one bank:

1. The probe read, unless bypassed. A probe is never refused once accepted.
2. The waiting access of an overdue bank, in an r_ready hole or any other
   slot without a probe read (see Flood rules).
3. An insert: the oldest window entry that needs this partition and this
   bank, else the fresh insert.
4. A sweep read of the bank's next word. Unlike inserts, which reach a
   partition one a cycle, sweep reads can be granted in every bank of a
   partition in the same slot.
5. Otherwise the slot is free, and the bank drains an entry if it has one.

An access (2 to 4) is granted only if the bank stays safe with it.

Pending-write model
~~~~~~~~~~~~~~~~~~~

For each bank the scheduler keeps OCC, an upper bound on the valid buffer
entries, updated at every SRAM edge t as::

    OCC(t) = max(OCC(t-1) - free(t), 0) + writes(t)

where free(t) is 1 if the slot of SRAM edge t had no read, and writes(t)
counts every buffer write due at t (each counts 1, even when it joins an
entry). A write may take an entry that a drain frees at the same edge. A join
keeps the real count lower and a drain of an empty buffer
changes nothing, so OCC never falls below the real count. The scheduler
knows writes(t) ahead: accesses land at their claim + 4; decrements of
claimed probes land at claim + 8 and are counted until the probe resolves as
a drop.

Safety rule
~~~~~~~~~~~

A bank is safe when, if no further probe were accepted and no further access
granted, its occupancy could never exceed the limit. The scheduler checks
this by stepping OCC forward from now to SRAM edge c + 8, with the worst case
for what it does not know:

* the two probes whose bank is not yet known (at the ingress register and at
  the coming edge) and the candidate probe, which the r_ready being decided
  would admit and which reads at SRAM edge c + 7, take this bank's slot. The
  check of r_ready counts the two whether or not they were accepted. An
  access check is made a cycle before its claim, and it leaves the slot of
  the probe at the ingress register free where r_ready was low at that
  probe's acceptance edge, since no probe can be there;
* every claimed probe on this bank passes unless it has resolved as a drop,
  and a probe whose bank is known from hash stage 1 or 2 takes the slot even
  if it will be bypassed;
* slots claimed after the candidate are free.

Here c is the claim edge being decided, OCC starts from its value at SRAM
edge c - 1, and the steps are the SRAM edges c to c + 8. From SRAM edge
c + 9 on, every slot is free in that worst case and at most one
decrement lands at an edge, so the occupancy cannot rise there, and the check
ends at c + 8.

* r_ready for the next edge is high only if every bank of every partition is
  safe against PROBE_LIMIT = 6 with the candidate probe counted.
* An access is granted only if its bank is safe against ACCESS_LIMIT = 4 with
  the access and the candidate probe counted, or against PROBE_LIMIT on an
  overdue bank (see Flood rules). The margin of two keeps inserts and sweeps
  from driving a bank to the point where the next probe would be held.

Holding r_ready keeps a safe state safe, because the check assumed exactly
that. The hold therefore never loses a decrement. It lasts until every bank
is safe again with the next probe counted, that is until the bank has
drained enough of its pending writes. It fires when several probes within a few cycles read one bank: in
uniform traffic at full load with 8 banks, rarely; with 6 banks, whose banks
0 and 1 take the bank fields 6 and 7 as well and so twice the probes of the
others, more often; and under a flood (see Flood rules), in runs beside the
holes. The falls measured in the project's runs, up to 8 cycles long, and
the probe rates are in doc/testplan.rst (Sustained workload, Designs with
fewer banks, Flood cost); they are measurements of those runs, not bounds.

Insert issue and the retry queue
--------------------------------

A fresh insert reaches the scheduler at hash stage 3 with its four indices,
and takes the current epoch slot at that point. In each partition it is issued
if its bank is free of a probe read in that slot, safe, and not taken by an
older window entry. An insert still needed by any partition is pushed into
the retry queue with a 4-bit pending mask, its slot and a 6-bit push stamp
(64 bits).

The queue holds 512 entries in two fakeram_256x64 (even and odd entries) and
keeps its eight oldest entries in flops as the issue window. Each cycle each
partition takes the oldest window entry that needs it and whose bank is free
and safe, or else the fresh insert. An entry leaves the window when its mask
is clear, and the window is refilled in order from the SRAMs. A push and a
refill that need the same SRAM in one cycle are served push first, and the
refill waits one cycle. When the SRAM part is empty and the window has room,
a push goes straight into the window.

Increments commute, so this reordering changes no counter. An entry whose
slot has become the retired slot (possible only after it waited three
rotations) is dropped without an increment, because its epoch has expired.

The queue lowers q_ready in two cases. It falls while fewer than 16 SRAM
entries are free. It also falls when the oldest insert in the issue window
has waited 60 ticks of 16 cycles since its push (945 to 960 cycles, counted
with the 6-bit stamp), and then stays low until the queue is empty, with no
entry left in the SRAM part, the issue window or the push stage. This second
case, the insert bound guard, makes the Ordering bound below hold for all
traffic.

Ordering bound
~~~~~~~~~~~~~~

Under uniform traffic at full load the queue can hold about 500 entries and
drains at about 0.75 entries a cycle, so an insert can reach its last
partition about 512 / 0.75 + 12, or about 700 cycles, after its query was
accepted. The insert bound guard does not fire in that traffic.

A flood on one bank can keep inserts longer. A flooded bank takes one insert
in 18 cycles while it holds a pending write, and otherwise at a rate that
depends on the traffic (see Flood rules), so queries on that bank can build a
backlog that waits past 960 cycles, as they did there at some spacings of one
query in 19 cycles and less. The guard covers that case. A query accepted at
edge n whose insert has not reached every partition by about edge n + 1,000 lowers q_ready before edge n + 1,024.
If q_ready does not fall for the queue, the insert has therefore reached
every partition before a response accepted after edge n + 1,024 is claimed.

A response that arrives within INSERT_BOUND = 1,024 cycles of its query may
see the query recorded in some partitions only, and may drop. A later one
finds its query recorded under the condition that doc/interface.rst gives
(Where requests meet, probe and insert).

Flood rules
~~~~~~~~~~~

Traffic that reads one bank in every cycle leaves no slot for inserts and the
sweep there. Each bank of each partition therefore has a wait count. It goes
up by one in every claim decision in which an insert (a window entry that
still needs the bank in that partition) or the sweep (the bank not yet swept
while the sweep runs) waits for the bank, and it saturates at
WAIT_LIMIT = 64. It returns to 0 when nothing waits for the bank, or when an
access is granted in the bank while the bank is safe against ACCESS_LIMIT (an
ordinary grant). A slot without a probe read does not restart it.

A bank whose count has reached WAIT_LIMIT is overdue. It stays overdue
through grants made against PROBE_LIMIT, until an ordinary grant or until
nothing waits for it. While an overdue bank has had a probe read in each of
its last three claims, the scheduler asks for an r_ready hole (r_ready low for
one acceptance edge) whenever it asked for none in the five cycles before.
The hole's own slot has no probe read, so the bank meets the three-claim
condition again only three claims after that slot: while the probes read
such a bank in every slot but the holes', holes come nine cycles apart. An overdue
bank that the probes leave free slots asks for no hole, because it is
granted in those slots.

The hole's slot, the claim four edges after the held acceptance edge, goes to
the overdue bank's waiting access ahead of every other access, and so does
any other slot of an overdue bank without a probe read, if the bank stays
safe against PROBE_LIMIT with that access. Otherwise the slot is free and the
bank drains a pending write. Under a flood the previous access's write is
often still pending, so one hole only drains it and the next serves the
access. While it holds a pending write, the bank therefore takes one insert
per two holes, one in 18 cycles, and fewer once passing answers on the bank
add decrements that wait for the same slots. Grants made against
PROBE_LIMIT leave the bank near that limit, so the Safety rule's hold also
lowers r_ready there, in runs of up to about 8 cycles beside the holes, and
each such run drains writes and frees slots for the waiting inserts.

A flood thus takes a share of the response stream, and how fast the bank
takes inserts depends on how often the hold frees it, which depends on the
traffic and not on the query rate alone. The table gives what make
bench-flood (test=flood_cost, doc/testplan.rst, Flood cost) measures with 8
banks: dropping responses read one bank of partition 0 in every cycle,
queries whose partition-0 index is in that bank come one every N cycles for
4,000 cycles, and each is answered 1,100 cycles after its acceptance in
place of a flood response. Counts run from the first query's acceptance to
the last answer's (about 5,100 cycles, and up to 12,209 where the guard
fired), over bench seeds 1 to 8 (runs/bench_load.rst). They are
measurements of these runs, not bounds.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 20 26

   * - N
     - runs in which the insert bound guard fired
     - q_ready low for the guard (cycles)
     - r_ready low
     - answers that passed
   * - 20 to 32 (20, 21, 22, 24, 28, 32)
     - none
     -
     - 8.5 to 13.1 %
     - all
   * - 19
     - 3 of 8
     - 44 to 350
     - 12.4 to 13.2 %
     - all 211
   * - 18
     - 3 of 8
     - 674 to 1,374
     - 11.2 to 14.7 %
     - 176 to 209 of 223 where it fired, else all
   * - 17
     - 3 of 8
     - 154 to 897
     - 13.1 to 14.4 %
     - 206 to 236 of 236 where it fired, else all
   * - 11 to 16
     - none
     -
     - 14.8 to 22.8 %
     - all
   * - 10
     - 4 of 8
     - 987 to 2,550
     - 15.1 to 25.1 %
     - 161 to 357 of 400 where it fired, else all
   * - 9
     - 7 of 8
     - 637 to 2,620
     - 13.7 to 27.7 %
     - 165 to 445 of 445 where it fired, else all
   * - 6 to 8
     - none
     -
     - 30.8 to 39.1 %
     - all
   * - 5
     - 8 of 8
     - 2,921 to 2,988
     - 29.8 to 30.5 %
     - 461 to 474 of 800
   * - 4
     - 8 of 8
     - 3,764 to 3,904
     - 31.1 to 31.6 %
     - 422 to 436 of 1,000
   * - 3
     - 8 of 8
     - 4,910 to 5,043
     - 32.3 to 32.8 %
     - 502 to 527 of 1,334
   * - 2
     - 8 of 8
     - 8,664 to 9,018
     - 34.7 to 35.4 %
     - 818 to 880 of 2,000

At one query on the flooded bank in 6 to 8 cycles every answer passed and
q_ready stayed high, so the bank kept up with the queries, at a cost of up to
two fifths of the response stream's cycles: the inserts bring the bank to the
hold often enough that its runs of lows free slots for them. Where the hold
fires less often, the bank falls back towards one insert per two holes and a
backlog can build. The guard fired in 7 of 8 runs at one query in 9 cycles, 4
at 10, 3 at each of 17, 18 and 19, and every run at 5 or faster. It fired in
no run at 6 to 8, 11 to 16 and 20 or more. Where it fired, answers to queries
accepted before it may drop, which the Ordering bound allows. At 19 every
answer still passed. The runs do not count the bank's own insert rate, so
this account of the pattern follows from the rule above and is not a
measurement. Every verdict in these runs agreed with the testbench's model.

Where an insert and the sweep both wait on an overdue bank, they take its
free slots in turn. A replayed response at line rate needs no hole: after its
first read, every copy is bypassed and leaves the SRAM slot free.

Epochs and the sweep
--------------------

There are four epoch slots. With current slot c, slots c, c-1 and c-2 are
live and slot c+1 is retired: it is being swept or is clean. The epoch
counter counts cycles after init. When it is at or above EPOCH_LEN and the
sweep is done in all four partitions, rve_epoch rotates at the next edge: c+1
becomes current, the old c-2 becomes the retired slot, the counter restarts at
0 and the sweep starts. If the sweep is still running, the rotation waits for
it. This gives the period in doc/interface.rst, Normal operation.

The counter is compared with a written EPOCH_LEN from the second edge after
the write is accepted. For a write accepted at edge n, a count that has
already reached the new value rotates the epoch at edge n+2, or once the
sweep is done. The write therefore applies to the running epoch, or to the
next one if the running epoch rotates at edge n+1.

Each bank of each partition has a sweep word pointer (0 to 255), kept both
in the partition, which takes the word address from it, and in the
scheduler, which counts the sweep reads. The scheduler grants sweep reads at
the lowest priority, in any number of banks at once. Every grant advances the
pointer, and 256 grants bring it back to 0, so each sweep starts at word 0. A sweep read clears the retired slot in all four
groups of the word. The sweep is done when every bank of every partition has
been read once. At full load it takes about 1,100 cycles, so EPOCH_LEN has a
minimum of 4,096 (smaller written values read back as 4,096). An insert
claimed before the rotation lands before the sweep can rewrite its word, and
the sweep's merge takes it in, so the retired slot is always clean when it
becomes current.

The live mask is applied only in the resolver, and both the resolver and the
insert slot read the same current-slot register, so a rotation takes effect
on the same descriptor in all four partitions.

Read-back slot
--------------

A configuration read accepted at edge n holds r_ready low for acceptance edge
n+3. That edge has no probe, and its verdict slot, edge n+14, carries the
read-back beat. q_ready stays low until the beat has been given (the edges are
in doc/interface.rst, Handshakes), so at most one read is outstanding.

Reset and init
--------------

core_rst_n is synchronous and active low. It enters a register at the top,
and the top's internal reset is stretched to at least four cycles there, so
that a one-cycle pulse still reaches every partition. The partition's reset
input is registered again at its entry. While the stretched reset is active,
and until each partition's busy output shows that its init has started,
every partition clock gate is forced on. Init then writes zero to every word
of every bank (256 cycles, banks in parallel) and raises init_done.

Both ready registers are cleared by core_rst_n itself, so no transfer
completes after the first edge at which the pin is low. They rise only when
all four partitions report init done after the reset, which is at least 258
cycles after the pin returns high.

Clocks and gating
-----------------

core_clk is the only clock: 889 ps in func mode (833 ps in the 1.2 GHz grade, see
Speed grades) and 10 ns in shift mode. The
top's tree feeds one clock gate per partition, placed next to that
partition's clock pin, plus the top's own gated groups and its two SRAMs.
Each partition gate's enable is computed one cycle ahead from every source of
a command for that partition (hash stage 3 of either stream, the retry
window, the sweep, the resolve stage) and from the partition's busy output,
and is registered. The gate's enable pin takes the OR of that register and
the reset's force register, and placement puts the OR cell next to the gate.
Inside the partition each pipeline stage and each bank is gated by its own
valid bits. Every gate's test enable is scan_en.

The top's tree is balanced so that each partition's flops see the clock, on
average, together with the top's own flops (the plan allows 30 ps between
them). Each partition's views record its flops' mean latency from the clock
pin at every corner, and the top delays each partition's pin by buffers until
the pin's arrival plus that latency meets the top's mean.

Speed grades
------------

The block is built in two speed grades from the same RTL, testbench, BANKS,
outline, macro and pin placement and power grid. The grade is a setting of
the one flow (``make GRADE=1200``), and the released 1.125 GHz grade is the
default. Each grade has its own sign-off levels, configurations and build
folders, and its period and the top's port budgets are written once, in
constraints/grade_GRADE.sdc, which the flow puts ahead of each level's
functional SDC. Scan shift runs at 10 ns in both grades, and the uncertainty
(25 ps setup, 8 ps hold) and the 5 % derates are the same.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz (GRADE=1125)
     - 1.2 GHz (GRADE=1200)
   * - core_clk in func mode
     - 889 ps
     - 833 ps
   * - top inputs, after the mean register clock
     - 355 ps
     - 333 ps
   * - top outputs, required after the mean register clock
     - 445 ps
     - 417 ps
   * - partition command inputs
     - 444 ps
     - 416 ps
   * - partition snapshot and status outputs
     - 534 ps
     - 500 ps
   * - sign-off levels
     - rve_slice, rve_top
     - rve_slice_1200, rve_top_1200
   * - build folder
     - build/flow
     - build/flow_1200

The 1.2 GHz grade keeps the released grade's share of the period at the top's
ports (355 and 445 of 889 ps). The partition's budgets follow from the top's
as in the released grade. A command leaves a spine register and must reach
the partition's pin within the top's register-to-port share, which is the
period less the top's output budget. A snapshot is registered again in the
spine, so it leaves the partition within the period less the top's input
budget.

The grades' flows differ only where the grade asks for it. Synthesis, the
floorplan, placement, the clock tree, routing and the ECO round run with the
same scripts and settings. The partition's outline is the frozen one of 427
rows of 3,204 sites, and the 1.2 GHz floorplans of both levels take their
signal pins from the released grade's floorplans, because the pin placer
follows the netlist, which differs between grades by a few cells. The ECO
round of both grades buffers an output port that a cell other than a buffer
or an inverter drives. The 1.2 GHz partition needed it on scan_out[1], and
the released grade's layouts have no such port, so they are unchanged.

Floorplan
---------

The partition is a rectangle of 1.5:1. Its core is sized for 53 % of the
area that the partition reaches in its final database: the scan netlist's
cell area times 1.25, which is the growth from taps, repair, the clock tree
and hold buffers measured on the first pass (runs/outline.rst), plus the
eight SRAMs (5,617.9 um2). The SRAMs stand in four columns of two on the west
side, with their pin edges facing across two bank channels, and the command
and snapshot logic runs along the east edge, where every pin lies (M4, the
middle 70 % of the edge). The partition routes on M2 to M6, and its supply
pins are its M6 straps.

The top places the four partitions two on each side of a 72 um spine, with
channels of 2 um at the die's edge, 6 um beside the spine and 10 um between
the north and south pairs, so the die follows from the partition's size.
Descriptor pins sit on the spine's north edge (M3 and M5) and verdict pins on
its south edge. The monitor's 30 x 30 um keep-out is centred in the spine with
its south edge 21 um north of the die's centre, and blocks cells and signal
wires on M1 to M7. The power straps on M5 to M7 cross it, so that the rows
along its edges are fed from above.
The two retry SRAMs sit at the spine's sides south of the centre. The top
routes on M2 to M7, and its power grid is described below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition core
     - 173.02 x 115.29 um, 19,947.0 um2 (1.501:1)
   * - partition utilization in the handed-on database
     - 52.1 % (cells with taps, tree and repair, and SRAMs, over the core)
   * - top die
     - 436.21 x 246.78 um, 107,648 um2
   * - bumps
     - 45 VDD and 45 VSS

These sizes come from the build of commit 258c128 and stand for the frozen
RTL (see RTL freeze below); check-outline holds the utilization and aspect of
every later build.

Power grid
----------

The partition has rails on M1 and M2 and straps on M5 and M6, and its M6
straps are its supply pins, 22 a rail. The top has the same rails and M5 and
M6 straps in its own rows, and runs M7, M8 and M9 over the whole die, the
partitions included. The M8 and M9 straps run to the die's edge, so that every
VDD and VSS bump of the 50 um grid (VSS 25 um east of VDD) lands on an M9
strap of its net.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each rail (um)
     - carries
   * - M7
     - 0.544
     - 5.377, VSS and VDD 0.2 um apart
     - the partitions' M6 pins and the spine's M6 straps up to M8
   * - M8
     - 1.6
     - 6.4, VDD and VSS alternating
     - current across to the bump columns
   * - M9
     - 3.2
     - 50, plus a second strap 12.5 um east of each bump strap
     - current along the bump columns to the bumps

The widths are the largest that the kit allows or that earlier builds passed
in the deck: M7's width table ends at 0.544 um, and M8 may be at most 2.0 um
wide. The pitches follow from a partition's current. A partition draws
30.8 mW in its sign-off run, 44 mA a rail at 0.70 V, and the top's share of
the drop is 1.9 %, or 13.3 mV, so the path from a partition to the bumps
must stay well under 0.3 ohm. The sign-off analysis feeds each partition
into the top at the middle of each of its M6 pins, on its centre line. The
bump grid puts one rail's column 8.5 um from that line and the other's
16.6 um away, in the west and the east pair alike. No shift of the 50 um grid
does better for both pairs, because their centre lines are 258.096 um apart,
8.1 um off the grid.

On the grid of release 1.0 (M7 at 10.8 um, M8 at 25 um and one M9 strap a
rail every 50 um) that path measured about 0.45 ohm, and the current files
of the sign-off analysis show where (runs/closure.rst):

* the current left each M6 pin through the M7 strap nearest the centre line,
  1.24 um away in the west pair and 2.34 um in the east pair, over a
  0.288 um pin (up to 4.6 mA in that piece),
* each M7 strap ran 25 um, 46 squares, between two M8 straps (5.8 mA in one
  segment),
* M8 carried it across to the bump column (6.6 mA in one segment).

An M7 pitch of 5.377 um, which is 258.096 um over 48, puts a VSS and VDD
pair astride the centre line of every partition, so that each pin reaches
M7 within 0.37 um, and doubles the M7 straps and their M6 vias. An M8 pitch
of 6.4 um gives 3.9 times the M8 of a 25 um pitch and cuts each M7 run
between M8 straps to 6.4 um. The second M9 strap of each rail doubles the
M9 that carries the current along the columns. The spine's M7 is then 20 %
strap, and its signal wire on M7 went from 18,017 um to 15,848 um with no
routing violation.

Scan
----

Every register is a mux-D scan flop. test_mode holds every SRAM's chip enable
low. Each partition has four chains and the top four of its own. Top-level
chain k (0 to 3) is the top's own, and chain 4 + 4p + c is chain c of
u_slice p, so no chain crosses a level.

RTL freeze
----------

The RTL is frozen at commit 7821bd6, whose rtl/ folder is that of commit
214e84e. The floorplan's sizes above come from it. A later change to rtl/
needs a reason from a report, a review or a failing test, and its commit
message names that reason.

The top's RTL changed twice after the freeze, each time because a run of the
testbench at the ports of rve_top failed on it:

.. list-table::
   :header-rows: 1

   * - commit
     - files
     - reason
   * - e3edbd4
     - rve_sched.v
     - finding FR-1: the flood check of the r_ready hole's slot counted two
       writes that the Safety rule leaves out
   * - 0a190ae, 31c8133, a4f2215
     - rve_sched.v, rve_retry.v, rve_resolve.v, rve_top.v, and in
       rve_slice.v only the macro RVE_BANKS that sets its BANKS default
     - findings FR-2 to FR-5: a free slot restarted the flood rule's wait
       count, a flooded bank's inserts waited past INSERT_BOUND with q_ready
       high, and rve_top at fewer than 8 banks neither passed BANKS to its
       partitions nor compared counters in the resolver

The partition's logic is unchanged, and at 8 banks its synthesized netlist and
layouts are the same, byte for byte, in both grades. The outline was
checked again on each new build.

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
the SRAM enables.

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
       and q_ready is low until the beat. STATUS is checked for init done and
       the epoch slot that the model expects.
   * - idle outputs
     - Every verdict output is 0 in a cycle without a beat.
   * - readies in reset
     - Both readies are low from the first edge at which core_rst_n is low.
       They rise together between 258 and 270 edges after it returns high.
   * - SRAM enables
     - After the first reset, each of the 34 SRAMs is enabled only to write
       or for a read that a probe, an insert, the sweep or a retry refill
       needs (see SRAM enable check below).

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
the same number of banks (6 to 8) and both retry SRAMs.

The check hashes every accepted descriptor with its own copy of the model,
with the seeds written on the query stream. A response is hashed before a
seed write accepted at the same edge, as the design does. Note that rve_tb's
own bookkeeping takes the write first: in test=config the response accepted
with the first seed write (edge 270) gets other partition-0 indices in the
bench's model than in the design. That run still passes, but the bench's
verdict check of that response rests on the wrong indices. From the first edge
after each reset ends, every edge at which an SRAM's chip enable is high must
fit one of these rules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - access
     - accepted when
   * - any write
     - always (init, drains of the pending writes, retry pushes)
   * - bank read for a probe
     - a response accepted at edge n reads at edge n+6, at the bank and word
       of its index in that partition
   * - bank read for an insert
     - a query accepted at edge n has one read open in each partition, at
       its bank and word, from edge n+6 on, until a read takes it
   * - bank read for the sweep
     - the word lies above the last sweep word read in that bank. A read
       below it starts a new sweep, at most once in 256 edges per bank.
   * - retry SRAM read
     - it reads back an entry that was written after the last reset and has
       not been read since

Any other enabled edge is a bench error that names the SRAM and the edge::

    BENCH FAIL [1234] sram check: partition 2 bank 4 SRAM enabled at edge 1234 for a read of word 17 that no probe, insert or sweep asked for

It counts into the run's errors, so the run ends with ``BENCH FAIL``. Each
run closes with a line of counts: inserts and probes seen, bank reads matched
to probes, inserts and sweep words, refills and writes.

A read that fits an open insert is matched to the insert first. If it also
fits the sweep, the next read of that word that fits nothing else is taken as
the insert's, because the sweep may read a word while an insert on it still
waits. A partition's clock is gated at the top, so an SRAM that takes no edge
in a cycle is not judged in that cycle.

The check cannot see the pending writes. A read of a word whose newest value
sits in the pending writes is accepted, as long as a probe, insert or sweep
asked for that word. The design never makes such a read, because the bank
leaves the SRAM off when the buffer holds the word (specification, Bank
model). ``make check-sram-enables`` covers that case. It binds monitors into
the RTL outside the sign-off runs, sorts every read by what takes its data at
the next edge, and fails on a read whose value a pending write replaces or
that nothing takes. The two checks differ in reach only: the bench check
runs in every run of both levels, mutants included, and the own script
looks inside the bank.

The check has these limits:

* Any read in rising word order passes as a sweep read, and a bank may
  start a new sweep every 256 edges, so not every stray read is reported.
  In the planted fault's idle run below, 96 stray reads of the 32 banks
  passed as sweep words, and 6,872 enabled edges were reported.
* A read that a request asked for, but whose data the bank then drops, is
  not seen here. The verdict and counter checks judge the data.
* The gate-level runs of the sign-off command were not run with the check.
  A netlist that renamed the SRAM instances beyond the paths above would
  fail every run at the map step (``cannot place the macro``).

The planted fault tests/cases/rve_sram_always_enabled.v is an SRAM wrapper
that enables its macro in every cycle. ``make checks-faults-rtl`` runs
test=idle on it (fault ``sram_bench``) and must see the check fail.

Runs
----

The runs are listed in design.json (the top) and designs/rve_slice.json (the
partition), in the same order. Review rows are those of the design review
document.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - plusargs
     - what the run exercises and checks
     - covers
   * - +test=workload
     - Queries in every cycle and responses beyond INSERT_BOUND in every
       cycle, across the first rotation with the sweep running. Measures
       probes and inserts per 1,000 cycles in a window of 768 cycles, the
       fixed latency, and the length of the sweep at full load, which must
       stay below 4,096 cycles. Gives the full-load activity for power.
     - DR-1, DR-2, DR-3, MB-2; specification, Probe pipeline and Insert
       issue and the retry queue
   * - +test=quarter
     - A window of 2,048 cycles at a quarter of both rates, then an idle
       window with the retry queue empty, then a passing response out of
       idle.
     - DR-6; power at quarter load
   * - +test=replay
     - Replays one cycle behind the first copy and 2 to 9 cycles behind it,
       keys recorded twice, and one response replayed at line rate across a
       rotation with inserts flowing. The inserts made during the flood pass
       afterwards. Then inserts in the slots of bypassed probes on every bank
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
       must pass.
     - DR-2, DR-4, CR-1, MB-1; interface, many probes on one bank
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
       also holds the sweep, combined and pending-write cases of Bank
       pipeline cases below, and ends past edge 40,000, so its watchdog is
       46,000 cycles.
     - CR-5, DR-6; specification, Bank model, Snapshot and the resolver's
       adjustment, and Epochs and the sweep
   * - +test=config
     - An access on each stream in the first cycle after init, every
       register read, the EPOCH_LEN floor, writes without effect, unused ops
       on both streams, decrements from 2 and from 15, and a probe of every
       counter of every partition after init (32,768 responses).
     - DR-5; interface, Descriptors and Configuration registers
   * - +test=reset
     - A reset with both streams valid in mid-traffic, accesses in the first
       cycle after init, registers and counters back at their reset values,
       and a one-cycle reset pulse in an idle window.
     - DR-7, CR-4; interface, Reset
   * - +test=gaps
     - A response alone in an idle window and its replay after 1 to 300
       cycles, and a key recorded again after its response was used.
     - DR-6
   * - +test=drain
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
       drop check each grant.
     - DR-1, DR-4, DR-6, CR-3, FR-1; interface, retry push and refill;
       specification, Flood rules
   * - +test=bound
     - A response just beyond INSERT_BOUND when idle and at full load, early
       responses whose outcome is free, and a deep retry queue behind one
       bank (FIGURE deep_queue_drops), whose inserts must pass later.
     - DR-8, MB-3; specification, Ordering bound
   * - +test=hash
     - Known answers of the hash, the independence of the four partition
       hashes over 4,096 key pairs, a key matching four partitions passes and
       keys matching three drop, and new seeds apply from the descriptor after
       the write.
     - CR-2; specification, Hash function
   * - +test=idle
     - No traffic after init and no sweep (EPOCH_LEN at its reset value) for
       3,072 cycles. The readies stay high and every verdict output stays 0.
       Gives the idle window for power (FIGURE idle_start_ns, idle_end_ns).
     - power at idle

Bank pipeline cases
~~~~~~~~~~~~~~~~~~~

Four sequences aim at the places where the probe word pipeline, the pending
writes and the insert merge meet one word. Each uses keys whose index is the
same in all four partitions, so one response tests a bank of every partition
at once, and each key's counters are kept out of the other probes of its run.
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

rve_slice 92 makes the bypassed-slot check fail on bank 6. No planted fault
has yet shown the reach checks of the other three sequences failing (the
sweep offsets met, the insert's read in a combined case, the share of
probes that read from the pending writes). The count checks behind them are
seen to fail on the mutants listed under Second draw.

Running the tests
-----------------

The sign-off command builds the testbench with Verilator and runs every
plusargs entry. Run it from the repository's root::

    signoff run signoff/rve_top.toml --only design,bench
    signoff run signoff/rve_slice.toml --only design,bench

Each run's log and a ``.cmd`` file that repeats it are written beside the
report. You can add ``+seed=N`` to a run to change the bench's random keys
(the default is 1). The twelve runs together took 8.1 seconds of simulation
in the top's bench check of run so_bench11, and 8.9 seconds in the
partition's, against a budget of 40 for each. With the bank pipeline cases
the top's figure is 9.9 seconds (run so_bench_pipe), against 8.4 for the
same check without them on the same machine (run so_bench_base).
test=config and test=epoch are the longest.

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
the ports, and it runs no flood of passing responses and no hole during the
sweep. The plain access check (access_ok) still counts the same two writes.
That is stricter than the Safety rule and costs inserts only, so it was
left as it is.

Mutants argued equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survive every run, and each is equivalent at the ports of
rve_top in func mode (scan_en and test_mode low) for the reason given.
Numbers are those of the sign-off command's mutants.csv for the level.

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
       test=replay.

rve_top 95 shortens the stretch of the internal reset from three edges after
the pin to one. The readies then rise two edges earlier, 261 edges after the
pin returns high in its run of test=config against 263 without it, which is
still inside the interface's window of 258 to 270.
The testbench checks that window, so the mutant survives. It would be caught
if the interface gave the exact edge.

Survivors not caught
~~~~~~~~~~~~~~~~~~~~

rve_top 28 (stage 8 of partition 3 ignoring a sweep write of its word) was
listed here before. The bypassed probes of test=epoch against the third
rotation's sweep now reach its case on every bank of every partition, and
the run catches it (run so_top). The survivor below changes the function,
but no run catches it.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level, number
     - change
     - case that would catch it
   * - rve_top 1
     - one bit of the probe hold's demand for partition 3, bank 2 (demand
       of at least 2 from SRAM edge T+4 on, in the decision cycle T)
     - In the netlist that the sign-off command mutates, the bit reads the
       demand of the later edges alone whenever the edge carries neither one
       write without a free slot nor two writes with one. The hold is then
       one higher when the edge is free and has no write, and one or two
       lower when it has two writes and no free slot. The lower case needs
       an access claimed at T. An access granted against ACCESS_LIMIT
       leaves at most 4 entries at T+3, and the bit decides only with 5. An
       overdue access needs probe reads of the bank in the claims before
       it, whose decrements make the later demand at least 2, and the bit
       then does not decide either. So the mutant can only hold r_ready one
       cycle longer than the Safety rule, with 5 entries at T+3. The bench
       does not predict r_ready edge by edge, so it cannot see that.
       Catching it needs a checker of r_ready built from the Safety rule
       and a sequence with 5 entries at T+3, no write and a free slot at
       T+4, and a later demand of exactly 2. Neither is written yet.
       The bursts of test=bank fill every bank of every partition to the
       hold limit from empty pending writes. A hand-made variant that lowers
       every bit of that demand failed test=bank there (a decrement lost,
       then r_ready held to the watchdog), but the drawn mutant passes it.
       The monitor named under rve_top 14 saw the drawn bit change no
       bank's check in the same six runs.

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
was replayed with the testbench of this branch on the mutant benches of runs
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

The mutant bench of the partition's draw fails test=epoch with no mutant
(``+signoff_mutant=0``), at a response of answer-by-bank that passes once
more than its key was recorded (edges 16,683 and 26,891 with ``+seed=1``,
21,251 with ``+seed=2``). The same runs pass on the RTL, on the top's draw
with no mutant, and in gatesim of both levels on their synthesized and final
netlists (runs so_gs and so_gs_slice). The partition's mutant check needs
every run to pass with no mutant, so with this testbench it would fail on
that draw until the cause is found. The mutants above fail elsewhere in the
run, at the sequence named.

The survivors below change the function at the ports, or break a rule of
the specification, and no run catches them.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - level, number
     - change
     - case that would catch it
   * - rve_slice 101
     - test_mode no longer holds bank 6's SRAM disabled. Func mode is
       unchanged, but the rule that test_mode holds every SRAM's chip enable
       low (specification, Scan) is broken in scan mode.
     - A shift run with test_mode high that fails when any SRAM's chip
       enable rises. No bench run drives test_mode, and the scan shift
       simulation checks the chains only.
   * - rve_top 6
     - Window entry 6 is never issued to partition 3 and does not count as
       waiting there. It is issued once an older entry leaves and it moves
       down. Reordered inserts are free, but the entry can miss the hole
       that the flood rule owes it.
     - Seven window entries, the one at position 6 waiting only for a bank
       of partition 3 that a probe stream reads in every cycle, and the six
       older ones waiting on banks of partitions 0 to 2 that the same stream
       reads. At the first hole the entry must be granted, which the flood
       run's grant check would see.
   * - rve_top 15
     - The flood check of partition 3, bank 4 also refuses the hole's slot
       whenever the demand that it steps back over the later SRAM edges
       (e5_plain) is 2 or more. A flood of probes on the bank gives that,
       because each unresolved probe counts as a write. Where only the flood
       rule would grant the slot, because the pending writes are above the
       access limit, the waiting insert or sweep gets no hole until the
       flood ends.
     - The flood run with passing responses on partition 3, bank 4, which
       keep the bank above ACCESS_LIMIT, and its grant check. The flood run
       floods partition 0 with responses that drop, where the plain access
       check grants the slot anyway.
   * - rve_top 32
     - The flood check of partition 3, bank 3 always refuses (its flood_ok
       is held low). Under the flood rule the hole's slot is then granted
       there only after a grant on the bank in the claim before, or when the
       probe resolving in that cycle drops.
     - The same case as rve_top 15, on partition 3, bank 3.
   * - rve_top 96
     - Bank 5 of partition 2 enables its SRAM for a read whose word the
       pending writes hold. The merge takes the buffer's copy, so the ports
       see no change, but the bank no longer leaves the SRAM off for that
       read.
     - Any read of a pending word in that bank. ``make check-sram-enables``
       sorts such reads as superseded, and so should fail here, but it was
       not run on this mutant.

The testbench's SRAM enable check lets rve_slice 92 and rve_top 96 through
for two reasons. It accepts any bank read at edge n+6 of a response accepted
at edge n, at that response's bank and word, and has no model of the bypass
flag. A bypassed probe's read therefore fits the rule for a probe read. In
the partition's draw, the test=config run of rve_slice 92 matched 11,290 bank
reads to probes, against 8,218 in the run without a mutant, and reported
none of the 3,072 extra reads. Because a probe is never refused, the check could apply the
scheduler's rule itself and refuse a probe read when a response of the same
partition, bank and word was accepted one to four edges earlier. The check
also cannot see the pending writes (see SRAM enable check above), so a read
that the buffer makes useless passes as long as a probe, insert or sweep
asked for its word. Neither change was made, since the bench is not tuned
on this draw.

The survivors below are argued equivalent at the ports of rve_top in func
mode:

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
* rve_top 14, WAIT_LIMIT read as 72 in one bank's wait count. The count
  saturates at 72 instead of 64, and only its bit 6 (overdue) is read, which
  is set alike from 64 to 72.
* rve_top 19, partition 0's init_write not masked by its reset. During reset
  every bank of the partition writes 0 to word 0, because init_active is set
  and init_word is 0 from the first reset edge. Init clears every word
  afterwards, and nothing is read meanwhile. These enables are writes, which
  the enable rule allows.
* rve_top 106, active_last held at 0, so the scheduler's safety gate closes
  one cycle earlier after activity. In the last active cycle no probe, claim
  or access is in flight and the stepped occupancy is at most 1, so the
  safety registers already hold 1, the value that the extra edge would load.

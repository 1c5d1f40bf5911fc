Maipu-RVE interface
===================

This page gives what you see at the ports of rve_top and rve_slice, the
configuration registers, and the outcome wherever two requests meet on one
word, counter, bank slot or resource. It is written so that you can verify
the block from it. Edges are counted as in doc/spec.rst: a transfer is
accepted at the rising edge at which valid and ready are both high, and that
edge is edge 0 of the descriptor.

Ports of rve_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - core_clk
     - in
     - 1
     - the only clock: 889 ps in func mode, 10 ns in shift mode
   * - core_rst_n
     - in
     - 1
     - synchronous reset, active low
   * - q_valid, q_ready, q_desc
     - in, out, in
     - 1, 1, 384
     - query stream: inserts and configuration packets
   * - r_valid, r_ready, r_desc
     - in, out, in
     - 1, 1, 384
     - response stream: probes
   * - v_valid, v_readback, v_tag, v_pass
     - out
     - 1, 1, 48, 1
     - verdict stream, no ready
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - scan mode, from the chip's TAP; holds every SRAM disabled
   * - scan_in, scan_out
     - in, out
     - 20, 20
     - scan chains; chain 4 + 4p + c is chain c of partition p

q_ready, r_ready and every verdict output come straight from registers. In
func mode scan_en and test_mode are 0.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 383:380
     - op: 0 record (query stream) or check (response stream), 1
       configuration write, 2 configuration read, others ignored
   * - 379:332
     - tag
   * - 331:204
     - source address (IPv4 in the low 32 bits)
   * - 203:76
     - destination address
   * - 75:60
     - source port
   * - 59:44
     - destination port
   * - 43:28
     - DNS ID
   * - 27:0
     - question-name hash

A configuration packet carries a register address in bits 331:316 and write
data in bits 315:284. Configuration packets are taken only on the query
stream. A descriptor with an op that its stream does not use is accepted and
has no effect, and on the response stream it gives no verdict beat.

The key of a query is bits 331:0. The key of a response is the same fields
with source and destination swapped (addresses and ports), so that a response
has the key of its query. doc/spec.rst gives the hash of a key.

Verdict stream
--------------

A response accepted at edge n gives one verdict beat in the cycle that begins
with edge n+11: v_valid = 1, v_readback = 0, v_tag = the response's tag,
v_pass = 1 if it passed. The consumer must take a beat in every cycle. In a
cycle without a beat every verdict output is 0.

A configuration read accepted at edge n gives a read-back beat in the cycle
that begins with edge n+14: v_valid = 1, v_readback = 1,
v_tag = {address, data}, v_pass = 0. The top holds r_ready low at edge n+3,
so no verdict is due then. The data is the register's value at edge n+1.

Handshakes
----------

r_ready is high in every cycle except during reset and init, at the read-back
hole, and when the pending-write hold rule or the flood rule of doc/spec.rst
holds it. The hold rule fires when several probes within a few cycles read
one bank, and lasts until that bank is safe again (doc/spec.rst, Safety
rule); the flood rule takes a share of the response stream while probes
flood one bank that inserts wait for (doc/spec.rst, Flood rules). q_ready is low during reset
and init and after a configuration read. For a read accepted at edge n,
q_ready is low at edges n+1 to n+15, so the next query can be accepted at
edge n+16 at the earliest and reads are taken at least 16 edges apart.
q_ready also falls for the retry queue: while fewer than 16 of its entries
are free, and once an insert has waited about 960 cycles in it, until the
queue is empty again (doc/spec.rst, Insert issue and the retry queue).

A source may lower valid, or change its descriptor, before its transfer is
taken.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000 to 0x0003
     - SEED0 to SEED3
     - read, write
     - 0
     - seed of partition 0 to 3
   * - 0x0004
     - EPOCH_LEN
     - read, write
     - 0x0010_0000
     - sets the epoch period (see Normal operation). A written value below
       4,096 is stored and read as 4,096.
   * - 0x0005
     - STATUS
     - read
     - 
     - bit 0 init done, bits 2:1 current epoch slot, bit 3 sweep running,
       bits 13:4 retry queue entries (0 to 520, saturating at 1,023),
       bits 31:14 read 0

Reads of any other address return 0, and writes to them or to STATUS have no
effect. A write accepted at edge n is used by descriptors of either stream
accepted at edge n+1 or later. Changing a seed leaves the counters as they
are, so write the seeds before traffic.

Reset
-----

If core_rst_n is low at edge n, both readies are low from edge n on. A
transfer completed at edge n itself is discarded. Every descriptor in flight
is discarded and its beat is not given: from edge n+1 on, v_valid is 0 until
a new descriptor is accepted. After the pin returns high at edge m, the block
clears every counter and rises both readies together at an edge between m+258
and m+270, and accepts a transfer in the first cycle after that. A reset of
one cycle behaves like a longer one, whatever the block was doing. After a
reset the configuration registers hold their reset values, the current epoch
slot is 0, and every counter is 0.

Normal operation
----------------

A query with op 0 records its key: one counter in each partition, in the
epoch slot current when the scheduler first takes it, is incremented,
saturating at 15. A response with op 0 passes only if, in every partition,
some live slot (current, previous and the one before) holds a nonzero
counter at its index, after the decrements of responses already passed. A
passing response decrements, in each partition, the oldest live nonzero
counter at its index. A second copy of a response therefore drops, unless two
queries with that key were recorded.

The epoch rotates EPOCH_LEN edges after the edge at which the readies rise,
and then every EPOCH_LEN + 1 edges, or later if the sweep has not finished. At
a rotation the oldest live slot stops being live and is cleared in the
background. A query is therefore forgotten between two and three epochs after
it was recorded. doc/spec.rst (Epochs and the sweep) gives the edge from which
a written EPOCH_LEN counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - on
     - outcome
   * - probe and probe
     - one counter
     - In acceptance order. A response accepted one or more cycles after a
       passing response on the same counter sees that decrement. With fewer
       than 8 banks, two indices with equal words and groups whose bank
       fields differ by BANKS name one counter (doc/spec.rst, Counters and
       indices). Of two copies of a response recorded once, the first
       passes and every later one drops.
   * - probe and probe
     - one bank slot
     - Both are served. The second copy of a word within four cycles is read
       from the pipeline and does not enable the SRAM.
   * - probe and insert
     - one counter
     - The order is free until the insert has reached every partition. A
       response accepted more than INSERT_BOUND = 1,024 cycles after the
       query sees the insert if q_ready did not fall for the queue in the
       1,024 cycles after the query's acceptance.
   * - insert and insert
     - one counter
     - Both increments are applied, in any order. The result is the same.
   * - insert and insert
     - one word
     - Each insert is issued by the Insert issue rule as if it were alone.
       One that finds the word in the pending writes takes it from there
       with the SRAM off; otherwise it reads the SRAM at its own claim. Both
       writes land, the later one on top of the earlier.
   * - insert and sweep
     - one word
     - Both are applied. The sweep clears only the retired slot, and inserts
       never write the retired slot.
   * - decrement and rotation
     - one counter
     - The slot is chosen with the live mask in force at edge 9 of the probe.
       If that slot is retired before the decrement lands, the decrement
       still applies (saturating at 0), and the sweep clears the slot anyway.
   * - probe and rotation
     - live mask
     - A probe uses the live mask in force at its edge 9, in all four
       partitions alike.
   * - insert and rotation
     - epoch slot
     - An insert takes the current slot at its first claim and keeps it in
       all four partitions.
   * - read-back and verdict
     - verdict slot
     - The read-back beat uses the slot of the r_ready hole at edge n+3; no
       verdict is ever displaced.
   * - configuration write and descriptor
     - seed
     - A descriptor accepted at the edge after the write uses the new value.
   * - retry push and refill
     - one SRAM
     - The push is written first; the refill waits one cycle. No entry is
       lost or reordered.
   * - decrement and access
     - one bank, one edge
     - The bank applies the access, then the decrement, and writes once.
   * - many probes
     - one bank
     - r_ready is held while the bank is unsafe. No decrement is lost. Once
       an insert or the sweep has waited 64 cycles for that bank, r_ready is
       held for one cycle in every nine while the bank stays overdue and the
       probes read it in every slot but the holes', and the hold rule adds
       runs of up to about 8 cycles. Each hole's slot goes to the waiting access if the
       bank is safe against PROBE_LIMIT with it, and otherwise drains a
       pending write, so the access may need a second hole, and the bank
       takes one insert in 18 cycles while it holds a pending write. With 8
       banks the backlog took 8.5 % of the response stream's cycles at one
       query on that bank in 32 cycles and 39 % at one in six. Whether the
       queries fire the insert bound guard depends on the traffic, not on
       their rate alone: in the measured runs it fired at some spacings of
       19 cycles and less, and in none at 6 to 8, 11 to 16 and 20 or more
       (doc/spec.rst, Flood rules).

Ports of rve_slice
------------------

The partition is driven only by rve_top. Every input but scan_en and
test_mode is registered at the partition edge, and every output comes from a
register. scan_en and test_mode are static in each mode and go straight to
the clock gates and SRAM wrappers. Command fields are
valid at the edge at which the matching valid is high.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - core_clk
     - in
     - 1
     - the partition's gated clock. It has every edge at which core_rst_n is
       low, the edge at which a command arrives and the edge after it, and
       the second edge after every edge at which busy is registered high.
       Other edges may be left out.
   * - core_rst_n
     - in
     - 1
     - synchronous reset from the top, active low. A command that arrives
       at an edge at which core_rst_n is low, the first such edge included,
       leaves nothing behind once init has cleared every word.
   * - scan_en, test_mode
     - in
     - 1, 1
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - the partition's four chains
   * - cmd_probe_valid, cmd_probe_bypass, cmd_probe_index
     - in
     - 1, 1, 13
     - probe read of a group; bypass: take the word from the probe word
       pipeline
   * - cmd_access_valid, cmd_access_index, cmd_access_slot
     - in
     - 1, 13, 2
     - insert: increment the slot of the group
   * - cmd_sweep_valid, cmd_sweep_slot
     - in
     - 8, 2
     - sweep read in each bank whose bit is set (bits of banks beyond BANKS
       are ignored): clear the slot in all four groups of the word at the
       bank's sweep pointer, then advance the pointer
   * - cmd_dec_valid, cmd_dec_slot
     - in
     - 1, 2
     - decrement of the probe whose command arrived six edges earlier
   * - snapshot
     - out
     - 16
     - the probe's group, two edges after its command arrived
   * - busy
     - out
     - 1
     - reset, init, pending writes or any valid pipeline stage
   * - init_done
     - out
     - 1
     - every word has been cleared since the last reset

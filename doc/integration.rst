Maipu-RVE integration notes
===========================

Maipu-RVE is handed to chip integration as one hardened block, rve_top, which
holds four copies of the hardened partition rve_slice. You place rve_top
behind the parser of one pair of 400GbE ports, feed it core_clk and its
supplies, and drive its test ports from the chip's IEEE 1149.1 TAP. The
ports, registers and the outcome of every collision are specified in
doc/interface.rst, and the design in doc/spec.rst.

Views
-----

``make views`` builds both levels from this repository (see the README) and
writes their hand-off views to build/views/rve_top/ and build/views/rve_slice/;
``make signoff`` runs it too. ``make views GRADE=1200`` writes the 1.2 GHz
grade's views to build/views/rve_top_1200/ and build/views/rve_slice_1200/,
with the same file names. The views are not kept in the repository. Each
folder holds a MANIFEST with the grade, the commit and each file's SHA-256.

You pick a grade by the core_clk that the chip gives the block, and take every
view from that grade's folder, because the Liberty, netlist, SPEF and SDC of
the two grades differ. Both grades have the same outline, pins and supply
pins, so a floorplan made with one grade's LEF abstract takes the other.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views/LEVEL/
     - written by
   * - GDS
     - LEVEL.gds
     - the GDS merge of the handed-on stage (rve_top eco, partitions merged
       in; rve_slice eco)
   * - LEF abstract
     - LEVEL.lef
     - write_abstract_lef on the handed-on database, with the SS view
   * - Liberty, SS, TT and FF
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - write_timing_model, one session with that corner alone, from the
       constraints without port drivers (``::rve_views``), so that the
       clock port's driver is not counted into every arc
   * - netlist
     - LEVEL.v
     - write_verilog of the handed-on database, fill and taps left out
   * - SPEF, SS, TT and FF
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - sign-off's extraction (``signoff run --only parasitics``); the kit has
       one set of extraction rules, so the three files hold the same values
   * - SDC, func and shift mode
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints/grade_GRADE.sdc followed by constraints/LEVEL.func.sdc, and
       a copy of constraints/LEVEL.shift.sdc

The top's Liberty times rve_top with the partitions' own Liberty inside, so
it leaves out the paths inside the partitions, as sign-off's top run does;
runs/flat_timing.rst has the flat timing across both levels.

Clock and port budgets
----------------------

core_clk is 889 ps in func mode in the 1.125 GHz grade and 833 ps in the
1.2 GHz grade, and 10 ns in shift mode in both. The block's budgets count from
the mean clock arrival at its registers. Sign-off measured it at 415 ps (SS),
309 ps (TT) and 248 ps (FF) on the 1.125 GHz layout of commit e3edbd4, with a
clock skew figure of 27.5 ps and a port skew figure of 9.8 ps, and at 422 ps
with 26.4 ps and 10.6 ps on the 1.2 GHz layout of commit 79caa5d
(runs/grade_1200.rst). The
chip must deliver its inputs and take its outputs within these budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - 1.125 GHz, from the mean register clock
     - 1.2 GHz, from the mean register clock
   * - q_valid, q_desc, r_valid, r_desc, core_rst_n, scan_en, test_mode,
       scan_in
     - inputs arrive at most 355 ps after it
     - inputs arrive at most 333 ps after it
   * - q_ready, r_ready, v_valid, v_readback, v_tag, v_pass, scan_out
     - outputs are required at most 445 ps after it
     - outputs are required at most 417 ps after it

Inside the block, flat timing across both levels gives the partitions'
registers a mean clock arrival 8.4 to 13.0 ps after the top's at SS and 6.2
to 14.5 ps after at FF in the 1.125 GHz grade, and -0.2 to 9.4 ps and 7.0 to
12.6 ps in the 1.2 GHz grade (make flat-timing on the layouts of commit
a4f2215, runs/flat_timing.rst), inside the plan's 30 ps
(runs/flat_timing.rst).

Floorplan, pins and supplies
----------------------------

The die is 436.21 x 246.78 um. Descriptor and clock pins sit on the north
edge of the central spine (M3 and M5), and verdict, scan and test pins on its
south edge. Every pin stands where it stood in releases 1.4 and 1.5: the north
pins are placed by rule, and the south pins come from a table written from the
release 1.5 floorplan (flow/rve_top/south_pins.txt). The block routes signals on M2 to M7, and M8 and M9 carry power
only. The thermal and process monitor's 30 x 30 um keep-out lies in the
spine with its south edge 21 um north of the die's centre, and blocks M1 to
M7; power straps cross it.

The supplies enter at bumps on a 50 um grid, VDD and VSS 25 um apart, each
pin a 16 um length of an M9 strap: 45 VDD and 45 VSS pins. The grid of M7,
M8 and M9 is given in doc/spec.rst (Power grid). Sign-off gives 1.04 % (VDD)
and 1.05 % (VSS) of static drop at full load, and the own IR map 1.41 % and
1.32 % for both levels together at 1.25 times full load (runs/ir_maps.rst).

Scan and test
-------------

Every register is a mux-D scan flop. There are 20 chains: chains 0 to 3 are
the top's own, and chain 4 + 4p + c is chain c of partition p. The chip's
TAP sets test_mode for scan mode, which holds every SRAM's chip enable low,
and drives scan_en for shift at up to 100 MHz. In func mode both must be 0.
The shift run of ``make checks`` flushes every chain of the routed netlists.

Equivalence
-----------

Sign-off proves each level's routed netlist equal to its synthesized netlist
(equiv), and to the RTL (rtl), register by register in func mode with
scan_en at 0. Both proofs close on rve_slice. On rve_top the equiv proof
closes, and the rtl proof leaves 94 of its 14,314 compare points undecided.
The sign-off command then runs 64 random simulations of 20,000 cycles each on
them, which found no difference, and the check passes with a note that it is
not a full proof. The list comes from points.txt of the rtl check of the
release run.

The 94 points are the stage-1 index registers of the eight hash units, the
insert and probe unit of each partition (hash[0].u_insert.s1_index to
hash[3].u_probe.s1_index, 11 to 13 of the 13 bits of each). Each index bit is
the parity of the partition's row mask applied to the 64-bit fold of the key,
with the seed added, so it is an XOR of 143 to 236 key and seed bits.
Synthesis shares partial XORs between the 13 bits of a unit in another way
than the RTL states them, and the SAT sweep of the check stops at 3,000
conflicts a point, which such wide parities exceed. The other 14,220 points,
the later index stages among them, are proved.

The project's own proof closes them. The equivalence checker proves both
levels' netlists equal to the RTL in func mode, with scan_en held at 0 and
the scan outputs left out, because scan is added in layout. The SRAMs are
black boxes at both levels and the four partitions at the top, so the top's
proof and the partition's own together cover the placed block. CI proves
both placed netlists at every landing (``make ci-equiv-slice`` and ``make
ci-equiv-top``), with each level's synthesis stages as hints, without which
the top's proof gives no answer (runs/equivalence.rst).

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - black boxes
     - compare points
     - proof time
   * - rve_slice
     - placed, in CI
     - 8 SRAMs
     - 909
     - 7 s
   * - rve_top
     - placed, in CI
     - 4 partitions, 2 SRAMs
     - 612
     - 10 s
   * - rve_top
     - final, once (runs/equivalence.rst)
     - 4 partitions, 2 SRAMs
     - 612
     - 9 s

The note stays in sign-off's report, because its check does not read the
synthesis stages. You can see the top's proof fail on a planted fault in a
hash unit with ``make ci-faults``.

Reset
-----

core_rst_n is synchronous and active low. Both readies fall at the first
edge at which it is low, and rise together 258 to 270 cycles after it
returns high, once every partition has cleared its counters.

Power per load
--------------

Standard-cell power of the 1.125 GHz grade from the testbench's activity on
the routed netlists (``make power`` on the layouts of commit a4f2215,
runs/power.rst), typical corner, SRAMs apart:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - SRAMs, by the specification's 2.0 / 0.05 mW
   * - full
     - 54.3 mW
     - 67.0 mW
   * - quarter
     - 20.2 mW (37.3 %)
     - 9.4 mW
   * - idle
     - 3.9 mW (7.1 %)
     - 1.7 mW

Open items
----------

After the top's RTL repair (runs/rtl_repair.rst), every level of both grades
gives SIGNOFF PASS in the working build on the layouts of commit a4f2215, and
the own scripts of power, IR, flat timing and checks pass on them. No release
run from a clean checkout has been made of it. The partitions' flops see the
clock within the plan's 30 ps of the top's (Clock and port budgets). The top
is handed on at its eco stage, with a hold margin of +10.3 ps and a setup
margin of +67.8 ps at 1.125 GHz, and +10.1 ps and +35.3 ps at 1.2 GHz. Its
pins have not moved since release 1.4, and the partition's layout is that
of release 1.5. The testbench's open points are listed in the README and in
doc/testplan.rst and runs/mutants.rst. Among them, the top's mutant draw
with seed 5 catches 23 of 30, under the 85 % bar.

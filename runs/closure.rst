Closure by class
================

Each section is one class of sign-off failure from the first pass
(first_pass.rst), with the run that showed it, the cause, the fix and the
run that shows the result.

Partition slew (electrical)
---------------------------

Run signoff_slice (final layout, commit 2d16268) found three scan-enable
pins over the SDC's 0.15 ns limit with sign-off's parasitics::

    rebuffer3814/A                          0.150000    0.178777   -0.028777 (VIOLATED)
    snapshot[15]$_DFFE_PP_/SE               0.150000    0.177177   -0.027177 (VIOLATED)

The flow's own extraction had kept these nets under the limit, so repair
never saw them. The ECO stage (flow/rve_slice/eco.tcl) times the final
layout on sign-off's extraction of that very layout and repairs slew there.
Run so_slice_elec (``--only slack,electrical`` on the ECO layout of commit
25d93c3) passed, and its worst slew pin in shift mode at SS was::

    clockgate$_52/SE                        0.150000    0.134271    0.015729 (MET)

On the larger core of commit b011b5d the final layout already met the limit
on sign-off's parasitics, and the ECO round changed no cell. Run
signoff_slice3 (whole run) passed electrical, with this worst pin::

    clockgate$_784/SE                       0.150000    0.129905    0.020095 (MET)

Not done: the scan-enable net is still buffered by the general repair, not
built as a tree of its own at placement, and the flow's wire model was not
fitted to sign-off's extraction. The ECO stage stays in the flow as the
guard for both.

Top DRC
-------

Run signoff_top (commit 2d16268) reported about 7.2 million ACTIVE and FIN
markers in the spine. That GDS had the partitions placed mirrored wrongly,
which the merge fix of commit a9c3249 mended (flow/merge_gds.py now places
each block from the DEF's placement and the LEF's size). Run so_top_drc
(``--only drc`` on the GDS of commit 25d93c3) passed drc: no marker outside
the 14 rules that stock blocks break too (116,334 markers there, not judged).
The deck ran on 207 of the die's 1,032 windows, which sign-off draws by
seed, so the rest of the die was not checked in that run. Run so_top3 checks
the GDS of commit c757914 again.

Top IR drop
-----------

Run signoff_top gave 5.09 % on VDD and 5.41 % on VSS against the top's
1.9 % share. The project's own IR map (ir_maps.rst), which draws each
partition's current over its M6 pins, showed that the grid itself was short
of bumps: pdngen ended the M8 and M9 straps at their last via, so the outer
row of bumps on each rail found no strap, and each rail had 36 bumps in four
rows where five fit. Commit c757914 runs the M8 and M9 straps to the die's
edge (-extend_to_boundary), which gives 45 bumps a rail.

Run so_top3 then passed ir at 1.46 % and 1.82 %, but that pass does not
stand: its analysis drew 22 mW in all, the top's own cells alone, because no
partition run had judged that partition GDS, so the partitions drew nothing.
Run so_top4 (commit 97acd09's layout, with the partition's run so_slice4 on
the same GDS) draws 209 mW and fails:

.. list-table::
   :header-rows: 1

   * - rail
     - signoff_top (36 bumps)
     - so_top4 (45 bumps)
     - own IR map at 1.25 times full load, top share (45 bumps)
   * - VDD
     - 5.09 %
     - 4.35 % at u_slice3's node
     - 2.27 % (limit 2.375 %)
   * - VSS
     - 5.41 %
     - 3.77 % at u_slice2's node
     - 2.02 %

Sign-off's load differs from the specification's in two ways. Each partition
is one node of the top's mesh at the partition's centre, tied to the middle
of each of its M6 pins, and each SRAM draws its Liberty's own power (3.16 mW,
every cycle) with the configured 2.0 mW added on top, so a partition draws
about 47 mW where the specification's figures give about 25 mW at full load
(power.rst). The worst node of both rails is a partition node. The row stays
in signoff/pending as a tool limit, and the project's own IR map, which
passes, stands in for it.

Top IR drop, release 1.1
------------------------

Two causes of the top's IR item lay in the design, not in the sign-off
command, and both were changed.

The partition's sign-off configuration added 2.0 mW to each SRAM on top of
the Liberty's own 3.16 mW (every cycle), so each SRAM counted twice. The
Liberty's figure alone is above the specification's 2.0 mW for an enabled
macro, so the configured figure was taken out (signoff/rve_slice.toml says
why). A partition then draws 30.76 mW at sign-off instead of 46.76 mW.

The top's grid was thin where the partitions' current rises. In the release
run's VDD.current.csv each partition's current left the middles of its M6
pins through the one M7 strap beside its centre line (up to 4.6 mA over the
1.24 um or 2.34 um of 0.288 um pin to that strap, 5.8 mA in one M7 segment
at 90.28, 116.85 um) and crossed to the bump column on M8 (6.6 mA in one
segment at 82 to 90, 67.8 um). flow/rve_top/pdn.tcl now puts the M7 pairs
at 5.377 um with a VSS and VDD pair astride each partition's centre line, M8
at 6.4 um instead of 25 um, and a second M9 strap of each rail 12.5 um east
of each bump strap (doc/spec.rst, Power grid, derives them). The new run's
largest segment currents are 2.5 mA on M6, 1.3 mA on M7, 2.5 mA on M8 and
3.8 mA on M9 next to a bump.

Each step was run with ``--only power,ir`` on its own layout (so_top_ir0 on
the grid of release 1.0 rebuilt, so_top_ir1 on the new grid), both with the
partition's 30.76 mW from its whole run on the unchanged partition layout.
The own IR map (``make ir-maps``, 1.25 times full load, top's share) ran on
the new layout:

.. list-table::
   :header-rows: 1

   * - run
     - partition power
     - top grid
     - VDD
     - VSS
   * - release run (signoff/rve_top, layout of e3edbd4)
     - 46.76 mW
     - release 1.0
     - 4.35 % at u_slice3's node
     - 3.78 % at u_slice2's node
   * - so_top_ir0
     - 30.76 mW
     - release 1.0
     - 2.86 % (20.0 mV) at u_slice3's node
     - 2.48 % (17.4 mV) at u_slice2's node
   * - so_top_ir1
     - 30.76 mW
     - new
     - 1.04 % (7.3 mV) at u_slice3's node
     - 1.31 % (9.2 mV) at a clock buffer north of the keep-out
   * - own IR map, release 1.0
     - specification's load
     - release 1.0
     - 1.98 %
     - 2.23 %
   * - own IR map, new grid
     - specification's load
     - new
     - 1.21 %
     - 2.02 % at the same clock buffer

Both rails now pass at 1.9 %, so the pending row is gone. The worst VSS node
of both analyses is now a cell in the row along the keep-out's north edge
(220.37, 174.42 um). The keep-out takes out the M5 to M7 straps over it, so
that row's VSS rail is fed from the keep-out's sides. It passes with margin
and was left as it is.

Top DRC, M4 spacing
-------------------

Run so_top4 (layout of commit 214e84e) failed drc on M4.S.2, which stock
blocks do not break: 38 markers in the 220 of 1,100 windows that the run
drew, at the same places in every partition::

    fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at
    (309.14, 29.96) in rve_top, (309.14, 32.26) in rve_top, ...

Each marker is a pair of edges 30 nm apart, at x = 125.019 and 125.049 um of
the partition, beside SRAMs g_bank[6] and g_bank[7] (placed R0 at x =
124.995 um, pins on their west edge). The first reading took the second shape
for the router's via on the pin's own net, and commit 258c128 blocked V4 over
the SRAMs for the router, which changed nothing (run signoff/rve_top on
258c128, same 38 markers). Reading the partition's DEF at those places shows
the cause. The shape at 125.049 is the M4 cover of a VIA45 of the supply
grid (VSS or VDD), which pdngen drops where an M5 strap (x = 124.98 to 125.10)
crosses the SRAM's M4 supply pin. The SRAM's supply pins start at x = 0.048
um of the macro, 24 nm past the end of its signal pins (x = 0 to 0.024), and
the via's M4 cover starts at 0.054, 30 nm from the signal pin of another
net. The router's checker leaves supply wires to the deck, so no flow report
shows it. The SRAMs placed MY, and those whose edge no strap crosses, have
no such via.

The grid step now takes out every supply via whose M4 cover comes within
40 nm of an SRAM's M4 signal pin, and stops if that leaves any supply pin
shape of an SRAM without a via of its own net (rve_clear_macro_pin_vias in
flow/common.tcl, called from both levels' pdn.tcl). It took out 50 of the
3,080 vias over the partition's SRAMs and none at the top. Asked to clear
20 um instead of 40 nm, it stops with "880 supply pin shapes of the macros
have no via left". The ineffective V4 blockage was removed.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - M4.S.2 markers in the 220 drawn windows
     - drc
   * - signoff/rve_top
     - 258c128
     - 38
     - FAIL
   * - signoff/rve_top
     - via clearance (this change)
     - 0
     - pass

The partition's own run draws 44 of its 216 windows and missed these places
on both layouts, so the top's run is the one that shows the change. Both
whole runs on the new layout are in signoff_rve_slice.txt and
signoff_rve_top.txt.

DRC over more of the die
------------------------

A whole run's drc draws 44 of the partition's 216 windows and 220 of the
top's 1,100, by seed. Four more seeds were run with ``--only drc --seed N``
at each level, each with its own folder, on the layouts that release 1.1
ships (the partition's layout is that of release 1.0, the top's is that of
commit 4cfe5da with the new grid). Every run passed, with no marker outside
the rules that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - seed
     - windows drawn
     - judged markers
     - stock-rule markers (not judged)
   * - rve_slice
     - whole run on the partition's layout
     - default
     - 44 of 216
     - 0
     - 19,445
   * - rve_slice
     - drc_seeds/rve_slice_s2 to s5
     - 2, 3, 4, 5
     - 44 of 216 each
     - 0 each
     - 18,904, 19,229, 19,015, 17,950
   * - rve_top
     - so_top_lay1 (layout, decks and timing groups)
     - default
     - 220 of 1,100
     - 0
     - 288,997
   * - rve_top
     - drc_seeds/rve_top_s2 to s5
     - 2, 3, 4, 5
     - 220 of 1,100 each
     - 0 each
     - 289,151, 289,889, 286,113, 289,005

Draws overlap. Taken from the extents of the window files that each run
keeps, the five runs together covered about 100 of the partition's 216
windows and about 560 of the top's 1,100 (two windows whose extents round to
the same corner count once, so these are lower bounds by a few). The rest of
each die was not checked by the deck. No marker needed a fix.

Keep-out's north row
--------------------

In release 1.1 the worst VSS node of both IR analyses was a clock buffer in
the row along the keep-out's north edge (1.31 % at sign-off, 2.00 % of the
own map at 1.25 times full load, at 220.37, 174.42 um). The floorplan made
the keep-out's M1 to M7 obstructions before the grid, and pdngen cuts its
straps at obstructions, so the M5, M6 and M7 straps stopped at the keep-out.
North of it the VSS M7 straps only began at 177.54 um and the M5 straps at
174.94 um, so that row's VSS rail was fed from the keep-out's sides.

The requirements let power straps cross the keep-out. flow/rve_top/floorplan.tcl
now makes the obstructions after the grid, and marks them as sparing the
supply nets (EXCEPTPGNET), so they still stop signal wires on M1 to M7 and
no cell is placed there. With only that change the router's checker found
one marker: an M5 strap runs along the keep-out's east edge, and the M4
cover of its via onto the rail on the north edge broke the end-of-line zone
that the checker keeps round the obstruction's corner, even for supply nets.
The vias from M2 to M5 (with their M3 and M4 pieces) at the keep-out's
corners, on rails outside it, are therefore taken out (four shapes). Making
the M1 to M4 obstructions before the grid instead gave 13 spacing markers
at the north edge's vias, and dropping the corner vias of the rails inside
the keep-out cut rails off the grid (PSM-0069), so neither was kept.

The layouts were rebuilt from the top's floorplan, together with the clock
change of runs/flat_timing.rst (Clock at the partition boundary). The
router's checker reports no marker at final, and sign-off's routing check
passes (run so_clk1). Sign-off's power and IR checks ran with ``--only
power,ir`` with each partition at the 30.76 mW of its own run (run
so_clk_ir), and the own map with ``make ir-maps`` on the same layout and the
load of the release run's power.json:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after
   * - sign-off, VDD
     - 1.04 % at u_slice3's node
     - 1.04 % (7.3 mV) at u_slice3's node
   * - sign-off, VSS
     - 1.31 % at a clock buffer north of the keep-out
     - 1.05 % (7.3 mV) at u_slice2's node
   * - own map, top's share at 1.25x, VDD
     - 1.20 % at 202.61, 107.73 um
     - 1.09 % at 201.50, 113.67 um
   * - own map, top's share at 1.25x, VSS
     - 2.00 % at 220.37, 174.42 um
     - 1.00 % at 200.88, 108.00 um

The row along the keep-out's north edge is no longer the worst at either
level. The top's worst own-map nodes are now beside the west retry SRAM.
DRC was not run on this layout alone; the release run covers it.

Top hold on scan hops
---------------------

In the release run of release 1.2 the top held at +4.1 ps at FF, on the scan
hop from u_sched.cmd_sweep_valid[9] to the scan input of
u_sched.sweep_turn[13]. The two flops stand 0.8 um apart. The launching flop
hangs on an ungated leaf (clkbuf_leaf_41), and the capturing one sits behind
the clock gate u_sched.u_wait_gate, which lies 13 um away. Their clock paths
part at the fifth of the tree's 13 levels (clkbuf_4_1__f_core_clk, 145 ps
from the port at FF), and each then runs about 130 ps on its own. Read from
final.odb and the flow's own extraction at FF alone:

.. list-table::
   :header-rows: 1

   * - stage
     - launch clock, early / late
     - capture clock, early / late
     - hold slack
   * - cts (placement estimate)
     - 271.5 / 307.3 ps
     - 270.2 / 307.3 ps
     - +8.1 ps
   * - grt (global routes, both corners loaded)
     - 307.1 ps (early)
     - 320.5 ps (late)
     - +20.8 ps
   * - final (extracted)
     - 262.9 / 297.6 ps
     - 257.0 / 292.1 ps
     - +1.8 ps (sign-off +4.1 ps)

Nominally the capture clock comes about 6 ps before the launch clock, which
helps hold. The 29 ps between the launch's early and the capture's late
arrival are the 5 % derates on the two unshared branches, and pessimism
removal gives back only the 18.9 ps of the shared part. The data path is the
flop's clock-to-output (27 ps) and 0.1 ps of wire, so the hop has no delay to
spare. This skew is the one that the tree gives any hop between a gated and
an ungated flop, and was left as it is. The hop was not repaired because
hold repair runs at global route, where the estimate read the launch branch
44 ps and the capture branch 28 ps slower than the routed wires, so the hop
looked like +20.8 ps against a margin of 10 ps. Nets of the tree's upper
levels carry the double-spacing rule, which the routed wires keep and the
estimate does not see alike on every branch.

The top now has the partition's ECO stage (flow/eco.tcl, one script for both
levels): hold repair on sign-off's own extraction of the final layout, with
a margin of 10 ps at the top (eco_hold_margin in flow/rve_top/setup.tcl) and
5 ps in the partition. It added seven BUFx2 cells, on the seven hops below
10 ps, rerouted 14 nets with no marker of the router's checker, and the top
is signed off at its eco stage. Run so_eco_slack (``--only
slack,electrical,routing,placement`` on the eco layout, worktree build of
this change):

.. list-table::
   :header-rows: 1

   * - figure
     - final (release run of release 1.2)
     - eco
   * - func hold, FF
     - +4.1 ps, cmd_sweep_valid[9] to sweep_turn[13]
     - +10.5 ps, u_resolve.stage6_index[33] to stage5_index[35]
   * - func setup, SS
     - +81.4 ps
     - +81.4 ps
   * - cell area
     - 4,525.4 um2
     - 4,525.9 um2
   * - routing, electrical, placement
     - pass
     - pass

The eco stage's own count of rerouted nets read 0 on its first run, because
the repair had already taken the wires off the nets it changed and the count
skipped nets without wires. The count now takes every changed net. DRC, LVS,
IR and the rest of sign-off were not run on this layout alone.

``make flat-timing`` on the eco layouts (run flat_eco13, the build of
commit fb11a25, whose layout files equal those of 6a5f7ea) passes in both
modes at both corners. Func hold rose from +19.5 to +25.2 ps at SS and from
+4.1 to +8.5 ps at FF; setup stayed at +70.4 ps (SS) and +240.2 ps (FF), and
the boundary paths and the partitions' clock means did not change.

IR maps at 1.25 times full load
===============================

The static drop on VDD and VSS is solved for each level with the power-grid
analysis of the router (analyze_power_grid), at the typical corner and its
0.70 V supply, with the power of every instance set to 1.25 times its full
load. The partition is solved on its own grid from M1 to M6 and fed over
every node of its M6 supply pins. The top is solved on its grid from M1 to
M9 and fed at its bumps, which are the M9 pins of its DEF (16 um of a 3.2 um
strap on a 50 um grid), each held as a 16 um square in the analysis's source
file. The two drops add, so the specification's 3 % per rail at 1.25 times
full load is shared out as 1.9 % for the top and 0.5 % for the partition at
full load, which is 2.375 % and 0.625 % at 1.25 times.

You run both levels with ``make ir-maps``. It writes the voltage of every
instance pin, the source files, the partition's taps and the logs to
build/ir/, prints the table below into build/ir/ir_maps.txt, and draws one map
a rail and level into build/ir/ and runs/ (ir_rve_top_VDD.png and so on). A
map shows the worst drop of the nodes near each point, the outlines of the
blocks and sources, a white square round the worst node, and the level's
limit on the scale. ``make ir-maps-fault`` feeds the top from every eighth
bump (tests/cases/ir_few_bumps.tcl) and passes only if the top then fails on
its drop on both rails.

Load
----

When build/power/power.json is there, each level takes its standard-cell
power (``total_mw``) and SRAM power (``sram_mw``) of the full load from it,
under the keys ``full`` and ``rve_top`` or ``rve_slice``. A named file that
is missing stops the run. Without it the load is an estimate: every net that
is not a clock toggles 0.1 times a cycle, and every SRAM draws 2.0 mW, as if
enabled in every cycle. Either way the power of each cell comes from the
timer's report at that activity, scaled to the level's total, and the SRAM
power is shared equally between the level's SRAMs.

The technology LEF holds no resistance. The flow's setRC.tcl gives M1 to M7
and V1 to V8, and M8 and M9 take the extraction rules' 8.4e-3 and 8.9e-3 per
micron, which is 0.336 and 0.356 ohm a square at their minimum width.

A partition at the top
----------------------

The analysis gives the supply pin of a block instance one node, which the
voltage file shows at the block's centre on M1, and ties that node to the
middle of each of the block's pin shapes. A partition's whole current
therefore enters the top at 22 points in one column at mid-width, all held at
one voltage. The script instead takes the partition's M6 pin shapes into the
top's grid as wires, lets the partition go of the supply nets, and places
small tap cells on the pins. Each tap carries the power of the partition's
cells and SRAMs that lie over its 5.4 um bin of its pin, as the partition's
own run found it, so that both levels carry the same 40.33 mW a partition.

Measured on the same layout and load, the two ways differ little:

.. list-table::
   :header-rows: 1

   * - partition current at the top
     - VDD
     - VSS
   * - one node tied to the pins' middles (the analysis alone)
     - 3.34 %
     - 3.58 %
   * - taps along the pins (make ir-maps)
     - 3.12 %
     - 3.67 %

Results
-------

``make ir-maps`` on build/flow/rve_slice/eco.def and
build/flow/rve_top/final.def (die 440.2 x 249.5 um, partition
176.1 x 117.7 um), with the estimated load: 23.52 mW for the top's own
cells and SRAMs and 40.33 mW for each partition, at 1.25 times::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top        21.81    3.116   102.44     3.45    2.375           1.90  FAIL
    VDD   rve_slice       4.88    0.697    19.82    56.43    0.625           0.50  FAIL
    VDD   sum            26.69    3.813                      3.000           2.40  FAIL
    VSS   rve_top        25.70    3.671   343.15   244.25    2.375           1.90  FAIL
    VSS   rve_slice       5.22    0.745    19.82    56.70    0.625           0.50  FAIL
    VSS   sum            30.92    4.417                      3.000           2.40  FAIL

The sum adds the two worst drops, wherever they lie.

The top's worst VDD node is at the south edge of u_slice2 and its worst VSS
node at the north edge of u_slice1. Each rail has 36 bumps in four rows where
five fit on the die: the VDD straps on M9 end at y = 17.24 um, so the pad
that the row at y = 25 um needs (17 to 33 um) does not fit, and the VSS
straps end at y = 231.34 um, short of the pad at y = 225 um. The 25 um strip
along the die's south edge is thus 50 um from the nearest VDD row, and the
north edge as far from the nearest VSS row. With those two rows added as
sources (45 bumps a rail, a trial outside the make target), the top dropped
1.57 % on VDD and 1.38 % on VSS, within its share. The power grid therefore
needs its M9 straps to reach the pads of the outer rows.

The partition's worst node on both rails is a clock leaf buffer at the
west edge of the rows beside an SRAM (clkbuf_leaf_43_core_clk). The estimate
gives the partition's cells 16.26 mW at full load. A trial load file with the
6.6 mW of cell power that the first sign-off run measured on its workload,
1.5 mW an SRAM and 10 mW for the top's cells gave 0.28 % on VDD and 0.30 %
on VSS in the partition, and 1.74 % and 2.12 % at the top, all within their
shares. The result of both levels therefore rests on the bench's power.

The planted weak grid (``make ir-maps-fault``, 9 VDD and 9 VSS bumps) fails
as it must, with 17.3 % on VDD and 28.6 % on VSS at the top. Under the trial
load, at which the real grid passes, it gives 10.2 % and 17.0 %.

Not run
-------

The bench's power file did not exist yet, so every figure above is an
estimate. The load is static: the drop of a cycle's peak current and the
current density of wires and vias are not computed. Sign-off's own ir item
(5.09 % and 5.41 % at the top) was measured on the earlier layout, at full
load, with its own resistances and power, and has not been compared with
this script on one layout.

Run on the frozen RTL
---------------------

``make ir-maps`` on the layouts of commit 258c128, with the load of
``make power`` on the same layouts (power.json), passes::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top        13.26    1.895   202.23   110.43    2.375           1.90  PASS
    VDD   rve_slice       2.19    0.312   122.42    61.83    0.625           0.50  PASS
    VDD   sum            15.45    2.207                      3.000           2.40  PASS
    VSS   rve_top        12.48    1.783   231.17   243.00    2.375           1.90  PASS
    VSS   rve_slice       2.15    0.307    19.82    55.62    0.625           0.50  PASS
    VSS   sum            14.63    2.091                      3.000           2.40  PASS

``make ir-maps-fault``, fed from every fourth bump, fails at 4.40 % and
4.35 % on the top, as it must.

Run with the flood-check change
-------------------------------

``make ir-maps`` on the layouts of commit e3edbd4, with the load of
``make power`` on the same layouts, passes::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top        13.87    1.982   201.26   114.21    2.375           1.90  PASS
    VDD   rve_slice       2.10    0.300   122.42    61.83    0.625           0.50  PASS
    VDD   sum            15.97    2.282                      3.000           2.40  PASS
    VSS   rve_top        15.57    2.225   217.73   174.42    2.375           1.90  PASS
    VSS   rve_slice       2.12    0.304    19.82    55.62    0.625           0.50  PASS
    VSS   sum            17.70    2.528                      3.000           2.40  PASS

The top's worst VSS node is now at the scheduler's claim gate, whose
logic the flood-check change enlarged. At 1x the top's share is 1.59 % and
1.78 %, under its 1.9 %. ``make ir-maps-fault`` fails at 4.56 % and 4.86 %
on the top, as it must. The maps in runs/ are of this run.

Run on the grid of release 1.1
------------------------------

``make ir-maps`` in the release run (clean checkout of commit 269ece0), on the
layouts with the strengthened top grid (M7 pairs at 5.377 um, M8 at 6.4 um, a
second M9 strap a rail; doc/spec.rst, Power grid) and the load of
``make power`` on the same layouts, passes::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top         8.38    1.198   202.61   107.73    2.375           1.90  PASS
    VDD   rve_slice       2.10    0.300   122.42    61.83    0.625           0.50  PASS
    VDD   sum            10.48    1.498                      3.000           2.40  PASS
    VSS   rve_top        13.96    1.995   220.37   174.42    2.375           1.90  PASS
    VSS   rve_slice       2.12    0.304    19.82    55.62    0.625           0.50  PASS
    VSS   sum            16.09    2.298                      3.000           2.40  PASS

The top's worst VSS node is a clock buffer in the row along the keep-out's
north edge, whose VSS rail is fed from the keep-out's sides, because the
keep-out takes out the M5 to M7 straps over it. In that run the planted weak
grid, fed from every fourth bump, failed on VSS only (2.69 %) and passed VDD
(2.17 %), so ``make ir-maps-fault`` failed. It now feeds the top from every
eighth bump, and fails on both rails at 4.27 % and 4.97 % (run on commit
0e494cc). The maps in runs/ are of the release run.

Run of release 1.2
------------------

In the release run (commit 83bd798) ``make power`` failed, so ``make
ir-maps`` took the estimated load (activity 0.1) and passed at 0.76 % and
0.70 % for the top. Once ``make power`` passed on commit 55a4496 (runs/power.rst,
Run of release 1.2), ``make ir-maps`` ran again on the same layouts with the
bench's load, and passes::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top         7.73    1.104   201.50   113.67    2.375           1.90  PASS
    VDD   rve_slice       2.11    0.301   122.42    61.83    0.625           0.50  PASS
    VDD   sum             9.84    1.405                      3.000           2.40  PASS
    VSS   rve_top         7.08    1.012   200.88   108.00    2.375           1.90  PASS
    VSS   rve_slice       2.13    0.305    19.82    55.62    0.625           0.50  PASS
    VSS   sum             9.21    1.316                      3.000           2.40  PASS

The top's VSS share fell from 2.00 % to 1.01 % because the power straps now
cross the keep-out (runs/closure.rst, Keep-out's north row), and its worst
nodes of both rails now sit beside the west retry SRAM. ``make
ir-maps-fault`` fails on its weak grid at both runs. The maps in runs/ are of
this run.

The release run of commit 25f5534 ran ``make ir-maps`` on the bench's load
of its own ``make power`` and gave the figures above to the hundredth of a
millivolt, and ``make ir-maps-fault`` failed its weak grid at 4.28 % (VDD)
and 4.98 % (VSS) of the top's share. The maps that it wrote are identical to
those in runs/.

1.2 GHz grade (release 1.5)
---------------------------

``make ir-maps GRADE=1200`` takes its load from the grade's own power run
(build/power_1200/power.json, full load at 833 ps) and scales it by 1.25, on
the same grid. The release run of the grade (``make signoff GRADE=1200`` on a
clean checkout of 0f7aaaf) gave::

    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top         8.82    1.260   201.72   111.51    2.375           1.90  PASS
    VDD   rve_slice       2.06    0.295    51.84    55.35    0.625           0.50  PASS
    VDD   sum            10.88    1.555                      3.000           2.40  PASS
    VSS   rve_top         7.97    1.139   202.23   111.24    2.375           1.90  PASS
    VSS   rve_slice       2.18    0.311    51.84    55.08    0.625           0.50  PASS
    VSS   sum            10.15    1.450                      3.000           2.40  PASS

The top's worst nodes sit at clock gates in the spine's centre (clockgate$_127
and clockgate$_160), and the partition's at a leaf clock buffer
(clkbuf_leaf_69_core_clk). ``make
ir-maps-fault GRADE=1200`` fails on its weak grid (4.51 % VDD and 5.24 % VSS
of the top's share). The maps are runs/ir_rve_top_1200_VDD.png and the like.

After the top's RTL repair
--------------------------

``make ir-maps`` and ``make GRADE=1200 ir-maps`` ran in the working build on
the eco layouts of commit a4f2215, with the top rebuilt in both grades and
the partition's layouts of release 1.5 (runs/rtl_repair.rst). Each took the
load of its own grade's ``make power`` on the same layouts (runs/power.rst,
After the top's RTL repair). Both pass. At 1.125 GHz::

    ir: rve_slice full load from build/power/power.json: cells 8.117 mW, SRAMs 15.858 mW
    ir: rve_top full load from build/power/power.json: cells 21.841 mW, SRAMs 3.524 mW
    rail  level       worst mV  worst %     x um     y um  limit %  share at 1x %  result
    VDD   rve_top         8.12    1.160   201.99   108.81    2.375           1.90  PASS
    VDD   rve_slice       2.15    0.307   122.42    61.83    0.625           0.50  PASS
    VDD   sum            10.27    1.468                      3.000           2.40  PASS
    VSS   rve_top         8.03    1.147   233.66   147.96    2.375           1.90  PASS
    VSS   rve_slice       2.18    0.311    19.82    55.62    0.625           0.50  PASS
    VSS   sum            10.21    1.458                      3.000           2.40  PASS

At 1.2 GHz the loads are 8.846 mW of cells and 15.878 mW of SRAMs in the
partition (u_slice0, the busiest), and 23.101 mW and 3.524 mW at the top.
The drops at 1.25 times full load, against the release figures that this
file holds:

.. list-table::
   :header-rows: 1

   * - rail, level
     - 1.125 GHz, release 1.4
     - 1.125 GHz, after
     - 1.2 GHz, release 1.5
     - 1.2 GHz, after
   * - VDD, rve_top
     - 7.73 mV (1.104 %)
     - 8.12 mV (1.160 %)
     - 8.82 mV (1.260 %)
     - 7.85 mV (1.122 %)
   * - VDD, rve_slice
     - 2.11 mV (0.301 %)
     - 2.15 mV (0.307 %)
     - 2.06 mV (0.295 %)
     - 2.11 mV (0.301 %)
   * - VDD, sum
     - 9.84 mV (1.405 %)
     - 10.27 mV (1.468 %)
     - 10.88 mV (1.555 %)
     - 9.96 mV (1.423 %)
   * - VSS, rve_top
     - 7.08 mV (1.012 %)
     - 8.03 mV (1.147 %)
     - 7.97 mV (1.139 %)
     - 7.25 mV (1.036 %)
   * - VSS, rve_slice
     - 2.13 mV (0.305 %)
     - 2.18 mV (0.311 %)
     - 2.18 mV (0.311 %)
     - 2.22 mV (0.317 %)
   * - VSS, sum
     - 9.21 mV (1.316 %)
     - 10.21 mV (1.458 %)
     - 10.15 mV (1.450 %)
     - 9.47 mV (1.353 %)

The 1.125 GHz figures before the change are those of Run of release 1.2,
which the README gives for release 1.4. The partition's grid and layout are
those of release 1.5, so its drop follows its load alone. The top's layout
was rebuilt with its 129 new registers, and its worst nodes moved. At
1.125 GHz they are a clock gate in the spine's centre on VDD
(clockgate$_136) and a clock buffer at (233.66, 147.96) um on VSS
(clkbuf_5_7_0_core_clk). At 1.2 GHz they lie about 10 um south of the
release 1.5 nodes, at a register of u_resolve on VDD and a leaf clock buffer
on VSS. There the top's drop fell by 0.97 mV and 0.72 mV although its cell
load rose by 0.59 mW, and that fall was not traced further. The maps in
runs/ are of these two runs.

``make ir-maps-fault`` was run afterwards on the 1.125 GHz layouts and passed:
the weak grid fails on its drop (VSS sum 5.307 % over 3.000 %). It was not
run at 1.2 GHz.

Flat timing of rve_top
======================

rve_top was timed flat in the router's timer, with the partition's routed
netlist in place of its abstract under all four instances (u_slice0 to
u_slice3). The partition came from its eco stage and the top from its final
stage, as they stood in build/flow after the rebuild that followed commit
25d93c3. Each level's wires are sign-off's own extraction of that level's DEF.
The top's file is read on the top and the partition's under each instance
path. Each mode was timed in a session of its own at each corner, SS and FF,
with the committed SDC, propagated clocks and on-chip variation. You repeat
the run with ``make flat-timing``, and ``make flat-timing-fault`` shows the
check failing on its planted faults. The figures below are from the run in
build/flat_timing, where each session took about 12 s on two threads.

Results
-------

Every session passed, so the run ended with ``PASS flat timing``. Each driver
with a load had its parasitics, the reader gave no warning, and check_setup
was clean.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - between registers (setup, hold)
   * - func, SS
     - +30.5 ps
     - 0
     - +10.0 ps
     - 0
     - +34.0 ps, +24.6 ps
   * - func, FF
     - +218.2 ps
     - 0
     - +0.1 ps
     - 0
     - +340.1 ps, +8.4 ps
   * - shift, SS
     - +5549.9 ps
     - 0
     - +10.0 ps
     - 0
     - +9145.0 ps, +24.6 ps
   * - shift, FF
     - +5725.7 ps
     - 0
     - +0.1 ps
     - 0
     - +9451.1 ps, +8.4 ps

The worst setup path at SS runs from a partition's last scan flop to a scan
output of the top, and the worst hold path at FF from a response input
to the ingress register::

    u_slice3/g_bank[6].u_bank.g_entry[3].value[7]$_DFFE_PP_/QN -> scan_out[17]   30.5 ps  (func, SS)
    r_desc[197] -> u_ingress.prb_key[325]$_DFFE_PP_/D                              0.1 ps  (func, FF)

Both are port paths, and their budgets count from a reference register that
the SDC picks near the mean clock arrival (see Port reference below). Between
registers, the worst setup path lies inside the spine
(u_sched.occ_taken[49] to u_sched.safe_flood[16]).

Paths across the partition edge
-------------------------------

Commands are launched in the spine and captured inside the partitions, and
snapshots go the other way. The table gives the worst path of each group over
the four partitions, setup at SS and hold at FF, in functional mode.
build/flat_timing/MODE/CORNER/boundary.txt lists every partition and the
status, reset and scan pins too.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack
     - path
   * - commands
     - setup, SS
     - +159.2 ps
     - u_sched.cmd_sweep_valid[11] to u_slice1/busy
   * - commands
     - hold, FF
     - +88.1 ps
     - u_sched.cmd_dec_slot[0] to u_slice0/dec_target[13]
   * - snapshots
     - setup, SS
     - +400.0 ps
     - u_slice0/snapshot[13] to snapshot[13] in the spine
   * - snapshots
     - hold, FF
     - +88.1 ps
     - u_slice3/snapshot[3] to snapshot[51] in the spine
   * - status
     - hold, FF
     - +57.7 ps
     - u_slice1/init_done to u_reset.init_cleared[1]
   * - scan in
     - hold, FF
     - +41.0 ps
     - scan_in[17] to a scan input in u_slice3

Clock arrival
-------------

The table gives the clock arrival at register clock pins in functional mode:
the earliest early arrival, the latest late arrival, and the mean of the two
over the group. The range includes the 5 % derates. Clock gates are left out.
The partitions' flops are clocked 36 to 41 ps before the top's at SS, and 10
to 16 ps before them at FF, on average.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - SS range
     - SS mean
     - FF range
     - FF mean
   * - top flops
     - 4601
     - 455.0 to 548.8 ps
     - 499.4 ps
     - 263.2 to 321.2 ps
     - 289.2 ps
   * - top SRAMs
     - 2
     - 460.3 to 522.8 ps
     - 491.5 ps
     - 263.6 to 298.2 ps
     - 281.0 ps
   * - u_slice0 flops
     - 4889
     - 409.7 to 515.0 ps
     - 458.4 ps
     - 245.1 to 312.6 ps
     - 272.8 ps
   * - u_slice1 flops
     - 4889
     - 412.3 to 518.1 ps
     - 461.3 ps
     - 247.6 to 315.6 ps
     - 275.5 ps
   * - u_slice2 flops
     - 4889
     - 412.4 to 517.8 ps
     - 461.2 ps
     - 249.5 to 317.6 ps
     - 277.5 ps
   * - u_slice3 flops
     - 4889
     - 414.6 to 520.4 ps
     - 463.6 ps
     - 251.3 to 319.7 ps
     - 279.4 ps
   * - SRAMs of each partition
     - 8
     - 427.6 to 511.8 ps
     - 468.9 to 474.1 ps
     - 254.9 to 313.2 ps
     - 278.8 to 285.4 ps

The cause of STA-0276
---------------------

An earlier attempt stopped at the first ``read_spef -path u_slice0`` with
``[ERROR STA-0276] read_spef -path: no instance u_slice0``. Its top was linked
to the partition's abstract, which the top's database carries and the views'
LEF and Liberty give as well. u_slice0 is then a leaf cell with no
instances below it, and the path names nothing. Reading the partition's
netlist does not help while the top stays linked flat, since the link then
breaks u_slice0 into leaf cells with prefixed names, and the reader stops on
the first port net with STA-1644. The script therefore reads both netlists
and links with ``link_design -hier``. The order in which the two netlists are
read makes no difference.

.. list-table::
   :header-rows: 1

   * - how the top was linked
     - result of read_spef -path u_slice0
   * - top's final.odb (abstract)
     - STA-0276, no instance u_slice0
   * - top netlist with the views' LEF and Liberty
     - STA-0276, no instance u_slice0
   * - both netlists, flat link
     - STA-1644 on the first port net
   * - both netlists, ``link_design -hier``, either order
     - read in under a second a file, every loaded driver annotated

Port reference
--------------

The SDC counts port delays from the register whose clock arrival lies nearest
the mean over all rising-edge registers. Sign-off times the top with the
partitions as blocks, so that mean covers the top's flops alone (its
reference at SS is u_sched.wait_count[66] in this rebuild). Flat, the
partitions' flops come into the mean, and the reference moves to a partition
flop (u_slice2/g_stage[9].value[59] at SS), which is clocked earlier. Port
paths are then tighter than in sign-off. On the layouts of the rebuild before
this one, the move was 25 ps, and flat timing failed on exactly this:

.. list-table::
   :header-rows: 1

   * - layouts
     - reference register
     - worst setup, func, SS
   * - earlier rebuild, flat reference
     - u_slice3/g_stage[9].word[7]
     - -2.8 ps, u_slice2 chain end to scan_out[12]
   * - earlier rebuild, reference of the top alone
     - u_resolve.res_index[38]
     - +14.7 ps on the same path
   * - this rebuild, flat reference
     - u_slice2/g_stage[9].value[59]
     - +30.5 ps, u_slice3 chain end to scan_out[17]

The figures of that earlier rebuild come from the script as it stood then, in
a session run by hand. The 0.1 ps of hold at FF also rests on the flat
reference. The top's own timing, which the sign-off extraction left in
build/flat_timing/px_top/timing, reads 10.0 ps of hold at FF.

Planted faults
--------------

``make flat-timing-fault`` times the functional mode at SS four times, each
with one bad input, and each run must end with a FAIL line that names the
fault. All four were caught:

.. list-table::
   :header-rows: 1

   * - fault
     - FAIL line
   * - period of 800 ps (tests/cases/flat_timing_tight.sdc)
     - setup slack -58.5 ps
   * - no partition SPEF
     - FLAT_SLICE_SPEF cannot be read
   * - the top's SPEF read under each partition
     - reading the parasitics stopped, STA-1644
   * - every hundredth partition net left out
       (tests/cases/flat_timing_drop_nets.awk)
     - 1404 loaded drivers without parasitics

The check that the extraction came from the timed layout failed once on a
real input. The rebuild replaced both DEFs after the first extraction, and the
run stopped with ``FAIL flat timing: build/flat_timing/px_slice was not
extracted from build/flow/rve_slice/eco.def`` until both levels were extracted
again.

What was not run
----------------

- The TT corner, and setup at FF and hold at SS beyond what the table shows.
  The script judges both checks at both corners it times.
- Slew, capacitance, fanout and pulse width, which sign-off judges at each
  level.
- The open timer. openroad links with ``-hier`` but left 140,503 loaded drivers
  without parasitics after the same reads, so its figures (setup -19.4 ps,
  hold -83.3 ps) were not used.
- The router's timer reads 8 ps more delay than sign-off's timer on one cell
  of the worst register path in the spine (34.0 ps against 42.1 ps). The top
  timed alone in the router's timer, with the partition's abstract, gives the
  same 34.0 ps, so the difference lies in the timer and not in the flat
  netlist.
- The make run kept the four layout files as they were (``make -o`` on each
  level's DEF and database), to avoid rebuilding them.

Run on the frozen RTL
---------------------

``make flat-timing`` on the layouts of commit 258c128, after the top's tree
stage began delaying each partition's clock pin (commit 13b05d9), passes in
both modes at both corners:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - commands, setup / hold
     - snapshots, setup / hold
   * - func, SS
     - +50.2 ps
     - +24.7 ps
     - +248.5 / +101.1 ps
     - +426.0 / +123.9 ps
   * - func, FF
     - +231.3 ps
     - +7.5 ps
     - +550.4 / +46.6 ps
     - +653.8 / +62.2 ps

Mean clock arrival at the registers, SS: top 460.7 ps, u_slice0 488.7,
u_slice1 491.4, u_slice2 476.8, u_slice3 473.6 ps; FF: top 273.3 ps,
partitions 283.4 to 288.6 ps. The partitions now sit 13 to 31 ps after the
top's registers at SS, where they sat 36 to 41 ps before them, so u_slice1
is 0.7 ps over the plan's 30 ps by the means; the boundary paths keep the
margins above.

Run with the flood-check change
-------------------------------

``make flat-timing`` on the layouts of commit e3edbd4 (the scheduler change
of finding FR-1, with the grid via clearance of dbd2bad) passes in both modes
at both corners. Shift mode has at least 5.5 ns of setup margin and the same
hold figures as func mode.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - commands, setup / hold
     - snapshots, setup / hold
   * - func, SS
     - +39.6 ps
     - +24.9 ps
     - +219.7 / +112.4 ps
     - +480.3 / +116.4 ps
   * - func, FF
     - +231.9 ps
     - +8.5 ps
     - +544.6 / +44.7 ps
     - +676.9 / +57.9 ps

Mean clock arrival at the registers, SS: top 415.2 ps, u_slice0 424.1,
u_slice1 443.4, u_slice2 444.9, u_slice3 439.3 ps; FF: top 247.5 ps,
partitions 255.2 to 270.4 ps. The partitions sit 9 to 30 ps after the top's
registers at SS (u_slice2 29.7 ps) and 8 to 23 ps at FF, inside the plan's
30 ps.

Run of release 1.1
------------------

``make flat-timing`` in the release run (clean checkout of commit 269ece0),
on the layouts with the strengthened top grid, passes in every mode and
corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - commands, setup / hold
     - snapshots, setup / hold
   * - func, SS
     - +64.4 ps
     - +7.8 ps
     - +238.6 / +120.3 ps
     - +487.9 / +133.6 ps
   * - func, FF
     - +243.3 ps
     - +7.5 ps
     - +559.1 / +48.5 ps
     - +674.8 / +67.6 ps

Mean clock arrival at the registers, SS: top 460.3 ps, partitions 494.0 to
497.7 ps; FF: top 270.6 ps, partitions 292.9 to 296.6 ps. The partitions now
sit 33.7 to 37.4 ps after the top's registers at SS and 22.3 to 26.0 ps at
FF, so the spread at SS is over the plan's 30 ps. The top's tree was rebuilt
on the new grid and its registers gained 45 ps of mean arrival, less than
the partition pins' branches did. Hold between the levels is +7.8 ps at SS
and +7.5 ps at FF, down from +24.9 ps and +8.5 ps. The spread was not
mended in this release.

Clock at the partition boundary
-------------------------------

The release 1.1 layouts put the partitions' flops 33.7 to 37.4 ps after the
top's at SS and 22.3 to 26.0 ps after them at FF, over the plan's 30 ps. To
find where the two part, the mean clock arrival of the top's flops and of
each partition pin was read after cts (placement estimate), after grt
(global-route estimate) and at final (the flow's extraction), in one session
a corner on the layouts of release 1.1. The partition's own mean latency,
pin to flops, comes from flat timing (about 281 ps at SS and 168 ps at FF,
the mean of early and late).

.. list-table::
   :header-rows: 1

   * - stage, SS
     - top flops
     - partition pins
     - partitions after the top's
   * - cts
     - 482.1 ps
     - 223.9 to 227.3 ps
     - +23 to +26 ps
   * - grt
     - 497.4 ps
     - 230.1 to 243.5 ps
     - +14 to +27 ps
   * - final
     - 458.8 ps
     - 213.0 to 214.8 ps
     - +35 to +37 ps

Two causes showed. The delay loop of flow/rve_top/cts.tcl compared the
top's mean late arrival with the pin's late arrival plus the view's
max_clock_tree_path (291.1 ps), which is the partition's latest flop and not
its mean. It therefore judged the partitions 16 ps early and put two buffers
in front of each pin, and it stopped only once it had gone past the top's
mean. The placement estimate then reads the top's long branches about 12 ps
slower against the pins' branches than the extraction does, so the partitions
end up later still. The global-route estimate was not closer, so the pin
delay is still judged after cts.

flow/rve_slice/views.tcl now writes each corner's mean early and late flop
latency beside the timing view (build/flow/rve_slice/views/rve_slice.CORNER.clock),
and the loop compares the top's mean late arrival with the pin's late arrival
plus that mean (293.1 ps at SS). It adds BUFx4 until the partition's flops are
no more than 5 ps early, then sizes the last buffer (BUFx2 to BUFx12) and tries
one buffer fewer, and keeps the smallest gap. The same comparison is written
to reports/STAGE.partition_clock.txt after cts, grt and final. At cts the loop
left u_slice0 and u_slice1 with two buffers (the last a BUFx6f) at +3.3 and
+4.2 ps, and u_slice2 and u_slice3 with one BUFx4 at -8.0 and -5.9 ps. The
flow's final extraction reads +11.8, +12.0, +1.8 and +2.5 ps (late arrival).

The layouts were rebuilt from the top's floorplan, together with the keep-out
change of runs/closure.rst (Keep-out's north row), and ``make flat-timing
FLAT_MODES=func`` timed them (run flat_clk1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after
   * - top flops, mean at SS
     - 460.3 ps
     - 466.1 ps
   * - partition flops, mean at SS
     - 494.0 to 497.7 ps
     - 476.2 to 480.5 ps
   * - partitions after the top's, SS
     - +33.7 to +37.4 ps
     - +10.1 to +14.4 ps
   * - partitions after the top's, FF
     - +22.3 to +26.0 ps
     - +8.5 to +10.9 ps
   * - func setup / hold WNS, SS
     - +64.4 / +7.8 ps
     - +70.2 / +19.5 ps
   * - func setup / hold WNS, FF
     - +243.3 / +7.5 ps
     - +240.2 / +4.1 ps
   * - boundary hold, commands / snapshots, FF
     - +48.5 / +67.6 ps
     - +56.3 / +59.5 ps

Every partition now lies within half the plan's 30 ps at both corners. The
worst hold path at FF (+4.1 ps) is inside the top, from
u_sched.cmd_sweep_valid[9] to the scan input of u_sched.sweep_turn[13], with
27 ps of clock skew between the two flops; sign-off's slack check gives the
same +4.1 ps (run so_clk1). Hold repair after global routing saw 15 ps on
the same layout with a hold margin of 15 ps, and the extraction still read
1.5 ps, so that margin was not kept. Shift mode was not timed in this run.

Run of release 1.2
------------------

``make flat-timing`` in the release run (clean checkout of commit 83bd798)
passes in both modes at both corners, with the same figures as run
flat_clk1 above, since the layouts are the same: func setup +70.2 ps and
hold +19.5 ps at SS, +240.2 ps and +4.1 ps at FF; boundary paths at least
+213.0 / +56.3 ps through the commands and +468.1 / +59.5 ps through the
snapshots. Shift mode has at least 5.5 ns of setup margin and the hold
figures of func mode. ``make flat-timing-fault`` catches its four planted
faults.

The release run of commit 25f5534 gave the same figures in both modes at
both corners (func setup +70.2 ps and hold +19.5 ps at SS, +240.2 ps and
+4.1 ps at FF; shift setup at least 5.5 ns), and ``make flat-timing-fault``
caught its four planted faults.

Top ECO round (release 1.3)
---------------------------

On the layouts with the top's ECO round (run flat_eco13, build of commit
fb11a25) ``make flat-timing`` passes in both modes at both corners: func
setup +70.4 ps and hold +25.2 ps at SS, +240.2 ps and +8.5 ps at FF, the
boundary paths as above, and the partitions' flop means 10 to 14 ps after
the top's at SS. runs/closure.rst (Top hold on scan hops) has the cause.

1.2 GHz grade (release 1.5)
---------------------------

``make flat-timing GRADE=1200`` times the grade's eco layouts with the
grade's constraints (constraints/grade_1200.sdc ahead of the top's func SDC).
The release run of the grade (``make signoff GRADE=1200`` on a clean
checkout of 0f7aaaf) passed both modes at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, worst
     - +50.8 ps
     - +207.9 ps
   * - hold, worst
     - +17.4 ps
     - +8.6 ps
   * - commands into the partitions, setup and hold
     - +237.1 / +145.7 ps
     - +530.8 / +49.7 ps
   * - snapshots out of the partitions, setup and hold
     - +397.7 / +126.1 ps
     - +596.4 / +72.3 ps
   * - partition flop means after the top's flop mean
     - 10.9 to 13.6 ps
     - 10.2 to 16.3 ps

The top's own flops have a mean late arrival of 421.5 ps at SS and the
partitions' 432.4 to 435.1 ps. Shift mode keeps at least 5.5 ns of setup.
``make flat-timing-fault GRADE=1200`` caught its four planted faults, the
period cut to nine tenths of 833 ps among them.

After the top's RTL repair
--------------------------

``make flat-timing`` and ``make GRADE=1200 flat-timing`` ran in the working
build on the eco layouts of commit a4f2215, with the top rebuilt in both
grades and the partition's layouts of release 1.5 (runs/rtl_repair.rst).
Both pass in both modes at both corners, with every loaded driver annotated
and no warning from the reader. The top now has 4,762 flops. At 1.125 GHz, in
func mode at SS::

    check: setup WNS 52.2 ps, TNS 0.0 ps; hold WNS 26.4 ps, TNS 0.0 ps
    check: worst setup path through the commands: 257.4 ps, u_sched.cmd_access_valid[0]$_SDFF_PP0_/QN -> u_slice0/busy$_SDFF_PP1_/D
    check: clock arrival top flops           4762     432.9     519.7      86.8     474.2
    check: clock arrival u_slice0 flops      4889     437.8     529.1      91.3     483.5
    PASS flat timing func SS

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz, release 1.4
     - 1.125 GHz, after
     - 1.2 GHz, release 1.5
     - 1.2 GHz, after
   * - func setup, SS / FF
     - +70.4 / +240.2 ps
     - +52.2 / +234.6 ps
     - +50.8 / +207.9 ps
     - +32.5 / +213.9 ps
   * - func hold, SS / FF
     - +25.2 / +8.5 ps
     - +26.4 / +8.5 ps
     - +17.4 / +8.6 ps
     - +16.6 / +8.6 ps
   * - commands into the partitions, setup at SS / worst hold
     - +213.0 / +56.3 ps
     - +257.4 / +62.2 ps
     - +237.1 / +49.7 ps
     - +247.4 / +58.2 ps
   * - snapshots out of the partitions, setup at SS / worst hold
     - +468.1 / +59.5 ps
     - +423.0 / +70.0 ps
     - +397.7 / +72.3 ps
     - +433.6 / +54.2 ps
   * - partition flop means after the top's flop mean, SS
     - +10 to +14 ps
     - +8.4 to +13.0 ps
     - +10.9 to +13.6 ps
     - -0.2 to +9.4 ps
   * - partition flop means after the top's flop mean, FF
     - +8.5 to +10.9 ps
     - +6.2 to +14.5 ps
     - +10.2 to +16.3 ps
     - +7.0 to +12.6 ps
   * - shift setup, SS
     - at least 5.5 ns
     - +5527.3 ps
     - at least 5.5 ns
     - +5572.5 ps

The release 1.4 column is run flat_eco13 (Top ECO round, release 1.3),
whose layouts release 1.4 kept. That record gives neither the FF clock
means nor a shift figure, so those two come from run flat_clk1 and Run of
release 1.2, on the layouts before that round. Worst hold is the
lower of the two corners, which is FF for every boundary figure here.

The mean clock arrival of the top's flops is 474.2 ps at SS and 276.8 ps at
FF at 1.125 GHz (partitions 482.6 to 487.2 ps and 283.0 to 291.3 ps), and
437.6 ps and 256.2 ps at 1.2 GHz (partitions 437.4 to 447.0 ps and 263.2 to
268.8 ps). Every partition stays within the plan's 30 ps at both corners. At
1.2 GHz u_slice3's flops are now 0.2 ps ahead of the top's at SS on average,
after the top's clock tree was built again with its layout.

The worst setup path at SS lies inside the top in both grades, through the
scheduler's flood check that the repair changed (u_sched.probe_line[51] to
u_sched.safe_flood_dropped[19] at 1.125 GHz, probe_line[61] to
safe_flood_dropped[29] at 1.2 GHz). The worst setup slack at SS fell by
18.2 ps in the released grade and by 18.3 ps in the 1.2 GHz grade. The worst
hold at FF lies inside a partition in both grades and keeps the release
figure, since the partition is unchanged. At 1.2 GHz the worst hold at SS
(+16.6 ps) runs from u_sched.walk_taken[27] to u_sched.read_run[20], one of
the new probe-read run registers.

``make flat-timing-fault`` was run afterwards on the 1.125 GHz layouts and
caught its four planted faults. It was not run at 1.2 GHz.

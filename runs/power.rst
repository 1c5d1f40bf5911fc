Power per load
==============

The block's standard-cell power was measured for full, quarter and idle load
from the testbench's own activity on the handed-on layouts
(build/flow/rve_slice/eco.odb and build/flow/rve_top/final.odb, with their
extraction), on top of commit ffd02d4 with the bench that has the idle run.
``make power`` ran in 4.5 minutes on one simulation job and passed both
targets. ``make power-fault`` ran in 2.2 minutes and saw the check fail on
its planted input, as it must.

Method
------

The router writes the netlist of each level from its database. A copy for
simulation leaves out the cells without pins (fill, decap and taps) and maps
the LVT and SLVT cells onto the kit's RVT models, which are the only ones it
has. The testbench runs on the top's netlist with the partition's netlist
under each u_slice instance and the project's SRAM model, four-state and
without delays. One run takes about 35 seconds.

Every register and latch of the cell models starts at a random value drawn
from ``POWER_START_SEED`` (1 by default), and so do the SRAM model's array and
read data. The reset then loads the registers that it reaches, and the
others keep their random value until the logic loads them. The power run
also defines ``FAKERAM_HOLD_READ``, with which the SRAM model holds rd_out in
a cycle where ce_in is low. This stands for the macro, which holds its read
data while disabled, because its outputs are driven from latches that only a
read cycle loads. A disabled cycle fires no word line and no sense amplifier,
so nothing reaches them. The model drives X in such a cycle everywhere else
so that the testbench catches a design that uses a disabled macro's output,
and that X was never a state of the macro. Give ``POWER_START_SEED=`` (empty)
to start from X as before.

The simulation records the time that each net spends at X, which counts no
toggles, so it hides power. The summary fails a load if any level instance
(the top's own cells or one partition) keeps more than
``POWER_MAX_UNKNOWN`` (0.1 %) of its net time at X.

The testbench writes no files, so the simulator records the activity of
every net under ``rve_tb.dut`` as SAIF, from a given time to the end of the
run. Each load is run three times: once to read the window's opening and
closing times from its FIGURE lines, and once from each of them. The window
is the first record less the second. All three runs must end with BENCH PASS
and print the same figures, which shows that they are the same run.

.. list-table::
   :header-rows: 1

   * - load
     - run
     - window
     - cycles
     - why this window
   * - full
     - +test=workload
     - workload_start_ns to workload_end_ns
     - 770
     - The bench's throughput window after the first rotation, with both
       streams busy in every cycle, every probe passing and the sweep
       running. Init, the ramp to the rotation and the drain are left out.
   * - quarter
     - +test=quarter
     - quarter_start_ns to quarter_end_ns
     - 2048
     - Both streams at a quarter of their rate, after 1,000 cycles of
       queries that the responses answer. No rotation falls in it.
   * - idle
     - +test=idle
     - idle_start_ns to idle_end_ns
     - 3072
     - No descriptors after init, and no sweep, since EPOCH_LEN keeps its
       reset value.

The quarter run ends with an idle window of its own, 2,048 cycles after its
traffic has drained. With that window as the idle load
(``make power POWER_RUN_idle=quarter``) the block drew 3.538 mW, or 6.1 %.

The router's SAIF reader matches the pins of cell instances, not nets, so
each net's activity is given to every pin on it, and a tied pin is given its
constant. Every pin of every level was annotated (152,294 in a partition and
109,910 at the top, 100 % in each of the 15 sessions).

Power is reported by OpenROAD's report_power in the router, in one session
for each load and level instance: the top's own cells, and each partition
on the partition's layout with the activity of its own instance. Sign-off
reports power at the typical corner unless its configuration names another,
and neither configuration does, so the typical Liberty of all three
thresholds is read (0.7 V, 25 C). The parasitics are the flow's extraction of
the same databases. Sign-off's own extraction of these layouts (TT.spef of
``signoff run --only parasitics``) gave a block full load of 57.12 mW against
57.92 mW and the same ratios to 0.1 point.

Standard-cell power is every group of the report but macros and pads. The
clock column is the report's clock group (the clock tree buffers and gates),
which is part of the total. SRAM power is the specification's 2.0 mW in an
enabled cycle and 0.05 mW in a disabled one, each SRAM weighted by its own
enabled cycles, which are counted from the time its ce_in pin is high.

Results
-------

Standard cells in mW at the typical corner, from ``make power``
(build/power/power.json)::

    load     level        internal switching  leakage    clock    total     SRAM
    full     top            13.965     7.832    0.032    6.070   21.828    3.458
    full     u_slice0        4.567     4.329    0.099    2.902    8.995   15.835
    full     u_slice1        4.586     4.366    0.099    2.905    9.051   15.856
    full     u_slice2        4.577     4.338    0.099    2.902    9.013   15.871
    full     u_slice3        4.585     4.350    0.099    2.904    9.034   15.848
    full     partitions     18.315    17.384    0.394   11.614   36.092   63.410
    full     block          32.279    25.216    0.426   17.684   57.921   66.868
    quarter  top             6.307     2.985    0.035    2.801    9.326    0.100
    quarter  u_slice0        1.537     1.497    0.101    1.509    3.135    2.328
    quarter  partitions      6.158     6.002    0.402    6.037   12.562    9.314
    quarter  block          12.464     8.987    0.437    8.838   21.888    9.414
    idle     top             2.202     0.853    0.037    0.833    3.092    0.100
    idle     u_slice0        0.000     0.000    0.098    0.023    0.098    0.400
    idle     partitions      0.000     0.000    0.392    0.093    0.392    1.600
    idle     block           2.202     0.853    0.429    0.927    3.484    1.700
    PASS power quarter/full: 37.8 % of the block's standard-cell power (21.888 of 57.921 mW), limit 40 %
    PASS power idle/full: 6.0 % of the block's standard-cell power (3.484 of 57.921 mW), limit 15 %

The other partitions are within 0.6 % of u_slice0 at quarter and idle load.
The SRAMs were enabled in about 99 % of a partition's SRAM cycles and 86 % of the
retry queue's at full load, in 12.4 % and 0 % at quarter load, and never in
the idle window. The IR maps take ``full``, ``rve_top`` (the top's own cells)
and ``rve_slice`` (the busiest partition, u_slice1) from the summary.

Clock tree rate of a partition
------------------------------

The first run failed the idle target with 15.3 %. Each partition still drew
1.17 mW in its clock group at idle, although the simulation showed its clock
pin still for the whole window, because the timer gives the ungated part of
a clock tree its clock's own rate whatever activity is read for it (the
report names the source of those pins' activity as ``clock``, and a
set_power_activity on them is ignored as well). The script now sets core_clk
in each session to the mean period that the bench shows at that level's
clock port (889 ps at full load, 896.9 ps at quarter load, where the
partition gates are open in 99.1 % of cycles, and stopped at idle).

.. list-table::
   :header-rows: 1

   * - block, standard cells
     - clock at the SDC's period
     - clock at the port's mean rate
   * - full load
     - 57.921 mW
     - 57.921 mW
   * - quarter load
     - 21.936 mW (37.9 %)
     - 21.888 mW (37.8 %)
   * - idle
     - 8.860 mW (15.3 %, FAIL)
     - 3.484 mW (6.0 %)

Where the power goes
--------------------

The quarter target passes with 2.2 points to spare. By the per-instance
reports, a partition's ungated clock tree draws 1.12 mW at quarter load
against 1.43 mW at full load, since its gate at the top is open in 99.1 % of
quarter-load cycles (the busy output holds it open while pending writes
drain). Its registers and their gates fall to 27 % of their full-load power.
At the top, the clock tree draws 1.92 mW at quarter load against 3.57 mW,
and the registers of rve_sched, rve_ingress and rve_resolve draw 2.3 of the
3.0 mW that its registers draw.

At idle, 1.79 mW of the top's 3.09 mW is in the 3,182 cells between the
descriptor ports and the ingress registers. The testbench drives random
data on q_desc and r_desc while their valid is low (0.49 toggles a cycle a
bit), so these cells toggle as much at idle as at full load (1.67 mW). With
data held on idle buses, the idle share would be about 3 % by this estimate.

SRAM power at sign-off
----------------------

The partition's sign-off run reported 41.4 mW of macro power for eight SRAMs
that its configuration sets to 2.0 mW each. The sign-off command adds the
configured figure to each instance's own power (its help on power:
``macro_mw`` is added to each instance of the macro), and the report keeps
the SRAM Liberty's own power as well. That is the other 25.4 mW. The
fakeram_256x64 Liberty charges 1.345 pJ on each rise and each fall of clk,
with no condition on ce_in, which is 3.03 mW at 889 ps in every cycle,
enabled or not, and a leakage of 128.9 uW, so 3.16 mW an SRAM and 25.2 mW for
eight. Its data and address pins add the last 0.2 mW (0.013 pJ a toggle).
The report lines of this script show the same figures per instance::

    3.026e-03  0.000e+00  1.289e-04  3.155e-03 g_bank\[0\].u_bank.u_sram.u_ram

This script leaves the macro group out of standard-cell power and counts the
SRAMs only by the specification's figures.

What is weak or not run
-----------------------

* Registers that no reset reaches start from one seed. Their start does not
  decide which registers the logic loads in the window, but it can shift the
  power of those that hold still (leakage and the state of the gates after
  them). Seeds 1 and 2 are compared in `Start without unknowns`_.
* Delays are not simulated, so glitches are not counted, as in sign-off.
* LVT and SLVT cells are simulated with RVT models. Only their function is
  used.
* Only the typical corner is reported.
* The partition sessions read the partition's layout once for all four
  instances, so placement differences between the instances at the top
  (mirroring) do not enter.
* The top's session sees each partition as its Liberty view, so only the
  view's pin loads enter the top's switching power.
* Sign-off's own power check and a whole sign-off run were not run.

Run on the frozen RTL
---------------------

``make power`` on the layouts of commit 258c128, with the testbench of
commit c74c77d, passes: full load 53.047 mW of standard-cell power for the
whole block (SRAMs apart, 66.868 mW by the specification's figures),
quarter load 19.944 mW (37.6 %) and idle 3.491 mW (6.6 %). ``make
power-fault`` fails its planted ungated idle activity at 119.6 %, as it must.

Run with the flood-check change
-------------------------------

``make power`` on the layouts of commit e3edbd4 (the scheduler change of
finding FR-1), with the testbench of commit 9c89e31, passes: full load
53.458 mW of standard-cell power for the whole block (top 21.881 mW,
partitions 7.87 to 7.92 mW each; SRAMs apart, 66.868 mW by the
specification's figures), quarter load 20.183 mW (37.8 %) and idle 3.550 mW
(6.6 %). ``make power-fault`` fails its planted ungated idle activity at
118.7 %, as it must.

Run of release 1.1
------------------

``make power`` in the release run (clean checkout of commit 269ece0), on the
layouts with the strengthened top grid and the testbench with the SRAM enable
check and the directed sequences, passes: full load 53.187 mW of
standard-cell power for the whole block (SRAMs apart), quarter load
20.055 mW (37.7 %) and idle 3.407 mW (6.4 %). ``make power-fault`` fails its
planted ungated idle activity at 119.3 %, as it must.

Start without unknowns
----------------------

Before this change the simulation started from X and the SRAM model drove X
on rd_out in every disabled cycle. The release run's layouts (commit
269ece0), rerun with ``make power THREADS=4`` at commit 3ed72a1, gave the
release figures again and left nets at X for part of every window::

    power: full load: 770 cycles, nets unknown (X) for 0.9 % of their time, which counts no toggles
    power: quarter load: 2048 cycles, nets unknown (X) for 17.8 % of their time, which counts no toggles
    power: idle load: 3072 cycles, nets unknown (X) for 61.4 % of their time, which counts no toggles

The X lay on registers that the logic had not loaded since the start and on
the cones after them. At quarter load and idle, the retry queue is never
read, so its two SRAMs kept rd_out at X and the queue's slot, index and mask
registers held an X taken in before the window. Holding rd_out alone does not
clear it, because init writes every bank word and the model returns the old
word, still X, in a write cycle. A run with the hold and a start at X (commit
58c99b4 with ``POWER_START_SEED=`` empty) left 0.87 %, 12.30 % and 61.36 % at
X, and gave 37.8 % and 6.4 %.

``make power`` now starts the cell registers and the SRAM model's array and
read data at random from seed 1, and holds rd_out while disabled. The run
with ``THREADS=4`` at commit 58c99b4 on the same layouts passes, and no net
spends any time at X::

    power: registers that no reset reaches start at random values from seed 1
    PASS power unknown full: nets at X for 0.00 % of their time in 770 cycles, 0.00 % in top, limit 0.10 % in each level instance
    PASS power unknown quarter: nets at X for 0.00 % of their time in 2048 cycles, 0.00 % in top, limit 0.10 % in each level instance
    PASS power unknown idle: nets at X for 0.00 % of their time in 3072 cycles, 0.00 % in top, limit 0.10 % in each level instance
    PASS power quarter/full: 38.1 % of the block's standard-cell power (20.270 of 53.247 mW), limit 40 %
    PASS power idle/full: 6.5 % of the block's standard-cell power (3.453 of 53.247 mW), limit 15 %

The testbench printed the same lines and figures in every run before and
after the change, so the windows are the same cycles.

.. list-table::
   :header-rows: 1

   * - make power, standard cells of the block
     - start at X (commit 3ed72a1)
     - random start, seed 1 (commit 58c99b4)
     - random start, seed 2 (commit 58c99b4)
   * - full load
     - 53.187 mW
     - 53.247 mW
     - 53.247 mW
   * - quarter load
     - 20.055 mW (37.7 %)
     - 20.270 mW (38.1 %)
     - 20.270 mW (38.1 %)
   * - idle
     - 3.407 mW (6.4 %)
     - 3.453 mW (6.5 %)
     - 3.453 mW (6.5 %)
   * - net time at X (full, quarter, idle)
     - 0.9 %, 17.8 %, 61.4 %
     - 0, 0, 0
     - 0, 0, 0

Seed 2 gave other activity on 32,226 of the 164,154 nets at quarter load and
other toggle counts on 22,895, but the same totals to 1 uW. The quarter
figure rises by 0.4 points and keeps 1.9 points of margin. The SRAM figures
are unchanged (66.868 mW at full load), since they follow ce_in, which was
never at X.

``make power-fault`` now runs two planted faults, and both fail as they
must. The ungated idle activity fails the idle target at 124.9 % (119.3 %
from the X start). The second case (tests/cases/power_unknown_idle.py) sets
every register output that holds still through the idle window to X, as a
start at X leaves it, and fails the new limit::

    FAIL power unknown idle: nets at X for 14.73 % of their time in 3072 cycles, 14.90 % in u_slice0, limit 0.10 % in each level instance

Sign-off's own power check and the IR maps were not rerun on the new
figures.

Run of release 1.2
------------------

In the release run (``make signoff`` on a clean checkout of commit 83bd798)
``make power`` and ``make power-fault`` failed before any power figure was
computed. Every simulation ended with ``BENCH PASS``, but the simulator then
printed a summary of warnings about the testbench's new loops over one row
of a two-level array, and the script takes a run as passed only when its
last line is ``BENCH PASS``::

    FAIL power: build/power/sim/workload.log: the run did not end with BENCH PASS (last line: <the simulator's name>: warning: 2 more like [row 505])

Commit 55a4496 writes those loops as plain for loops, and the simulator
gives no warning. Both targets then ran on the same layouts (the DEFs of the
release run and of this build are identical), and pass:

.. list-table::
   :header-rows: 1

   * - load
     - layouts of release 1.1 (58c99b4)
     - layouts of release 1.2 (55a4496)
   * - full load
     - 53.247 mW
     - 53.570 mW
   * - quarter load
     - 20.270 mW (38.1 %)
     - 20.393 mW (38.1 %)
   * - idle
     - 3.453 mW (6.5 %)
     - 3.463 mW (6.5 %)
   * - net time at X (full, quarter, idle)
     - 0, 0, 0
     - 0, 0, 0

``make power-fault`` fails both planted cases as it must (idle at 124.4 %,
and 14.64 % of net time at X).

The release run of commit 25f5534 (``make signoff`` on a clean checkout)
ran both targets again on the same layouts and gave the same figures: full
load 53.570 mW, quarter 20.393 mW (38.1 %), idle 3.463 mW (6.5 %), no net
time at X, and both planted cases fail as they must.

1.2 GHz grade (release 1.5)
---------------------------

``make power GRADE=1200`` runs the same method on the grade's layouts, with
the bench at 833 ps (``+period_ns=0.833``), which build/power_1200 keeps.
The release run of the grade (``make signoff GRADE=1200`` on a clean
checkout of 0f7aaaf) gave, in mW at the typical corner::

    load     level        internal switching  leakage    clock    total     SRAM
    full     top            14.244     8.218    0.047    5.238   22.509    3.458
    full     partitions     17.945    16.348    0.222    9.895   34.515   63.410
    full     block          32.189    24.566    0.269   15.133   57.024   66.868
    quarter  block          13.099     9.126    0.283    8.699   22.507    9.414
    idle     block           2.417     1.046    0.309    0.939    3.773    1.700

Quarter load is 39.5 % of full load and idle 6.6 %, with every pin annotated
and no net time at X. Full load rose 6.4 % from the released grade's
53.570 mW, less than the clock's 6.7 %, because the grade's partitions have
a lighter clock tree (2.47 mW against 2.90 mW at full load). Quarter load
rose 10.4 %, mostly in the top's own cells, whose quarter share is 43.6 %.
The margin to the 40 % limit is 0.5 point (doc/design_review.rst, GR-2).
``make power-fault GRADE=1200`` fails both planted cases as it must (idle at
114.4 %, and 14.99 % of net time at X).

After the top's RTL repair
--------------------------

``make power`` and ``make GRADE=1200 power`` ran in the working build on the
RTL, testbench and flow of commit a4f2215, with the top's layouts rebuilt in
both grades and the partition's layouts of release 1.5 (runs/rtl_repair.rst).
Both pass. Every pin of every level was annotated from the bench, and no net
spent any time at X in any window::

    PASS power quarter/full: 37.3 % of the block's standard-cell power (20.240 of 54.296 mW), limit 40 %
    PASS power idle/full: 7.1 % of the block's standard-cell power (3.860 of 54.296 mW), limit 15 %
    PASS power quarter/full: 38.2 % of the block's standard-cell power (22.342 of 58.469 mW), limit 40 %
    PASS power idle/full: 6.4 % of the block's standard-cell power (3.746 of 58.469 mW), limit 15 %

The first two lines are of the 1.125 GHz grade and the last two of the
1.2 GHz grade. The 1.125 GHz figures before the change are those of Run of
release 1.2, the last that this file holds for that grade, which the README
gives for release 1.4. This file holds no figures per level for it.

.. list-table::
   :header-rows: 1

   * - standard cells, typical corner
     - 1.125 GHz, release 1.4
     - 1.125 GHz, after
     - 1.2 GHz, release 1.5
     - 1.2 GHz, after
   * - full load, block
     - 53.570 mW
     - 54.296 mW
     - 57.024 mW
     - 58.469 mW
   * - full load, top's own cells
     - not recorded
     - 21.841 mW
     - 22.509 mW
     - 23.101 mW
   * - full load, four partitions
     - not recorded
     - 32.455 mW
     - 34.515 mW
     - 35.367 mW
   * - quarter load, block
     - 20.393 mW (38.1 %)
     - 20.240 mW (37.3 %)
     - 22.507 mW (39.5 %)
     - 22.342 mW (38.2 %)
   * - quarter load, top's own cells
     - not recorded
     - 9.340 mW (42.8 %)
     - 43.6 %
     - 9.640 mW (41.7 %)
   * - idle, block
     - 3.463 mW (6.5 %)
     - 3.860 mW (7.1 %)
     - 3.773 mW (6.6 %)
     - 3.746 mW (6.4 %)
   * - SRAMs at full load, by the specification's figures
     - 66.868 mW
     - 66.990 mW
     - 66.868 mW
     - 66.990 mW

The top gained 129 registers and its layout was rebuilt. The workload also
changed. Its power window still holds 770 cycles after the first rotation,
but it now opens 40 cycles after that rotation inside a sustained window of
24,000 cycles (doc/testplan.rst, Runs, test=workload), in which the bench
issues about 935 inserts per 1,000 cycles, against 751.6 in the old window
of 768 cycles. The partition's layouts are unchanged, so its rise at 1.2 GHz
(34.515 to 35.367 mW for the four) comes from the bench's activity and not
from the layout. The top's change mixes its new logic, its new layout and
the new activity, and these were not separated. The retry queue's SRAMs were
enabled in 87.8 % of the full-load window's cycles and the partitions' in
99.1 to 99.2 %.

Idle load at 1.125 GHz rose by 0.397 mW to 3.860 mW (7.1 %), and the top's
own cells draw 3.585 mW of it. The top's own idle share is 16.4 % of its
full load at 1.125 GHz and 15.1 % at 1.2 GHz. The target applies to the
whole block, which keeps 7.9 points of margin at 1.125 GHz and 8.6 at
1.2 GHz. The rise was not traced to a unit, since the files of the release
1.4 run were not kept (runs/grade_1200.rst, The released grade's layouts).

``make power-fault`` was run afterwards on the 1.125 GHz layouts and passed:
the ungated idle activity (122.4 % of full load) and the idle activity with
registers at X both fail as they must. It was not run at 1.2 GHz.

The 1.2 GHz grade
=================

The 1.2 GHz grade runs the released flow at 833 ps with the constraints of
constraints/grade_1200.sdc (doc/spec.rst, Speed grades). This record follows
the grade from its first run to the layouts of the release run. Figures
marked "flow" come from the flow's own reports on its own extraction, and
figures marked "sign-off" from ``signoff run``. Every run used THREADS=4 and
ROUTE_THREADS=8.

Synthesis at 833 ps
-------------------

Synthesis met the new period on its layout estimate and gave a few cells
fewer than at 889 ps, with the same registers.

.. list-table::
   :header-rows: 1

   * - level
     - 889 ps (release 1.4)
     - 833 ps
   * - rve_slice
     - 24,102 cells, 4,889 registers, estimate met by 11 ps
     - 23,962 cells, 4,889 registers, estimate met by 3 ps
   * - rve_top
     - 22,398 cells, 4,633 registers, estimate missed by 3 ps
     - 22,309 cells, 4,633 registers, estimate missed by 2 ps

Outline and pins
----------------

The first run (g1200_first, the flow of commit 60a2085 with the grade's
constraints) sized the partition's core from the netlist's cell area, as the
released floorplan did. With 5.4 um2 less cell area it came out one site
narrower, 172.96 x 115.29 um against the released 173.02 x 115.29 um. The
outline is part of what the grade keeps, so the partition's floorplan now
takes the frozen 427 rows of 3,204 sites, which is what the released grade
computed (run g1200_outline).

In that run the SRAMs and the power grid matched the released floorplan,
but the pin placer put 66 of the 74 signal pins elsewhere on the east edge,
because it follows the netlist. The 1.2 GHz floorplans of both levels now
take their signal pins from the released grade's floorplans (run g1200_pins
onward). The PINS section of the grade's partition floorplan then equalled
the released one line for line, and so did the SRAM placement and the
special nets. The released grade's synthesized netlists and partition
floorplan stayed byte for byte those of the release 1.4 build.

Runs to the routed layouts
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - place
     - cts
     - grt
     - final (flow)
     - eco (flow)
   * - g1200_first, computed outline
     - rve_slice
     - -1.2 / +10.9
     - +33.5 / +6.4
     - +19.1 / +10.3
     - +34.2 / +8.3
     - not run
   * - g1200_outline, frozen outline
     - rve_slice
     - +25.9 / +8.8
     - +27.3 / +7.5
     - +26.3 / +10.4
     - +44.8 / +9.3
     - not run
   * - g1200_pins, released pins
     - rve_slice
     - +51.7 / +12.0
     - +28.1 / +6.5
     - +19.1 / +10.6
     - +41.1 / +8.0
     - +41.1 / +8.0, no change
   * - g1200_pins
     - rve_top
     - -0.7 / +6.9
     - +27.1 / +6.3
     - +14.4 / +10.8
     - +16.9 / +10.9
     - +19.9 / +10.9
   * - g1200_eco, port buffer (commit 79caa5d)
     - rve_slice
     - as g1200_pins
     - as g1200_pins
     - as g1200_pins
     - as g1200_pins
     - +41.1 / +8.0, one buffer
   * - g1200_eco
     - rve_top
     - +23.2 / +7.1
     - +19.2 / +5.2
     - +51.1 / +10.1
     - +51.8 / +9.9
     - +51.8 / +10.2, four cells

Each cell gives the worst setup and hold slack in ps at the end of the stage.
The runs before g1200_eco wrote into the same build folder, so only these
figures from their logs are kept, and their path reports are not.
Every routed layout had 0 router and 0 antenna violations. The slacks move
by tens of ps between runs that differ only in the pin order or in one
partition buffer, because placement and repair start from another point, so
one run's figure says little about a setting. The top's runs differ from
each other in the partition views that they read.

Sign-off's timing on the g1200_pins partition (run so_slice1200_slack,
``--only slack,electrical,clocks``) passed slack and failed one item of
electrical::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The last scan flop of chain 1 drove scan_out[1] and its own logic at once.
In the released layouts every output port happens to be driven by a buffer
or an inverter that repair left there for timing, and at 833 ps repair left
this one out. The ECO round of both grades now buffers any output port that
a cell other than a buffer or an inverter drives (commit 79caa5d). It found
scan_out[1] in the grade's partition and no port in either released layout,
whose ECO DEFs stayed byte for byte as they were.

Worst paths
-----------

The partition's worst path in the flow's final report (g1200_eco) runs from
the probe bypass flag through the bank's access select into an SRAM's chip
enable::

    Startpoint: probe_bypass$_DFF_P_
    Endpoint: g_bank[5].u_bank.u_sram.u_ram
         7.0   78.4   43.2 1016.2 ^ _25689_/Y (INVx1_ASAP7_75t_SL)
               58.9    2.0 1018.2 ^ g_bank[5].u_bank.u_sram.u_ram/ce_in (fakeram_256x64)
                      -50.0 1059.3   library setup time
                             41.1   slack (MET)

The top's runs from the sweep grant of bank 8 through the scheduler's flood
check::

    Startpoint: u_sched.cmd_sweep_valid[8]$_SDFF_PP0_
    Endpoint: u_sched.safe_flood_dropped[8]$_SDFF_PP1_
                                     51.8   slack (MET)

Sign-off's own worst paths on the same layouts (runs so_slice1200_timing and
so_top1200_timing, ``--only timing``, commit 79caa5d):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - from
     - to
     - slack (ps)
   * - rve_slice_1200
     - setup, SS
     - g_bank[4].u_bank.put_word[1]
     - g_stage[11].value[2]
     - +56.2
   * - rve_slice_1200
     - hold, FF
     - probe_bypass
     - g_bank[4].u_bank.put_word[4]
     - +8.6
   * - rve_top_1200
     - setup, SS
     - u_sched.cmd_sweep_valid[8]
     - u_sched.safe_flood_dropped[8]
     - +60.6
   * - rve_top_1200
     - hold, FF
     - u_egress.v_tag[37]
     - u_egress.v_tag[35]
     - +10.7

Both timing runs passed every timing check (parasitics, slack, clocks,
electrical, sdc, constrained, exceptions). The top's mean register clock was
421.7 ps (sign-off's clock_latency_ns), with a clock skew figure of 26.4 ps and a port skew figure of
10.6 ps.

What closure needed
-------------------

No closure change was needed. The partition was expected to start near zero
slack at 833 ps, since its worst 889 ps path took about 830 ps with the
uncertainty. Synthesis and repair at the new period took that path down, and
the first routed layout already kept +34 ps in the flow. Placement of the
bank logic, sizing, the Vt mix, useful skew and the tree's targets were
therefore left as they are in the released grade, and no attempt at them was
made or judged. The ECO round on sign-off's parasitics changed no cell for
timing in the partition and four cells (hold) in the top.

Not checked here: the grade's layouts were not tried with other seeds or
thread counts, and the slack spread between runs above was not measured
beyond these runs.

The released grade's layouts
----------------------------

The grade changed shared files (the functional SDCs, which now read the
period and budgets from constraints/grade_1125.sdc, the partition's
floorplan, the top's pin step, the ECO round and the GDS merge), so the
released grade was built again on the release run's commit 0f7aaaf
(``make gds-top picture-slice picture-top`` on a clean checkout, run def15)
and compared with a build of commit b59c01a, the commit of the release 1.4
run, made the same way on this machine (run v14). The files of the release
1.4 run itself were not kept, so its build stands in for them. Its flow
figures equal those that the release 1.4 run printed (partition final
+58.7 / +7.3 ps, top final +69.1 / +1.8 ps, top ECO 7 cells and +68.2 /
+10.1 ps).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), 0f7aaaf
     - against b59c01a
   * - rve_slice floorplan, place, route, final and eco DEF
     - eco a0ad4314b81d9744
     - each the same byte for byte
   * - rve_top floorplan, place, route, final and eco DEF
     - eco ed67a56b18151278
     - each the same byte for byte
   * - rve_slice final and eco GDS
     - eco 288c11124e504c26
     - the same in every record but the dates
   * - rve_top final and eco GDS
     - eco 83c77600e2df8cd1
     - the same in every record but the dates
   * - runs/rve_slice_routed.png, runs/rve_top_routed.png
     - unchanged in git
     - the same byte for byte

The GDS of b59c01a carries the time of its writing in its library and cell
headers (BGNLIB 2026-12-24 21:36:59 for the partition), and the merge now
writes zeros there (commit 16904d6), so no two builds of b59c01a give the
same GDS, while two builds of 0f7aaaf do. The comparison read both files
record by record with the dates left out: 6,085,894 records in the
partition's GDS and 10,935,672 in the top's, all equal. The released grade's
figures of release 1.4 therefore stand for the head, and no ``make signoff``
of the released grade was run for release 1.5.

The released grade's sign-off configurations were split into a common part
and a part for each grade, and its functional SDC now takes the period and
budgets from constraints/grade_1125.sdc. To see that sign-off reads them as
before, the timing group (``--only timing``) ran on the def15 layouts (runs
so_slice_timing and so_top_timing in that checkout). Both passed every
timing check with the release 1.4 figures: partition setup +58.6 ps and hold
+8.5 ps, top setup +81.4 ps and hold +10.5 ps, on 20,970 and 19,848 timed
endpoints.

Release run
-----------

The grade's release run was ``make signoff GRADE=1200`` on a clean checkout
of commit 0f7aaaf, with build/ a link to a folder under /var/cache and an
empty HOME (run rel15). It built the released grade's partition to its views
and the released top's floorplan, whose pins the grade takes, then both
levels of the grade to GDS, wrote the grade's hand-off views, ran the whole
sign-off of rve_slice_1200 and then of rve_top_1200, and every own script.
Its layouts equal those of g1200_eco byte for byte (place, final and eco DEF
of both levels).

.. list-table::
   :header-rows: 1

   * - check
     - rve_slice_1200
     - rve_top_1200
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold, worst of every mode and corner
     - +56.2 / +8.6 ps
     - +60.6 / +10.7 ps
   * - clock latency, skew, port skew
     - 280.9, 19.2 and 8.7 ps
     - 421.7, 26.4 and 10.6 ps
   * - static IR drop, VDD and VSS
     - 0.36 % and 0.31 % (limit 0.5 %)
     - 1.12 % and 1.13 % (limit 1.9 %)
   * - coverage, lines and branches
     - 100 % and 100 %
     - 100 % and 100 %
   * - mutants, all and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20
   * - equivalence to the RTL
     - every point proved
     - all but 90 of 14,314 points proved, the hash units' stage-1 index
       bits on 20,000 random cycles
   * - DRC
     - 0 violations, 44 of 216 windows
     - 0 violations, 220 of 1,100 windows
   * - power at sign-off
     - 33.04 mW
     - 155.17 mW

The lock check is not applicable in a clean checkout, since no locked folder
lies beside it, so each level passes one check fewer than in the working
checkout. runs/signoff_rve_slice_1200.txt and runs/signoff_rve_top_1200.txt
are excerpts of the two reports, runs/signoff.csv holds their figures under
the grade's level names, and runs/rve_slice_1200_routed.png and
runs/rve_top_1200_routed.png are the layout pictures that the run drew.

Every own script passed: ``make checks`` (outline 52.1 %, clock gating
97.10 % and 96.98 %, SLVT 9.05 %, 9.76 % and 9.18 % of the whole block, SRAM
enables, four-state reset, scan shift of both levels), ``make checks-faults``
(14 source faults and 16 of 16 reach faults caught, and the 5 netlist and
scan faults), flat timing and its 4 faults, power and its 2 faults, and the
IR maps and their weak-grid fault (runs/flat_timing.rst, runs/power.rst and
runs/ir_maps.rst, each in its section of the 1.2 GHz grade). The run ended
with ``PASS signoff: both levels of the 1200 grade and the own scripts`` after
249 minutes. While its checks-faults ran, ``make GRADE=1200 power``,
``flat-timing`` and ``power-fault`` were run ahead in the same checkout on the
same commit, so the run's own steps of those targets found their
simulations and extractions made, and gave the same figures. The run's
signoff.csv, layout pictures and IR maps are those committed in runs/.

Only the default mutant draw ran for the grade. The draws with seeds 2 to 5
were made on the released grade (runs/mutants.rst) and not repeated, since
the RTL and the testbench are the same and only the bench's clock period
differs.

The top's RTL repair after release 1.5
======================================

Findings FR-2 to FR-5 of doc/design_review.rst changed the top's RTL
(commits 0a190ae, 31c8133 and a4f2215) and the testbench. This record
follows the change through both grades to the sign-off of every level.
Figures marked "flow" come from the flow's own reports, the others from
``signoff run``. Every layout run used THREADS=4 and ROUTE_THREADS=8. The
"before" columns are a rebuild of commit 8660c5a, whose layouts equal those
of release 1.5 byte for byte (runs/grade_1200.rst).

What changed
------------

* rve_sched: a bank's wait count restarts only at an ordinary grant or when
  nothing waits, an overdue bank stays overdue through grants against
  PROBE_LIMIT, and it asks for a hole every six cycles while its last three
  claims all read a probe (doc/spec.rst, Flood rules).
* rve_retry: a 6-bit push stamp in each entry, and q_ready low from the
  moment the oldest window entry has waited 60 ticks of 16 cycles until the
  queue is empty (doc/spec.rst, Insert issue and the retry queue).
* rve_resolve: the adjustment compares counters, with the bank field taken
  modulo BANKS.
* rve_top and rve_slice: the macro RVE_BANKS sets the bank count of both
  levels.

The top gained 129 registers (push stamps, the wait clock and late flag,
and two bits of probe-read run per bank). The partition's synthesized
netlist is unchanged: its file has the same SHA-256 digest before and after
(e78f1f59a0c8 at 889 ps, 38892fad934b at 833 ps), so its floorplan,
placement, routing, ECO round, views and GDS were not run again and equal
those of release 1.5.

Three intermediate states
-------------------------

The first layouts of the new top (RTL 0a190ae) met timing in both grades
(sign-off setup +67.7 ps and +54.6 ps, hold +10.2 ps), but showed two faults
that later runs mended.

* The pin placer follows the netlist, and it moved 57 of the top's 93
  south-edge pins (verdict, scan and test) in the released grade, so chip
  integration would have seen new pin positions. The south pins now come
  from flow/rve_top/south_pins.txt, written by scripts/pin_table.py from the
  released floorplan. With the table, the floorplan of 8660c5a is byte for
  byte the released one, and the new floorplans of both grades move none of
  the 869 pins.
* The sustained workload (make bench-sustained) drew 40 to 85 holes, one
  every six cycles, while a sweep waited on a bank that passing probes read
  once in eight cycles. That bank was served in its own free slots against
  PROBE_LIMIT, so it stayed overdue until its sweep ended. Commit 31c8133
  asks for holes only for an overdue bank whose last three claims all read
  a probe.
* The first whole sign-off of the partition failed its design check::

      FAIL  design       13 of 14 items passed, 52 s
              fail bench/parameters: 4 overrides of the design's parameters: rtl/rve_top.v:347 rve_slice #, ...

  The partition is tested through rve_top, and the sign-off command holds a
  hardened block to an instantiation without parameter overrides. Commit
  a4f2215 sets both levels' bank count with RVE_BANKS instead. The
  synthesized netlists of both levels stayed the same, so the layouts
  stood.

Layouts of the top
------------------

The table gives the flow's worst setup and hold slack (ps) of the top at
each stage, on the flow's own extraction, and after the ECO round on
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - 889 ps, before
     - 889 ps, after
     - 833 ps, before
     - 833 ps, after
   * - synthesis (cells, registers)
     - 22,398, 4,633
     - 23,008, 4,762
     - 22,309, 4,633
     - 22,590, 4,762
   * - place
     - +42.4 / +6.8
     - +44.2 / +7.2
     - +23.2 / +7.1
     - -11.7 / +6.9
   * - cts
     - +41.8 / +8.1
     - +45.7 / +5.5
     - +19.2 / +5.2
     - +27.1 / +6.8
   * - grt
     - +64.5 / +10.1
     - +36.4 / +10.5
     - +51.1 / +10.1
     - +51.8 / +10.0
   * - final
     - +69.1 / +1.8
     - +47.4 / +9.8
     - +51.8 / +9.9
     - +25.9 / +2.9
   * - eco
     - +68.2 / +10.1, 7 cells changed
     - +47.4 / +10.4, 3 cells changed
     - +51.8 / +10.2, 4 cells changed
     - +25.9 / +9.4, 18 cells changed

Every run routed with 0 violations. The 833 ps placement missed by 11.7 ps
on estimated wires, and the tree's repair closed it, as in the grade's
earlier runs. No closure change was made.

Sign-off
--------

Each level of both grades then had a whole sign-off (``make signoff-slice``
and ``make signoff-top``, with ``GRADE=1200`` for the second grade) in the
working build, on the RTL, flow and layouts of commit a4f2215, the partitions
first. All four gave SIGNOFF PASS. runs/signoff_LEVEL.txt holds their
excerpts and runs/signoff.csv their figures.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup / hold
     - IR drop VDD / VSS
     - coverage, lines / branches
     - mutants, all / control
   * - rve_slice
     - SIGNOFF PASS, 28 checks
     - +58.6 / +8.5 ps
     - 0.43 / 0.40 %
     - 100 / 100 %
     - 28 of 30 / 17 of 20
   * - rve_top
     - SIGNOFF PASS, 29 checks
     - +67.8 / +10.3 ps
     - 1.08 / 1.08 %
     - 99.7 / 99.5 %
     - 28 of 30 / 17 of 20
   * - rve_slice_1200
     - SIGNOFF PASS, 28 checks
     - +56.2 / +8.6 ps
     - 0.36 / 0.31 %
     - 100 / 100 %
     - 28 of 30 / 17 of 20
   * - rve_top_1200
     - SIGNOFF PASS, 29 checks
     - +35.3 / +10.1 ps
     - 1.16 / 1.16 %
     - 99.7 / 99.5 %
     - 28 of 30 / 17 of 20

The partitions' timing and IR figures are those of release 1.5, as their
layouts are. The top's coverage misses only the fold of a bank field at or
above BANKS in rve_resolve (rtl/rve_resolve.v, lines 47 and 48), which 8
banks never reach, as the scheduler's fold that signoff/rve_top.common.toml
already excludes. The rtl check proved 4,683 (1.125 GHz) and 4,682 (1.2 GHz)
of the top's 4,766 registers' next states and every output, clock, reset and
macro input, and checked the rest over random cycles. The 1.2 GHz top's
setup margin fell from +60.6 ps in release 1.5 to +35.3 ps. Its worst path
at SS runs from the scheduler's occupancy registers to its
registered access check, logic that the repair did not change but whose
placement moved with the 129 new registers::

    Startpoint: u_sched.occ_free[89]$_SDFF_PP0_
    Endpoint: u_sched.safe_access[29]$_SDFF_PP1_
                                            0.0353   slack (MET)

The sign-off workload run gives 1,000.000 probes and 935.6 inserts per
1,000 cycles in its 24,000-cycle window at bench seed 1, with no r_ready fall.
Over 120,000 cycles (make bench-sustained on the same RTL, seeds 1 to 4) the
rates are 999.950, 999.950, 999.858 and 999.925 probes and 941.0 to 941.5
inserts per 1,000 cycles, with 3, 3, 6 and 6 falls of 1 to 5 cycles. That
shortfall stands in signoff/pending.

Not run on this change: a release run from a clean checkout, ``make
checks-faults`` and the other planted-fault targets, and mutant draws with
seeds other than the default.

First full pass
===============

Both levels went from the trial netlist to routed layouts and GDS at commit
2d16268, and each had one whole sign-off run (both modes, SS, TT and FF).
The partition routed clean on M2 to M6 and the top on M2 to M7, each in a few
minutes on eight threads.

Partition (signoff_slice)
-------------------------

Timing, placement, grid, macros, routing, DRC (no marker beyond the stock
blocks' rules), LVS by trace, IR drop, power, equivalence and gate-level
simulation pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +74.6 ps
   * - hold slack, FF
     - +8.1 ps
   * - clock latency (SS) and skew
     - 301 ps, 46 ps
   * - utilization
     - 59.2 % (53 % at the floorplan, before the tree and repair)
   * - power on the workload
     - 48.0 mW, of which 41.4 mW is the SRAMs' stated 2.0 mW each
   * - IR drop
     - 0.32 % (2.2 mV)

The electrical check found three pins over the 0.15 ns slew limit in both
modes::

    rebuffer3814/A                          0.150000    0.178777   -0.028777 (VIOLATED)
    rebuffer3815/Y                          0.150000    0.178122   -0.028122 (VIOLATED)
    snapshot[15]$_DFFE_PP_/SE               0.150000    0.177177   -0.027177 (VIOLATED)

The flow's own extraction had kept these nets under the limit. The ECO stage
(flow/rve_slice/eco.tcl) reads sign-off's parasitics of this very layout,
repairs slew, setup and hold with the standing cells locked, and routes the
changed nets again. It added two buffers and routed with no violation. The
partition is now handed on from that stage (eco), and its sign-off run is
open.

Coverage reached 100 % of lines and 85.3 % of branches. The open branches are
implicit else arms, mostly of registers behind a clock gate that opens only
when the register's own condition holds. Mutants: 20 of 30 and 12 of 20 in
control logic were caught, below the bars of 85 % and 70 %.

Top (signoff_top)
-----------------

Timing passes at every corner (setup +61.5 ps at SS, hold +6.3 ps at FF),
and so do clocks, electrical, routing, grid, macros, crossings and gate-level
simulation. The top's tree reaches its registers at 490 ps (SS), balanced
against the partition's view latency. At the clock tree stage the top's
registers were clocked at 565 to 582 ps and the partitions' registers, by the
pin arrival plus the view's latency, at 535 to 550 ps, so the spread across a
boundary was 15 to 47 ps against the plan's 30. Flat timing has not been run
to give the real figure.

.. list-table::
   :header-rows: 1

   * - failing item
     - figure
     - diagnosis and fix
   * - structure, unread inputs
     - 48
     - q_desc[379:332], a query's tag, which only a response uses. Listed
       under [[allow]] with that reason.
   * - lvs and drc, gds/cells
     - 2 cells
     - The GDS merge let the DEF reader mirror the east partitions about their
       abstract's drawn extent, so they landed off their place. The merge now
       places each block from the DEF's own placement and outline, and the
       rerun of lvs and structure (signoff_top_lvs) passes both.
   * - drc, ACTIVE and FIN rules
     - 7.2 million markers
     - Not yet diagnosed. The markers sampled lie in the spine near the retry
       SRAMs; the misplaced partitions may account for part of them.
   * - ir
     - 5.09 % VDD, 5.41 % VSS (limit 1.9)
     - The worst points lie inside the partitions, which the top feeds only
       where its M7 straps (10.8 um pitch) cross their M6 supply pins. Open.
   * - coverage, mutants
     - 84.7 % of branches, 20 of 30 mutants
     - As in the partition. Open.
   * - levels
     - 1
     - The partition has no passing whole run yet.

Not run
-------

Flat timing across the hierarchy, standard-cell power per load level from the
bench's activity, and IR maps at 1.25 times full load have no script yet. The
project's own checks (clock gating, SLVT share, SRAM enables, reset X, scan
shift) ran on the placed netlists in an earlier session and have not been
run on the routed ones.

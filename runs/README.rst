Layout and sign-off runs
========================

Each row is one run of the layout flow or of the sign-off command, with the
commit whose files it ran. Figures come from the run's own reports; the
excerpts under runs/ are copied from them. A sign-off run is named by its
output folder under build/.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level, stage
     - result
   * - flow, placement
     - 2d16268
     - rve_slice, place
     - WNS +3.8 ps, hold +9.1 ps (estimated wires, SS and FF)
   * - flow, placement
     - 2d16268
     - rve_top, place
     - WNS +44.8 ps, hold +6.9 ps
   * - flow, final
     - 2d16268
     - rve_slice, final
     - 0 router violations, WNS +63.7 ps, hold +8.7 ps (flow extraction)
   * - flow, final
     - 2d16268
     - rve_top, final
     - 0 router violations, WNS +27.7 ps, hold +5.3 ps (flow extraction)
   * - signoff_slice
     - 2d16268
     - rve_slice, final, whole run
     - FAIL: coverage, mutants, electrical, record; 24 checks pass
   * - signoff_top
     - 2d16268
     - rve_top, final, whole run
     - FAIL: coverage, mutants, structure, ir, drc, lvs, levels, record;
       22 checks pass
   * - signoff_top_lvs
     - 2d16268 and the merge fix
     - rve_top, final, lvs and structure
     - PASS (a partial run)

The records of these runs, with the failing items, their diagnosis and the
fix that followed, are in first_pass.rst.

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
   * - flow, final and eco
     - b011b5d
     - rve_slice on the larger core
     - 0 router violations, WNS +69.7 ps, hold +9.0 ps (flow extraction);
       utilization 52.8 % (outline.rst)
   * - signoff_slice3
     - b011b5d
     - rve_slice, eco, whole run
     - FAIL: gatesim (a bench run being rewritten at the time); open:
       coverage, mutants, record; electrical passes (closure.rst)
   * - so_top_drc
     - 25d93c3
     - rve_top, final, drc alone
     - PASS; 207 of 1,032 windows drawn (closure.rst)
   * - so_top3
     - c757914
     - rve_top, final, all but coverage and mutants
     - 26 checks pass; ir read 1.46 / 1.82 % with no partition current
       drawn, so that pass does not stand (closure.rst)
   * - flat timing
     - 13b05d9
     - both levels, func and shift, SS and FF
     - PASS: setup +42.2 ps, hold +24.6 ps (SS) and +8.4 ps (FF)
       (flat_timing.rst)
   * - so_slice4
     - 214e84e (RTL freeze)
     - rve_slice, eco, layout checks
     - 23 checks pass; setup +79.0 ps, hold +7.8 ps
   * - so_top4
     - 214e84e (RTL freeze)
     - rve_top, final, layout checks
     - ir fails (4.35 / 3.77 %, tool limit, closure.rst); the rest pass
   * - signoff/rve_slice (make signoff)
     - 97acd09
     - rve_slice, eco, whole run
     - FAIL only on the pending rows of mutants and record, which then
       passed (26 of 30 mutants); rows removed in 5f0c092
   * - signoff/rve_slice (whole run)
     - 258c128, testbench c74c77d
     - rve_slice, eco, whole run
     - SIGNOFF PASS: setup +75.8 ps, hold +7.5 ps, 26 of 30 mutants
       (signoff_rve_slice.txt)
   * - signoff/rve_top (whole run)
     - 258c128, testbench c74c77d
     - rve_top, final, whole run
     - FAIL: drc (M4.S.2, 38 markers); open: ir (tool); levels and record
       pass after their rows left pending (signoff_rve_top.txt)
   * - signoff/rve_slice (whole run)
     - dbd2bad, testbench c74c77d
     - rve_slice, eco, whole run
     - SIGNOFF PASS: setup +58.6 ps, hold +8.5 ps (signoff_rve_slice.txt)
   * - signoff/rve_top (whole run)
     - dbd2bad, testbench c74c77d
     - rve_top, final, whole run
     - drc passes (0 markers of M4.S.2, closure.rst), levels passes; ir
       open (tool, 4.35 / 3.78 %); setup +82.1 ps, hold +8.2 ps; FAIL only
       on the stale pending row of drc, since removed (signoff_rve_top.txt)
   * - signoff/rve_slice, signoff/rve_top (whole runs)
     - e3edbd4, testbench d782bbc
     - both levels, eco and final
     - rve_slice SIGNOFF PASS (setup +58.6 ps, hold +8.5 ps); rve_top FAIL
       on mutants only (25 of 30: the flood run covered one bank), ir open
       (tool), drc passes
   * - so_mut3
     - e3edbd4, testbench 9c89e31
     - rve_top, bench and mutants
     - PASS: 26 of 30, 14 of 20 in control logic, with the flood run on
       every bank
   * - release run (make signoff, clean checkout)
     - 0877bd7
     - both levels, whole runs, views and own scripts
     - rve_slice SIGNOFF PASS; rve_top SIGNOFF OPEN on ir (tool, 4.35 /
       3.78 %), setup +40.2 ps, hold +9.2 ps, 28 checks pass; layouts equal
       to those of e3edbd4 (signoff_rve_slice.txt, signoff_rve_top.txt)
   * - so_slice, so_top
     - 1b0b713
     - both levels, design, bench, coverage and mutants
     - PASS with the testbench's SRAM enable check: rve_slice 27 of 30 and
       16 of 20, rve_top 26 of 30 and 17 of 20; the five SRAM enable
       mutants are caught (doc/testplan.rst)
   * - signoff/rve_slice (whole run)
     - 58cd02f, layout of e3edbd4
     - rve_slice, eco, whole run
     - 28 checks pass, power 30.76 mW without the configured SRAM power;
       FAIL on record only, against the release 1.0 figures
   * - so_top_ir0
     - 58cd02f, grid of release 1.0
     - rve_top, final, power and ir
     - ir 2.86 % VDD and 2.48 % VSS at partition nodes (closure.rst)
   * - so_top_ir1, so_top_lay1
     - 4cfe5da (new grid)
     - rve_top, final, power and ir; layout, decks and timing groups
     - ir 1.04 % and 1.31 %; setup +92.8 ps, hold +6.6 ps; routing, drc
       (220 windows), lvs, clocks and sdc pass (closure.rst)
   * - so_slice_gs, so_top_gs
     - e3f101e
     - both levels, gatesim (and power at the partition)
     - PASS with the SRAM enable check in the bench on the netlists
   * - drc_seeds/rve_slice_s2 to s5, drc_seeds/rve_top_s2 to s5
     - layouts of e3edbd4 (partition) and 4cfe5da (top)
     - both levels, drc alone, seeds 2 to 5
     - PASS, 0 judged markers in each run (closure.rst)
   * - so_bench11_rve_slice, so_bench11_rve_top
     - a5a0e42
     - both levels, design, bench, coverage and mutants
     - PASS: coverage 100 %; rve_slice 27 of 30 and 16 of 20, rve_top
       27 of 30 and 17 of 20 (doc/testplan.rst)
   * - so_mut_seed2_rve_slice, so_mut_seed2_rve_top
     - a5a0e42
     - both levels, mutants alone, seed 2
     - rve_slice PASS (26 of 30, 17 of 20); rve_top FAIL, 20 of 30 against
       the 85 % bar, 18 of 20 (mutants.rst)
   * - release run (make signoff, clean checkout)
     - 269ece0
     - both levels, whole runs, views and own scripts
     - rve_slice SIGNOFF PASS (setup +58.6 ps, hold +8.5 ps); rve_top
       SIGNOFF PASS (setup +92.8 ps, hold +6.6 ps, ir 1.04 / 1.31 %); own
       scripts failed on the scan shift build and ir-maps-fault, mended in
       d9fd0c0 and 0e494cc and run again there (signoff_rve_slice.txt,
       signoff_rve_top.txt)
   * - so_clk1
     - 15f0e96 (top rebuilt from its floorplan)
     - rve_top, final, slack, clocks, electrical and routing
     - PASS: setup +81.4 ps, hold +4.1 ps; 0 router markers round the
       keep-out (flat_timing.rst, closure.rst)
   * - flat_clk1 (make flat-timing, func)
     - 15f0e96
     - flat timing, SS and FF
     - PASS: setup +70.2 / +240.2 ps, hold +19.5 / +4.1 ps; partitions
       10.1 to 14.4 ps after the top's flops at SS, 8.5 to 10.9 ps at FF
   * - so_clk_ir
     - 15f0e96
     - rve_top, final, power and ir
     - PASS: ir 1.04 % VDD and 1.05 % VSS (was 1.31 % north of the
       keep-out), power 145.06 mW (closure.rst)
   * - so_clk_drc
     - 15f0e96
     - rve_top, final, drc and lvs
     - PASS, 0 judged markers; 20 of the 220 windows touch the keep-out or
       its edges
   * - so_mut12_seed2_LEVEL, so_mut12_seed3_LEVEL
     - 83bd798
     - both levels, mutants alone, seeds 2 and 3
     - rve_slice PASS in both (29 of 30, 19 of 20); rve_top FAIL in both
       (25 of 30 and 22 of 30 against the 85 % bar; 19 and 18 of 20)
       (mutants.rst)
   * - release run 1.2 (make signoff, clean checkout)
     - 83bd798
     - both levels, whole runs, views and own scripts
     - rve_slice SIGNOFF PASS (setup +58.6 ps, hold +8.5 ps); rve_top
       SIGNOFF PASS (setup +81.4 ps, hold +4.1 ps, ir 1.04 / 1.05 %);
       mutants 27/16 and 28/17; own scripts pass but power and power-fault,
       which failed on the simulator's warning summary after BENCH PASS
       (mended in 55a4496; signoff_rve_slice.txt, signoff_rve_top.txt)
   * - so_fix12_top, so_fix12_slice; make power, power-fault, ir-maps,
       ir-maps-fault and checks-faults-rtl
     - 55a4496, layouts of the release run
     - both levels, design, bench and gatesim; the own scripts that the
       release run failed or that read the testbench
     - PASS: power full 53.570 mW, quarter 38.1 %, idle 6.5 %, no net time at
       X; IR maps top 1.10 / 1.01 % (power.rst, ir_maps.rst)
   * - so_bench_merge2, so_bench_merge2_slice, so_gs_merge, so_gs_merge_slice
     - ecb611c
     - both levels, design and bench; gatesim
     - PASS: 14.1 s and 13.1 s of simulation; gatesim 24 of 24 at each level
   * - release run 1.2, again (make signoff, clean checkout)
     - 25f5534
     - both levels, whole runs, views and every own script
     - PASS signoff: rve_slice SIGNOFF PASS (setup +58.6 ps, hold +8.5 ps);
       rve_top SIGNOFF PASS (setup +81.4 ps, hold +4.1 ps, ir 1.04 / 1.05 %);
       mutants 27/16 and 28/17; every own script passes; same figures,
       pictures and signoff.csv as 83bd798 (signoff_rve_slice.txt,
       signoff_rve_top.txt); 130 min
   * - so_mut12b_seed2_rve_top, so_mut12b_seed3_rve_top
     - 25f5534
     - rve_top, mutants with --seed 2 and --seed 3
     - FAIL as on 83bd798: 25 of 30 and 19 of 20; 22 of 30 and 18 of 20,
       same survivors (mutants.rst)
   * - CI before (fresh clone, .ci/run)
     - 25f5534
     - every CI step, one after another
     - PASS, 12 steps in 1,423 s under load (ci_time.rst)
   * - CI after, two runs (fresh clone, .ci/run)
     - f145c19
     - every CI step, side by side, with equiv-top
     - PASS, 13 steps in 1,056 s and 771 s of wall time under load
       (ci_time.rst)
   * - ci/equiv/rve_top, hash_proof/final_ci
     - f145c19
     - rve_top, placed and final netlists against the RTL
     - proved, 612 of 612 compare points in 10.4 s and 9.0 s, the hash
       units' index registers among them (equivalence.rst)
   * - hash_proof/nohints, hash_proof/paired
     - 8f3a77f
     - rve_top, placed netlist without hints; with registers paired
     - no answer in both (equivalence.rst)
   * - make ci-faults
     - f145c19
     - planted faults of the placed checks and proofs, hash_index added
     - PASS, 9 of 9 caught (equivalence.rst)
   * - so_bench_top_before, so_bench_slice_before
     - 25f5534
     - both levels, bench
     - PASS: 14.3 s and 10.6 s of simulation, 138,599 cycles
   * - so_bench_top, so_bench_slice
     - bf0cc43
     - both levels, bench
     - PASS: 11.4 s and 14.1 s of simulation, 150,149 cycles; every case of
       the new bank pipeline sequences met
   * - so_tb13_replay
     - bf0cc43, on the top's seed-3 mutant bench of 25f5534
     - rve_top, twelve runs on each survivor of the third draw
     - rve_top 14, 18, 24, 25, 26, 31 and 104 caught; 13, 28 and 103 and no
       mutant (150) pass every run (Test plan, Third draw)
   * - seed2_top; so_mut14_proof, so_mut5_proof, so_mut8_proof,
       so_mut12_proof, so_mut19_proof, so_mut106_proof, so_mut1_fault
     - main of release 1.3; cae8343 for the proofs
     - rve_top, mutants alone, seed 2; make mutant-proofs and
       mutant-proofs-faults on that draw
     - FAIL, 25 of 30 and 19 of 20; rve_top 14 proved equivalent, 19 differs
       at an SRAM's pins only, 5, 8, 12 and 106 no answer; the planted
       rve_top 1 differs (mutants.rst)
   * - so_tbchk13_replay
     - 00837c8, on the top's seed-3 mutant bench
     - rve_top, twelve runs on rve_top 28, 31 and 103 with the insert issue,
       retry push and STATUS checks
     - 28 and 31 fail test=gaps, 103 fails ten runs; no mutant passes every
       run (Test plan, Third draw)
   * - so_eco_slack
     - 12c375b (worktree build)
     - rve_top, eco stage; slack, electrical, routing and placement
     - PASS: hold +10.5 ps (was +4.1 ps at final), setup +81.4 ps; 7 hold
       buffers, 14 nets routed again, no marker (closure.rst, Top hold on scan
       hops)
   * - release 1.3 candidate (make signoff, clean checkout)
     - 6a5f7ea
     - both levels, whole runs, views and own scripts
     - FAIL on coverage at both levels (and levels at the top, which reads the
       partition's verdict): the coverage build starts its registers at zero,
       and test=epoch then failed the new insert issue rule on clean RTL; every
       other check passes, rve_top hold +10.5 ps, setup +81.4 ps, default
       mutants 27/16 and 28/17 (mutants.rst)
   * - so_mut13_seed2/3/4_rve_slice, so_mut13_seed2/3/4_rve_top
     - 6a5f7ea
     - both levels, mutants with --seed 2, 3 and 4
     - partition passes all three; top 25/19 (seed 2, FAIL), 29/20 (seed 3),
       25/17 (seed 4, FAIL) (mutants.rst)
   * - flat_eco13 (make flat-timing)
     - fb11a25 (layout files as in 6a5f7ea)
     - both levels flat, eco layouts, func and shift at SS and FF
     - PASS: func hold +25.2 ps (SS) and +8.5 ps (FF), setup +70.4 / +240.2 ps
       (flat_timing.rst)
   * - so_cov13_top, so_cov13_slice
     - 21eb0c1
     - both levels, design, bench and coverage
     - PASS after the insert issue rule leaves pairs of inserts of one word
       unjudged
   * - so_d13_seed2/3/4_rve_slice, so_d13_seed2/3/4_rve_top
     - b9db72f
     - both levels, mutants with --seed 2, 3 and 4
     - partition passes all three (29/19, 28/19, 27/16); top 25/19 (seed 2,
       FAIL), 29/20 (seed 3), 25/17 (seed 4, FAIL) (mutants.rst)
   * - release 1.3, first make signoff (clean checkout)
     - b9db72f
     - both levels, whole runs, views and own scripts
     - both levels SIGNOFF PASS; own scripts FAIL on power and power-fault:
       the simulator now writes a summary of its warnings after the bench's
       last line, so the power script found no BENCH PASS at the end of its
       log (mended in ed8f68f and 47a32e4); ir-maps then took the estimated
       load
   * - release 1.3 release run (make signoff, clean checkout)
     - 47a32e4
     - both levels, whole runs, views and own scripts
     - PASS: rve_slice SIGNOFF PASS (28 checks), rve_top SIGNOFF PASS (29
       checks), every own script passes; rve_top hold +10.5 ps, setup +81.4
       ps, default mutants 27/16 and 28/17
   * - flow, make eco-slice eco-top before and after one fill definition
     - 42e5855, a459188 (the change of 81bdc17, made on 42e5855)
     - both levels, route and ECO stages
     - route, final and ECO databases, DEF and ECO SPEF equal byte for byte
       (commit a459188)
   * - CI with thread shares (fresh clone, .ci/run)
     - a459188 (the changes of 60a9790 to 81bdc17, made on 42e5855)
     - every CI step, at most 15 threads on 15 cores
     - PASS, 13 steps in 662 s of wall time under load (ci_time.rst, Thread
       shares)
   * - CI of the release 1.4 head (fresh clone, .ci/run)
     - b59c01a
     - every CI step, at most 15 threads on 15 cores
     - PASS, 13 steps in 730 s of wall time under load (ci_time.rst,
       Release 1.4)
   * - make checks-faults-rtl THREADS=3 (clone, ahead of the release run)
     - b59c01a
     - every planted fault that needs only the sources, reach faults
       included
     - PASS: 14 faults caught and checks-faults-reach 16 of 16, the
       sram_reset_probe_kept and sram_twin_refused faults among them; 138 min
       beside other runs
   * - release 1.4 release run (make signoff, clean checkout)
     - b59c01a
     - both levels, whole runs, views and own scripts
     - PASS: rve_slice SIGNOFF PASS (28 checks), rve_top SIGNOFF PASS (29
       checks), every own script passes; setup and hold as in release 1.3
       (partition +58.6 / +8.5 ps, top +81.4 / +10.5 ps), default mutants
       28/17 at both levels; signoff.csv, both layout pictures and the IR
       maps that it wrote equal those of release 1.3 byte for byte; 243 min
   * - so_seed2_LEVEL to so_seed5_LEVEL
     - b59c01a
     - both levels, mutants with --seed 2, 3, 4 and 5
     - partition passes all four (30/19, 29/20, 27/18, 26/19); top 26/19,
       29/20 and 28/17 pass, 23/19 with seed 5 FAIL (mutants.rst)
   * - replay5
     - b59c01a, on the top's seed-5 mutant bench, one build a mutant
     - rve_top 1, 22, 29 and no mutant (150), every test at bench seeds 1
       to 3, with and without random initial values (72 runs each)
     - every run passes (doc/testplan.rst, Fifth draw)
   * - g1200_first, g1200_outline, g1200_pins (flow, GRADE=1200)
     - 60a2085 with the grade's constraints, then the outline and pin
       changes of 38223e4
     - rve_slice and rve_top, to eco
     - 0 router violations; partition final +34.2, +44.8 and +41.1 ps;
       top eco +19.9 ps (grade_1200.rst)
   * - so_slice1200_slack
     - g1200_pins layout
     - rve_slice_1200, eco, slack, electrical and clocks
     - FAIL electrical: scan_out[1] driven by its chain's last flop
       (grade_1200.rst); slack passes
   * - g1200_eco (flow, GRADE=1200)
     - 79caa5d
     - rve_slice and rve_top, to eco
     - 0 router violations; partition eco +41.1 / +8.0 ps, one port
       buffer; top eco +51.8 / +10.2 ps, four cells (grade_1200.rst)
   * - so_slice1200_timing, so_top1200_timing
     - 79caa5d, g1200_eco layouts
     - rve_slice_1200 and rve_top_1200, eco, the timing group
     - PASS: setup +56.2 and +60.6 ps, hold +8.6 and +10.7 ps
   * - own scripts of the grade (GRADE=1200, in the working checkout)
     - 79caa5d layouts, 0f7aaaf scripts
     - flat-timing and its fault, power and power-fault, ir-maps and its
       fault, check-outline, check-slvt, check-clock-gating,
       check-sram-enables, check-reset-x, check-scan-slice
     - PASS each; flat setup +50.8 ps, hold +17.4 ps (SS) and +8.6 ps (FF)
   * - v14 and def15 (make gds-top picture-slice picture-top, clean
       checkouts)
     - b59c01a and 0f7aaaf
     - the released grade, both levels
     - every DEF equal byte for byte, every GDS equal but for its dates
       (grade_1200.rst, The released grade's layouts)
   * - release 1.5 release run, rel15 (make signoff GRADE=1200, clean
       checkout)
     - 0f7aaaf
     - both levels of the 1.2 GHz grade, whole runs, views and own scripts
     - PASS: rve_slice_1200 SIGNOFF PASS (27 checks), rve_top_1200 SIGNOFF
       PASS (28 checks), every own script passes; setup +56.2 and +60.6 ps,
       hold +8.6 and +10.7 ps, mutants 28/17 at both levels; 249 min
       (grade_1200.rst, Release run)
   * - CI of the release 1.5 run commit (fresh clone, .ci/run)
     - 0f7aaaf
     - every CI step, the grade's step included
     - PASS, 14 steps in 874 s of wall time under load (ci_time.rst,
       Release 1.5)
   * - flow, both grades
     - 0a190ae
     - rve_top to eco, 889 and 833 ps
     - 0 router violations; flow eco +34.8 / +10.2 ps and +50.0 / +9.4 ps;
       57 of the 93 south pins moved by the pin placer (rtl_repair.rst)
   * - so_top1125_timing, so_top1200_timing
     - 0a190ae
     - rve_top eco, --only timing, both grades
     - PASS: setup +67.7 and +54.6 ps, hold +10.2 ps
   * - so_top1125_layout
     - 0a190ae
     - rve_top eco, layout, decks, logic and power checks
     - PASS, 13 checks, drc in 2,142 s
   * - flow, both grades
     - 3651d02 with the RTL of 31c8133
     - rve_top to eco, south pins from the table
     - 0 router violations, no pin moved; flow eco +47.4 / +10.4 ps and
       +25.9 / +9.4 ps (rtl_repair.rst)
   * - signoff/rve_slice, first try
     - 815aeca
     - rve_slice eco, whole run
     - FAIL: design, bench/parameters (four overrides of the partition's
       BANKS in rve_top); stopped and mended by a4f2215
   * - signoff/rve_slice, signoff/rve_slice_1200
     - a4f2215
     - both partitions, whole runs
     - SIGNOFF PASS, 28 checks each; setup +58.6 and +56.2 ps, hold +8.5
       and +8.6 ps, mutants 28/17 (rtl_repair.rst, Sign-off)
   * - signoff/rve_top, signoff/rve_top_1200
     - a4f2215
     - both tops, whole runs
     - SIGNOFF PASS, 29 checks each; setup +67.8 and +35.3 ps, hold +10.3
       and +10.1 ps, mutants 28/17
   * - own scripts, both grades
     - a4f2215
     - make power, ir-maps, flat-timing, checks, bench-sustained, bench-banks
     - PASS, but bench-banks fails its workload run at 6 banks
       (rtl_repair.rst; power.rst, ir_maps.rst and flat_timing.rst, After the
       top's RTL repair)
   * - make bench-banks, first of the testbench repair
     - a4f2215
     - rve_top at 6 banks, test=banks and test=workload
     - FAIL: workload, 197 errors, all from the bench (bench_repair.rst)
   * - make bench-sustained-banks, first
     - 0ad9752
     - rve_top at 6 banks, 120,000 cycles, seeds 1 to 4
     - FAIL at every seed: the bench's rotation tracking stalled (seeds 1
       and 3), the closing check found too few known counters (2 and 4)
   * - make bench-banks, bench-sustained-banks, bench-sustained
     - df6e896
     - both bank counts, seeds 1 to 4
     - PASS; 6 banks 994.635 to 996.019 (24,000 cycles) and 995.136 to
       995.705 (120,000 cycles) probes per 1,000 cycles; 8 banks unchanged
       (bench_repair.rst)
   * - release run, make signoff (1.125 GHz)
     - fb76463, clean clone
     - both levels from synthesis, whole sign-off, own scripts
     - rve_slice and rve_top SIGNOFF PASS (27 and 28 checks, lock not
       applicable outside the project's folder), same databases and GDS as
       the working build; own scripts PASS, checks-faults not run
       (bench_repair.rst, Release run)
   * - make bench-flood, FLOOD_SEED 1 to 4
     - 0ad9752
     - rve_top, flood on one bank, query spacings 32 to 2
     - PASS; r_ready low 8.5 to 39.1 %, holes nine edges apart, the insert
       bound guard at spacings 5 and below (doc/testplan.rst, Flood cost)
   * - make bench-flood, spacings 2 to 32, seeds 1 to 8
     - dc16b04
     - rve_top, flood on one bank
     - FAIL in 5 of 248 runs: the r_ready check at +period=12, seed 3 and
       +period=3, seed 7, the test's end count at +period=3 (bench_load.rst)
   * - make bench-passing, PASSING_CYCLES=120000, seeds 1 to 4
     - dc16b04
     - rve_top, every response passing
     - FAIL at seed 2: the SRAM check's retry push rule on a correct push
       (bench_load.rst)
   * - make bench-passing-banks, 44,000 keys, EPOCH_LEN 32,768, 120,000
       cycles, seeds 1 to 4
     - dc16b04
     - rve_top at 6 banks
     - FAIL at every seed: 21 responses drop that the model allows, counters
       held at 15 by reasoning (bench_load.rst)
   * - make bench-flood (24 spacings, seeds 1 to 8), bench-passing (24,000
       and 120,000 cycles), bench-passing-banks
     - 71d983e
     - rve_top at 8 and 6 banks
     - PASS; 999.583 to 1,000.000 and 990.974 to 994.771 probes per 1,000
       cycles with every response passing (bench_load.rst)
   * - planted faults retry_push_issued and sched_hole_doubled
     - 71d983e
     - test=gaps, test=holes
     - both fail with the rule's own message (bench_load.rst)
   * - sign-off function checks, all four levels
     - 71d983e
     - lock, design, bench, coverage, mutants
     - PASS at every level, the survivors of df6e896 (bench_load.rst)
   * - CI (fresh clone, .ci/run, empty HOME)
     - ce099f1
     - every CI step
     - PASS, 15 steps in 1,284 s of wall time, no other run (ci_time.rst,
       After the passing workload and the check repairs)

Layout runs
-----------

Figures of the flow's own reports at the stage reached: slacks at SS
(setup) and FF (hold) after the flow's extraction, the global router's
overflow after its repair, the detailed router's violations, and the
standard-cell area without fill (scripts/area_growth.py).

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage
     - WNS
     - TNS
     - worst hold
     - overflow
     - router DRC
     - cell area
   * - 2d16268
     - rve_slice
     - final
     - +63.7 ps
     - 0
     - +8.7 ps
     - not recorded
     - 0
     - 5,303.5 um2
   * - b011b5d
     - rve_slice
     - eco
     - +69.7 ps
     - 0
     - +9.0 ps
     - not recorded
     - 0
     - 5,151.7 um2
   * - 214e84e
     - rve_slice
     - eco
     - +78.8 ps
     - 0
     - +6.2 ps
     - 2 tracks
     - 0
     - 4,792.9 um2
   * - 214e84e
     - rve_top
     - final
     - +38.1 ps
     - 0
     - +9.1 ps
     - 5 tracks
     - 0
     - 4,385.8 um2 (sign-off)
   * - 258c128
     - rve_slice
     - eco
     - +75.6 ps
     - 0
     - +6.7 ps
     - not recorded
     - 0
     - 4,782.6 um2
   * - 258c128
     - rve_top
     - final
     - +40.1 ps
     - 0
     - +9.9 ps
     - not recorded
     - 0
     - 4,323.3 um2 (sign-off)
   * - dbd2bad
     - rve_slice
     - eco
     - +58.3 ps
     - 0
     - +7.3 ps
     - 5 tracks
     - 0
     - 4,700.7 um2 (sign-off)
   * - dbd2bad
     - rve_top
     - final
     - +73.3 ps
     - 0
     - +8.3 ps
     - 8 tracks
     - 0
     - 4,560.2 um2 (sign-off)
   * - e3edbd4
     - rve_top
     - final
     - +29.2 ps
     - 0
     - +9.7 ps
     - 9 tracks
     - 0
     - 4,583.5 um2 (sign-off)
   * - 15f0e96
     - rve_top
     - final
     - +69.1 ps
     - 0
     - +1.8 ps
     - 46 tracks
     - 0
     - not recorded
   * - 79caa5d (GRADE=1200)
     - rve_slice
     - eco
     - +41.1 ps
     - 0
     - +8.0 ps
     - 2 tracks
     - 0
     - 4,769.9 um2
   * - 79caa5d (GRADE=1200)
     - rve_top
     - eco
     - +51.8 ps
     - 0
     - +10.2 ps
     - 42 tracks
     - 0
     - not recorded
   * - 31c8133, pins from 3651d02
     - rve_top
     - eco
     - +47.4 ps
     - 0
     - +10.4 ps
     - 35 tracks
     - 0
     - not recorded
   * - 31c8133, pins from 3651d02 (GRADE=1200)
     - rve_top
     - eco
     - +25.9 ps
     - 0
     - +9.4 ps
     - 26 tracks
     - 0
     - not recorded

The records of these runs, with the failing items, their diagnosis and the
fix that followed, are in first_pass.rst, outline.rst, closure.rst,
flat_timing.rst, power.rst, ir_maps.rst, mutants.rst, equivalence.rst,
ci_time.rst, grade_1200.rst, rtl_repair.rst, bench_repair.rst and
bench_load.rst.

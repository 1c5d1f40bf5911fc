Mutant draws
============

The sign-off command's mutant check draws 30 mutants from all of a level's
logic and 20 from its control logic, runs every bench run on each, and
counts the mutants that some run fails. The draw depends on the seed, so a
second seed shows how much of a level's score rests on which mutants were
drawn. Both levels were drawn twice on the same RTL and testbench: with the
default seed in runs so_bench11, and with ``--seed 2`` in runs
so_mut_seed2_rve_slice and so_mut_seed2_rve_top::

    signoff run signoff/rve_slice.toml --only mutants --seed 2 --out build/so_mut_seed2_rve_slice
    signoff run signoff/rve_top.toml --only mutants --seed 2 --out build/so_mut_seed2_rve_top

All four runs used the files of commit a5a0e42 (the RTL of commit e3edbd4
and the testbench with the SRAM enable check and the directed sequences). The testbench was not changed for the
second draw, and no run was repeated.

Results
-------

A mutant number belongs to its own draw. rve_top 14 of the default draw and
rve_top 14 of the second draw are different mutants.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - seed
     - all logic (bar 85 %)
     - control logic (bar 70 %)
     - survivors, all
     - survivors, control
     - mutant check
   * - rve_slice
     - so_bench11
     - default
     - 27 of 30 (90 %), 1 proved equivalent
     - 16 of 20 (80 %)
     - 11, 16, 26
     - 92, 93, 100, 103
     - pass
   * - rve_slice
     - so_mut_seed2_rve_slice
     - 2
     - 26 of 30 (86.7 %), 1 proved equivalent, 1 set aside
     - 17 of 20 (85 %), 1 proved equivalent
     - 4, 20, 21, 31
     - 92, 101, 105
     - pass
   * - rve_top
     - so_bench11
     - default
     - 27 of 30 (90 %)
     - 17 of 20 (85 %), 1 proved equivalent
     - 1, 14, 17
     - 93, 95, 99
     - pass
   * - rve_top
     - so_mut_seed2_rve_top
     - 2
     - 20 of 30 (66.7 %), 3 proved equivalent
     - 18 of 20 (90 %)
     - 5, 6, 8, 12, 14, 15, 19, 24, 26, 32
     - 96, 106
     - FAIL

The report of so_mut_seed2_rve_top reads::

    all fail 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The top's second draw is below the 85 % bar. The partition passes both bars
with both seeds, but in its second draw one more survivor in all logic would
have put it below 85 %. The
checks took 204 and 629 seconds in the second draw, against 210 and 507 in
the first.

Second draw survivors
---------------------

Each survivor was judged by reading its mutated line against the
specification and the interface. Apart from the command's own runs no
survivor was simulated, and no argument was proved by a tool. The test plan
(section Second draw, under Coverage and mutants) lists each survivor with
its reason.

Of the 19 survivors, 9 change what the ports show, 2 more are equivalent at
the ports but break a rule of the specification, and 8 are argued equivalent
at the ports of rve_top in func mode.

.. list-table::
   :header-rows: 1

   * - class
     - rve_slice
     - rve_top
   * - changes the function at the ports
     - 4, 20, 21, 92
     - 6, 15, 24, 26, 32
   * - equivalent at the ports, breaks a stated rule
     - 101 (scan mode)
     - 96 (SRAM enable)
   * - argued equivalent
     - 31, 105
     - 5, 8, 12, 14, 19, 106

Even without the six that are argued equivalent, the top would score 20 of
24 (83.3 %), still below the bar. That figure is not a result of the command
and does not replace the 66.7 %.

Four of the function-changing survivors sit where a directed sequence
reaches one bank or one partition only. test=epoch times a sweep write against stage 10
on bank 6 of partition 0 alone, and a decrement against the sweep's merge on
bank 7 of partition 1 alone. The flood run floods partition 0 with
responses that drop. The other function-changing survivors need cases that
no run makes:

* a count of 4 or more in a slot-3 counter, read from the pending writes
  (rve_slice 20),
* a replay five cycles behind its first copy, with an insert of the same
  word between them (rve_slice 21),
* an insert that shares a bypassed probe's slot (rve_slice 92),
* a decrement and an insert meeting on one word at one edge, with the count
  in slot 2 (rve_top 24),
* seven entries in the issue window, the youngest waiting for a flooded bank
  (rve_top 6).

Two survivors pass the testbench's SRAM enable check. rve_slice 92 makes
bank 6 read its SRAM for a bypassed probe. In the command's test=config run
of that mutant the check matched
11,290 bank reads to probes with the mutant and 8,218 without it, and
reported none of the 3,072 extra reads. That figure is four partitions times
256 words times three bypassed copies, which also shows that the
partition's draw builds all four partitions from the mutated netlist.
rve_top 96 reads an SRAM whose word the pending writes hold, which the check
cannot see.

What was not done
-----------------

No test was added and no mutant was simulated outside the command, since the record is of
a draw on which the testbench must not be tuned. ``make
check-sram-enables``, which looks inside the banks, was not run on rve_slice
92 or rve_top 96. The equivalence arguments were not handed to the
equivalence checker. The rve_top mutant check of this draw stays failed.

Draws of release 1.2
--------------------

The testbench of release 1.2 adds the r_ready check, the hold patterns,
the floods with a passing response, the issue-window positions, the bank
pipeline cases, the SRAM enable check's new rules and the shift run
(doc/testplan.rst). On it both levels were drawn three times. The default
draw ran inside the release run (``make signoff`` on a clean checkout of
commit 83bd798, build/signoff/rve_slice and rve_top). The draws with
``--seed 2`` and ``--seed 3`` ran on the same files in runs
so_mut12_seed2_LEVEL and so_mut12_seed3_LEVEL::

    signoff run signoff/rve_slice.toml --only mutants --seed 3 -j 2 --out build/so_mut12_seed3_rve_slice
    signoff run signoff/rve_top.toml --only mutants --seed 3 -j 2 --out build/so_mut12_seed3_rve_top

The testbench was written against the survivors of the default and
second draws. It was not changed after the third draw, which is the only
one of the three that it had not seen.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all logic (bar 85 %)
     - control logic (bar 70 %)
     - survivors, all
     - survivors, control
     - mutant check
     - release 1.1
   * - rve_slice
     - default
     - 27 of 30 (90 %), 1 proved equivalent
     - 16 of 20 (80 %)
     - 11, 16, 26
     - 92, 93, 100, 103
     - pass
     - 27 and 16
   * - rve_slice
     - 2
     - 29 of 30 (96.7 %), 1 proved equivalent, 1 set aside
     - 19 of 20 (95 %), 1 proved equivalent
     - 31
     - 105
     - pass
     - 26 and 17
   * - rve_slice
     - 3
     - 29 of 30 (96.7 %), 1 proved equivalent
     - 19 of 20 (95 %), 1 proved equivalent
     - 0
     - 97
     - pass
     - not drawn
   * - rve_top
     - default
     - 28 of 30 (93.3 %)
     - 17 of 20 (85 %), 1 proved equivalent
     - 14, 17
     - 93, 95, 99
     - pass
     - 27 and 17
   * - rve_top
     - 2
     - 25 of 30 (83.3 %), 3 proved equivalent
     - 19 of 20 (95 %)
     - 5, 8, 12, 14, 19
     - 106
     - FAIL
     - 20 and 18
   * - rve_top
     - 3
     - 22 of 30 (73.3 %), 2 proved equivalent
     - 18 of 20 (90 %)
     - 13, 14, 18, 24, 25, 26, 28, 31
     - 103, 104
     - FAIL
     - not drawn

Every function-changing and rule-breaking survivor of the second draw is
now caught, and so is rve_top 1 of the default draw. The partition passes
both bars in all three draws. The top passes in the default draw only. In
its second draw every survivor left is one that doc/testplan.rst argues
equivalent at the ports (rve_top 5, 8, 12, 14 and 19 change a clock gate's
enable, a reset mark, a saturating count or an SRAM write in reset), so the
draw stays one mutant short of the bar with no port behaviour left to test.
The third draw, on which the testbench was not tuned, misses the bar by
four mutants. After the draws, commit 55a4496 rewrote four loops of the
testbench and stopped its r_ready check in test mode. CI's default draws on
that commit gave the same figures as the release run (27 and 16, 28 and
17), with the same survivors. The release run of commit 25f5534 drew the
default draws again inside make signoff, with the same figures and
survivors. The top's second and third draws were run again on commit 25f5534
(runs so_mut12b_seed2_rve_top and so_mut12b_seed3_rve_top, made with
``-j 3 --out build/seed2_top`` and ``build/seed3_top``) and gave
the same counts and survivors as on 83bd798 (25 of 30 and 19 of 20; 22 of 30
and 18 of 20). The partition's were not run again. doc/testplan.rst (Third draw) lists its survivors with the
case that would catch each. The top's mutant check of the second and third
draws stays failed; the draws were not changed and no mutant was removed.

For release 1.3 the SRAM enable check holds each insert's read to the claim
that the issue rule gives it and each retry SRAM write to a push that cannot
go straight into the window, and the read-back check takes the whole STATUS
word. Replayed on the third draw's bench build with that testbench (run
so_tbchk13_replay, all twelve runs), rve_top 28 and 31 fail test=gaps and
rve_top 103 fails ten of the twelve runs, and every run passes with no
mutant. The draw was not run again, so the table above still holds its
figures.

Proofs of the second draw's survivors
-------------------------------------

The top's second draw was made again for release 1.3 on main (run
seed2_top), with the same survivors: rve_top 5, 8, 12, 14 and 19 in all
logic and 106 in control logic, at 25 of 30 and 19 of 20. Each survivor was
then put through the equivalence checker on that draw's netlist with ``make
mutant-proofs`` (commit cae8343, 4 threads):

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - verdict
     - time
   * - rve_top 14
     - so_mut14_proof
     - proved, from any power-up
     - 7 s (5 s in an earlier run)
   * - rve_top 19
     - so_mut19_proof
     - differs at the pins of partition 0, bank 0's SRAM (a write in reset)
     - 21 s
   * - rve_top 5
     - so_mut5_proof
     - no answer
     - 74 s
   * - rve_top 8
     - so_mut8_proof
     - no answer
     - 78 s
   * - rve_top 12
     - so_mut12_proof
     - no answer
     - 42 s
   * - rve_top 106
     - so_mut106_proof
     - no answer
     - 85 s
   * - rve_top 1 (planted, caught by test=hash)
     - so_mut1_fault
     - differs at r_ready, as it must
     - 76 s (81 s in an earlier run)

Each gate netlist (the design once, then one for each mutant) takes about
17 seconds to build. The test plan (Proofs of the second draw) gives the goal
at which each open proof stops, and the reason why rve_top 19's difference
at the SRAM pins is no difference at the ports. Proofs from reset on rve_top 14 and 106 (runs
so_mut14_reset and so_mut106_reset) gave no answer after 11 to 15 minutes
each.

The sign-off command counts only the mutants that its own runs catch or its
own proofs settle, so the draw's figures and its failed mutant check stay as
they are. rve_top 5, 8, 12, 19 and 106 remain argued equivalent, and no
testbench case was written for them, since none of the runs showed a
difference at the ports. In the draw with seed 2 of release 1.4
(so_seed2_rve_top) the idle clock check catches rve_top 12, and rve_top 5,
8, 14, 19 and 106 survive (Draws of release 1.4).

Draws of release 1.3
--------------------

Release 1.3 adds the directed cases for the third draw's survivors and the
narrowed insert-issue, retry-push and STATUS read-back checks
(doc/testplan.rst). On the files of commit 6a5f7ea both levels were drawn
with the default seed inside a make signoff of that commit (run release
1.3 candidate in runs/README.rst) and with ``--seed 2``, ``3`` and ``4`` side
by side, each with its own folder (runs so_mut13_seedN_LEVEL)::

    signoff run signoff/rve_top.toml --only mutants --seed 4 -j 2 --out build/so_mut13_seed4_rve_top

The testbench was written against the survivors of the default, second and
third draws, so those three are draws it was tuned on. The fourth draw is
the only one that it had not seen, and it was not changed after it.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all logic (bar 85 %)
     - control logic (bar 70 %)
     - survivors, all
     - survivors, control
     - mutant check
     - release 1.2
   * - rve_slice
     - default
     - 27 of 30 (90 %), 1 proved equivalent
     - 16 of 20 (80 %)
     - 11, 16, 26
     - 92, 93, 100, 103
     - pass
     - 27 and 16
   * - rve_slice
     - 2
     - 29 of 30 (96.7 %), 1 proved equivalent, 1 set aside
     - 19 of 20 (95 %), 1 proved equivalent
     - 31
     - 105
     - pass
     - 29 and 19
   * - rve_slice
     - 3
     - 28 of 30 (93.3 %), 1 proved equivalent
     - 19 of 20 (95 %), 1 proved equivalent
     - 0, 9
     - 97
     - pass
     - 29 and 19
   * - rve_slice
     - 4
     - 27 of 30 (90 %)
     - 15 of 20 (75 %)
     - 6, 7, 15
     - 94, 95, 97, 103, 105
     - pass
     - not drawn
   * - rve_top
     - default
     - 28 of 30 (93.3 %)
     - 17 of 20 (85 %), 1 proved equivalent
     - 14, 17
     - 93, 95, 99
     - pass
     - 28 and 17
   * - rve_top
     - 2
     - 25 of 30 (83.3 %), 3 proved equivalent
     - 19 of 20 (95 %)
     - 5, 8, 12, 14, 19
     - 106
     - FAIL
     - 25 and 19
   * - rve_top
     - 3
     - 29 of 30 (96.7 %), 2 proved equivalent
     - 20 of 20 (100 %)
     - 13
     - none
     - pass
     - 22 and 18
   * - rve_top
     - 4
     - 25 of 30 (83.3 %), 1 proved equivalent, 1 set aside
     - 17 of 20 (85 %)
     - 5, 6, 18, 20, 23
     - 94, 97, 100
     - FAIL
     - not drawn

The top's third draw now passes both bars: every survivor of release 1.2
but rve_top 13 is caught, as the replays in doc/testplan.rst (Third draw)
predicted. Its second draw is unchanged. The equivalence proof of
rve_top 14 (doc/testplan.rst, Equivalence proofs of survivors) settles one
of its survivors, but the sign-off command counts only its own proofs, so
the draw stays at 25 of 30 and fails by one. The fourth draw, on which the
testbench was not tuned, fails the top's bar for all logic by one mutant
and passes at the partition. doc/testplan.rst (Fourth draw) classifies its
survivors.

In the partition's third draw rve_slice 9 now survives, where the release
1.2 testbench caught it (doc/testplan.rst, Third draw). The draws took 7 to
9 minutes for the partition and 17 to 25 minutes for the top, two threads
each, six side by side beside the make signoff run.

Commit 21eb0c1, after these draws, leaves the insert issue rule unjudged
where two inserts of one word are accepted within four edges of each other
(doc/testplan.rst, Insert issue). That narrows the rule, so a mutant caught
only by it in such a pair would now survive. No draw was made again on that
commit, except CI's default draws.

The release run's commit
~~~~~~~~~~~~~~~~~~~~~~~~

The draws with seeds 2, 3 and 4 were made again on commit b9db72f, whose
RTL and testbench are those of the release run (commit 47a32e4), each in
its own folder (runs so_d13_seedN_LEVEL, two threads each, four and then
two side by side)::

    signoff run signoff/rve_top.toml --only mutants --seed 4 -j 2 --out build/so_d13_seed4_rve_top

Every count and survivor is as on 6a5f7ea, but for one mutant. rve_slice 95
of the fourth draw (the reset constant of dec_valid inverted) is now proved
equivalent and replaced, so that draw caught 16 of 20 in control logic
(survivors 94, 97, 103 and 105) where it caught 15. The proof is the sign-off
command's own, which it gives about a minute. On 6a5f7ea six draws and a
make signoff shared the machine, and the proof did not finish in time there,
so a draw's counts can move with the machine's load. The narrowed insert
issue rule of 21eb0c1 let no mutant of these draws through that the draws
of 6a5f7ea caught.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all logic (bar 85 %)
     - control logic (bar 70 %)
     - survivors, all
     - survivors, control
     - mutant check
   * - rve_slice
     - 2
     - 29 of 30, 1 proved equivalent, 1 set aside
     - 19 of 20, 1 proved equivalent
     - 31
     - 105
     - pass
   * - rve_slice
     - 3
     - 28 of 30, 1 proved equivalent
     - 19 of 20, 1 proved equivalent
     - 0, 9
     - 97
     - pass
   * - rve_slice
     - 4
     - 27 of 30
     - 16 of 20, 1 proved equivalent
     - 6, 7, 15
     - 94, 97, 103, 105
     - pass
   * - rve_top
     - 2
     - 25 of 30, 3 proved equivalent
     - 19 of 20
     - 5, 8, 12, 14, 19
     - 106
     - FAIL
   * - rve_top
     - 3
     - 29 of 30, 2 proved equivalent
     - 20 of 20
     - 13
     - none
     - pass
   * - rve_top
     - 4
     - 25 of 30, 1 proved equivalent, 1 set aside
     - 17 of 20
     - 5, 6, 18, 20, 23
     - 94, 97, 100
     - FAIL

The default draws of the release run gave 27 of 30 and 16 of 20 for the
partition and 28 of 30 and 17 of 20 for the top, as on 6a5f7ea.

Draws of release 1.4
--------------------

Release 1.4 judges inserts of one word as a pair in the insert issue rule
instead of leaving them unjudged, makes every reach count of the testbench
fail its run when a case is not met (``make checks-faults-reach``), and adds
testbench sequences for the reach counts and for the fourth draw's survivors
(doc/testplan.rst). Both levels were drawn with the default seed inside the
release run (``make signoff`` on a clean checkout of commit b59c01a) and with
``--seed 2`` to ``5`` on a clone of the same commit, each in its own folder
(runs so_seedN_LEVEL, two threads each, two side by side beside the release
run)::

    signoff run signoff/rve_top.toml --only mutants --seed 5 -j 2 --out build/so_seed5_rve_top

The testbench was written against the survivors of the default, second,
third and fourth draws, so those are draws it was tuned on. The fifth draw
is the first drawn with ``--seed 5``, and the testbench was not changed
after it.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - all logic (bar 85 %)
     - control logic (bar 70 %)
     - survivors, all
     - survivors, control
     - mutant check
     - release 1.3
   * - rve_slice
     - default
     - 28 of 30, 1 proved equivalent
     - 17 of 20
     - 16, 26
     - 93, 100, 103
     - pass
     - 27 and 16
   * - rve_slice
     - 2
     - 30 of 30, 1 proved equivalent, 1 set aside
     - 19 of 20, 1 proved equivalent
     - none
     - 105
     - pass
     - 29 and 19
   * - rve_slice
     - 3
     - 29 of 30, 1 proved equivalent
     - 20 of 20, 1 proved equivalent
     - 0
     - none
     - pass
     - 28 and 19
   * - rve_slice
     - 4
     - 27 of 30
     - 18 of 20
     - 6, 7, 15
     - 95, 97
     - pass
     - 27 and 16
   * - rve_slice
     - 5
     - 26 of 30
     - 19 of 20
     - 15, 21, 22, 25
     - 108
     - pass
     - not drawn
   * - rve_top
     - default
     - 28 of 30
     - 17 of 20, 1 proved equivalent
     - 14, 17
     - 93, 95, 99
     - pass
     - 28 and 17
   * - rve_top
     - 2
     - 26 of 30, 3 proved equivalent
     - 19 of 20
     - 5, 8, 14, 19
     - 106
     - pass
     - 25 and 19
   * - rve_top
     - 3
     - 29 of 30, 2 proved equivalent
     - 20 of 20
     - 13
     - none
     - pass
     - 29 and 20
   * - rve_top
     - 4
     - 28 of 30, 1 proved equivalent, 1 set aside
     - 17 of 20
     - 6, 23
     - 94, 97, 100
     - pass
     - 25 and 17
   * - rve_top
     - 5
     - 23 of 30 (76.7 %), 2 proved equivalent
     - 19 of 20, 1 proved equivalent
     - 1, 9, 14, 17, 22, 24, 29
     - 105
     - FAIL
     - not drawn

The top's second draw now passes: the idle clock check of test=idle
catches rve_top 12, which held a partition's gate open. The fourth draw
passes too. Its rve_top 5 (partition 2's gate enable with window entry 3's
need inverted) is caught by the same idle clock check in
``test=idle,then=shift``, rve_top 18 and 20 by test=gaps, and rve_top 6
and 23 survive. In the partition's draws rve_slice 9 of the third draw and
rve_slice 11 and 92 of the default draw are now caught. rve_slice 95 of the
fourth draw survives again, where the draw on b9db72f proved it
equivalent. Its proof, the sign-off command's own, ended in
so_seed4_rve_slice without an answer (mutants/proofs/proof95.log of the run:
the checker reached its conflict limit), beside a make signoff and other
runs, so the count of that draw's control logic moves by one between runs.
It is argued equivalent in doc/testplan.rst (Fourth draw).

The fifth draw, on which the testbench was not tuned, fails the top's bar
for all logic with 23 of 30. The partition passes both bars with seed 5.
doc/testplan.rst (Fifth draw) classifies its survivors and records the
replays of rve_top 1, 22 and 29. The partition's draws took 6 to 8 minutes
and the top's 16 to 24 minutes.

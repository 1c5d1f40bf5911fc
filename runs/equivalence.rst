Equivalence of the top
======================

Sign-off's rtl check of rve_top passed in the release run with the note that
94 of its 14,314 compare points rest on 20,000 random cycles
(runs/signoff_rve_top.txt). These points are the index registers of the hash
units in rtl/rve_hash.v, from hash[0].u_insert.s1_index[0] on. Each index bit
is the parity of 25 to 42 of the 64 bits of the seeded key fold, which makes
it the parity of 129 to 216 key bits and 10 to 20 seed bits. Synthesis builds
each such XOR tree in an order of its own, and the check's own proof does not
close the cone.

Method
------

``make ci-equiv-top`` writes the netlist of the placed top
(build/flow/rve_top/place.odb) without the scan outputs and proves it equal to
the RTL with the equivalence checker, as CI already does for the partition.
The partitions and the SRAMs are black boxes compared at their pins, scan_en
is held at 0, and the top's synthesis stages are the hints. Registers are
free, so the checker pairs them itself, and the netlist must act as the RTL
from each of its power-up states. The plain proof of the whole top closed in
about 10 s, so neither a kept hierarchy nor cut points at the stage registers
were needed.

.. list-table::
   :header-rows: 1

   * - run (work folder)
     - commit
     - netlist
     - result
     - proof time
   * - build/ci/equiv/rve_top/work (CI, fresh clone)
     - f145c19
     - placed
     - proved, 612 of 612 compare points
     - 10.4 s (13 s for the step)
   * - build/hash_proof/final_ci
     - f145c19
     - final (make final-top)
     - proved, 612 of 612 compare points
     - 9.0 s
   * - build/hash_proof/nohints
     - 8f3a77f
     - placed, no hints
     - no answer, no relation between the registers
     - 260 s of a 300 s budget
   * - build/hash_proof/paired
     - 8f3a77f
     - placed, registers paired one to one
     - no answer, 839 registers without a partner
     - 37 s
   * - build/ci_1200/equiv/rve_top/work (``make GRADE=1200 ci-equiv-top``)
     - 0f7aaaf, layouts of 79caa5d
     - placed, 1.2 GHz grade
     - proved, 612 of 612 compare points
     - 15 s for the step
   * - build/ci_1200/equiv/rve_slice/work (``make GRADE=1200 ci-equiv-slice``)
     - 0f7aaaf, layouts of 79caa5d
     - placed, 1.2 GHz grade partition
     - proved
     - 8 s for the step
   * - build/ci/faults/hash_index (make ci-faults)
     - f145c19
     - placed, fault hash_index
     - differs at u_slice0.cmd_access_index[0]
     - 31.8 s

The 612 compare points are the top's 53 compared outputs, 358 pins of the
black boxes and 201 register inputs of the reference, the hash units' index
registers among them. The reference holds 4,700 register bits and the
netlist 4,887, the difference being the 187 clock gates that synthesis
inferred. The layouts are those of commit 25f5534. The CI run on f145c19
rebuilt the placed top and the partition's ECO layout byte for byte.

The stages are what close the proof. They lead the checker from the RTL
through each intermediate netlist of synthesis, so each XOR tree is matched
one rewrite at a time. Without them the search found no relation between the
registers before its share of the budget ran out. Pairing registers one to
one fails on the clock gates and merged registers, which free registers
allow. The checker's verdict lines are kept in tools/equiv_excerpts.txt.

The planted fault hash_index (tests/cases/netlist_faults.tcl) turns the gate
that drives the first insert hash index bit into its complement. The proof
refutes it at the partition pin that this bit feeds. ``make ci-faults`` now
holds every netlist fault to a difference, and the budget case to no answer.
It passed with 9 of 9 faults caught.

Not covered
-----------

Sign-off's rtl check is unchanged and keeps its note, because it does not
read the stages. CI proves the placed netlist at every landing. The final
netlist was proven once, in the run above, and not in CI, which does not
route the top. The proof is in func mode with scan_en at 0, and the scan
outputs are not compared. The scan shift run of ``make checks`` covers the
scan paths.

# Equivalence commands of the mutant proofs

MUTANT_PROOF_BUDGET ?= 600

# mutant_reference: top, fixed source, ports to leave out, Liberty files, black boxes, reference, log
define mutant_reference
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(3)) \
  --findings $(6).findings -o $(6) $(abspath $(2)) > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef

# mutant_equiv: top, design, mutant, hints file (empty for none), inputs held as NAME=VALUE, clocks, work folder,
# Liberty files
# The design is the golden and the mutant the candidate, in mode replace: each power-up of the mutant has to act as
# some power-up of the design. As in equiv_run, the checker runs in the folder's real path with its inputs in in/.
# The verdict line and the report are kept in verdict.txt, which reads "proved", "differs" or "no answer".
define mutant_equiv
set -o pipefail; work=$$(realpath $(7)); rm -rf $$work/in $$work/report.json $$work/equiv.out $$work/verdict.txt; \
mkdir -p $$work/in/hints; cp $(2) $$work/in/design.v; cp $(3) $$work/in/mutant.v; \
$(if $(4),cp $(4) $$work/in/hints/hints.lec;) \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(8)))|" \
  -e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(6)))|" \
  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(5)))|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(MUTANT_PROOF_BUDGET)|" tools/mutant_proof.job > $$work/job.yaml; \
status=0; start=$$(date +%s); (cd $$work && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1) || status=$$?; \
seconds=$$(($$(date +%s) - start)); \
grep -h "Verdict:" $$work/equiv.out | sed 's/.*Verdict:/verdict:/' || tail -20 $$work/equiv.out; \
if [ $$status -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' $$work/report.json; then verdict=proved; \
elif [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $$work/report.json; then verdict=differs; \
else verdict="no answer"; fi; \
echo "$$verdict $$status $$seconds" > $$work/verdict.txt; \
echo "mutant proof in $(7): $$verdict (exit $$status, $$seconds s)"
endef

equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)

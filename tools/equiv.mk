# Equivalence commands

EQUIV_TOOL ?= eqcheck
EQUIV_BUDGET ?= 900
EQUIV_THREADS ?= $(THREADS)

# equiv_run: top, sources, black boxes, ports the netlist lacks, inputs held as NAME=VALUE, clocks, netlist,
# synthesis stages, work folder, Liberty files
# The checker refuses a path through a link and inputs in its own folder, so it runs in the work folder's real
# path with its inputs in in/. Only exit 0 with an EQUIVALENT verdict passes. Exit 1 with NOT-EQUIVALENT is a
# difference, and anything else (exit 2 is no answer) fails as no answer.
define equiv_run
set -o pipefail; mkdir -p $(9); work=$$(realpath $(9)); rm -rf $$work/in $$work/report.json $$work/equiv.out; mkdir -p $$work/in; \
echo "equivalence of $(1): reference from the sources"; \
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(10)) $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
  --findings $$work/in/ref.findings -o $$work/in/ref.v $(abspath $(2)) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
cp $(7) $$work/in/net.v; cp -r $(8) $$work/in/stages; \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(10)))|" \
  -e "s|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(6)))|" \
  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(5)))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv.job > $$work/job.yaml; \
echo "equivalence of $(1): $(7) against the sources, $(5) held"; \
status=0; (cd $$work && $(EQUIV_TOOL) --config job.yaml > equiv.out 2>&1) || status=$$?; \
grep -h "Verdict:" $$work/equiv.out | sed 's/.*Verdict:/verdict:/' || tail -20 $$work/equiv.out; \
if [ $$status -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' $$work/report.json; then \
  echo "equivalence of $(1): proved"; \
elif [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $$work/report.json; then \
  echo "equivalence of $(1): not proved, the designs differ (log in $$work)"; exit 1; \
else \
  echo "equivalence of $(1): not proved, no answer (exit $$status, log in $$work)"; exit 1; \
fi
endef

equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)

# Equivalence proofs of surviving mutants

include tools/mutant_proof.mk

# Mutant folder of a draw of the top: signoff run signoff/rve_top.toml --only mutants --seed 2 --out build/seed2_top
MUTANT_DRAW ?= build/seed2_top/mutants
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS ?= 14
MUTANT_PROOF_FAULTS ?= tests/cases/mutant_proof_faults.txt
MUTANT_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MUTANT_HELD := scan_en=0 test_mode=0
MUTANTS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: mutant-proofs mutant-proofs-faults mutant-proof-%
.PRECIOUS: $(MUTANT_PROOF_DIR)/netlists/%/gates.v

# Prove every mutant of MUTANT_PROOFS equivalent to the design, and list those left unproved
mutant-proofs:
	@test -f $(MUTANT_DRAW)/mutated.v || { echo "mutant proofs: no draw in $(MUTANT_DRAW)"; exit 1; }
	@open=""; \
	for mutant in $(MUTANT_PROOFS); do \
	  $(MUTANTS_MAKE) mutant-proof-$$mutant || exit 1; \
	  read verdict rest < $(MUTANT_PROOF_DIR)/so_mut$${mutant}_proof/verdict.txt; \
	  [ "$$verdict" = proved ] || open="$$open $$mutant"; \
	done; \
	if [ -n "$$open" ]; then echo "FAIL mutant proofs: not proved:$$open"; exit 1; fi; \
	echo "PASS mutant proofs: $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) proved"

# Run the proof of each planted mutant, which changes the ports, under the hints of a proved one
# Each line of the list holds the mutant and the mutant whose hints it takes. Only a difference passes.
mutant-proofs-faults:
	@test -f $(MUTANT_DRAW)/mutated.v || { echo "mutant proofs: no draw in $(MUTANT_DRAW)"; exit 1; }
	@failed=""; \
	while read mutant hints; do \
	  case "$$mutant" in ''|'#'*) continue;; esac; \
	  echo "mutant proof fault: mutant $$mutant under the hints of $$hints"; \
	  $(MUTANTS_MAKE) mutant-proof-$$mutant MUTANT_HINTS=tools/mutant_hints/rve_top_$$hints.lec \
	    MUTANT_RUN=so_mut$${mutant}_fault < /dev/null || exit 1; \
	  read verdict rest < $(MUTANT_PROOF_DIR)/so_mut$${mutant}_fault/verdict.txt; \
	  [ "$$verdict" = differs ] || failed="$$failed $$mutant"; \
	done < $(MUTANT_PROOF_FAULTS); \
	if [ -n "$$failed" ]; then echo "FAIL mutant proof faults: no difference for$$failed"; exit 1; fi; \
	echo "PASS mutant proof faults: every planted mutant differs"

# Prove one mutant; the verdict goes to verdict.txt in its run folder
MUTANT_HINTS = $(wildcard tools/mutant_hints/rve_top_$*.lec)
MUTANT_RUN = so_mut$*_proof
mutant-proof-%: $(MUTANT_PROOF_DIR)/netlists/design/gates.v $(MUTANT_PROOF_DIR)/netlists/%/gates.v
	@mkdir -p $(MUTANT_PROOF_DIR)/$(MUTANT_RUN)
	@echo "mutant proof $(MUTANT_RUN): $$(grep "^$*," $(MUTANT_DRAW)/mutants.csv)"
	@$(call mutant_equiv,rve_top,$(word 1,$^),$(word 2,$^),$(MUTANT_HINTS),$(MUTANT_HELD),core_clk,$(MUTANT_PROOF_DIR)/$(MUTANT_RUN),$(MUTANT_LIBS))

# Gate netlist of the draw with one mutant fixed on (design: none)
# Both sides of a proof pass through the same reference and mapping, so that their registers keep the names of the
# draw's netlist. The scan outputs, tied low in the RTL, are left out.
$(MUTANT_PROOF_DIR)/netlists/%/gates.v: $(MUTANT_DRAW)/mutated.v scripts/mutant_fixed.py
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) scripts/mutant_fixed.py --netlist $< $(if $(filter design,$*),,--mutant $*) --output $(@D)/source.v
	@$(call mutant_reference,rve_top,$(@D)/source.v,scan_out,$(MUTANT_LIBS),fakeram_256x64,$(@D)/reference.v,$(@D)/reference.log)
	@echo "mutant netlist $*: mapping the reference to gates"
	@TMPDIR=/tmp yosys -q -l $(@D)/gates.log -p "$(foreach lib,$(MUTANT_LIBS),read_liberty -lib $(lib);) \
	  read_verilog -icells $(@D)/reference.v; hierarchy -top rve_top; techmap; opt_clean; \
	  write_verilog -noattr -noexpr $@" > /dev/null

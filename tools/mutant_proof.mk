# OWN PROOF OF A MUTANT AGAINST THE RTL (a probe, not among the own checks)
# The sign-off replaces a mutant when its proof shows that the mutant changes no output,
# and leaves it a survivor when that proof is undecided within its time. This target
# asks eqcheck the same question with a longer budget: the RTL with the patch
# tests/mutants/NAME.patch is synthesized by gatesyn like the design, and its netlist is
# compared with the unpatched RTL in mode reset (both after the reset, registers free).
# It passes only on exit 0. NAME = baseline compares the unpatched design with itself.
#   make mutant-proof-mutant21_inner_clock_tail
#   make mutant-proof-bad     (a mutant that the bench catches: must not pass)
MUTANT_PROOF_DIR = $(BUILD_DIR)/mutant_proof
MUTANT_PROOF_BUDGET ?= 2400
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_BAD = mutant0_edge_read_bank

mutant-proof-%: design.json $(RTL_FILES) tools/mutant_proof.yaml
	rm -rf $(MUTANT_PROOF_DIR)/$* && mkdir -p $(MUTANT_PROOF_DIR)/$*/src $(MUTANT_PROOF_DIR)/$*/eq/in
	cp -r rtl $(MUTANT_PROOF_DIR)/$*/src/
	if [ "$*" != baseline ]; then (cd $(MUTANT_PROOF_DIR)/$*/src && patch -s -p1) < tests/mutants/$*.patch; fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth BUILD_DIR=$(MUTANT_PROOF_DIR)/$*/flow \
	  RTL_FILES="$(foreach file,$(RTL_FILES),$(MUTANT_PROOF_DIR)/$*/src/$(file))" > $(MUTANT_PROOF_DIR)/$*/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_PROOF_DIR)/$*/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G LANES=$(LANES) \
	  $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) --hierarchical \
	  --findings $(MUTANT_PROOF_DIR)/$*/eq/in/findings.txt -o $(MUTANT_PROOF_DIR)/$*/eq/in/ref.v $(RTL_FILES) \
	  > $(MUTANT_PROOF_DIR)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_PROOF_DIR)/$*/ref.log; exit 1; }
	cp $(MUTANT_PROOF_DIR)/$*/flow/synth/$(DESIGN_NAME).v $(MUTANT_PROOF_DIR)/$*/eq/in/net.v
	cp -r $(MUTANT_PROOF_DIR)/$*/flow/synth/stages $(MUTANT_PROOF_DIR)/$*/eq/in/stages
	sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|g" -e "s|@THREADS@|$(MUTANT_PROOF_THREADS)|g" \
	  -e "s|@BUDGET@|$(MUTANT_PROOF_BUDGET)|g" tools/mutant_proof.yaml > $(MUTANT_PROOF_DIR)/$*/eq/job.yaml
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(MUTANT_PROOF_DIR)/$*/eq/in/findings.txt; then \
	  sed -i "s|^golden_x: free|golden_x: dont_care|" $(MUTANT_PROOF_DIR)/$*/eq/job.yaml; fi
	cd $$(realpath $(MUTANT_PROOF_DIR)/$*/eq) && $(EQUIV_EXE) --config job.yaml > eq.log 2>&1; \
	  status=$$?; grep "Verdict" eq.log || tail -5 eq.log; echo "mutant-proof-$*: exit $$status"; test $$status -eq 0

mutant-proof-bad:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mutant-proof-$(MUTANT_PROOF_BAD); then \
	  echo "mutant-proof-bad: FAIL, a caught mutant was proved equal"; exit 1; \
	else echo "mutant-proof-bad: PASS, the caught mutant is not proved equal"; fi

.PHONY: mutant-proof-bad

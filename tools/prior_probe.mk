# PRIOR MASK PROBE (a measurement, not among the own checks)
# The bench with tests/probes/prior_mask_probe.svh put in, run in poppy on the RTL
# and on a copy with mutant 24 of release 1.3's draw (the PPM-8 prior mask falling to
# the PPM-16 mask). scripts/compare_prior_probe.py passes only if every run takes
# PPM-8 priors, none with a fourth entry, and both copies give the same counts and
# port signatures.
PRIOR_PROBE_DIR = build/prior_probe
PRIOR_PROBE_THREADS ?= 4
PRIOR_PROBE_MUTANT = tests/mutants/mutant24_prior_mask.patch

# $(call prior_probe_run,SOURCE,PLUSARGS,RUN,COPY)
define prior_probe_run
	$(SIM_EXE) sim --threads $(PRIOR_PROBE_THREADS) --build-threads $(PRIOR_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(foreach file,$(RTL_FILES),$(1)/$(file)) tb/models/*.v $(PRIOR_PROBE_DIR)/probed_tb.sv \
	  --top scppm_decoder_tb $(2) > $(PRIOR_PROBE_DIR)/$(3)_$(4).log 2>&1 \
	  || { tail -5 $(PRIOR_PROBE_DIR)/$(3)_$(4).log; exit 1; }
	grep -q "^BENCH PASS" $(PRIOR_PROBE_DIR)/$(3)_$(4).log || { echo "$(3) $(4): no BENCH PASS"; exit 1; }
	test $$(grep -c "^PRIOR PROBE " $(PRIOR_PROBE_DIR)/$(3)_$(4).log) -eq 1 || { echo "$(3) $(4): not one probe line"; exit 1; }
	grep "^PRIOR PROBE " $(PRIOR_PROBE_DIR)/$(3)_$(4).log | sed "s|^|$(3) $(4): |" >> $(PRIOR_PROBE_DIR)/summary.txt
endef

# $(call prior_probe_pair,PLUSARGS,RUN)
define prior_probe_pair
	$(call prior_probe_run,.,$(1),$(2),rtl)
	$(call prior_probe_run,$(PRIOR_PROBE_DIR)/mutant,$(1),$(2),mutant)
endef

$(PRIOR_PROBE_DIR)/probed_tb.sv: tb/scppm_decoder_tb.sv tests/probes/prior_mask_probe.svh
	mkdir -p $(PRIOR_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/prior_mask_probe.svh; echo endmodule; } > $@

# Runs with PPM-8 codewords: a change of format between codewords, stalls at both
# streams, resets around a memory test, and a decode after a memory test.
prior-probe: design.json $(RTL_FILES) $(PRIOR_PROBE_MUTANT) scripts/compare_prior_probe.py $(PRIOR_PROBE_DIR)/probed_tb.sv
	rm -rf $(PRIOR_PROBE_DIR)/mutant $(PRIOR_PROBE_DIR)/summary.txt $(PRIOR_PROBE_DIR)/*.log
	mkdir -p $(PRIOR_PROBE_DIR)/mutant && cp -r rtl $(PRIOR_PROBE_DIR)/mutant/
	(cd $(PRIOR_PROBE_DIR)/mutant && patch -s -p1) < $(PRIOR_PROBE_MUTANT)
	$(call prior_probe_pair,+test=formats +group=all,formats)
	$(call prior_probe_pair,+test=stalls +seed=4,stalls)
	$(call prior_probe_pair,+test=memtest_resets +seed=8,memtest_resets)
	$(call prior_probe_pair,+test=memtest_then_decode +seed=9,memtest_then_decode)
	python3 scripts/compare_prior_probe.py $(PRIOR_PROBE_DIR)/summary.txt

# BAD INPUTS
# Readers that fill the fourth entry of every prior must be seen by the probe,
# and doctored lines must be refused by the comparison.
PRIOR_PROBE_BAD_DIR = build/prior_probe_bad

# $(call prior_probe_refused,NAME,SED)
define prior_probe_refused
	sed -e '$(2)' $(PRIOR_PROBE_BAD_DIR)/accepted.txt > $(PRIOR_PROBE_BAD_DIR)/$(1).txt
	! python3 scripts/compare_prior_probe.py $(PRIOR_PROBE_BAD_DIR)/$(1).txt > $(PRIOR_PROBE_BAD_DIR)/$(1).out 2>&1
	sed "s|^|$(1): |" $(PRIOR_PROBE_BAD_DIR)/$(1).out
endef

prior-probe-bad: design.json $(RTL_FILES) tests/probes/bad/inner_reader_fourth_entry.patch scripts/compare_prior_probe.py \
  $(PRIOR_PROBE_DIR)/probed_tb.sv
	rm -rf $(PRIOR_PROBE_BAD_DIR) && mkdir -p $(PRIOR_PROBE_BAD_DIR)/reader
	cp -r rtl $(PRIOR_PROBE_BAD_DIR)/reader/
	(cd $(PRIOR_PROBE_BAD_DIR)/reader && patch -s -p1) < tests/probes/bad/inner_reader_fourth_entry.patch
	$(SIM_EXE) sim --threads $(PRIOR_PROBE_THREADS) --build-threads $(PRIOR_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(foreach file,$(RTL_FILES),$(PRIOR_PROBE_BAD_DIR)/reader/$(file)) tb/models/*.v \
	  $(PRIOR_PROBE_DIR)/probed_tb.sv --top scppm_decoder_tb +test=formats +group=ppm8 \
	  > $(PRIOR_PROBE_BAD_DIR)/reader.log 2>&1 || { tail -5 $(PRIOR_PROBE_BAD_DIR)/reader.log; exit 1; }
	grep "^BENCH PASS\|^PRIOR PROBE " $(PRIOR_PROBE_BAD_DIR)/reader.log
	grep "^PRIOR PROBE " $(PRIOR_PROBE_BAD_DIR)/reader.log | sed "s|^|formats_ppm8 rtl: |" > $(PRIOR_PROBE_BAD_DIR)/reader.txt
	grep "^PRIOR PROBE " $(PRIOR_PROBE_BAD_DIR)/reader.log | sed "s|^|formats_ppm8 mutant: |" >> $(PRIOR_PROBE_BAD_DIR)/reader.txt
	! python3 scripts/compare_prior_probe.py $(PRIOR_PROBE_BAD_DIR)/reader.txt
	sed 's/fourth_nonzero [0-9]*/fourth_nonzero 0/' $(PRIOR_PROBE_BAD_DIR)/reader.txt > $(PRIOR_PROBE_BAD_DIR)/accepted.txt
	python3 scripts/compare_prior_probe.py $(PRIOR_PROBE_BAD_DIR)/accepted.txt
	$(call prior_probe_refused,signature,2s/ [0-9a-f]\{16\}$$/ 0000000000000000/)
	$(call prior_probe_refused,size,1s/size_mismatch 0/size_mismatch 1/)
	$(call prior_probe_refused,no_takes,s/ppm8_takes [0-9]*/ppm8_takes 0/)
	$(call prior_probe_refused,one_copy,2d)
	$(call prior_probe_refused,garbled,1s/signatures/signature/)
	$(call prior_probe_refused,empty,d)

.PHONY: prior-probe prior-probe-bad

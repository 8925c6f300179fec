# SURVIVOR PROBE (a measurement, not among the own checks)
# The bench with tests/probes/survivor_probe.svh put in, run in poppy on the RTL and
# on a copy with each surviving mutant of release 1.4's draw (25, 29, 31, 94, 98 and
# 109, none of which an input reaches), all without the RTL's assertions, as the sign-off reads
# the RTL for its mutants. scripts/compare_survivor_probe.py passes only if every copy
# gives the RTL's port and SRAM signatures in every run, the invariants behind each
# analysis hold, and each copy shows its mutant acting. Run it with make -j4.
SURVIVOR_PROBE_DIR = build/survivor_probe
SURVIVOR_PROBE_THREADS ?= 1

SURVIVOR_PROBE_MUTANTS = mutant25 mutant29 mutant31 mutant94 mutant98 mutant109
survivor_patch_mutant25 = tests/mutants/mutant25_inner_enable_tail.patch
survivor_patch_mutant29 = tests/mutants/mutant29_backward_small_negative.patch
survivor_patch_mutant31 = tests/mutants/mutant26_step_window_reset.patch
survivor_patch_mutant94 = tests/mutants/mutant94_table1_loaded_never_set.patch
survivor_patch_mutant98 = tests/mutants/mutant98_table2_entry5_takes.patch
survivor_patch_mutant109 = tests/mutants/mutant109_table1_loaded_merge.patch

SURVIVOR_PROBE_RUNS = formats resets stalls memtest_resets merge_take
survivor_run_formats = +test=formats +group=all
survivor_run_resets = +test=resets +seed=1
survivor_run_stalls = +test=stalls +seed=4
survivor_run_memtest_resets = +test=memtest_resets +seed=8
survivor_run_merge_take = +test=merge_take

# Every register that the resets leave alone starts at random, for the lost reset of 31.
survivor_run_random = +test=resets +seed=1
survivor_options_random = --two-state=random:7 --two-state-module $(DESIGN_NAME)

# $(call survivor_sim,COPY,RUN,LOG,OPTIONS)
survivor_sim = $(SIM_EXE) sim --threads $(SURVIVOR_PROBE_THREADS) --build-threads $(SURVIVOR_PROBE_THREADS) --no-assert \
  $(survivor_options_$(2)) $(4) --timescale 1ns/1ps $(CHECKS_CELL_MODELS) \
  $(foreach file,$(RTL_FILES),$(SURVIVOR_PROBE_DIR)/$(1)/$(file)) tb/models/*.v $(SURVIVOR_PROBE_DIR)/probed_tb.sv \
  --top scppm_decoder_tb $(survivor_run_$(2)) +period_ns=$(DEC_PERIOD_NS) > $(3) 2>&1

$(SURVIVOR_PROBE_DIR)/probed_tb.sv: tb/scppm_decoder_tb.sv tests/probes/survivor_probe.svh
	mkdir -p $(SURVIVOR_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/survivor_probe.svh; echo endmodule; } > $@

# A copy of the RTL with the copy's patches put in, none for the RTL itself.
$(SURVIVOR_PROBE_DIR)/%/copied: $(RTL_FILES) $(wildcard tests/mutants/*.patch tests/probes/bad/*.patch)
	rm -rf $(SURVIVOR_PROBE_DIR)/$* && mkdir -p $(SURVIVOR_PROBE_DIR)/$* && cp -r rtl $(SURVIVOR_PROBE_DIR)/$*/
	$(foreach patch,$(survivor_patch_$*),(cd $(SURVIVOR_PROBE_DIR)/$* && patch -s -p1) < $(patch) &&) true
	touch $@

# $(call survivor_case,RUN,COPY): one bench run on one copy, its probe line in RUN_COPY.line
define survivor_case
$(SURVIVOR_PROBE_DIR)/$(1)_$(2).line: $(SURVIVOR_PROBE_DIR)/probed_tb.sv $(SURVIVOR_PROBE_DIR)/$(2)/copied
	$$(call survivor_sim,$(2),$(1),$(SURVIVOR_PROBE_DIR)/$(1)_$(2).log) || { tail -5 $(SURVIVOR_PROBE_DIR)/$(1)_$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(SURVIVOR_PROBE_DIR)/$(1)_$(2).log || { echo "$(1) $(2): no BENCH PASS"; exit 1; }
	test $$$$(grep -c "^SURVIVOR PROBE " $(SURVIVOR_PROBE_DIR)/$(1)_$(2).log) -eq 1 || { echo "$(1) $(2): not one probe line"; exit 1; }
	grep "^SURVIVOR PROBE " $(SURVIVOR_PROBE_DIR)/$(1)_$(2).log | sed "s|^|$(1) $(2): |" > $$@
endef

$(foreach run,$(SURVIVOR_PROBE_RUNS),$(foreach copy,rtl $(SURVIVOR_PROBE_MUTANTS),$(eval $(call survivor_case,$(run),$(copy)))))
$(eval $(call survivor_case,random,rtl))
$(eval $(call survivor_case,random,mutant31))

SURVIVOR_PROBE_CASES = $(foreach run,$(SURVIVOR_PROBE_RUNS),$(foreach copy,rtl $(SURVIVOR_PROBE_MUTANTS),$(run)_$(copy))) \
  random_rtl random_mutant31

survivor-probe: $(foreach case,$(SURVIVOR_PROBE_CASES),$(SURVIVOR_PROBE_DIR)/$(case).line) scripts/compare_survivor_probe.py
	cat $(foreach case,$(SURVIVOR_PROBE_CASES),$(SURVIVOR_PROBE_DIR)/$(case).line) > $(SURVIVOR_PROBE_DIR)/summary.txt
	python3 scripts/compare_survivor_probe.py $(SURVIVOR_PROBE_DIR)/summary.txt

# BAD INPUTS
# Each fault breaks one invariant that an analysis rests on, and a merge table 2 that
# takes no merge at all breaks the signatures on merge_take. Each runs beside the RTL
# and must be refused for its own reason. Doctored lines must be refused by the
# comparison.
survivor_patch_bad_inner = $(survivor_patch_mutant25) tests/probes/bad/inner_reader_last_word_kept.patch
survivor_patch_bad_span = tests/probes/bad/edge_restored_scaled.patch
survivor_patch_bad_window = tests/probes/bad/step_window_kept.patch
survivor_patch_bad_table = tests/probes/bad/merge_table_low_address.patch
survivor_patch_bad_entries = tests/probes/bad/merge_table_entries_shifted.patch $(survivor_patch_mutant98)
survivor_patch_bad_reachable = tests/mutants/table2_takes_off.patch
survivor_run_ppm4 = +test=formats +group=ppm4

# $(call survivor_bad_line,RUN,COPY,LABEL,FILE): the run on the copy, its probe line labelled and added
# to bad/FILE.txt, whatever the bench's verdict
define survivor_bad_line
	$(call survivor_sim,$(2),$(1),$(SURVIVOR_PROBE_DIR)/bad_$(1)_$(2).log,--error-exit 0) \
	  || { tail -5 $(SURVIVOR_PROBE_DIR)/bad_$(1)_$(2).log; exit 1; }
	test $$(grep -c "^SURVIVOR PROBE " $(SURVIVOR_PROBE_DIR)/bad_$(1)_$(2).log) -eq 1 || { echo "$(1) $(2): not one probe line"; exit 1; }
	grep "^SURVIVOR PROBE " $(SURVIVOR_PROBE_DIR)/bad_$(1)_$(2).log | sed "s|^|$(1) $(3): |" >> $(SURVIVOR_PROBE_DIR)/bad/$(4).txt
endef

# $(call survivor_refused,NAME,MESSAGE): the comparison must fail on bad/NAME.txt with MESSAGE
define survivor_refused
	! python3 scripts/compare_survivor_probe.py $(SURVIVOR_PROBE_DIR)/bad/$(1).txt > $(SURVIVOR_PROBE_DIR)/bad/$(1).out 2>&1
	grep -q "$(2)" $(SURVIVOR_PROBE_DIR)/bad/$(1).out || { cat $(SURVIVOR_PROBE_DIR)/bad/$(1).out; exit 1; }
	grep "FAIL\|cannot compare" $(SURVIVOR_PROBE_DIR)/bad/$(1).out | sed "s|^|$(1): |"
endef

# $(call survivor_doctored,NAME,SED,MESSAGE)
define survivor_doctored
	sed -e '$(2)' $(SURVIVOR_PROBE_DIR)/bad/accepted.txt > $(SURVIVOR_PROBE_DIR)/bad/$(1).txt
	$(call survivor_refused,$(1),$(3))
endef

survivor-probe-bad: $(SURVIVOR_PROBE_DIR)/probed_tb.sv $(SURVIVOR_PROBE_DIR)/rtl/copied \
  $(foreach copy,inner span window table entries reachable,$(SURVIVOR_PROBE_DIR)/bad_$(copy)/copied) scripts/compare_survivor_probe.py
	rm -rf $(SURVIVOR_PROBE_DIR)/bad && mkdir -p $(SURVIVOR_PROBE_DIR)/bad
	$(call survivor_bad_line,ppm4,rtl,rtl,ppm4_rtl)
	$(call survivor_bad_line,merge_take,rtl,rtl,merge_take_rtl)

# faults beside the RTL
	cp $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/inner.txt
	$(call survivor_bad_line,ppm4,bad_inner,mutant25,inner)
	$(call survivor_refused,inner,mutant25: FAIL.* extra clk_inner edges with the inner side not idle)
	cp $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/span.txt
	$(call survivor_bad_line,ppm4,bad_span,edge_scaled,span)
	$(call survivor_refused,span,edge_scaled: FAIL.*backward max\* |d| [0-9]* above 102)
	cp $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/window.txt
	$(call survivor_bad_line,ppm4,bad_window,window_kept,window)
	$(call survivor_refused,window,window_kept: FAIL.*intakes with the window register off its count)
	cp $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/table.txt
	$(call survivor_bad_line,ppm4,bad_table,low_address,table)
	$(call survivor_refused,table,low_address: FAIL.*takes in merge table 1)
	cp $(SURVIVOR_PROBE_DIR)/bad/merge_take_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/entries.txt
	$(call survivor_bad_line,merge_take,bad_entries,mutant98,entries)
	$(call survivor_refused,entries,mutant98: FAIL.*takes due at entry 5 of merge table 2 in a decoding outer half.*dec signature differs)
	cp $(SURVIVOR_PROBE_DIR)/bad/merge_take_rtl.txt $(SURVIVOR_PROBE_DIR)/bad/reachable.txt
	$(call survivor_bad_line,merge_take,bad_reachable,takes_off,reachable)
	$(call survivor_refused,reachable,takes_off: FAIL.*dec signature differs)

# doctored lines
	{ cat $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt; sed 's/ rtl: / mutant29: /' $(SURVIVOR_PROBE_DIR)/bad/ppm4_rtl.txt; } \
	  > $(SURVIVOR_PROBE_DIR)/bad/accepted.txt
	python3 scripts/compare_survivor_probe.py $(SURVIVOR_PROBE_DIR)/bad/accepted.txt
	$(call survivor_doctored,signature,2s/ [0-9a-f]\{16\}$$/ 0000000000000000/,sram signature differs)
	$(call survivor_doctored,no_rtl,1d,no rtl line to compare with)
	$(call survivor_doctored,idle_mutant,2s/ mutant29: / mutant25: /,does not act as the mutant)
	$(call survivor_doctored,twice,2s/ mutant29: / rtl: /,second rtl line)
	$(call survivor_doctored,no_takes,s/table2_takes [0-9]*/table2_takes 0/,no takes in merge table 2)
	$(call survivor_doctored,garbled,1s/signatures/signature/,unparsed line)
	$(call survivor_doctored,empty,d,no probe lines)

.PHONY: survivor-probe survivor-probe-bad

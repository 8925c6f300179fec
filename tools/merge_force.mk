# MERGE TABLE 2 WITH TAKES FORCED OFF (a measurement, not among the own checks)
# Each bench run goes twice in poppy, with tests/probes/merge_force.svh put in before
# the bench's last line: once as it is and once with takes_merge of table 2 forced to 0.
# Both must print BENCH PASS, and scripts/compare_writes.py counts the extrinsic
# words that differ between their write logs.
MERGE_FORCE_DIR = build/merge_force
MERGE_FORCE_THREADS ?= 4

# A stale merged word trips the interleaver's own merge check, which is an $error.
# Errors therefore leave the exit status alone, and the logs are searched instead.
MERGE_FORCE_CHECK = interleaver: bank 2 word [0-9]* merged from a copy older than its last write

# $(call merge_force_sim,PLUSARGS,NAME)
merge_force_sim = $(SIM_EXE) sim --threads $(MERGE_FORCE_THREADS) --build-threads $(MERGE_FORCE_THREADS) \
  --error-exit 0 --timescale 1ns/1ps $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/models/*.v \
  $(MERGE_FORCE_DIR)/forced_tb.sv --top scppm_decoder_tb $(1) +period_ns=$(DEC_PERIOD_NS) \
  +write_log=$(MERGE_FORCE_DIR)/$(2).writes > $(MERGE_FORCE_DIR)/$(2).log 2>&1

# $(call merge_force_run,PLUSARGS,NAME)
define merge_force_run
	$(call merge_force_sim,$(1),$(2)_free) & free=$$!; \
	  $(call merge_force_sim,$(1) +force_takes_merge=1,$(2)_forced) & forced=$$!; \
	  wait $$free; free_status=$$?; wait $$forced; forced_status=$$?; \
	  test $$free_status -eq 0 || { tail -5 $(MERGE_FORCE_DIR)/$(2)_free.log; echo "$(2): free run exited $$free_status"; exit 1; }; \
	  test $$forced_status -eq 0 || { tail -5 $(MERGE_FORCE_DIR)/$(2)_forced.log; echo "$(2): forced run exited $$forced_status"; exit 1; }
	grep -q "^BENCH PASS" $(MERGE_FORCE_DIR)/$(2)_free.log || { echo "$(2): no BENCH PASS in the free run"; exit 1; }
	grep -q "^BENCH PASS" $(MERGE_FORCE_DIR)/$(2)_forced.log || { echo "$(2): no BENCH PASS in the forced run"; exit 1; }
	grep -q "^MERGE FORCE takes_merge of table 2 free" $(MERGE_FORCE_DIR)/$(2)_free.log || { echo "$(2): free run not marked free"; exit 1; }
	grep -q "^MERGE FORCE takes_merge of table 2 forced to 0" $(MERGE_FORCE_DIR)/$(2)_forced.log || { echo "$(2): forced run not marked forced"; exit 1; }
	! grep "^ERROR" $(MERGE_FORCE_DIR)/$(2)_free.log || { echo "$(2): errors in the free run"; exit 1; }
	! grep "^ERROR" $(MERGE_FORCE_DIR)/$(2)_forced.log | grep -v "$(MERGE_FORCE_CHECK)" || { echo "$(2): errors other than the merge check in the forced run"; exit 1; }
	python3 scripts/compare_writes.py $(2) $(MERGE_FORCE_DIR)/$(2)_free.writes $(MERGE_FORCE_DIR)/$(2)_forced.writes \
	  > $(MERGE_FORCE_DIR)/$(2).compare
	free_takes=$$(awk '/^MERGE FORCE writes/ { print $$6 "/" $$8 }' $(MERGE_FORCE_DIR)/$(2)_free.log); \
	  forced_takes=$$(awk '/^MERGE FORCE writes/ { print $$6 "/" $$8 }' $(MERGE_FORCE_DIR)/$(2)_forced.log); \
	  test -n "$$free_takes" -a -n "$$forced_takes" || { echo "$(2): no takes line"; exit 1; }; \
	  test "$${free_takes%/*}" = "$${free_takes#*/}" || { echo "$(2): free run takes $$free_takes"; exit 1; }; \
	  test "$${forced_takes%/*}" -eq 0 || { echo "$(2): forced run still takes $${forced_takes%/*}"; exit 1; }; \
	  checks=$$(grep -c "$(MERGE_FORCE_CHECK)" $(MERGE_FORCE_DIR)/$(2)_forced.log); \
	  echo "$$(cat $(MERGE_FORCE_DIR)/$(2).compare) takes_free $${free_takes%/*} takes_removed $${forced_takes#*/} merge_check_errors $$checks bench PASS/PASS" \
	  >> $(MERGE_FORCE_DIR)/summary.txt
endef

# Every bench run with a take in table 2, and the workload, which has none, as a control.
merge-force: design.json $(RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/merge_force.svh scripts/compare_writes.py
	rm -rf $(MERGE_FORCE_DIR) && mkdir -p $(MERGE_FORCE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/merge_force.svh; echo endmodule; } > $(MERGE_FORCE_DIR)/forced_tb.sv
	$(call merge_force_run,+test=formats +group=ppm4,formats_ppm4)
	$(call merge_force_run,+test=formats +group=ppm8,formats_ppm8)
	$(call merge_force_run,+test=formats +group=ppm16,formats_ppm16)
	$(call merge_force_run,+test=workload,workload)
	$(call merge_force_run,+test=stalls +seed=4,stalls)
	$(call merge_force_run,+test=ahb,ahb)
	$(call merge_force_run,+test=resets +seed=1,resets)
	$(call merge_force_run,+test=pull +seed=2,pull)
	$(call merge_force_run,+test=framing +seed=3,framing)
	test $$(wc -l < $(MERGE_FORCE_DIR)/summary.txt) -eq 9
	cat $(MERGE_FORCE_DIR)/summary.txt

# BAD WRITE LOGS
# Doctored copies of one free run's log must stop the count, and a single flipped
# data bit must be counted as one word.
MERGE_FORCE_BAD_DIR = build/merge_force_bad

# $(call merge_force_refused,NAME,MESSAGE)
define merge_force_refused
	! python3 scripts/compare_writes.py $(1) $(MERGE_FORCE_BAD_DIR)/reference.writes $(MERGE_FORCE_BAD_DIR)/$(1).writes \
	  2> $(MERGE_FORCE_BAD_DIR)/$(1).txt
	grep -q "^$(1): cannot compare, .*$(2)" $(MERGE_FORCE_BAD_DIR)/$(1).txt || { cat $(MERGE_FORCE_BAD_DIR)/$(1).txt; exit 1; }
	cat $(MERGE_FORCE_BAD_DIR)/$(1).txt
endef

merge-force-bad: design.json $(RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/merge_force.svh scripts/compare_writes.py
	rm -rf $(MERGE_FORCE_BAD_DIR) && mkdir -p $(MERGE_FORCE_BAD_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/merge_force.svh; echo endmodule; } > $(MERGE_FORCE_BAD_DIR)/forced_tb.sv
	$(SIM_EXE) sim --threads $(MERGE_FORCE_THREADS) --build-threads $(MERGE_FORCE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/models/*.v $(MERGE_FORCE_BAD_DIR)/forced_tb.sv --top scppm_decoder_tb \
	  +test=formats +group=ppm4 +period_ns=$(DEC_PERIOD_NS) +write_log=$(MERGE_FORCE_BAD_DIR)/reference.writes \
	  > $(MERGE_FORCE_BAD_DIR)/reference.log 2>&1 || { tail -5 $(MERGE_FORCE_BAD_DIR)/reference.log; exit 1; }
	grep -q "^BENCH PASS" $(MERGE_FORCE_BAD_DIR)/reference.log

# doctored copies
	head -n -1001 $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/cut.writes
	{ head -n 1000 $(MERGE_FORCE_BAD_DIR)/reference.writes; tail -n 1 $(MERGE_FORCE_BAD_DIR)/reference.writes; } \
	  > $(MERGE_FORCE_BAD_DIR)/cut_with_end.writes
	awk '$$1 == 2 && !done { done = 1; next } { print }' $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/gap.writes
	awk '$$1 == 2 && $$2 == 100 { $$3 = ($$3 + 1) % 512 } { print }' $(MERGE_FORCE_BAD_DIR)/reference.writes \
	  > $(MERGE_FORCE_BAD_DIR)/moved.writes
	awk '$$1 == "end" { print 2, count, 0, "00000000"; print "end", $$2 + 1; next } $$1 == 2 { count++ } { print }' \
	  $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/extra.writes
	sed '$$s/^end .*/end 99/' $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/wrong_end.writes
	sed '5s/ [0-9a-f]*$$/ 0x1f/' $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/garbled.writes
	: > $(MERGE_FORCE_BAD_DIR)/empty.writes
	awk '$$1 == 2 && $$2 == 100 { d = substr($$4, 8, 1); $$4 = substr($$4, 1, 7) (d == "0" ? "1" : "0") } { print }' \
	  $(MERGE_FORCE_BAD_DIR)/reference.writes > $(MERGE_FORCE_BAD_DIR)/flipped.writes

# each refused, with its reason
	$(call merge_force_refused,cut,no end line)
	$(call merge_force_refused,cut_with_end,end line gives)
	$(call merge_force_refused,gap,bank 2 write 1 where 0 was due)
	$(call merge_force_refused,moved,bank 2 write 100 goes to word)
	$(call merge_force_refused,extra,bank 2 has)
	$(call merge_force_refused,wrong_end,end line gives 99)
	$(call merge_force_refused,garbled,not a write line)
	$(call merge_force_refused,empty,empty)
	$(call merge_force_refused,missing,No such file)

# one flipped bit is one word
	python3 scripts/compare_writes.py flipped $(MERGE_FORCE_BAD_DIR)/reference.writes $(MERGE_FORCE_BAD_DIR)/flipped.writes \
	  | tee $(MERGE_FORCE_BAD_DIR)/flipped.txt
	grep -q "^flipped writes [1-9][0-9]* differing 1 by_bank bank2=1 words 1 at 2:" $(MERGE_FORCE_BAD_DIR)/flipped.txt
	@echo "merge-force-bad: all nine bad logs refused, the flipped word counted once"

.PHONY: merge-force merge-force-bad

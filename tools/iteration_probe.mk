# ITERATION PROBE (a measurement, not among the own checks)
# The bench with tests/probes/iteration_probe.svh put in, run in poppy on the RTL at
# 16 and at 8 lanes with one codeword of each format. model/schedule_model.py --check
# passes only if its inner half, outer half and iteration equal every probe line.
ITERATION_PROBE_DIR ?= build/iteration_probe
ITERATION_PROBE_THREADS ?= 4

# $(call iteration_probe_run,LANES)
define iteration_probe_run
	$(SIM_EXE) sim --threads $(ITERATION_PROBE_THREADS) --build-threads $(ITERATION_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) +define+ITERATION_PROBE_LANES=$(1) $(RTL_FILES) tb/models/*.v $(ITERATION_PROBE_DIR)/probed_tb.sv \
	  --top scppm_decoder_tb +test=formats +group=all +period_ns=$(DEC_PERIOD_NS) > $(ITERATION_PROBE_DIR)/lanes$(1).log 2>&1 \
	  || { tail -5 $(ITERATION_PROBE_DIR)/lanes$(1).log; exit 1; }
	grep -q "^BENCH PASS" $(ITERATION_PROBE_DIR)/lanes$(1).log || { echo "lanes $(1): no BENCH PASS"; exit 1; }
	grep "^ITERATION PROBE " $(ITERATION_PROBE_DIR)/lanes$(1).log >> $(ITERATION_PROBE_DIR)/summary.txt
endef

$(ITERATION_PROBE_DIR)/probed_tb.sv: tb/scppm_decoder_tb.sv tests/probes/iteration_probe.svh
	mkdir -p $(ITERATION_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/iteration_probe.svh; echo endmodule; } > $@

iteration-probe: design.json $(RTL_FILES) model/schedule_model.py $(ITERATION_PROBE_DIR)/probed_tb.sv
	rm -f $(ITERATION_PROBE_DIR)/summary.txt $(ITERATION_PROBE_DIR)/*.log
	$(call iteration_probe_run,16)
	$(call iteration_probe_run,8)
	python3 model/schedule_model.py --check $(ITERATION_PROBE_DIR)/summary.txt

# BAD INPUTS
# A probe figure one cycle off, a missing format and an empty file must each fail the check.
# $(call iteration_probe_refused,NAME,SED)
define iteration_probe_refused
	sed -e '$(2)' $(ITERATION_PROBE_DIR)/summary.txt > $(ITERATION_PROBE_DIR)/bad_$(1).txt
	! python3 model/schedule_model.py --check $(ITERATION_PROBE_DIR)/bad_$(1).txt > $(ITERATION_PROBE_DIR)/bad_$(1).out 2>&1
	echo "$(1): $$(tail -n 1 $(ITERATION_PROBE_DIR)/bad_$(1).out)"
endef

iteration-probe-bad: iteration-probe
	$(call iteration_probe_refused,outer,/ppm 2 rate 1 lanes 16 /s/ outer 8489 / outer 8490 /)
	$(call iteration_probe_refused,total,/ppm 1 rate 1 lanes 8 /s/ total 13762 / total 13763 /)
	$(call iteration_probe_refused,missing,/ppm 0 rate 2 lanes 8 /d)
	$(call iteration_probe_refused,empty,d)

.PHONY: iteration-probe iteration-probe-bad

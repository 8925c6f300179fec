# MERGE TABLE PROBE (a measurement, not among the own checks)
MERGE_PROBE_DIR = build/merge_probe
MERGE_PROBE_THREADS ?= 4

# $(call merge_probe_run,PLUSARGS,NAME)
define merge_probe_run
	$(SIM_EXE) sim --threads $(MERGE_PROBE_THREADS) --build-threads $(MERGE_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/models/*.v $(MERGE_PROBE_DIR)/probed_tb.sv --top scppm_decoder_tb \
	  $(1) +period_ns=$(DEC_PERIOD_NS) > $(MERGE_PROBE_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(MERGE_PROBE_DIR)/$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(MERGE_PROBE_DIR)/$(2).log || { echo "$(2): no BENCH PASS"; exit 1; }
	test $$(grep -c "^MERGE PROBE table" $(MERGE_PROBE_DIR)/$(2).log) -eq 5 || { echo "$(2): not five table lines"; exit 1; }
	grep "^MERGE" $(MERGE_PROBE_DIR)/$(2).log | sed "s|^|$(2): |" >> $(MERGE_PROBE_DIR)/summary.txt
endef

merge-probe: design.json $(RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/merge_probe.svh
	rm -rf $(MERGE_PROBE_DIR) && mkdir -p $(MERGE_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/merge_probe.svh; echo endmodule; } > $(MERGE_PROBE_DIR)/probed_tb.sv
	$(call merge_probe_run,+test=formats +group=ppm4,formats_ppm4)
	$(call merge_probe_run,+test=formats +group=ppm8,formats_ppm8)
	$(call merge_probe_run,+test=formats +group=ppm16,formats_ppm16)
	$(call merge_probe_run,+test=workload,workload)
	$(call merge_probe_run,+test=stalls +seed=4,stalls)
	cat $(MERGE_PROBE_DIR)/summary.txt

.PHONY: merge-probe

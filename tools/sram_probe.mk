# SRAM PORT PROBE (a measurement, not among the own checks)
# The bench with tests/probes/sram_probe.svh put in before its last line, run in poppy:
# the cycles in which each used SRAM port has its chip select high and its read-data
# register loads, in the workload, ahb and framing runs. SRAM_PROBE_RTL_FILES names the
# sources (default: the RTL of the checkout), SRAM_PROBE_DIR the folder.
SRAM_PROBE_DIR ?= build/sram_probe
SRAM_PROBE_RTL_FILES ?= $(RTL_FILES)
SRAM_PROBE_THREADS ?= 4

# $(call sram_probe_run,PLUSARGS,NAME)
define sram_probe_run
	$(SIM_EXE) sim --threads $(SRAM_PROBE_THREADS) --build-threads $(SRAM_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(SRAM_PROBE_RTL_FILES) tb/models/*.v $(SRAM_PROBE_DIR)/probed_tb.sv \
	  --top scppm_decoder_tb $(1) +period_ns=$(DEC_PERIOD_NS) > $(SRAM_PROBE_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(SRAM_PROBE_DIR)/$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(SRAM_PROBE_DIR)/$(2).log || { echo "$(2): no BENCH PASS"; exit 1; }
	test $$(grep -c "^SRAM PROBE u_" $(SRAM_PROBE_DIR)/$(2).log) -eq 16 || { echo "$(2): not 16 port lines"; exit 1; }
	grep "^SRAM PROBE" $(SRAM_PROBE_DIR)/$(2).log | sed "s|^|$(2): |" >> $(SRAM_PROBE_DIR)/summary.txt
endef

sram-probe: design.json $(SRAM_PROBE_RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/sram_probe.svh
	rm -rf $(SRAM_PROBE_DIR) && mkdir -p $(SRAM_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/sram_probe.svh; echo endmodule; } > $(SRAM_PROBE_DIR)/probed_tb.sv
	$(call sram_probe_run,+test=workload,workload)
	$(call sram_probe_run,+test=ahb,ahb)
	$(call sram_probe_run,+test=framing +seed=3,framing)
	cat $(SRAM_PROBE_DIR)/summary.txt

.PHONY: sram-probe

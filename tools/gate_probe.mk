# GATE PROBE (a measurement; the gate check reads it)
# The bench with tests/probes/gate_probe.svh put in before its last line and
# tests/probes/gate_monitor.sv beside it, run in poppy: for every clock gate, the
# cycles after reset in which it is closed, in five runs of the bench.
GATE_PROBE_DIR = $(BUILD_DIR)/gate_probe
GATE_PROBE_THREADS ?= 4

# $(call gate_probe_run,PLUSARGS,NAME)
define gate_probe_run
	$(SIM_EXE) sim --threads $(GATE_PROBE_THREADS) --build-threads $(GATE_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/models/*.v tests/probes/gate_monitor.sv $(GATE_PROBE_DIR)/probed_tb.sv \
	  --top scppm_decoder_tb $(1) +period_ns=12.8 > $(GATE_PROBE_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(GATE_PROBE_DIR)/$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(GATE_PROBE_DIR)/$(2).log || { echo "$(2): no BENCH PASS"; exit 1; }
	grep "^GATE PROBE" $(GATE_PROBE_DIR)/$(2).log | sed "s|^|$(2): |" | tee -a $(GATE_PROBE_DIR)/summary.txt | grep -q .
endef

gate-probe: design.json $(RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/gate_probe.svh tests/probes/gate_monitor.sv
	rm -rf $(GATE_PROBE_DIR) && mkdir -p $(GATE_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/gate_probe.svh; echo endmodule; } > $(GATE_PROBE_DIR)/probed_tb.sv
	$(call gate_probe_run,+test=workload,workload)
	$(call gate_probe_run,+test=ahb,ahb)
	$(call gate_probe_run,+test=framing +seed=3,framing)
	$(call gate_probe_run,+test=resets +seed=1,resets)
	$(call gate_probe_run,+test=pull +seed=2,pull)
	cat $(GATE_PROBE_DIR)/summary.txt

.PHONY: gate-probe

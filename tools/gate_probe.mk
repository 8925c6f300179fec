# GATE PROBE (a measurement; the gate check reads it)
# The bench with tests/probes/gate_probe.svh put in before its last line and the
# monitors beside it, run in poppy: for every clock gate, the cycles after reset in
# which it is closed; for every SRAM port, its clock after accesses and in reset; the
# memory test's clock from its request to its end; the inner side's registers at each
# stop of clk_inner; and each merge table against a copy of it on clk_dec; in six runs
# of the bench, the last of them two memory tests between codewords. The lines are
# counted, not found with grep -q, which would close the pipe early and end tee with
# SIGPIPE under pipefail.
GATE_PROBE_DIR = $(BUILD_DIR)/gate_probe
GATE_PROBE_THREADS ?= 4
GATE_PROBE_MONITORS = tests/probes/gate_monitor.sv tests/probes/port_gate_monitor.sv \
  tests/probes/memory_test_gate_monitor.sv tests/probes/inner_idle_monitor.sv tests/probes/merge_table_monitor.sv

# $(call gate_probe_run,PLUSARGS,NAME)
define gate_probe_run
	$(SIM_EXE) sim --threads $(GATE_PROBE_THREADS) --build-threads $(GATE_PROBE_THREADS) --timescale 1ns/1ps \
	  $(CHECKS_CELL_MODELS) $(RTL_FILES) tb/models/*.v $(GATE_PROBE_MONITORS) $(GATE_PROBE_DIR)/probed_tb.sv \
	  --top scppm_decoder_tb $(1) +period_ns=$(DEC_PERIOD_NS) > $(GATE_PROBE_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(GATE_PROBE_DIR)/$(2).log; exit 1; }
	grep -q "^BENCH PASS" $(GATE_PROBE_DIR)/$(2).log || { echo "$(2): no BENCH PASS"; exit 1; }
	grep -E "^GATE (PROBE|PORT|CLAIM|IDLE|TABLE) " $(GATE_PROBE_DIR)/$(2).log | sed "s|^|$(2): |" | tee -a $(GATE_PROBE_DIR)/summary.txt | grep -c . > /dev/null
endef

gate-probe: design.json $(RTL_FILES) tb/scppm_decoder_tb.sv tests/probes/gate_probe.svh $(GATE_PROBE_MONITORS)
	rm -rf $(GATE_PROBE_DIR) && mkdir -p $(GATE_PROBE_DIR)
	test "$$(tail -n 1 tb/scppm_decoder_tb.sv)" = endmodule
	{ head -n -1 tb/scppm_decoder_tb.sv; cat tests/probes/gate_probe.svh; echo endmodule; } > $(GATE_PROBE_DIR)/probed_tb.sv
	$(call gate_probe_run,+test=workload,workload)
	$(call gate_probe_run,+test=ahb,ahb)
	$(call gate_probe_run,+test=framing +seed=3,framing)
	$(call gate_probe_run,+test=resets +seed=1,resets)
	$(call gate_probe_run,+test=pull +seed=2,pull)
	$(call gate_probe_run,+test=memtest_then_decode +seed=9,memtest)
	cat $(GATE_PROBE_DIR)/summary.txt

.PHONY: gate-probe

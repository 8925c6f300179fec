# OWN CHECKS
# A target named *-bad plants a fault in a copy of its check's input, and passes only
# if the check fails on that copy for that fault.
include tools/checks_tools.mk

CHECKS_DIR = build/checks
CHECKS_THREADS ?= 4
CHECKS_CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The stage that the checks read. Each input can also be named alone.
CHECKS_STAGE ?= 8_detail_place
SCAN_NETLIST ?= $(RESULTS_DIR)/$(CHECKS_STAGE).v
CLOCK_TREE_LAYOUT ?= $(RESULTS_DIR)/$(CHECKS_STAGE).odb
# A % in CLOCK_TREE_SPEF stands for the corner.
CLOCK_TREE_SPEF ?= $(wildcard $(basename $(CLOCK_TREE_LAYOUT)).spef)
RULES_LAYOUT ?= $(RESULTS_DIR)/$(CHECKS_STAGE).odb
RULES_BAD_SOURCE ?= $(RESULTS_DIR)/8_detail_place.odb
RESET_DOMAINS_NETLIST ?= $(RESULTS_DIR)/$(CHECKS_STAGE).v

# SCAN SHIFT
# Chains are traced in the netlist, then shifted in the simulator at the shift mode's
# period with their own lengths. The trace also lists the flops whose set or reset pin
# is on the net behind a reset synchronizer's test bypass. With test_mode high, the
# simulation first pulls dec_rst_n low and sees each of them reset, raises it with the
# clocks stopped and sees each reset pin released at once, then flushes the chains
# (review R51).
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_SHIFT_MARGIN = 64
SCAN_SHIFT_SEED = 1
SCAN_RESET_SYNCHRONIZERS = u_dec_reset_sync u_ahb_registers.u_hclk_cross_reset
SCAN_RESET_PORT = dec_rst_n
SCAN_TEST_PORT = test_mode

# $(call scan_trace,NETLIST,DIR)
scan_trace = mkdir -p $(2) && rm -f $(2)/chains.txt $(2)/resets.txt $(2)/resets.sv $(2)/bypasses.txt && \
  { CHECK_NETLIST=$(1) CHECK_CHAINS=$(2)/chains.txt CHECK_RESETS=$(2)/resets.txt CHECK_RESET_MODULE=$(2)/resets.sv \
      CHECK_BYPASSES=$(2)/bypasses.txt SCAN_RESET_SYNCHRONIZERS="$(SCAN_RESET_SYNCHRONIZERS)" \
      SCAN_RESET_PORT=$(SCAN_RESET_PORT) SCAN_TEST_PORT=$(SCAN_TEST_PORT) \
      $(CHECKS_LAYOUT) scripts/scan_shift.tcl > $(2)/trace.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) |^  (chain|reset)' $(2)/trace.log || echo "FAIL scan-trace: no verdict, see $(2)/trace.log"; \
    test $$status -eq 0 && grep -q '^PASS scan-trace' $(2)/trace.log; }

# $(call scan_sim,NETLIST,DIR)
scan_sim = { $(call checks_sim,tb/models/*.v $(1) $(2)/resets.sv scripts/scan_shift_tb.sv,scan_shift_tb, \
    +chains=$(2)/chains.txt +resets=$(2)/resets.txt +margin=$(SCAN_SHIFT_MARGIN) +seed=$(SCAN_SHIFT_SEED)) > $(2)/shift.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) |^scan-(shift|reset):' $(2)/shift.log || echo "FAIL scan-shift: no verdict, see $(2)/shift.log"; \
    test $$status -eq 0 && grep -q '^scan-shift: .* 0 failed' $(2)/shift.log && grep -q '^scan-reset: .* 0 failed' $(2)/shift.log; }

scan-shift: $(MACRO_LIB_FILES)
	@echo "scan-shift: $(SCAN_NETLIST)"
	@$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)
	@$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)

# A flop without its scan enable must fail the shift, a flop taken off its chain by
# two swapped scan data nets must fail the trace, the decoder reset's bypass with its
# raw reset input tied off must fail the reset step while its chains still shift, and
# with its test input tied to functional mode must fail the release with the clocks
# stopped (its chains then fail too, since shifting through the synchronizer's flops
# resets the domain).
scan-shift-bad: $(MACRO_LIB_FILES)
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/swap $(SCAN_DIR)/stuck $(SCAN_DIR)/selected
	@tclsh scripts/scan_shift_bad.tcl cut $(SCAN_NETLIST) $(SCAN_DIR)/cut/netlist.v
	@$(call scan_trace,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut) > /dev/null
	@if $(call scan_sim,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut); then exit 1; fi
	@grep -q '^FAIL scan-shift: ' $(SCAN_DIR)/cut/shift.log
	@tclsh scripts/scan_shift_bad.tcl swap $(SCAN_NETLIST) $(SCAN_DIR)/swap/netlist.v
	@if $(call scan_trace,$(SCAN_DIR)/swap/netlist.v,$(SCAN_DIR)/swap); then exit 1; fi
	@grep -q '^FAIL scan-trace: .* on no chain' $(SCAN_DIR)/swap/trace.log
	@$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/stuck/source) > /dev/null
	@tclsh scripts/scan_shift_bad.tcl stuck $(SCAN_NETLIST) $(SCAN_DIR)/stuck/netlist.v $(SCAN_DIR)/stuck/source/bypasses.txt \
	  u_dec_reset_sync reset
	@$(call scan_trace,$(SCAN_DIR)/stuck/netlist.v,$(SCAN_DIR)/stuck) > /dev/null
	@if $(call scan_sim,$(SCAN_DIR)/stuck/netlist.v,$(SCAN_DIR)/stuck); then exit 1; fi
	@grep -q '^scan-shift: .* 0 failed' $(SCAN_DIR)/stuck/shift.log
	@grep -q '^FAIL scan-reset: u_dec_reset_sync: of [0-9]* flops, [1-9][0-9]* not reset' $(SCAN_DIR)/stuck/shift.log
	@tclsh scripts/scan_shift_bad.tcl stuck $(SCAN_NETLIST) $(SCAN_DIR)/selected/netlist.v $(SCAN_DIR)/stuck/source/bypasses.txt \
	  u_dec_reset_sync test
	@$(call scan_trace,$(SCAN_DIR)/selected/netlist.v,$(SCAN_DIR)/selected) > /dev/null
	@if $(call scan_sim,$(SCAN_DIR)/selected/netlist.v,$(SCAN_DIR)/selected); then exit 1; fi
	@grep -q '^FAIL scan-reset: u_dec_reset_sync: .* [1-9][0-9]* not released with the clocks stopped' $(SCAN_DIR)/selected/shift.log
	@echo "PASS scan-shift-bad: the cut scan enable failed the shift, the swapped scan data failed the trace, the bypass's raw reset tied off failed the reset and its select tied to functional mode failed the release"

# X PROPAGATION
XPROP_DIR = $(CHECKS_DIR)/xprop

# $(call xprop_sim,RTL FILES,DIR)
xprop_sim = mkdir -p $(2) && \
  { $(call checks_sim,-DDEC_PERIOD_NS=$(DEC_PERIOD_NS) $(1) tb/models/*.v scripts/xprop_tb.sv,xprop_tb,) > $(2)/xprop.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) |^xprop:' $(2)/xprop.log || echo "FAIL xprop: no verdict, see $(2)/xprop.log"; \
    test $$status -eq 0 && grep -q '^xprop: .* passed' $(2)/xprop.log; }

xprop:
	@$(call xprop_sim,$(RTL_FILES),$(XPROP_DIR)/rtl)

# The interrupt register of the register file loses its reset, in whichever copy of
# the RTL the check reads.
XPROP_BAD_SOURCE = $(filter %/ahb_registers.sv,$(RTL_FILES))

xprop-bad:
	@mkdir -p $(XPROP_DIR)/bad
	@test -n "$(XPROP_BAD_SOURCE)"
	@sed '/^ *irq *<= *1.b0;/d' $(XPROP_BAD_SOURCE) > $(XPROP_DIR)/bad/ahb_registers.sv
	@test "$$(diff $(XPROP_BAD_SOURCE) $(XPROP_DIR)/bad/ahb_registers.sv | grep -c '^<')" -eq 1
	@if $(call xprop_sim,$(patsubst $(XPROP_BAD_SOURCE),$(XPROP_DIR)/bad/ahb_registers.sv,$(RTL_FILES)),$(XPROP_DIR)/bad); then exit 1; fi
	@grep -q '^FAIL xprop: irq is unknown' $(XPROP_DIR)/bad/xprop.log
	@echo "PASS xprop-bad: the register file without the interrupt's reset failed"

# CLOCK TREE
# The specification's limits, at every corner, in one session a corner.
CLOCK_TREE_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_TREE_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_TREE_CLOCK = clk_dec
CLOCK_TREE_SDC = constraints/func.sdc
CLOCK_SKEW_LIMIT = 0.6
CLOCK_INSERTION_LIMIT = 3.5

# $(call clock_tree,LAYOUT,SKEW LIMIT,INSERTION LIMIT,DIR)
clock_tree = mkdir -p $(4) && failed=0 && \
  for corner in $(CLOCK_TREE_CORNERS); do \
    CHECK_LAYOUT=$(1) CHECK_CORNER=$$corner CHECK_LIBS=$(CHECKS_CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
      CHECK_SDC=$(CLOCK_TREE_SDC) CHECK_SPEF="$(subst %,$$corner,$(CLOCK_TREE_SPEF))" CLOCK_TREE_CLOCK=$(CLOCK_TREE_CLOCK) \
      CLOCK_SKEW_LIMIT=$(2) CLOCK_INSERTION_LIMIT=$(3) \
      $(CHECKS_LAYOUT) scripts/check_clock_tree.tcl > $(4)/$$corner.log 2>&1 || failed=1; \
    grep -E '^(PASS|FAIL) |^clock-tree:' $(4)/$$corner.log || { echo "FAIL clock-tree: no verdict, see $(4)/$$corner.log"; failed=1; }; \
  done && test $$failed -eq 0

clock-tree: $(MACRO_LIB_FILES)
	@$(call clock_tree,$(CLOCK_TREE_LAYOUT),$(CLOCK_SKEW_LIMIT),$(CLOCK_INSERTION_LIMIT),$(CLOCK_TREE_DIR)/limits)

clock-tree-bad: $(MACRO_LIB_FILES)
	@if $(call clock_tree,$(CLOCK_TREE_LAYOUT),0.01,0.01,$(CLOCK_TREE_DIR)/bad); then exit 1; fi
	@for corner in $(CLOCK_TREE_CORNERS); do \
	  grep -q '^FAIL clock-skew: .* limit 0.01 ns' $(CLOCK_TREE_DIR)/bad/$$corner.log || exit 1; \
	done
	@echo "PASS clock-tree-bad: a skew limit of 0.01 ns failed at every corner"

# MANUFACTURABILITY RULES
# Named apart from the flow's rules stage.
RULES_DIR = $(CHECKS_DIR)/rules
RULES_FAULTS = trunk track padding
RULES_FAULT_trunk = ^FAIL rules-clock-trunk: .* off met3 and met4
RULES_FAULT_track = ^FAIL rules-reserved-tracks: .* too near
RULES_FAULT_padding = ^FAIL rules-padding: .* too near

# $(call rules_run,LAYOUT,LOG)
rules_run = mkdir -p $(dir $(2)) && \
  { CHECK_LAYOUT=$(1) CHECK_SDC=$(CLOCK_TREE_SDC) $(CHECKS_LAYOUT) scripts/check_rules.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) ' $(2) || echo "FAIL rules: no verdict, see $(2)"; \
    test $$status -eq 0 && test "$$(grep -c '^PASS rules-' $(2))" -eq 3; }

check-rules: $(MACRO_LIB_FILES)
	@$(call rules_run,$(RULES_LAYOUT),$(RULES_DIR)/rules.log)

# Each fault is planted alone in a copy of the placed database.
check-rules-bad: $(MACRO_LIB_FILES)
	@mkdir -p $(RULES_DIR)/bad
	@for fault in $(RULES_FAULTS); do \
	  CHECK_FAULT=$$fault CHECK_LAYOUT=$(RULES_BAD_SOURCE) CHECK_BAD_LAYOUT=$(RULES_DIR)/bad/$$fault.odb \
	    CLOCK_TREE_CLOCK=$(CLOCK_TREE_CLOCK) $(CHECKS_LAYOUT) scripts/check_rules_bad.tcl > $(RULES_DIR)/bad/$$fault.build.log 2>&1 \
	    || { tail -5 $(RULES_DIR)/bad/$$fault.build.log; exit 1; }; \
	  grep '^check_rules_bad' $(RULES_DIR)/bad/$$fault.build.log; \
	done
	@$(foreach fault,$(RULES_FAULTS),if $(call rules_run,$(RULES_DIR)/bad/$(fault).odb,$(RULES_DIR)/bad/$(fault).log); then exit 1; fi;)
	@$(foreach fault,$(RULES_FAULTS),grep -q '$(RULES_FAULT_$(fault))' $(RULES_DIR)/bad/$(fault).log &&) true
	@echo "PASS check-rules-bad: the trunk wire on met2, the wire on a reserved track and the abutted padded cells each failed"

# HAND-OFF RULE SCRIPT
# Run as the chip top runs it, with none of the flow's settings in its environment, on
# the floorplan, where it must give the obstructions and padding of the rules stage.
RULES_SCRIPT = $(HANDOFF_DIR)/rules.tcl
RULES_SCRIPT_DIR = $(CHECKS_DIR)/rules_script
RULES_SCRIPT_LIBS = $(CHECKS_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIB_FILES)

# $(call rules_script,DIR,EXTRA ENVIRONMENT)
rules_script = mkdir -p $(1) && \
  env -i PATH="$$PATH" HOME="$$HOME" $(2) CHECK_LIBS="$(RULES_SCRIPT_LIBS)" CHECK_LAYOUT=$(RESULTS_DIR)/3_floorplan.odb \
    CHECK_SCRIPT=$(RULES_SCRIPT) CHECK_BOXES=$(1)/script.txt $(CHECKS_LAYOUT) scripts/check_rules_script.tcl > $(1)/script.log 2>&1 && \
  CHECK_LIBS="$(RULES_SCRIPT_LIBS)" CHECK_LAYOUT=$(RESULTS_DIR)/4_rules.odb CHECK_BOXES=$(1)/stage.txt \
    $(CHECKS_LAYOUT) scripts/check_rules_script.tcl > $(1)/stage.log 2>&1 && \
  script_padding="$$(grep -h '^padding:' $(1)/script.log)" && \
  stage_padding="$$(grep -h '^padding:' $(LOG_DIR)/4_rules.log)" && \
  if ! grep -q '^rules-script:' $(1)/script.log || ! grep -q '^rules-script:' $(1)/stage.log; then \
    echo "FAIL rules-script: no count, see $(1)"; false; \
  elif ! cmp -s $(1)/script.txt $(1)/stage.txt; then \
    echo "FAIL rules-script: met4 obstructions differ from the rules stage's ($$(diff $(1)/script.txt $(1)/stage.txt | grep -c '^[<>]') lines)"; false; \
  elif [ -z "$$script_padding" ] || [ "$$script_padding" != "$$stage_padding" ]; then \
    echo "FAIL rules-script: padding '$$script_padding' against the rules stage's '$$stage_padding'"; false; \
  else \
    echo "PASS rules-script: $$(grep -h '^rules-script:' $(1)/script.log | cut -d' ' -f2-), as the rules stage; $$script_padding; clock_trunk rule at double spacing on met3 and met4"; \
  fi

rules-script: $(MACRO_LIB_FILES) $(RULES_SCRIPT)
	@$(call rules_script,$(RULES_SCRIPT_DIR))

rules-script-bad: $(MACRO_LIB_FILES) $(RULES_SCRIPT)
	@if $(call rules_script,$(RULES_SCRIPT_DIR)/bad,RESERVED_TRACK_PERIOD=5) > $(RULES_SCRIPT_DIR)/bad.txt; then exit 1; fi
	@cat $(RULES_SCRIPT_DIR)/bad.txt
	@grep -q '^FAIL rules-script: met4 obstructions differ' $(RULES_SCRIPT_DIR)/bad.txt
	@echo "PASS rules-script-bad: a reserved-track period of 5 in the environment failed"

# HCLK'S TREE
# Measured for the integration notes against clk_dec's limits, which the
# specification sets for clk_dec alone.
clock-tree-hclk: $(MACRO_LIB_FILES)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree CLOCK_TREE_CLOCK=HCLK \
	  CLOCK_TREE_DIR=$(CHECKS_DIR)/clock_tree_hclk

# CLOCK GATES
# The gate probe's bench runs, judged on the workload, ahb, framing and memory-test runs:
# - every gate of tests/probes/clock_gates.txt is closed in some cycles, and the memory
#   test's gate in every cycle of the workload, which requests no test;
# - the memory test's clock passes every edge from the request through the claim and the
#   test, and the memory-test run must claim;
# - every SRAM port's clock passes the edge after each access and every edge in reset,
#   and the slot banks' port 1 passes edges in reset alone (design review R35 to R37),
#   with accesses taken at the macro's chip select, behind the test multiplexers;
# - the inner readers' and writer's registers of tests/probes/inner_registers.txt hold
#   their reset values whenever clk_inner stops (R31);
# - no merge-table register would change on clk_dec at an edge that its gate stops (R44).
# The port rules are those that close a row. The wordline itself is in no view of the
# macro, so no simulation sees it.
GATE_CHECK_DIR = $(CHECKS_DIR)/gates
GATE_CHECK_RUNS = workload,ahb,framing,memtest
GATE_CHECK_WORKLOAD = workload
GATE_CHECK_MEMORY_TEST = memtest
GATE_CHECK_BAD = $(GATE_CHECK_DIR)/bad

# $(call gate_check,RTL FILES,DIR,LABEL)
gate_check = rm -rf $(2) && mkdir -p $(2) && \
  { $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-probe BUILD_DIR=$(2) RTL_FILES="$(1)" \
      > $(2)/probe.log 2>&1 || { echo "FAIL gate-check: $(3): the probe failed, see $(2)/probe.log"; false; }; } && \
  python3 scripts/gate_check.py $(2)/gate_probe/summary.txt tests/probes/clock_gates.txt \
    tests/probes/inner_registers.txt $(GATE_CHECK_RUNS) "$(3)" \
    --workload $(GATE_CHECK_WORKLOAD) --memory-test $(GATE_CHECK_MEMORY_TEST)

# $(call gate_check_patched,PATCH,NAME): a copy of RTL_FILES, whichever copy of the RTL
# the check reads, with a patch of tests/probes/bad applied
gate_check_patched = rm -rf $(GATE_CHECK_BAD)/$(2)_rtl && mkdir -p $(GATE_CHECK_BAD)/$(2)_rtl && \
  cp $(RTL_FILES) $(GATE_CHECK_BAD)/$(2)_rtl/ && \
  patch -s -F0 -d $(GATE_CHECK_BAD)/$(2)_rtl -p2 < tests/probes/bad/$(1)

# $(call gate_check_fails,NAME,LABEL): the check must fail on the copy NAME, its lines go to NAME.txt
gate_check_fails = if { $(call gate_check,$(addprefix $(GATE_CHECK_BAD)/$(1)_rtl/,$(notdir $(RTL_FILES))),$(GATE_CHECK_BAD)/$(1),$(2)); } \
    > $(GATE_CHECK_BAD)/$(1).txt; then cat $(GATE_CHECK_BAD)/$(1).txt; exit 1; fi

gate-check: $(RTL_FILES)
	@$(call gate_check,$(RTL_FILES),$(GATE_CHECK_DIR)/rtl,RTL) | tee $(GATE_CHECK_DIR).txt

GATE_CHECK_BAD_INPUTS = release ports memory-gate test-ports inner table

gate-check-bad:
	@for bad in $(GATE_CHECK_BAD_INPUTS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-check-bad-$$bad || exit 1; \
	done

# Release 1.1 had the three unit gates alone. Its RTL (e5b0e7a) lacks the memory test's
# files, which the file list names, and without them it fails the bench's memory-test
# run, so the fault is planted in today's RTL: every SRAM port and merge table on
# clk_dec itself, and the slot banks' port 1 tied low.
gate-check-bad-release:
	@$(call gate_check_patched,unit_gates_only.patch,release)
	@$(call gate_check_fails,release,unit gates alone)
	@grep -q "^FAIL gate-check: unit gates alone: workload: u_ext_ram0.u_port0_gate is missing" $(GATE_CHECK_BAD)/release.txt
	@grep "missing" $(GATE_CHECK_BAD)/release.txt | wc -l | xargs printf "PASS gate-check-bad: the unit gates alone failed, %s gate and run pairs missing\n"

# The second attempt of release 1.2 (commit 8955a9c) gated each port on its chip select
# alone and held the slot banks' port 1 clock low. Its RTL fails in the same way, so the
# fault is planted in today's RTL.
gate-check-bad-ports:
	@$(call gate_check_patched,port_gates_on_chip_select.patch,ports)
	@$(call gate_check_fails,ports,port gates on the chip select alone)
	@grep "^FAIL gate-check: port gates on the chip select alone: workload: u_ext_ram0.u_port0_gate stops the edge after [0-9]* of" $(GATE_CHECK_BAD)/ports.txt
	@grep "^FAIL gate-check: port gates on the chip select alone: workload: u_ext_ram0.u_port0_gate stops [0-9]* of [0-9]* edges in reset" $(GATE_CHECK_BAD)/ports.txt
	@grep "^FAIL gate-check: port gates on the chip select alone: memtest: u_ext_ram0.u_port0_gate stops the edge after [0-9]* of" $(GATE_CHECK_BAD)/ports.txt
	@grep "^FAIL gate-check: port gates on the chip select alone: workload: u_slot_ram0.g_port1.u_port1_gate is missing" $(GATE_CHECK_BAD)/ports.txt
	@echo "PASS gate-check-bad: port gates on the chip select alone failed the edge after an access, the edges in reset and the slot banks' port 1"

# The memory test's gate with its enable held at 1 clocks the sequencer through the workload.
gate-check-bad-memory-gate:
	@$(call gate_check_patched,memory_test_gate_held_open.patch,memory_gate)
	@$(call gate_check_fails,memory_gate,memory test gate held open)
	@grep "^FAIL gate-check: memory test gate held open: workload: u_memory_test_gate open in [0-9]* of [0-9]* cycles with no test requested" $(GATE_CHECK_BAD)/memory_gate.txt
	@echo "PASS gate-check-bad: the memory test's gate held open failed the workload's closed rule"

# The port registers that pass the edge after an access load the decoder's chip selects,
# not the test multiplexers' outputs. The decoder's runs cannot tell the difference, so
# only the memory-test run may fail.
gate-check-bad-test-ports:
	@$(call gate_check_patched,port_selected_before_test_mux.patch,test_ports)
	@$(call gate_check_fails,test_ports,edge after an access before the test multiplexer)
	@grep "^FAIL gate-check: edge after an access before the test multiplexer: memtest: u_ext_ram0.u_port0_gate stops the edge after [0-9]* of" $(GATE_CHECK_BAD)/test_ports.txt
	@if grep "^FAIL " $(GATE_CHECK_BAD)/test_ports.txt | grep -v ": $(GATE_CHECK_MEMORY_TEST): "; then exit 1; fi
	@echo "PASS gate-check-bad: the edge after an access taken before the test multiplexer failed in the memory-test run alone"

# The forward reader keeps the last word of each bank valid at the end of a half.
gate-check-bad-inner:
	@$(call gate_check_patched,inner_reader_last_word_kept.patch,inner)
	@$(call gate_check_fails,inner,reader keeping its last word)
	@grep "^FAIL gate-check: reader keeping its last word: workload: u_interleaver.u_inner_forward.word_valid busy at" $(GATE_CHECK_BAD)/inner.txt
	@echo "PASS gate-check-bad: the reader that keeps its last word failed the idle rule"

# An entry waiting for its read data takes the port's read data at every edge, not at its load.
gate-check-bad-table:
	@$(call gate_check_patched,merge_table_word_without_load.patch,table)
	@$(call gate_check_fails,table,table word without its load)
	@grep "^FAIL gate-check: table word without its load: workload: u_interleaver.g_table\[0\].u_table_gate closed while a table register would change" $(GATE_CHECK_BAD)/table.txt
	@echo "PASS gate-check-bad: the table whose word changes without a load failed on clk_dec"

.PHONY: gate-check-bad-memory-gate gate-check-bad-test-ports

# RESET DOMAINS
# Each flop's clock and reset domain are traced in the netlist in functional mode, and
# the flops that sample a flop of their own clock that another reset clears, and the
# flops without a reset, are compared with the specification's tables.
RESET_DOMAINS_DIR = $(CHECKS_DIR)/reset_domains
RESET_DOMAINS_SPECIFICATION = doc/specification.rst
RESET_DOMAINS_CLOCKS = clk_dec HCLK
RESET_DOMAINS_RESETS = dec_rst_n HRESETn
RESET_DOMAINS_CONSTANTS = test_mode=0 scan_en=0

# $(call reset_domains,NETLIST,LOG)
reset_domains = mkdir -p $(dir $(2)) && \
  { python3 scripts/reset_domains.py $(1) $(RESET_DOMAINS_SPECIFICATION) --top $(DESIGN_NAME) \
      --liberty $(CHECKS_CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(addprefix --macro-liberty ,$(MACRO_LIB_FILES)) \
      $(addprefix --clock ,$(RESET_DOMAINS_CLOCKS)) $(addprefix --reset ,$(RESET_DOMAINS_RESETS)) \
      $(addprefix --constant ,$(RESET_DOMAINS_CONSTANTS)) > $(2) 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL) ' $(2) || echo "FAIL reset-domains: no verdict, see $(2)"; \
    test $$status -eq 0 && grep -q '^PASS reset-domains' $(2); }

reset-domains: $(MACRO_LIB_FILES)
	@echo "reset-domains: $(RESET_DOMAINS_NETLIST)"
	@$(call reset_domains,$(RESET_DOMAINS_NETLIST),$(RESET_DOMAINS_DIR)/netlist.log)

# The memory-test request back on the crossings' reset, as in release 1.4 (review M2),
# must fail on waiting and mask_hold, which then sample it across reset domains.
RESET_DOMAINS_BAD = $(RESET_DOMAINS_DIR)/bad

reset-domains-bad: $(MACRO_LIB_FILES)
	@mkdir -p $(RESET_DOMAINS_BAD)
	@python3 scripts/reset_domains_bad.py $(RESET_DOMAINS_NETLIST) $(RESET_DOMAINS_BAD)/netlist.v
	@if $(call reset_domains,$(RESET_DOMAINS_BAD)/netlist.v,$(RESET_DOMAINS_BAD)/netlist.log) > $(RESET_DOMAINS_BAD).txt; then exit 1; fi
	@grep -q '^FAIL reset-domains: u_ahb_registers.u_memtest_crossing.waiting\S* (HRESETn) samples .*u_memtest_crossing.request' \
	  $(RESET_DOMAINS_BAD).txt
	@grep -q '^FAIL reset-domains: u_ahb_registers.u_memtest_crossing.mask_hold\S* (none) samples .*u_memtest_crossing.request' \
	  $(RESET_DOMAINS_BAD).txt
	@echo "PASS reset-domains-bad: the memory-test request on the crossings' reset failed at waiting and mask_hold"

# ALL
OWN_CHECKS = scan-shift xprop clock-tree check-rules rules-script views-check gate-check

own-checks:
	@passed=0; failed=0; summary=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$SECONDS; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  summary="$$summary, $$check $$verdict in $$((SECONDS - start)) s"; \
	done; \
	echo "own checks:$${summary#,}"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-checks-bad:
	@for check in $(OWN_CHECKS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check-bad || exit 1; done

.PHONY: scan-shift scan-shift-bad xprop xprop-bad clock-tree clock-tree-bad clock-tree-hclk check-rules check-rules-bad \
  rules-script rules-script-bad gate-check gate-check-bad gate-check-bad-release gate-check-bad-ports \
  gate-check-bad-inner gate-check-bad-table reset-domains reset-domains-bad own-checks own-checks-bad

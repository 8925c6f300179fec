# SIGN-OFF
# Every stage from a clean build to the GDS of release 1.4 and of its ECO, release
# 1.4.1, then the sign-off runs one after another: 1.4's, and 1.4.1's at 93.75 MHz and
# at 78.125 MHz. They run alone, since the mutants' proofs and the RTL check's reading
# run against time limits that a second run beside them pushed over (run 34). The
# project's own checks follow on each database: 1.4's with its pins against the
# reference release's abstract (PINS_REFERENCE_LEF, built from that release's commit in
# a worktree of its own), and 1.4.1's (flow/release.mk). Each run's verdict waits in a
# file, so that the own checks run after a failing run too. Not part of the landing
# checks.
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_94mhz.toml
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)_94mhz

signoff-layout: $(HANDOFF_VIEWS)

signoff-run: signoff-layout
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOG_DIR)/signoff.log; \
	  echo $${PIPESTATUS[0]} > $(LOG_DIR)/signoff.status

own-checks-1v4:
	@own=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks CHECKS_STAGE=$(HANDOFF_STAGE) \
	  CLOCK_TREE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-tree-hclk CHECKS_STAGE=$(HANDOFF_STAGE) \
	  CLOCK_TREE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef || own=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pins-compare || own=1; \
	test $$own -eq 0

signoff: signoff-layout signoff-layout-1v4v1
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-run; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-run-1v4v1; \
	  own=0; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks-1v4 || own=1; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-checks-1v4v1 || own=1; \
	  for status in signoff signoff_1v4v1_94mhz signoff_1v4v1_78mhz; do \
	    echo "$$status: exit $$(cat $(LOG_DIR)/$$status.status)"; \
	    test "$$(cat $(LOG_DIR)/$$status.status)" -eq 0 || own=1; \
	  done; \
	  test $$own -eq 0

.PHONY: signoff-layout signoff-run own-checks-1v4 signoff

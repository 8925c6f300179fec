# RELEASE 1.3.1: FUNCTIONAL ECO ON THE ROUTED 1.3 DATABASE
# The RTL change stands as a patch in eco/, applied to a copy of rtl/ under build/,
# never to rtl/, which stays release 1.3's. The copy is synthesized like the design.
# The ECO stage reads the routed 1.3 database (14_eco), brings in the logic of the
# registers whose inputs changed from that synthesis, reusing every net of 1.3 that is
# proved to carry the same function, removes the gates that no longer drive anything,
# and routes only the changed nets.

ECO_PATCH = eco/start_wait.patch
ECO_DIR = build/eco_1v3v1
ECO_SRC_DIR = $(ECO_DIR)/src
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES = $(foreach file,$(BASE_RTL_FILES),$(ECO_SRC_DIR)/$(file))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_BUILD_DIR = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_BUILD_DIR)/synth/$(DESIGN_NAME).v

# The patched copy, and a design description that names it in place of rtl/
$(ECO_DIR)/patched: $(ECO_PATCH) design.json $(BASE_RTL_FILES)
	rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	cp -r rtl $(ECO_SRC_DIR)/
	cd $(ECO_SRC_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	test -z "$$(find $(ECO_SRC_DIR) -name '*.rej' -o -name '*.orig')"
	touch $@

$(ECO_DESIGN): $(ECO_DIR)/patched design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_SRC_DIR)/" + f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

eco-rtl: $(ECO_DESIGN)

# Synthesis in a make of its own, with the build folder and the sources moved
$(ECO_DIR)/synthesized: $(ECO_DIR)/patched $(SDC_FILE) $(MACRO_LIB_FILES) flow/settings.mk
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)"
	test -s $(ECO_SYNTH_NETLIST)
	touch $@

eco-synth: $(ECO_DIR)/synthesized

.PHONY: eco-rtl eco-synth

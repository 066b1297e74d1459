# Release 2.2: DONE_ON_IDLE as a metal-only ECO on the routed release 2.1 database

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO2_COPIED = rtl tb model tests design.json
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_DESIGN = $(ECO2_DIR)/design.json
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/chenab_itx.synth.v
ECO2_STAMPS = $(ECO2_DIR)/stamps

.PHONY: eco2-src eco2-synth

# Apply the patches to a copy of the release sources
# A planted fault edits the release sources, so the copy is made again from their content.
$(ECO2_STAMPS)/src: FORCE
	@$(STAMP) $@ $(sort $(shell find $(ECO2_COPIED) -type f)) $(ECO2_PATCHES)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src
	@echo "eco2: copying $(ECO2_COPIED) to $(ECO2_SRC) and applying $(ECO2_PATCHES)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || \
	    { echo "FAIL eco2: $$patch does not apply"; rm -rf $(ECO2_SRC); exit 1; }; \
	done
	@touch $@

# Point the design description at the patched copy
$(ECO2_DESIGN): $(ECO2_SRC)/applied
	python3 -c 'import json, sys; \
	source = sys.argv[1]; \
	design = json.load(open(source + "/design.json")); \
	design["files"] = [source + "/" + name for name in design["files"]]; \
	bench = design["bench"]; \
	bench["files"] = [source + "/" + name for name in bench["files"]]; \
	bench["inc"] = [source + "/" + name for name in bench["inc"]]; \
	bench["data"] = [source + "/" + name for name in bench["data"]]; \
	design["model"] = source + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $@

eco2-src: $(ECO2_DESIGN)

# Synthesize the patched copy with the release's script
eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth RTL_FILES="$(ECO2_RTL)" SYNTH_DIR=$(ECO2_SYNTH_DIR)

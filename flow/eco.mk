# ECO 1: first-error capture register, on the routed release 1.0 database

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/eco.mk)
endif

ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch
ECO_COPIED = rtl tb model tests
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/chenab_itx.synth.v
ECO_FLOW = $(ECO_DIR)/flow
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_START = build/flow/6_final.odb
ECO_START_CHAINS = build/flow/scan_chains.txt
ECO_START_VIEWS = $(ECO_DIR)/start
ECO_RELEASE_RECORD = runs/release-1.0.rst
ECO_SIGNOFF_CONFIG = signoff/chenab_itx_eco1.toml
ECO_SIGNOFF_NAME = chenab_itx-eco1
ECO_COVER_NAMES = $(COVER_NAMES) err_write_error err_two_errors err_while_valid err_stray_beat err_reset
ECO_PREFIX = eco1_
ECO_LIBERTY = $(LIBERTY_SS) $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)
ECO_CELL_LEFS = $(CELL_LEFS)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_FLOW) SYNTH_NETLIST=$(ECO_NETLIST)

.PHONY: eco-src eco-synth eco-start eco-start-bad eco-difference eco-patch eco-route eco-check-floorplan \
	eco-clock-report eco-own-checks eco-equivalence eco-function eco-covers eco-signoff eco-except eco-except-bad eco-pictures

# Apply the ECO's patches to a copy of the release sources
# A planted fault edits the release sources, so the copy is made again from their content.
$(ECO_STAMPS)/src: FORCE
	@$(STAMP) $@ $(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	@echo "eco: copying $(ECO_COPIED) to $(ECO_SRC) and applying $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || \
	    { echo "FAIL eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied

# Synthesize the patched copy with the release's script
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# Check the release's routed block before anything is changed
# The netlist and parasitics come from the rebuilt layout, the abstract from the hand-off writer.
$(ECO_STAMPS)/start: FORCE
	@$(STAMP) $@ build/flow/6_final.v build/flow/6_final.spef build/flow/6_final.odb $(ECO_RELEASE_RECORD)

$(ECO_START_VIEWS)/passed: $(ECO_STAMPS)/start
	@rm -f $@
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO_START_VIEWS) HANDOFF_FROM=build/flow
	python3 scripts/release_hashes.py --record $(ECO_RELEASE_RECORD) chenab_itx.v=build/flow/6_final.v \
		chenab_itx.spef=build/flow/6_final.spef chenab_itx.lef=$(ECO_START_VIEWS)/chenab_itx.lef
	@touch $@

eco-start: route
	@$(MAKE) --no-print-directory $(ECO_START_VIEWS)/passed

# Run the start check on a release list with one hash changed, where it must fail
eco-start-bad: eco-start
	@mkdir -p $(ECO_DIR)/bad
	@sed -e 's/^\(    \)[0-9a-f]\([0-9a-f]*  chenab_itx.spef\)$$/\1f\2/' $(ECO_RELEASE_RECORD) > $(ECO_DIR)/bad/release.rst
	@if cmp -s $(ECO_RELEASE_RECORD) $(ECO_DIR)/bad/release.rst; then \
	  sed -i -e 's/^\(    \)[0-9a-f]\([0-9a-f]*  chenab_itx.spef\)$$/\10\2/' $(ECO_DIR)/bad/release.rst; fi
	@if python3 scripts/release_hashes.py --record $(ECO_DIR)/bad/release.rst chenab_itx.v=build/flow/6_final.v \
	    chenab_itx.spef=build/flow/6_final.spef chenab_itx.lef=$(ECO_START_VIEWS)/chenab_itx.lef \
	    > $(ECO_DIR)/bad/release.log 2>&1; then \
	  cat $(ECO_DIR)/bad/release.log; echo "FAIL eco-start-bad: a changed SPEF hash passed"; exit 1; \
	fi; \
	grep "differs" $(ECO_DIR)/bad/release.log; echo "PASS eco-start-bad: the changed SPEF hash failed the start check"

# Find the functional difference of the routed release netlist and the patched one
# The scan enable is held low, as in functional mode, so that the scan muxes and gates drop out.
ECO_START_NETLIST = build/flow/6_final.v

$(ECO_STAMPS)/difference: FORCE
	@$(STAMP) $@ $(ECO_START_NETLIST) $(ECO_NETLIST) scripts/eco_difference.py

$(ECO_DIR)/patch.tcl: $(ECO_STAMPS)/difference
	python3 scripts/eco_difference.py --old $(ECO_START_NETLIST) --new $(ECO_NETLIST) --hold scan_en=0 \
		--liberty $(ECO_LIBERTY) --lef $(ECO_CELL_LEFS) --prefix $(ECO_PREFIX) --out $@.part \
		--report $(ECO_DIR)/difference.txt
	@mv $@.part $@

eco-difference: eco-start eco-synth
	@$(MAKE) --no-print-directory $(ECO_DIR)/patch.tcl

# Patch, place, clock, stitch and repair on the routed database, up to the global route
$(ECO_STAMPS)/patch: FORCE
	@$(STAMP) $@ $(ECO_DIR)/patch.tcl $(ECO_START) $(ECO_START_CHAINS) flow/eco_patch.tcl flow/eco_settings.tcl \
		$(FLOW_CORNERS) $(FLOW_COMMON)

# The release rules make the same target when they run in the ECO's folder.
ifneq ($(FLOW_RESULTS),$(ECO_FLOW))
$(ECO_FLOW)/5_1_grt.odb: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: patching $(ECO_START) into $(ECO_FLOW) with $(THREADS) threads"
	@ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHAINS=$(ECO_START_CHAINS) $(FLOW_ENV) \
		FLOW_RESULTS=$(ECO_FLOW) bash -o pipefail -c '$(PNR) flow/eco_patch.tcl 2>&1 | \
		tee $(ECO_FLOW)/logs/5_1_eco.log | { grep -E --line-buffered "^eco|ERROR|^Error" || true; }'
endif

eco-patch: eco-start eco-difference
	@$(MAKE) --no-print-directory $(ECO_FLOW)/5_1_grt.odb

# Route the touched nets in detail, fill, and write the final views with the release's scripts
eco-route: eco-patch
	@$(ECO_FLOW_MAKE) final gds -o $(ECO_FLOW)/5_1_grt.odb

# Layout checks of the patched block
eco-check-floorplan: eco-route
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan build/flow/2_1_floorplan.def --placed $(ECO_FLOW)/6_final.def \
		--chains $(ECO_FLOW)/scan_chains.txt --lef $(TECH_LEF) $(CELL_LEFS) --after-tree

eco-clock-report: eco-route
	@$(ECO_FLOW_MAKE) clock-report -o $(ECO_FLOW)/6_final.odb

eco-own-checks: eco-route
	@$(MAKE) --no-print-directory own-checks OWN_STAGE=6_final OWN_DEF=$(ECO_FLOW)/6_final.def \
		OWN_NETLIST=$(ECO_FLOW)/6_final.v OWN_CHAINS=$(ECO_FLOW)/scan_chains.txt OWN_SPEF=$(ECO_FLOW)/6_final.spef \
		OWN_RTL="$(ECO_RTL)" OWN_DIR=$(ECO_DIR)/own

# Mark the new cells on a picture of the block
ECO_PICTURE = $(ECO_FLOW)/eco_cells.png

eco-pictures: eco-route
	$(GDS_PYTHON) scripts/eco_picture.py --def $(ECO_FLOW)/6_final.def --lef $(CELL_LEFS) \
		--new '$(ECO_PREFIX)*' 'u_regs.err_*' 'u_regs.open_log2_*' 'u_regs.header_in_block*' --out $(ECO_PICTURE)
	@$(ECO_FLOW_MAKE) route-pictures -o $(ECO_FLOW)/6_final.odb
	@mkdir -p $(RECORD_PICTURES)
	cp $(ECO_PICTURE) $(RECORD_PICTURES)/chenab_itx_eco1_cells.png
	cp $(ECO_FLOW)/6_final_small.png $(RECORD_PICTURES)/chenab_itx_eco1_routed.png

# Prove the final netlist equal to the patched RTL
eco-equivalence: eco-route
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_FLOW)/6_final.v RTL_FILES="$(ECO_RTL)" \
		SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_DIR=build/eqcheck/eco1_final

# Cover counts of the patched register unit
eco-covers: eco-src
	@$(MAKE) --no-print-directory covers COVER_DIR=$(ECO_DIR)/covers COVER_NAMES="$(ECO_COVER_NAMES)" \
		COVER_SOURCES="tb/models/fakeram7_128x64.sv $(ECO_RTL) $(ECO_SRC)/tb/chenab_itx_tb.sv"

# Lock, design, bench, coverage and mutants of the patched copy
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out build/signoff-eco1-function

# The whole sign-off of the patched block, then the own checks
eco-signoff: eco-route
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(ECO_SIGNOFF_NAME) || status=1; \
	$(MAKE) --no-print-directory eco-except || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: a check failed"; fi; \
	exit $$status

# Check that the frozen exceptions name exactly the removed cells and the added registers
ECO_EXCEPT = python3 scripts/eco_except_check.py --removed $(ECO_FLOW)/reports/eco_removed.txt \
	--difference $(ECO_DIR)/difference.txt

eco-except: eco-patch
	$(ECO_EXCEPT) --config $(ECO_SIGNOFF_CONFIG)

# Drop one removed cell from a copy of the list, where the check must fail
eco-except-bad: eco-patch
	@mkdir -p $(ECO_DIR)/bad
	@first=$$(head -1 $(ECO_FLOW)/reports/eco_removed.txt); \
	sed -e "s/\"$$first\", //" $(ECO_SIGNOFF_CONFIG) > $(ECO_DIR)/bad/eco_config.toml; \
	if cmp -s $(ECO_SIGNOFF_CONFIG) $(ECO_DIR)/bad/eco_config.toml; then \
	  echo "FAIL eco-except-bad: $$first is not in $(ECO_SIGNOFF_CONFIG) to drop"; exit 1; fi; \
	if $(ECO_EXCEPT) --config $(ECO_DIR)/bad/eco_config.toml > $(ECO_DIR)/bad/eco_except.log 2>&1; then \
	  cat $(ECO_DIR)/bad/eco_except.log; echo "FAIL eco-except-bad: the list without $$first passed"; exit 1; fi; \
	grep "not listed" $(ECO_DIR)/bad/eco_except.log; echo "PASS eco-except-bad: the list without $$first failed"

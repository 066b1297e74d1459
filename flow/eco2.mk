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

# Find the functional difference of the routed 2.1 netlist and the patched synthesis
# Every net is given a random-pattern signature, and a reused net is proved equal by
# the solver. The scan enable is held low, as in functional mode.
ECO2_START_NETLIST = $(FLOW_RESULTS)/6_final.v
ECO2_LIBERTY = $(LIBERTY_SS) $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)
ECO2_DIFFERENCE = $(ECO2_DIR)/difference

.PHONY: eco2-difference

# Functions that the change list takes from the routed design
ECO2_INDEX = reg("u_reg_bridge.request_index[$(1)]")
ECO2_INDEX_HIGH_ZERO = ~$(call ECO2_INDEX,1) & ~$(call ECO2_INDEX,2) & ~$(call ECO2_INDEX,3) & ~$(call ECO2_INDEX,4) & \
	~$(call ECO2_INDEX,5) & ~$(call ECO2_INDEX,6) & ~$(call ECO2_INDEX,7) & ~$(call ECO2_INDEX,8) & ~$(call ECO2_INDEX,9)
ECO2_IN_FLIGHT = reg("u_resid_out.blocks_in_flight[$(1)]")
ECO2_FIND = \
	'select_id=~$(call ECO2_INDEX,0) & $(ECO2_INDEX_HIGH_ZERO)' \
	'select_ctrl=$(call ECO2_INDEX,0) & $(ECO2_INDEX_HIGH_ZERO)' \
	'write_ctrl=reg("u_reg_bridge.issue") & reg("u_reg_bridge.request_write") & $(call ECO2_INDEX,0) & $(ECO2_INDEX_HIGH_ZERO)' \
	'write_data_1=reg("u_reg_bridge.request_wdata[1]")' \
	'block_done=reg("u_resid_out.block_done")' \
	'busy=$(call ECO2_IN_FLIGHT,0) | $(call ECO2_IN_FLIGHT,1) | $(call ECO2_IN_FLIGHT,2) | $(call ECO2_IN_FLIGHT,3) | $(call ECO2_IN_FLIGHT,4)' \
	'reset=~port("rst_core_n")'

$(ECO2_STAMPS)/difference: FORCE
	@$(STAMP) $@ $(ECO2_START_NETLIST) $(ECO2_NETLIST) scripts/eco_difference.py

$(ECO2_DIFFERENCE)/difference.txt: $(ECO2_STAMPS)/difference
	@mkdir -p $(ECO2_DIFFERENCE)
	python3 scripts/eco_difference.py --old $(ECO2_START_NETLIST) --new $(ECO2_NETLIST) --hold scan_en=0 \
		--liberty $(ECO2_LIBERTY) --lef $(CELL_LEFS) --prefix eco2_ --out $(ECO2_DIFFERENCE)/cones.tcl \
		--report $@.part --complements $(ECO2_DIFFERENCE)/complements.txt \
		--find $(ECO2_FIND) --found $(ECO2_DIFFERENCE)/found.txt
	@mv $@.part $@

eco2-difference: eco2-synth
	@$(MAKE) --no-print-directory $(ECO2_DIFFERENCE)/difference.txt

# Metal-only change on the routed release 2.1 database
# The ECO stage applies the change list, routes its nets and writes the views in ECO2_RESULTS.
ECO2_LIST = eco/done_on_idle.eco
ECO2_RESULTS = build/eco/eco2
ECO2_ECO = $(MAKE) --no-print-directory ECO_NAME=eco2 ECO_LIST=$(ECO2_LIST)
ECO2_SIGNOFF_CONFIG = signoff/chenab_itx_g12_eco2.toml
ECO2_SIGNOFF_NAME = chenab_itx_g12-eco2
ECO2_FINAL = $(ECO2_DIR)/final
ECO2_HANDOFF = $(ECO2_DIR)/handoff

.PHONY: eco2 eco2-signoff eco2-equivalence eco2-final eco2-handoff

eco2: route eco2-difference
	@$(ECO2_ECO) eco

# Sign off the patched block, then run the own checks on its layout
# Both run even when the first fails, and any failure fails the target.
eco2-signoff: eco2
	@status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(ECO2_SIGNOFF_NAME) || status=1; \
	$(ECO2_ECO) eco-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco2-signoff: a check failed"; fi; \
	exit $$status

# Prove the ECO's netlist equal to the patched RTL with the project's own equivalence run
# This run ends undecided: the equivalence tool pairs registers by name or behaviour and
# finds no partner for the three spare flops that hold the new registers. Sign-off's equiv
# and rtl checks prove the netlist, so the run is kept out of eco2-signoff.
eco2-equivalence: eco2
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO2_RESULTS)/7_eco.v RTL_FILES="$(ECO2_RTL)" \
		SYNTH_DIR=$(ECO2_SYNTH_DIR)

# Name the ECO's outputs as the hand-off takes a routed block
$(ECO2_STAMPS)/final: FORCE
	@$(STAMP) $@ $(foreach kind,odb def v spef gds,$(ECO2_RESULTS)/7_eco.$(kind))

$(ECO2_FINAL)/done: $(ECO2_STAMPS)/final
	@rm -rf $(ECO2_FINAL)
	@mkdir -p $(ECO2_FINAL)
	@for kind in odb def v spef gds; do cp $(ECO2_RESULTS)/7_eco.$$kind $(ECO2_FINAL)/6_final.$$kind; done
	@touch $@

eco2-final: eco2
	@$(MAKE) --no-print-directory $(ECO2_FINAL)/done

# Hand-off views of the patched block
eco2-handoff: eco2-final
	@$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF) \
		HANDOFF_SIGNOFF_REPORT=build/signoff/$(ECO2_SIGNOFF_NAME)/report.json HANDOFF_SOURCES=$(ECO2_SRC)

# Slack at the loads of the change list's existing nets, before and after the change
# Setup is taken at SS and hold at FF, each corner in a session of its own, on the
# layouts and sign-off parasitics of the grade's run and of the ECO's run.
ECO2_LOAD_NETS = net3119 _07708_ net1758 _07766_ _07735_ _43868_ _43869_ _08460_ _07745_ _07871_ \
	scan_link_1_541 scan_link_1_542 scan_link_1_388
ECO2_NEW_NETS = $(shell sed -n 's/^new //p' $(ECO2_LIST))
ECO2_BEFORE_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
ECO2_AFTER_SIGNOFF ?= build/signoff/$(ECO2_SIGNOFF_NAME)
ECO2_LOADS = $(ECO2_DIR)/loads

.PHONY: eco2-load-slack

eco2-load-slack:
	@mkdir -p $(ECO2_LOADS)
	@for corner in SS FF; do \
	  for side in before after; do \
	    if [ $$side = before ]; then def=$(FLOW_RESULTS)/6_final.def; spef=$(ECO2_BEFORE_SIGNOFF)/parasitics/$$corner.spef; \
	    else def=$(ECO2_RESULTS)/7_eco.def; spef=$(ECO2_AFTER_SIGNOFF)/parasitics/$$corner.spef; fi; \
	    echo "eco2-load-slack: $$side, $$corner"; \
	    LOAD_DEF=$$def LOAD_SDC=constraints/func.sdc LOAD_SPEF=$$spef LOAD_CORNER=$$corner \
	      LOAD_OUT=$(ECO2_LOADS)/$${side}_$$corner.txt LOAD_NETS='$(ECO2_LOAD_NETS)' LOAD_THREADS=$(OWN_THREADS) \
	      bash -o pipefail -c '$(OWN_STA) scripts/load_slack.tcl > $(ECO2_LOADS)/'$${side}_$$corner'.log 2>&1' || \
	      { tail -5 $(ECO2_LOADS)/$${side}_$$corner.log; echo "FAIL eco2-load-slack: $$side at $$corner"; exit 1; }; \
	  done; \
	done
	@for corner in SS FF; do \
	  echo "eco2-load-slack: new nets, $$corner"; \
	  LOAD_DEF=$(ECO2_RESULTS)/7_eco.def LOAD_SDC=constraints/func.sdc LOAD_SPEF=$(ECO2_AFTER_SIGNOFF)/parasitics/$$corner.spef \
	    LOAD_CORNER=$$corner LOAD_OUT=$(ECO2_LOADS)/new_$$corner.txt LOAD_NETS='$(ECO2_NEW_NETS)' \
	    LOAD_THREADS=$(OWN_THREADS) bash -o pipefail -c '$(OWN_STA) scripts/load_slack.tcl > $(ECO2_LOADS)/new_'$$corner'.log 2>&1' || \
	    { tail -5 $(ECO2_LOADS)/new_$$corner.log; echo "FAIL eco2-load-slack: new nets at $$corner"; exit 1; }; \
	done
	@for corner in SS FF; do \
	  awk 'FNR == 1 { next } FNR == NR { before[$$2 " " $$3] = $$4; next } \
	    ($$2 " " $$3) in before { printf "%-4s %-18s %-34s %10s %10s\n", $$1, $$2, $$3, before[$$2 " " $$3], $$4 }' \
	    $(ECO2_LOADS)/before_$$corner.txt $(ECO2_LOADS)/after_$$corner.txt; \
	done | tee $(ECO2_LOADS)/compare.txt

# Picture of the change: used spares in green, kept wires in blue, added wires in red
ECO2_USED = $(sort $(shell grep -oE 'spare_[0-9]+_[0-9]+_[a-z]+[0-9]' $(ECO2_LIST)))
ECO2_PICTURE = $(ECO2_DIR)/eco2_wires.png

.PHONY: eco2-picture

eco2-picture: eco2
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) scripts/eco_picture.py --start $(ECO2_RESULTS)/start.def \
		--final $(ECO2_RESULTS)/7_eco.def --nets $(ECO2_RESULTS)/eco_nets.txt --lef $(TECH_LEF) $(CELL_LEFS) \
		--used $(ECO2_USED) --out $(ECO2_PICTURE)
	@mkdir -p $(RECORD_PICTURES)
	cp $(ECO2_PICTURE) $(RECORD_PICTURES)/chenab_itx_eco2_wires.png

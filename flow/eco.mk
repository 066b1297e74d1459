# Metal-only ECO on the routed database

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/eco.mk)
endif

# A change list name selects the run
# ECO_NAME picks eco/$(ECO_NAME).eco on the routed database in FLOW_RESULTS, the
# results folder build/eco/$(ECO_NAME) and the sign-off configuration
# signoff/chenab_itx_g12_$(ECO_NAME).toml. The change lists of releases 2.1 and
# 2.2 named nets of the routed 2.1 netlist, so they stay at that release's commit
# and the tree holds none: a metal-only change of the current layout adds its
# list and configuration under a name of its own.
# ECO_BASE names another folder that holds a routed 6_final.odb.
ECO_NAMES =
ECO_NAME ?=
ECO_LIST ?= eco/$(ECO_NAME).eco
# Existing nets that are routed whole, where a kept wire and its branch fail the router's check
ECO_WHOLE ?=
ECO_BASE ?= $(FLOW_RESULTS)
ECO_RESULTS ?= build/eco/$(ECO_NAME)
ECO_STAMPS = $(ECO_RESULTS)/stamps
ECO_START_DEF = $(ECO_RESULTS)/start.def
ECO_DEF = $(ECO_RESULTS)/7_eco.def
ECO_GDS = $(ECO_RESULTS)/7_eco.gds
ECO_ENV = ECO_START=$(ECO_BASE)/6_final.odb ECO_LIST=$(ECO_LIST) ECO_RESULTS=$(ECO_RESULTS) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(THREADS)
# Routing layers of signals, where a branch of a kept net may start
ECO_SIGNAL_LAYERS := $(shell sed -n 's/^set signal_layers //p' flow/settings.tcl)
ECO_WIRES = python3 scripts/eco_wires.py
ECO_LEFS = $(TECH_LEF) $(CELL_LEFS)
ECO_COMPARE = python3 scripts/eco_def_compare.py --start $(ECO_START_DEF) --nets $(ECO_RESULTS)/eco_nets.txt \
	--lef $(ECO_LEFS) --whole $(ECO_WHOLE)
ECO_SIGNOFF_CONFIG ?= signoff/chenab_itx_g12_$(ECO_NAME).toml
ECO_SIGNOFF_OUT ?= build/signoff/chenab_itx_g12_$(ECO_NAME)
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-start eco eco-compare-bad eco-signoff

# Each name's targets run the general ones with that name: eco-NAME, eco-NAME-start,
# eco-NAME-compare-bad and eco-NAME-signoff
define eco_name_targets
.PHONY: eco-$(1)-start eco-$(1) eco-$(1)-compare-bad eco-$(1)-signoff
eco-$(1)-start eco-$(1) eco-$(1)-compare-bad eco-$(1)-signoff:
	@$$(MAKE) --no-print-directory $$(patsubst eco-$(1)%,eco%,$$@) ECO_NAME=$(1)
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_name_targets,$(name))))

# Run one step of the ECO script, its log kept beside the results
define eco_step
	@echo "eco: $(1) in $(ECO_RESULTS) with $(THREADS) threads"
	@$(ECO_ENV) ECO_STEP=$(1) bash -o pipefail -c '$(PNR) flow/eco.tcl 2>&1 | \
		tee $(ECO_RESULTS)/logs/eco_$(1).log | { grep -E --line-buffered "^eco|ERROR|^Error" || true; }'
endef

# Write the routed database as the start DEF
$(ECO_STAMPS)/start: $(ECO_BASE)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO_BASE)/6_final.odb flow/eco.tcl flow/settings.tcl

$(ECO_START_DEF): $(ECO_STAMPS)/start
	@mkdir -p $(ECO_RESULTS)/logs
	@rm -f $@
	$(call eco_step,start)

eco-start: $(ECO_START_DEF)

# Patch the connections, prune and route the changed nets alone, splice and write the views
# A new net is routed whole. An existing net keeps its wire: the stub of each
# released pin is pruned, and a gained pin gets a branch from the nearest kept
# segment (scripts/eco_wires.py). The DEF comparison fails the stage when anything
# but the listed nets changed, or a kept net lost more than its released stubs.
$(ECO_STAMPS)/eco: $(ECO_START_DEF) FORCE
	@mkdir -p $(ECO_STAMPS)
	@echo "$(ECO_WHOLE)" > $(ECO_STAMPS)/whole.txt
	@$(STAMP) $@ $(ECO_BASE)/6_final.odb $(ECO_START_DEF) $(ECO_LIST) $(ECO_STAMPS)/whole.txt flow/eco.tcl scripts/eco_wires.py \
		scripts/eco_def_compare.py $(FLOW_CORNERS) $(FLOW_COMMON)

$(ECO_DEF): $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	@rm -f $@ $(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_route_plan.txt
	$(call eco_step,patch)
	@echo "eco: prune in $(ECO_RESULTS)"
	@bash -o pipefail -c '$(ECO_WIRES) prune --start $(ECO_START_DEF) --patched $(ECO_RESULTS)/7_eco_patched.def \
		--nets $(ECO_RESULTS)/eco_nets.txt --lef $(ECO_LEFS) --signal-layers $(ECO_SIGNAL_LAYERS) \
		--out $(ECO_RESULTS)/7_eco_pruned.def --plan $(ECO_RESULTS)/eco_route_plan.txt \
		--report $(ECO_RESULTS)/reports/eco_prune.txt --whole $(ECO_WHOLE) 2>&1 | tee $(ECO_RESULTS)/logs/eco_prune.log'
	$(call eco_step,route)
	@echo "eco: splice in $(ECO_RESULTS)"
	@bash -o pipefail -c '$(ECO_WIRES) splice --pruned $(ECO_RESULTS)/7_eco_pruned.def \
		--routed $(ECO_RESULTS)/7_eco_routed.def --plan $(ECO_RESULTS)/eco_route_plan.txt --lef $(ECO_LEFS) \
		--out $(ECO_RESULTS)/7_eco_spliced.def 2>&1 | tee $(ECO_RESULTS)/logs/eco_splice.log'
	$(call eco_step,write)
	@$(ECO_COMPARE) --final $@ --report $(ECO_RESULTS)/reports/eco_compare.txt || { rm -f $@; exit 1; }

# Merge the kit's cell layouts into the ECO's DEF, as the flow's gds rule does
$(ECO_STAMPS)/gds: $(ECO_DEF) FORCE
	@$(STAMP) $@ $(ECO_DEF) flow/gds_merge.py $(GDS_CELLS)

$(ECO_GDS): $(ECO_STAMPS)/gds
	@echo "gds: $(ECO_DEF)"
	@rm -f $@
	@bash -o pipefail -c '$(GDS_PYTHON) flow/gds_merge.py --def $(ECO_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) --gds $(GDS_CELLS) --allow-empty "fakeram7_*" --out $@.part 2>&1 | \
		tee $(ECO_RESULTS)/logs/eco_gds.log | { grep -E --line-buffered "^gds:" || true; }'
	@mv $@.part $@

eco: $(ECO_GDS)

ECO_BAD = $(ECO_RESULTS)/bad

# Plant faults in copies of the ECO's DEF, where the comparison must fail
# The faults are a moved cell, a changed wire of an unlisted net, a kept shape of
# a listed net deleted, a released pin's landing put back, and a branch cut off
# its gained pin.
ECO_PLANT = python3 scripts/eco_def_plant.py --start $(ECO_START_DEF) --final $(ECO_DEF) \
	--nets $(ECO_RESULTS)/eco_nets.txt --lef $(ECO_LEFS)

eco-compare-bad: $(ECO_DEF)
	@mkdir -p $(ECO_BAD)
	@awk '!done && /^    - [^ ]+ [A-Z].* \+ PLACED \( [0-9]+ [0-9]+ \)/ && !/FILLER|TAPCELL/ { \
	  match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(ECO_DEF) > $(ECO_BAD)/moved_cell.def
	@awk 'FNR == NR { listed["    - " $$0] = 1; next } /^NETS / { nets = 1 } \
	  nets && /^    - / { split($$0, words, " "); current = "    - " words[2] } \
	  nets && !done && !(current in listed) && match($$0, /\( [0-9]+ \* \)$$/) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 6); $$0 = substr($$0, 1, RSTART + 1) (x + 36) " * )"; done = 1 } { print }' \
	  $(ECO_RESULTS)/eco_nets.txt $(ECO_DEF) > $(ECO_BAD)/moved_wire.def
	@status=0; \
	for plant in lost_shape touch_released open_branch; do \
	  $(ECO_PLANT) --kind $$plant --out $(ECO_BAD)/$$plant.def || { echo "FAIL eco-compare-bad: $$plant planted nothing"; status=1; }; \
	done; \
	for bad in moved_cell:"^compare: component " moved_wire:"^compare: net .* is not listed" \
	    lost_shape:"^compare: net .* lost [0-9]+ shapes that are no stub" \
	    touch_released:"^compare: net .* still touches released pin" open_branch:"^compare: net .* is open"; do \
	  name=$${bad%%:*}; message=$${bad#*:}; \
	  if [ ! -f $(ECO_BAD)/$$name.def ] || cmp -s $(ECO_DEF) $(ECO_BAD)/$$name.def; then \
	    echo "FAIL eco-compare-bad: $$name planted nothing"; status=1; continue; fi; \
	  if $(ECO_COMPARE) --final $(ECO_BAD)/$$name.def > $(ECO_BAD)/$$name.log 2>&1; then \
	    cat $(ECO_BAD)/$$name.log; echo "FAIL eco-compare-bad: $$name passed"; status=1; \
	  elif grep -Eq "$$message" $(ECO_BAD)/$$name.log; then \
	    grep -E "$$message" $(ECO_BAD)/$$name.log; echo "PASS eco-compare-bad: $$name failed"; \
	  else \
	    tail -5 $(ECO_BAD)/$$name.log; echo "FAIL eco-compare-bad: $$name failed without '$$message'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Sign off the run against its start
eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

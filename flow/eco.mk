# Metal-only ECO on the routed database

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/eco.mk)
endif

# The drill's change list on the routed database in FLOW_RESULTS
# ECO_BASE names another folder that holds a routed 6_final.odb.
ECO_NAME ?= drill
ECO_LIST ?= eco/$(ECO_NAME).eco
ECO_BASE ?= $(FLOW_RESULTS)
ECO_RESULTS ?= build/eco/$(ECO_NAME)
ECO_STAMPS = $(ECO_RESULTS)/stamps
ECO_START_DEF = $(ECO_RESULTS)/start.def
ECO_DEF = $(ECO_RESULTS)/7_eco.def
ECO_GDS = $(ECO_RESULTS)/7_eco.gds
ECO_ENV = ECO_START=$(ECO_BASE)/6_final.odb ECO_LIST=$(ECO_LIST) ECO_RESULTS=$(ECO_RESULTS) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(THREADS)
ECO_COMPARE = python3 scripts/eco_def_compare.py --start $(ECO_START_DEF) --nets $(ECO_RESULTS)/eco_nets.txt
ECO_SIGNOFF_CONFIG = signoff/chenab_itx_g12_drill.toml
ECO_SIGNOFF_OUT ?= build/signoff/chenab_itx_g12_drill
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-drill-start eco-drill eco-drill-list-bad eco-drill-compare-bad eco-drill-signoff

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

eco-drill-start: $(ECO_START_DEF)

# Patch the connections, route the changed nets alone and write the views
# The DEF comparison fails the stage when anything but the listed nets changed.
$(ECO_STAMPS)/eco: $(ECO_START_DEF) FORCE
	@$(STAMP) $@ $(ECO_BASE)/6_final.odb $(ECO_START_DEF) $(ECO_LIST) flow/eco.tcl scripts/eco_def_compare.py \
		$(FLOW_CORNERS) $(FLOW_COMMON)

$(ECO_DEF): $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_RESULTS)/logs
	@rm -f $@ $(ECO_RESULTS)/eco_nets.txt
	$(call eco_step,patch)
	$(call eco_step,route)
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

eco-drill: $(ECO_GDS)

# Patch with broken copies of the drill's change list, where the stage must stop
# Each copy gets one fault: a cell change, an input left open, a net with two
# drivers, a wrong net count and a tie on a cell that is not a spare.
ECO_BAD = $(ECO_RESULTS)/bad

eco-drill-list-bad: $(ECO_START_DEF)
	@mkdir -p $(ECO_BAD)
	@sed -e '$$a resize spare_52_7_inv0 INVx2_ASAP7_75t_R' $(ECO_LIST) > $(ECO_BAD)/resize.eco
	@sed -e '/^connect _45499_\/A /d' $(ECO_LIST) > $(ECO_BAD)/open_input.eco
	@sed -e 's/^connect spare_52_7_inv1\/Y .*/connect spare_52_7_inv1\/Y _00126_/' $(ECO_LIST) > $(ECO_BAD)/two_drivers.eco
	@sed -e 's/^nets 5$$/nets 4/' $(ECO_LIST) > $(ECO_BAD)/net_count.eco
	@sed -e '$$a tie _44775_/A1 high' $(ECO_LIST) > $(ECO_BAD)/tie_other.eco
	@status=0; \
	for bad in resize:"changes a cell" open_input:"is left open" two_drivers:"drivers" net_count:"declares 4" \
	    tie_other:"is not a spare cell"; do \
	  name=$${bad%%:*}; message=$${bad#*:}; \
	  if cmp -s $(ECO_LIST) $(ECO_BAD)/$$name.eco; then echo "FAIL eco-drill-list-bad: $$name planted nothing"; status=1; continue; fi; \
	  mkdir -p $(ECO_BAD)/$$name; \
	  if $(ECO_ENV) ECO_LIST=$(ECO_BAD)/$$name.eco ECO_RESULTS=$(ECO_BAD)/$$name ECO_STEP=patch \
	      $(PNR) flow/eco.tcl > $(ECO_BAD)/$$name.log 2>&1; then \
	    echo "FAIL eco-drill-list-bad: $$name passed the patch step"; status=1; \
	  elif grep -q "^Error.*$$message" $(ECO_BAD)/$$name.log; then \
	    grep -m1 "^Error" $(ECO_BAD)/$$name.log; \
	    echo "PASS eco-drill-list-bad: $$name stopped the stage"; \
	  else \
	    tail -3 $(ECO_BAD)/$$name.log; echo "FAIL eco-drill-list-bad: $$name failed without '$$message'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Plant a moved cell and a changed wire of an unlisted net in copies of the ECO's DEF
# The comparison must fail on each.
eco-drill-compare-bad: $(ECO_DEF)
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
	for bad in moved_cell moved_wire; do \
	  if cmp -s $(ECO_DEF) $(ECO_BAD)/$$bad.def; then echo "FAIL eco-drill-compare-bad: $$bad planted nothing"; status=1; continue; fi; \
	  if $(ECO_COMPARE) --final $(ECO_BAD)/$$bad.def > $(ECO_BAD)/$$bad.log 2>&1; then \
	    cat $(ECO_BAD)/$$bad.log; echo "FAIL eco-drill-compare-bad: $$bad passed"; status=1; \
	  else \
	    grep -E "^compare: (component|net) " $(ECO_BAD)/$$bad.log; echo "PASS eco-drill-compare-bad: $$bad failed"; \
	  fi; \
	done; \
	exit $$status

# Sign off the drill against its start
eco-drill-signoff: eco-drill
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

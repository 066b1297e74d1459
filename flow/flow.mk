# Layout flow through placement

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)
endif

BANK_ARRANGEMENT ?=
ifeq ($(BANK_ARRANGEMENT),)
FLOW_RESULTS ?= build/flow
else
FLOW_RESULTS ?= build/flow/bank_$(BANK_ARRANGEMENT)
endif
FLOW_SDC = constraints/func.sdc
FLOW_SDC_FILES = constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc constraints/scan_ports.sdc
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl $(FLOW_SDC_FILES)
FLOW_STAMPS = $(FLOW_RESULTS)/stamps
FLOW_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(FLOW_RESULTS) \
	BANK_ARRANGEMENT=$(BANK_ARRANGEMENT)
FLOW_PROGRESS = ^(floorplan|scan|stitch|global placement|place|pictures):|ERROR|^Error|GPL-1019
OPENROAD ?= openroad
SIGNOFF_CONFIG ?= signoff/chenab_itx.toml
SIGNOFF_EARLY = build/signoff-early

.PHONY: floorplan place pictures check-floorplan bank-compare flow-ci

floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Time each stage where the machine has /usr/bin/time
ifneq ($(wildcard /usr/bin/time),)
flow_timer = /usr/bin/time -f "$(1): %e s, %M KB peak" -o $(FLOW_RESULTS)/logs/$(1).time
endif

# Run one stage, its log and time kept beside the results
# $(1) script, $(2) checkpoint name
define flow_stage
	@mkdir -p $(FLOW_RESULTS)/logs
	@rm -f $(FLOW_RESULTS)/logs/$(2).time
	@echo "flow: $(2) in $(FLOW_RESULTS) with $(THREADS) threads"
	@$(FLOW_ENV) bash -o pipefail -c '$(call flow_timer,$(2)) $(PNR) flow/$(1).tcl 2>&1 | \
		tee $(FLOW_RESULTS)/logs/$(2).log | { grep -E --line-buffered "$(FLOW_PROGRESS)" || true; }'
	@if [ -f $(FLOW_RESULTS)/logs/$(2).time ]; then cat $(FLOW_RESULTS)/logs/$(2).time; fi
endef

# Floorplan, pins and power grid
$(FLOW_STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_stage,floorplan,2_1_floorplan)

# Scan flop swap
$(FLOW_STAMPS)/scan: $(FLOW_RESULTS)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/2_2_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_stage,scan_swap,2_2_scan)

# Global placement and chain stitching
$(FLOW_STAMPS)/global_place: $(FLOW_RESULTS)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_STAMPS)/global_place
	$(call flow_stage,global_place,3_1_global_place)

# Detailed placement and repair
$(FLOW_STAMPS)/place: $(FLOW_RESULTS)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place
	$(call flow_stage,place,3_place)

# Pictures of the placement
pictures: $(FLOW_RESULTS)/3_place_layout.png

$(FLOW_RESULTS)/3_place_layout.png: $(FLOW_RESULTS)/3_place.odb flow/pictures.tcl
	@echo "pictures: $(FLOW_RESULTS)/3_place.def"
	@FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/pictures.tcl \
		> $(FLOW_RESULTS)/logs/pictures.log 2>&1 || { tail -20 $(FLOW_RESULTS)/logs/pictures.log; exit 1; }
	@grep -E "^pictures:" $(FLOW_RESULTS)/logs/pictures.log

# Floorplan and scan check
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_RESULTS)/2_1_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
		--chains $(FLOW_RESULTS)/scan_chains.txt --lef $(TECH_LEF) $(CELL_LEFS)

# Both bank arrangements side by side
BANK_FIGURES = bank_hpwl_um bank_nets setup_wns_ps setup_tns_ps route_usage_pct overflow cells slvt_share_pct

bank-compare: place
	$(MAKE) place BANK_ARRANGEMENT=rows
	@{ printf "%-22s %12s %12s\n" figure columns rows; \
	  for figure in $(BANK_FIGURES); do \
	    printf "%-22s %12s %12s\n" $$figure \
	      "$$(awk -v key=$$figure '$$1 == key {print $$2}' build/flow/reports/place_metrics.txt)" \
	      "$$(awk -v key=$$figure '$$1 == key {print $$2}' build/flow/bank_rows/reports/place_metrics.txt)"; \
	  done; \
	  printf "%-22s %12s %12s\n" sram_supply_warnings \
	    "$$(grep -c 'PDN-0110\|PDN-0195' build/flow/logs/2_1_floorplan.log)" \
	    "$$(grep -c 'PDN-0110\|PDN-0195' build/flow/bank_rows/logs/2_1_floorplan.log)"; \
	} | tee build/flow/bank_comparison.txt

# Synthesis through placement, checked
flow-ci: place check-floorplan
	$(MAKE) eqcheck NETLIST=$(FLOW_RESULTS)/3_place.v
	@echo "flow: early sign-off of $(FLOW_RESULTS)/3_place.def"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_EARLY)

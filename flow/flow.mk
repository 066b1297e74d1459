# Layout flow

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)
endif

BANK_ARRANGEMENT ?=
ifeq ($(BANK_ARRANGEMENT),)
FLOW_RESULTS ?= $(PRODUCT_BUILD)/flow
else
FLOW_RESULTS ?= $(PRODUCT_BUILD)/flow/bank_$(BANK_ARRANGEMENT)
endif
FLOW_SDC = constraints/func.sdc
FLOW_SDC_FILES = constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc constraints/scan_ports.sdc
FLOW_COMMON = flow/settings.tcl $(PRODUCT_SETTINGS) flow/libraries.tcl $(FLOW_SDC_FILES)
FLOW_STAMPS = $(FLOW_RESULTS)/stamps
FLOW_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_THREADS=$(THREADS) \
	BANK_ARRANGEMENT=$(BANK_ARRANGEMENT)
FLOW_PROGRESS = ^(floorplan|scan|spare trial|spares|stitch|global placement|place|pictures|cts|global route|detail route|final):|ERROR|^Error|GPL-1019
OPENROAD ?= openroad
SIGNOFF_CONFIG ?= signoff/chenab_itx.toml
SIGNOFF_EARLY = $(PRODUCT_BUILD)/signoff-early

.PHONY: floorplan place pictures check-floorplan bank-compare flow-ci cts global-route detail-route final gds route \
	route-pictures clock-report record-pictures spare-picture spare-table

floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
route: final gds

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
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl $(PRODUCT_OUTLINE) $(FLOW_COMMON)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_stage,floorplan,2_1_floorplan)

# Scan flop swap
$(FLOW_STAMPS)/scan: $(FLOW_RESULTS)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/2_2_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_stage,scan_swap,2_2_scan)

# Trial placement, to find the clock around each spare cluster
$(FLOW_STAMPS)/spare_trial: $(FLOW_RESULTS)/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/spare_trial.tcl flow/global_place.tcl flow/netlist_trace.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/spare_trial.txt: $(FLOW_STAMPS)/spare_trial
	$(call flow_stage,spare_trial,2_3_spare_trial)

# Spare clusters, fixed before global placement
$(FLOW_STAMPS)/spares: $(FLOW_RESULTS)/2_2_scan.odb $(FLOW_RESULTS)/spare_trial.txt FORCE
	@$(STAMP) $@ $(FLOW_RESULTS)/2_2_scan.odb $(FLOW_RESULTS)/spare_trial.txt flow/spares.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/2_3_spares.odb: $(FLOW_STAMPS)/spares
	$(call flow_stage,spares,2_3_spares)

# Global placement and chain stitching
$(FLOW_STAMPS)/global_place: $(FLOW_RESULTS)/2_3_spares.odb FORCE
	@$(STAMP) $@ $< $(FLOW_RESULTS)/spare_sites.txt flow/global_place.tcl flow/netlist_trace.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_STAMPS)/global_place
	$(call flow_stage,global_place,3_1_global_place)

# Detailed placement and repair
$(FLOW_STAMPS)/place: $(FLOW_RESULTS)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(FLOW_COMMON)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place
	$(call flow_stage,place,3_place)

# Clock tree and repair at three corners
FLOW_CORNERS = flow/corners.tcl

$(FLOW_STAMPS)/cts: $(FLOW_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(FLOW_CORNERS) $(FLOW_COMMON)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts
	$(call flow_stage,cts,4_cts)

# Global route and repair
$(FLOW_STAMPS)/global_route: $(FLOW_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl $(FLOW_CORNERS) $(FLOW_COMMON)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/global_route
	$(call flow_stage,global_route,5_1_grt)

# Detailed route and fill
$(FLOW_STAMPS)/detail_route: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl $(FLOW_CORNERS) $(FLOW_COMMON)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/detail_route
	$(call flow_stage,detail_route,5_route)

# Final database, netlist and parasitics
$(FLOW_STAMPS)/final: $(FLOW_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(FLOW_CORNERS) $(FLOW_COMMON)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final
	$(call flow_stage,final,6_final)

# Merge the kit's cell layouts into the routed DEF
# The SRAM has no layout in the kit and stays a black box.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_STAMPS)/gds: $(FLOW_RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $(FLOW_RESULTS)/6_final.def flow/gds_merge.py $(GDS_CELLS)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds
	@echo "gds: $(FLOW_RESULTS)/6_final.def"
	@rm -f $@
	@bash -o pipefail -c '$(call flow_timer,6_final_gds) $(GDS_PYTHON) flow/gds_merge.py \
		--def $(FLOW_RESULTS)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) --gds $(GDS_CELLS) --allow-empty "fakeram7_*" --out $@.part 2>&1 | \
		tee $(FLOW_RESULTS)/logs/6_final_gds.log | { grep -E --line-buffered "^gds:" || true; }'
	@mv $@.part $@
	@if [ -f $(FLOW_RESULTS)/logs/6_final_gds.time ]; then cat $(FLOW_RESULTS)/logs/6_final_gds.time; fi

# Clock insertion and skew at every corner
# CLOCK_STAGE=cts reads the tree's DEF with estimated wires, the default the final DEF with its SPEF.
CLOCK_STAGE ?= final
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW ?= 80
ifeq ($(CLOCK_STAGE),cts)
CLOCK_INPUT = $(FLOW_RESULTS)/4_cts.odb
CLOCK_DEF = $(FLOW_RESULTS)/4_cts.def
CLOCK_SPEF =
else
CLOCK_INPUT = $(FLOW_RESULTS)/6_final.odb
CLOCK_DEF = $(FLOW_RESULTS)/6_final.def
CLOCK_SPEF = $(FLOW_RESULTS)/6_final.spef
endif
CLOCK_DEF_FILE ?= $(CLOCK_DEF)
CLOCK_REPORTS = $(FLOW_RESULTS)/reports/clock_$(CLOCK_STAGE)

clock-report: $(CLOCK_INPUT)
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clock_report_*.txt
	@status=0; \
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF_FILE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(FLOW_SDC) \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_REPORTS=$(CLOCK_REPORTS) \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_REPORTS)/$$corner.log 2>&1 || status=1; \
	  grep -E "^clock report:|ERROR|^Error" $(CLOCK_REPORTS)/$$corner.log; \
	  grep -qx PASS $(CLOCK_REPORTS)/clock_report_$$corner.txt 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL clock-report: see $(CLOCK_REPORTS)"; exit 1; fi; \
	echo "PASS clock-report: $(CLOCK_REPORTS)"

# Pictures of the route
route-pictures: $(FLOW_RESULTS)/6_final_layout.png

$(FLOW_RESULTS)/6_final_layout.png: $(FLOW_RESULTS)/6_final.odb flow/route_pictures.tcl
	@for picture in layout congestion; do \
	  echo "pictures: $$picture"; \
	  ROUTE_PICTURE=$$picture FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/route_pictures.tcl > $(FLOW_RESULTS)/logs/route_pictures_$$picture.log 2>&1 || \
	    { tail -20 $(FLOW_RESULTS)/logs/route_pictures_$$picture.log; exit 1; }; \
	  grep -E "^pictures:" $(FLOW_RESULTS)/logs/route_pictures_$$picture.log; \
	done

# Picture of the spare clusters over the routed logic
spare-picture: $(FLOW_RESULTS)/spares.png

$(FLOW_RESULTS)/spares.png: $(FLOW_RESULTS)/6_final.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) scripts/spare_picture.py --def $(FLOW_RESULTS)/6_final.def \
		--clusters $(FLOW_RESULTS)/spare_clusters.txt --out $@ --width 1000

# Spare cluster table of the integration notes, generated from the routed layout
SPARE_RUN ?= $(error SPARE_RUN names the run that made the layout)

# SPARE_TABLE_DEF names the layout of a metal-only change instead, whose used spares drop out
SPARE_TABLE_DEF ?= $(FLOW_RESULTS)/6_final.def

spare-table: $(FLOW_RESULTS)/6_final.odb scripts/spare_table.py
	python3 scripts/spare_table.py --clusters $(FLOW_RESULTS)/spare_clusters.txt --def $(SPARE_TABLE_DEF) \
		--run $(SPARE_RUN) --out doc/spare_clusters.inc

# Pictures of the placement
pictures: $(FLOW_RESULTS)/3_place_layout.png

$(FLOW_RESULTS)/3_place_layout.png: $(FLOW_RESULTS)/3_place.odb flow/pictures.tcl
	@echo "pictures: $(FLOW_RESULTS)/3_place.def"
	@FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/pictures.tcl \
		> $(FLOW_RESULTS)/logs/pictures.log 2>&1 || { tail -20 $(FLOW_RESULTS)/logs/pictures.log; exit 1; }
	@grep -E "^pictures:" $(FLOW_RESULTS)/logs/pictures.log

# Floorplan and scan check
# Die, core and rows are held to the product's outline, and every signal pin to its edge and
# order in release 1.0's. Utilization at the floorplan, without spares, is printed beside the
# product's reference figure (for the drop-in release 2.2's, from sign-off run g21-2).
# CHECK_PLACED_DEF checks another DEF, and CHECK_AFTER_TREE=1 one from after the clock tree stage,
# which releases the channel fences. CHECK_FLOORPLAN_DEF takes another floorplan.
CHECK_PIN_REFERENCE = flow/release_1.0_outline.def

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(PRODUCT_SETTINGS) --outline $(PRODUCT_OUTLINE) \
		--pin-reference $(CHECK_PIN_REFERENCE) --reference-utilization-pct $(PRODUCT_UTILIZATION_PCT) \
		--reference-utilization-source "$(PRODUCT_UTILIZATION_SOURCE)" \
		--floorplan $(or $(CHECK_FLOORPLAN_DEF),$(FLOW_RESULTS)/2_1_floorplan.def) \
		--placed $(or $(CHECK_PLACED_DEF),$(FLOW_RESULTS)/3_place.def) \
		--chains $(FLOW_RESULTS)/scan_chains.txt --spares $(FLOW_RESULTS)/spare_clusters.txt --lef $(TECH_LEF) $(CELL_LEFS) \
		$(if $(CHECK_AFTER_TREE),--after-tree)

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
# The floorplans of the drop-in and the compact derivative are compared with those of their
# releases, and the memory derivative, whose netlist and floorplan are new, is placed and checked.
.PHONY: flow-ci-placed
flow-ci:
	$(MAKE) --no-print-directory floorplan PRODUCT=chenab_itx_g12
	$(MAKE) --no-print-directory release-compare PRODUCT=chenab_itx_g12 RELEASE_FILES=2_1_floorplan.def
	$(MAKE) --no-print-directory floorplan PRODUCT=chenab_itx_g12_compact
	$(MAKE) --no-print-directory release-compare PRODUCT=chenab_itx_g12_compact RELEASE_FILES=2_1_floorplan.def
	$(MAKE) --no-print-directory flow-ci-placed PRODUCT=chenab_itx_g12_m256

flow-ci-placed: place check-floorplan
	$(MAKE) equivalence NETLIST=$(FLOW_RESULTS)/3_place.v
	@echo "flow: early sign-off of $(FLOW_RESULTS)/3_place.def"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_EARLY)

# Small pictures for the run records
RECORD_PICTURES = runs/pictures

record-pictures: pictures route-pictures spare-picture
	@mkdir -p $(RECORD_PICTURES)
	cp $(FLOW_RESULTS)/spares.png $(RECORD_PICTURES)/$(PRODUCT)_spares.png
	cp $(FLOW_RESULTS)/6_final_small.png $(RECORD_PICTURES)/$(PRODUCT)_routed.png
	cp $(FLOW_RESULTS)/3_place_small.png $(RECORD_PICTURES)/$(PRODUCT)_placed.png
	cp $(FLOW_RESULTS)/3_place_rudy_small.png $(RECORD_PICTURES)/$(PRODUCT)_placed_rudy.png

# Worst setup path of each class and port at SS
# CLASS_STAGE=place reads the placement with estimated wires, the default the final DEF with its SPEF.
CLASS_STAGE ?= final
ifeq ($(CLASS_STAGE),place)
CLASS_DEF = $(FLOW_RESULTS)/3_place.def
CLASS_SPEF =
else
CLASS_DEF = $(FLOW_RESULTS)/6_final.def
CLASS_SPEF = $(FLOW_RESULTS)/6_final.spef
endif
# CLASS_DEF_FILE and CLASS_REPORT take another layout and report, such as a bad input.
# The target fails where a clock-gate enable has a port in its fan-in.
CLASS_DEF_FILE ?= $(CLASS_DEF)
CLASS_REPORT ?= $(FLOW_RESULTS)/reports/path_classes_$(CLASS_STAGE).txt
CLASS_LOG = $(basename $(CLASS_REPORT)).log

.PHONY: path-classes

path-classes: $(CLASS_DEF)
	@mkdir -p $(dir $(CLASS_REPORT))
	@CLASS_DEF=$(CLASS_DEF_FILE) CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(FLOW_SDC) CLASS_OUT=$(CLASS_REPORT) \
		CLASS_THREADS=$(THREADS) $(PNR) scripts/path_classes.tcl > $(CLASS_LOG) 2>&1 || \
		{ grep -E "^FAIL" $(CLASS_LOG) | head -3; grep -vE "^FAIL" $(CLASS_LOG) | tail -3; exit 1; }
	@sed -n '1,/^Startpoint/p' $(CLASS_REPORT) | grep -v '^Startpoint'

# Outline and pins of the compact derivative, from release 1.0's pins and the derivative's settings,
# and the pin table of the integration notes
.PHONY: compact-outline
compact-outline:
	python3 scripts/compact_outline.py --reference flow/release_1.0_outline.def \
		--settings flow/settings.tcl flow/settings_compact.tcl \
		--macro-lef $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef --out flow/compact_outline.def
	python3 scripts/pin_table.py --def flow/compact_outline.def --out doc/compact_pins.inc \
		--title "Signal pins of the compact derivative, from west to north, each edge in its order"

# Start of the memory derivative's frozen check
# The compact's outline file holds no cell, and sign-off's frozen check stops on a start
# without one, so the start is that file line for line with the product's eight SRAMs
# from its floorplan added. Products that freeze against a file with cells have none.
.PHONY: frozen-start print-FROZEN_START
print-FROZEN_START:
	@echo $(FROZEN_START)

frozen-start: $(FLOW_RESULTS)/2_1_floorplan.odb
	@if [ -z "$(FROZEN_START)" ]; then echo "frozen start: $(PRODUCT) freezes against a file of its own"; exit 0; fi; \
	mkdir -p $(dir $(FROZEN_START)) && \
	python3 scripts/frozen_start.py $(PRODUCT_OUTLINE) $(or $(FROZEN_FLOORPLAN_DEF),$(FLOW_RESULTS)/2_1_floorplan.def) \
	  $(MACRO_MASTER) 8 $(FROZEN_START)

# Layouts against their release
# The drop-in's layout must stay byte for byte that of release 3.0, which release 4.0
# reproduced, and the compact derivative's that of release 4.0. RELEASE_FILES=2_1_floorplan.def
# compares the floorplan alone, which needs no placement. release-reference wrote each list
# from the release's layout folder (RELEASE_REFERENCE_FROM).
RELEASE_FILES ?= 6_final.def 6_final.v 6_final.gds

.PHONY: release-compare release-reference
release-compare:
	@if [ -z "$(RELEASE_REFERENCE)" ]; then echo "FAIL release compare: $(PRODUCT) has no earlier release"; exit 1; fi
	python3 scripts/release_compare.py --reference $(RELEASE_REFERENCE) --release "$(RELEASE_REFERENCE_NAME)" \
		--results $(FLOW_RESULTS) $(RELEASE_FILES)

release-reference:
	@test -n "$(RELEASE_REFERENCE)" || { echo "release-reference: $(PRODUCT) has no earlier release"; exit 1; }
	@test -n "$(RELEASE_REFERENCE_FROM)" || { echo "release-reference: RELEASE_REFERENCE_FROM names the release's layout folder"; exit 1; }
	@test -n "$(RELEASE_REFERENCE_RUN)" || { echo "release-reference: RELEASE_REFERENCE_RUN names the release run and its commit"; exit 1; }
	{ echo "# Generated by make release-reference from the layout folder of $(RELEASE_REFERENCE_NAME) ($(RELEASE_REFERENCE_RUN))."; \
	  echo "# SHA-256 of the files that $(PRODUCT) must reproduce. Do not edit."; \
	  cd $(RELEASE_REFERENCE_FROM) && sha256sum 2_1_floorplan.def 6_final.def 6_final.v 6_final.gds; } > $(RELEASE_REFERENCE)

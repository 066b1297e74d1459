# Hand-off views

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/handoff.mk)
endif

HANDOFF_DIR ?= $(PRODUCT_BUILD)/handoff
HANDOFF_FROM ?= $(FLOW_RESULTS)
HANDOFF_THREADS ?= 4
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
HANDOFF_SOURCES ?=
HANDOFF_OUTLINE ?= $(PRODUCT_OUTLINE)
HANDOFF_GUIDE ?= doc/integration.rst
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Names of the views and of the block in the routed files
# The routed files keep the RTL top's name. Views of another name get it in each
# file, and the check compares them with the routed files renamed back.
HANDOFF_DESIGN = $(PRODUCT_VIEWS)
HANDOFF_ROUTED_DESIGN = chenab_itx

# The drop-in grade delivers release 1.0's LEF unchanged, and the compact derivative release
# 4.0's. The memory derivative's LEF is the compact's of release 4.0 with the macro named
# chenab_itx_m256 in its MACRO, FOREIGN and END lines, so its SHA-256 is that of the renamed file.
RELEASE_1.0_LEF_SHA256 = a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7
RELEASE_4.0_COMPACT_LEF_SHA256 = 932334ef6c2e8211f6a9d4fcdfbad213721627a779c4bb75016bc2e88ddffe95
RELEASE_4.0_COMPACT_LEF_RENAMED_SHA256 = 95d3a025b5532adadc0adddda5ac2d61c238a90ab728159ff7e669c1a45e3256
HANDOFF_LEF_SHA256 = $(if $(filter chenab_itx_g12,$(PRODUCT)),$(RELEASE_1.0_LEF_SHA256))$(if \
	$(filter chenab_itx_g12_compact,$(PRODUCT)),$(RELEASE_4.0_COMPACT_LEF_SHA256))$(if \
	$(filter chenab_itx_g12_m256,$(PRODUCT)),$(RELEASE_4.0_COMPACT_LEF_RENAMED_SHA256))

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_ROUTED = $(foreach kind,odb def v spef gds,$(HANDOFF_FROM)/6_final.$(kind))
HANDOFF_SDC_FILES = constraints/views.sdc constraints/views_shift.sdc constraints/views_arc_block.sdc \
	constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc constraints/scan_ports.sdc
HANDOFF_MAKEFILES ?= $(firstword $(MAKEFILE_LIST))
HANDOFF_MAKE = $(MAKE) --no-print-directory $(addprefix -f ,$(HANDOFF_MAKEFILES))
HANDOFF_FILES = $(HANDOFF_DESIGN).gds $(HANDOFF_DESIGN).lef $(HANDOFF_DESIGN).v $(HANDOFF_DESIGN).spef \
	$(foreach corner,ss tt ff,$(HANDOFF_DESIGN)_$(corner).lib) \
	$(foreach corner,ss ff,$(HANDOFF_DESIGN)_shift_$(corner).lib) \
	$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_DESIGN)_shift.sdc \
	$(HANDOFF_DESIGN)_acc_loop.rst $(HANDOFF_DESIGN)_stalls.rst

# Corners of the top-level arc check, each timed flat in a session of its own
HANDOFF_ARC_CORNERS = ss ff
HANDOFF_ARC_FLAT = $(foreach corner,$(HANDOFF_ARC_CORNERS),$(HANDOFF_DIR)/arc/flat_$(corner).rpt)

# Views of each session, as mode:corner:constraints
HANDOFF_VIEWS = func:SS:constraints/views.sdc func:TT:constraints/views.sdc func:FF:constraints/views.sdc \
	shift:SS:constraints/views_shift.sdc shift:FF:constraints/views_shift.sdc

# Hold every timer session of the hand-off to its own thread budget
$(HANDOFF_DIR)/views.done handoff-check handoff-sdc-check handoff-sdc-check-bad: THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-product handoff-views handoff-reports handoff-bench handoff-check handoff-check-bad \
	handoff-check-bad-product handoff-sdc-check handoff-sdc-check-bad

# Hand off every product, each into its own folder
handoff:
	@for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory handoff-product PRODUCT=$$product || exit 1; \
	done

# Views, reports and their check of one product
# They run one after another, since the views and the loop report each take the thread budget.
.NOTPARALLEL: handoff-product
handoff-product: handoff-views handoff-reports handoff-check handoff-sdc-check
	@sha256sum $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) > $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sha256
	@echo "PASS handoff: $(HANDOFF_DIR), sha256 of every file in $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sha256:"
	@cat $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sha256

# Stamp the routed block, the views' name and the scripts
# The routed files are taken as they stand, so a hand-off never starts the layout flow.
$(HANDOFF_DIR)/stamps/views: FORCE
	@mkdir -p $(HANDOFF_DIR)/stamps
	@echo "$(HANDOFF_DESIGN) from $(HANDOFF_ROUTED_DESIGN)" | cmp -s - $(HANDOFF_DIR)/stamps/name || \
		echo "$(HANDOFF_DESIGN) from $(HANDOFF_ROUTED_DESIGN)" > $(HANDOFF_DIR)/stamps/name
	@$(STAMP) $@ $(HANDOFF_DIR)/stamps/name $(HANDOFF_ROUTED) flow/handoff.tcl flow/handoff_sdc.tcl \
		flow/handoff_arc.tcl scripts/handoff_rename.py flow/settings.tcl $(PRODUCT_SETTINGS) flow/corners.tcl \
		$(HANDOFF_SDC_FILES)

# Write the views, one corner and mode a session
$(HANDOFF_DIR)/views.done: $(HANDOFF_DIR)/stamps/views
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/arc
	@rm -f $@
	@for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
	  echo "handoff: $$mode $$corner view from $(HANDOFF_FROM)/6_final.odb with $(HANDOFF_THREADS) threads"; \
	  FLOW_RESULTS=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(HANDOFF_DESIGN) \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash -o pipefail -c '$(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/'$$mode'_'$$corner'.log | \
	    { grep -E --line-buffered "^handoff:|ERROR|^Error" || true; }' || exit 1; \
	done
ifeq ($(HANDOFF_DESIGN),$(HANDOFF_ROUTED_DESIGN))
	@echo "handoff: copying the netlist, parasitics and GDS"
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
else
	@echo "handoff: copying the netlist, parasitics and GDS as $(HANDOFF_DESIGN)"
	$(HANDOFF_PYTHON) scripts/handoff_rename.py --old $(HANDOFF_ROUTED_DESIGN) --new $(HANDOFF_DESIGN) \
		--netlist $(HANDOFF_FROM)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v \
		--spef $(HANDOFF_FROM)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef \
		--gds $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
endif
	@for mode in func shift; do \
	  echo "handoff: resolving constraints/$$mode.sdc for the routed block"; \
	  FLOW_RESULTS=$(HANDOFF_FROM) HANDOFF_SDC=constraints/$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$mode.sdc HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash -o pipefail -c '$(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_'$$mode'.log | \
	    { grep -E --line-buffered "^handoff sdc:|ERROR|^Error" || true; }' || exit 1; \
	done
	@rm -f $(HANDOFF_ARC_FLAT)
	@for corner in $(HANDOFF_ARC_CORNERS); do \
	  echo "handoff: flat timing of the compared paths at $$corner"; \
	  FLOW_RESULTS=$(HANDOFF_FROM) HANDOFF_SDC=constraints/views_arc_block.sdc \
	    HANDOFF_CORNER=$$(echo $$corner | tr a-z A-Z) HANDOFF_ARC_OUT=$(HANDOFF_DIR)/arc/flat_$$corner.rpt \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash -o pipefail -c '$(PNR) flow/handoff_arc.tcl 2>&1 | tee $(HANDOFF_LOGS)/arc_'$$corner'.log | \
	    { grep -E --line-buffered "^handoff arc:|ERROR|^Error" || true; }' || exit 1; \
	done
	@touch $@

handoff-views: $(HANDOFF_DIR)/views.done

# Write the two customer reports
# The loop report is run afresh on the routed block. The stall count comes from the
# bench check of a sign-off run whose RTL and bench equal the checkout.
handoff-reports:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_acc_loop.rst $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_stalls.rst
	$(HANDOFF_MAKE) acc-loop OWN_STAGE=6_final \
		OWN_DEF=$(HANDOFF_FROM)/6_final.def OWN_SPEF=$(HANDOFF_FROM)/6_final.spef OWN_DIR=$(HANDOFF_DIR)/own
	python3 scripts/acc_loop_document.py --loop $(HANDOFF_DIR)/own/acc_loop --routed $(HANDOFF_ROUTED) \
		--out $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_acc_loop.rst
	python3 scripts/stall_figure.py $(HANDOFF_SIGNOFF_REPORT) --routed $(HANDOFF_ROUTED) \
		--sources "$(HANDOFF_SOURCES)" --design-file $(DESIGN_FILE) --out $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_stalls.rst

# Run the bench alone, for a stall count where no sign-off run matches the checkout
# Use it with HANDOFF_SIGNOFF_REPORT=$(HANDOFF_DIR)/bench/report.json.
handoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(HANDOFF_THREADS) --only bench --out $(HANDOFF_DIR)/bench

# Constraints of the top in the view check, with the block's cell under the views' name
HANDOFF_TOP_SDC = $(HANDOFF_DIR)/arc/top.sdc

$(HANDOFF_TOP_SDC): constraints/views_arc_top.sdc $(HANDOFF_DIR)/stamps/views
	@mkdir -p $(@D)
	sed -e 's|\*/$(HANDOFF_ROUTED_DESIGN)\]|*/$(HANDOFF_DESIGN)]|' $< > $@

# Check the views against the routed block and a top built on each arc corner's view
handoff-check: handoff-views $(HANDOFF_TOP_SDC)
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --top $(HANDOFF_DESIGN) \
		--routed-top $(HANDOFF_ROUTED_DESIGN) --netlist $(HANDOFF_FROM)/6_final.v \
		--spef $(HANDOFF_FROM)/6_final.spef --gds $(HANDOFF_FROM)/6_final.gds --def $(HANDOFF_FROM)/6_final.def \
		--arc-flat $(HANDOFF_ARC_FLAT) --arc-corners $(HANDOFF_ARC_CORNERS) \
		--top-sdc $(HANDOFF_TOP_SDC) --doc $(HANDOFF_GUIDE) --outline-def $(HANDOFF_OUTLINE) \
		$(if $(HANDOFF_LEF_SHA256),--lef-sha256 $(HANDOFF_LEF_SHA256))

# Compare each delivered SDC with its source as the timer reads them
HANDOFF_SDC_DELIVERED ?= $(HANDOFF_DIR)
HANDOFF_SDC_READ = $(HANDOFF_DIR)/sdc_read

handoff-sdc-check: handoff-views
	@mkdir -p $(HANDOFF_SDC_READ)
	@for mode in func shift; do \
	  delivered=$(HANDOFF_SDC_DELIVERED)/$(HANDOFF_DESIGN)_$$mode.sdc; \
	  if [ ! -f $$delivered ]; then echo "FAIL handoff-sdc-check: no $$delivered"; exit 1; fi; \
	  if grep -n -E '\bsource\b|/opt' $$delivered; then \
	    echo "FAIL handoff-sdc-check: $$delivered sources a file or names /opt"; exit 1; \
	  fi; \
	  for sdc in constraints/$$mode.sdc $$delivered; do \
	    out=$(HANDOFF_SDC_READ)/$$(basename $$(dirname $$sdc))_$$mode.sdc; \
	    FLOW_RESULTS=$(HANDOFF_FROM) HANDOFF_SDC=$$sdc HANDOFF_SDC_OUT=$$out HANDOFF_THREADS=$(HANDOFF_THREADS) \
	      $(PNR) flow/handoff_sdc_check.tcl > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
	    grep -E "^handoff:" $$out.log; \
	  done; \
	  if cmp -s $(HANDOFF_SDC_READ)/constraints_$$mode.sdc \
	      $(HANDOFF_SDC_READ)/$$(basename $(HANDOFF_SDC_DELIVERED))_$$mode.sdc; then \
	    echo "handoff: $(HANDOFF_DESIGN)_$$mode.sdc reads the same as constraints/$$mode.sdc"; \
	  else \
	    echo "FAIL handoff-sdc-check: $(HANDOFF_DESIGN)_$$mode.sdc reads unlike constraints/$$mode.sdc"; exit 1; \
	  fi; \
	done

# Break each delivered copy once, which the check must find
# budget changes one output budget, and helper puts back the sign-off helper, which reads the same.
handoff-sdc-check-bad: handoff-views
	@rm -rf $(HANDOFF_DIR)/bad_sdc && mkdir -p $(HANDOFF_DIR)/bad_sdc/budget $(HANDOFF_DIR)/bad_sdc/helper
	cp $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc $(HANDOFF_DIR)/bad_sdc/budget/
	sed -e 's/^set core_output 380$$/set core_output 390/' $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc \
		> $(HANDOFF_DIR)/bad_sdc/budget/$(HANDOFF_DESIGN)_func.sdc
	cp $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc $(HANDOFF_DIR)/bad_sdc/helper/
	sed -e '1a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc \
		> $(HANDOFF_DIR)/bad_sdc/helper/$(HANDOFF_DESIGN)_func.sdc
	@status=0; \
	for case in budget:"reads unlike constraints/func.sdc" helper:"sources a file or names /opt"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if cmp -s $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_DIR)/bad_sdc/$$name/$(HANDOFF_DESIGN)_func.sdc; then \
	    echo "FAIL handoff-sdc-check-bad: the $$name copy is unchanged"; status=1; continue; \
	  fi; \
	  $(HANDOFF_MAKE) handoff-sdc-check HANDOFF_SDC_DELIVERED=$(HANDOFF_DIR)/bad_sdc/$$name \
	    > $(HANDOFF_DIR)/bad_sdc/$$name.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "FAIL handoff-sdc-check: .*$$expected" $(HANDOFF_DIR)/bad_sdc/$$name.log; then \
	    echo "handoff-sdc-check-bad: ok $$name failed as it must ($$(grep -m1 'FAIL handoff-sdc-check' $(HANDOFF_DIR)/bad_sdc/$$name.log))"; \
	  else \
	    echo "FAIL handoff-sdc-check-bad: $$name exited $$result without '$$expected'"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "PASS handoff-sdc-check-bad: the changed budget and the helper's source line were both found"

# Run the view check and the two report documents on broken inputs, where they must fail
# The other outline gives a LEF of the wrong die, the drop-in's for the derivative and the other way round.
HANDOFF_OUTLINES = flow/release_1.0_outline.def flow/compact_outline.def
HANDOFF_OTHER_OUTLINE = $(firstword $(filter-out $(HANDOFF_OUTLINE),$(HANDOFF_OUTLINES)))

handoff-check-bad:
	@status=0; \
	for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory handoff-check-bad-product PRODUCT=$$product || status=1; \
	done; \
	exit $$status

handoff-check-bad-product: handoff-views handoff-sdc-check-bad $(HANDOFF_TOP_SDC)
	DESIGN_FILE=$(DESIGN_FILE) bash scripts/check_views_bad.sh --views $(HANDOFF_DIR) --routed $(HANDOFF_FROM) \
		--report $(HANDOFF_SIGNOFF_REPORT) --top-sdc $(HANDOFF_TOP_SDC) --guide $(HANDOFF_GUIDE) \
		--design $(HANDOFF_DESIGN) --routed-design $(HANDOFF_ROUTED_DESIGN) --outline $(HANDOFF_OUTLINE) \
		--other-outline $(HANDOFF_OTHER_OUTLINE) --lef-sha256 "$(HANDOFF_LEF_SHA256)" --sources "$(HANDOFF_SOURCES)"

# Hand-off views

ifndef PNR
$(error PNR is not set: include tools/tools.mk ahead of flow/handoff.mk)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= build/flow
HANDOFF_THREADS ?= 4
HANDOFF_SIGNOFF_REPORT ?= build/signoff/chenab_itx/report.json
HANDOFF_DESIGN = chenab_itx
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_ROUTED = $(foreach kind,odb def v spef gds,$(HANDOFF_FROM)/6_final.$(kind))
HANDOFF_SDC_FILES = constraints/views.sdc constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc \
	constraints/ports.sdc constraints/scan_ports.sdc
HANDOFF_MAKEFILES ?= $(firstword $(MAKEFILE_LIST))
HANDOFF_MAKE = $(MAKE) --no-print-directory $(addprefix -f ,$(HANDOFF_MAKEFILES))
HANDOFF_FILES = $(HANDOFF_DESIGN).gds $(HANDOFF_DESIGN).lef $(HANDOFF_DESIGN).v $(HANDOFF_DESIGN).spef \
	$(foreach corner,ss tt ff,$(HANDOFF_DESIGN)_$(corner).lib) \
	$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_DESIGN)_shift.sdc \
	$(HANDOFF_DESIGN)_acc_loop.txt $(HANDOFF_DESIGN)_stalls.txt

.PHONY: handoff handoff-views handoff-reports handoff-bench handoff-check handoff-check-bad handoff-sdc-check \
	handoff-sdc-check-bad

# Views, reports and their check
# They run one after another, since the views and the loop report each take the thread budget.
.NOTPARALLEL: handoff
handoff: handoff-views handoff-reports handoff-check handoff-sdc-check
	@sha256sum $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) > $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sha256
	@echo "PASS handoff: $(HANDOFF_DIR)"

# Stamp the routed block and the scripts
# The routed files are taken as they stand, so a hand-off never starts the layout flow.
$(HANDOFF_DIR)/stamps/views: FORCE
	@$(STAMP) $@ $(HANDOFF_ROUTED) flow/handoff.tcl flow/handoff_sdc.tcl flow/settings.tcl flow/corners.tcl \
		$(HANDOFF_SDC_FILES)

# Write the views, one corner a session
$(HANDOFF_DIR)/views.done: $(HANDOFF_DIR)/stamps/views
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	@for corner in SS TT FF; do \
	  echo "handoff: $$corner views from $(HANDOFF_FROM)/6_final.odb with $(HANDOFF_THREADS) threads"; \
	  FLOW_RESULTS=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=constraints/views.sdc HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash -o pipefail -c '$(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/'$$corner'.log | \
	    { grep -E --line-buffered "^handoff:|ERROR|^Error" || true; }' || exit 1; \
	done
	@echo "handoff: copying the netlist, parasitics and GDS"
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	tclsh flow/handoff_sdc.tcl constraints/func.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc
	tclsh flow/handoff_sdc.tcl constraints/shift.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc
	@touch $@

handoff-views: $(HANDOFF_DIR)/views.done

# Take the two customer reports
# The loop report is run afresh on the routed block. The stall count comes from the
# bench check of a sign-off run whose RTL and bench equal the checkout.
handoff-reports:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_acc_loop.txt $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_stalls.txt
	$(HANDOFF_MAKE) acc-loop OWN_STAGE=6_final \
		OWN_DEF=$(HANDOFF_FROM)/6_final.def OWN_SPEF=$(HANDOFF_FROM)/6_final.spef OWN_DIR=$(HANDOFF_DIR)/own
	cp $(HANDOFF_DIR)/own/acc_loop/acc_loop.txt $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_acc_loop.txt
	python3 scripts/stall_figure.py $(HANDOFF_SIGNOFF_REPORT) --out $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_stalls.txt

# Run the bench alone, for a stall count where no sign-off run matches the checkout
# Use it with HANDOFF_SIGNOFF_REPORT=$(HANDOFF_DIR)/bench/report.json.
handoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(HANDOFF_THREADS) --only bench --out $(HANDOFF_DIR)/bench

# Check the views against the routed block
handoff-check: handoff-views
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --netlist $(HANDOFF_FROM)/6_final.v \
		--spef $(HANDOFF_FROM)/6_final.spef --gds $(HANDOFF_FROM)/6_final.gds --def $(HANDOFF_FROM)/6_final.def

# Compare each delivered SDC with its source as the timer reads them
HANDOFF_SDC_DELIVERED ?= $(HANDOFF_DIR)
HANDOFF_SDC_READ = $(HANDOFF_DIR)/sdc_read

handoff-sdc-check: handoff-views
	@mkdir -p $(HANDOFF_SDC_READ)
	@for mode in func shift; do \
	  for sdc in constraints/$$mode.sdc $(HANDOFF_SDC_DELIVERED)/$(HANDOFF_DESIGN)_$$mode.sdc; do \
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

# Break one budget in a delivered copy, which the comparison must find
handoff-sdc-check-bad: handoff-views
	@rm -rf $(HANDOFF_DIR)/bad_sdc && mkdir -p $(HANDOFF_DIR)/bad_sdc
	cp $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc $(HANDOFF_DIR)/bad_sdc/
	sed -e 's/^set core_output 380$$/set core_output 390/' $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc \
		> $(HANDOFF_DIR)/bad_sdc/$(HANDOFF_DESIGN)_func.sdc
	@if $(HANDOFF_MAKE) handoff-sdc-check HANDOFF_SDC_DELIVERED=$(HANDOFF_DIR)/bad_sdc; then \
	  echo "FAIL handoff-sdc-check-bad: a changed output budget went unseen"; exit 1; \
	else \
	  echo "PASS handoff-sdc-check-bad: the changed output budget was found"; \
	fi

# Run the view check and the stall figure on broken inputs, where they must fail
handoff-check-bad: handoff-views handoff-sdc-check-bad
	bash scripts/check_views_bad.sh $(HANDOFF_DIR) $(HANDOFF_FROM) $(HANDOFF_SIGNOFF_REPORT)

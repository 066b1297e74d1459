# Project's own checks

ifndef OWN_SIM_RTL
$(error OWN_SIM_RTL is not set: include tools/own_checks_tools.mk ahead of scripts/own_checks.mk)
endif

# Inputs, by default the placement (OWN_STAGE=6_final for the routed block)
OWN_STAGE ?= 3_place
OWN_DEF ?= $(FLOW_RESULTS)/$(OWN_STAGE).def
OWN_NETLIST ?= $(FLOW_RESULTS)/$(OWN_STAGE).v
OWN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
OWN_SPARES ?= $(FLOW_RESULTS)/spare_clusters.txt
OWN_SPEF ?=
OWN_SDC ?= constraints/func.sdc
OWN_RTL ?= $(RTL_FILES)
OWN_CHANGE_LIST ?=
OWN_DIR ?= $(PRODUCT_BUILD)/own
OWN_TIMEOUT_S ?= 1800
SLVT_LIMIT_PCT ?= 35
START_UTILIZATION_PCT = $(PRODUCT_START_UTILIZATION_PCT)
SPARE_MAX_DISTANCE_UM ?= 15

OWN_CELL_MODELS = $(OWN_DIR)/cells/asap7_cells.v
OWN_SRAM_STUB = tests/models/sram_stub.sv
ACC_LOOP_DIR = $(OWN_DIR)/acc_loop

.PHONY: own-checks slvt utilization spare-report acc-loop hold-paths scan-shift reset-sim reset-sim-netlist own-checks-bad

own-checks: slvt utilization spare-report acc-loop hold-paths scan-shift reset-sim reset-sim-netlist

# SLVT share of the standard cells
slvt:
	python3 scripts/slvt_share.py $(OWN_DEF) --limit-pct $(SLVT_LIMIT_PCT)

# Utilization, die and core
utilization:
	python3 scripts/utilization.py $(OWN_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --start-pct $(START_UTILIZATION_PCT)

# Spare clusters: cells, places, ties, clocks, reach and utilization
# The report fails where a logic cell lies more than SPARE_MAX_DISTANCE_UM from its nearest
# cluster along x plus y. After a metal-only ECO, OWN_CHANGE_LIST names its change list, and the
# spares that the list uses are checked against it.
spare-report:
	python3 scripts/spare_report.py $(OWN_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --clusters $(OWN_SPARES) \
		--max-distance-um $(SPARE_MAX_DISTANCE_UM) --out $(OWN_DIR)/spare_report.txt \
		$(if $(OWN_CHANGE_LIST),--change-list $(OWN_CHANGE_LIST))

# Accumulator loop slack and clock arrival, setup at SS and hold at FF
# Each corner runs in a session of its own, and both run even when the first fails.
acc-loop:
	@mkdir -p $(ACC_LOOP_DIR)
	@rm -f $(ACC_LOOP_DIR)/acc_loop*.txt
	@status=0; \
	for corner in SS FF; do \
	  echo "acc-loop: $$corner corner on $(OWN_DEF)"; \
	  LOOP_CORNER=$$corner LOOP_DEF=$(OWN_DEF) LOOP_SDC=$(OWN_SDC) LOOP_SPEF=$(OWN_SPEF) \
	    LOOP_REPORTS=$(ACC_LOOP_DIR) LOOP_THREADS=$(OWN_THREADS) \
	    bash -o pipefail -c 'timeout $(OWN_TIMEOUT_S) $(OWN_STA) scripts/acc_loop_report.tcl 2>&1 | \
	    tee $(ACC_LOOP_DIR)/'$$corner'.log | { grep -E --line-buffered "^acc loop|^Error|ERROR" || true; }' || status=1; \
	done; \
	if [ -f $(ACC_LOOP_DIR)/acc_loop_SS.txt ] && [ -f $(ACC_LOOP_DIR)/acc_loop_FF.txt ]; then \
	  { head -1 $(ACC_LOOP_DIR)/acc_loop_SS.txt; tail -n +2 $(ACC_LOOP_DIR)/acc_loop_SS.txt; \
	    tail -n +2 $(ACC_LOOP_DIR)/acc_loop_FF.txt; } > $(ACC_LOOP_DIR)/acc_loop.txt; \
	  cat $(ACC_LOOP_DIR)/acc_loop.txt; \
	else \
	  echo "acc-loop: a corner wrote no table"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "FAIL acc-loop: see $(ACC_LOOP_DIR)/SS.log and FF.log"; exit 1; fi; \
	echo "PASS acc-loop: $(ACC_LOOP_DIR)/acc_loop.txt"

# Hold at FF from the scan inputs whose paths were the thinnest, in both modes
# It needs the routed layout and its parasitics.
HOLD_FROM ?= scan_in[0]
HOLD_DIR = $(OWN_DIR)/hold

hold-paths:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	for mode in func shift; do \
	  HOLD_DEF=$(OWN_DEF) HOLD_SDC=$(dir $(OWN_SDC))$$mode.sdc HOLD_SPEF=$(OWN_SPEF) HOLD_MODE=$$mode \
	    HOLD_OUT=$(HOLD_DIR)/hold_$$mode.txt HOLD_FROM='$(HOLD_FROM)' HOLD_THREADS=$(OWN_THREADS) \
	    bash -o pipefail -c 'timeout $(OWN_TIMEOUT_S) $(OWN_STA) scripts/hold_paths.tcl 2>&1 | \
	    tee $(HOLD_DIR)/'$$mode'.log | { grep -E --line-buffered "^hold paths|^PASS|^FAIL|^Error|ERROR" || true; }' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL hold-paths: see $(HOLD_DIR)"; exit 1; fi; \
	echo "PASS hold-paths: $(HOLD_DIR)"

# Cell models of every threshold flavour, made at run time from the kit's
$(OWN_CELL_MODELS): scripts/cell_models.py scripts/layout_files.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit-models $(PLATFORM_DIR)/verilog/stdcell --lef $(CELL_LEFS) --out $@

# Scan shift through every chain
scan-shift: $(OWN_CELL_MODELS)
	python3 scripts/scan_shift.py --chains $(OWN_CHAINS) --netlist $(OWN_NETLIST) --spares $(OWN_SPARES) \
		--sources tests/scan/scan_shift_tb.sv $(OWN_CELL_MODELS) $(OWN_SRAM_STUB) \
		--work $(OWN_DIR)/scan --timeout $(OWN_TIMEOUT_S) --command '$(call OWN_SIM_NETLIST,scan_shift_tb)'

# Four-state reset on the RTL and on the netlist
reset-sim: $(OWN_CELL_MODELS)
	python3 scripts/reset_sim.py --design $(OWN_RTL) \
		--sources tests/reset/reset_sim_tb.sv $(OWN_CELL_MODELS) $(OWN_SRAM_STUB) \
		--work $(OWN_DIR)/reset_rtl --timeout $(OWN_TIMEOUT_S) --command '$(call OWN_SIM_RTL,reset_sim_tb)'

reset-sim-netlist: $(OWN_CELL_MODELS)
	python3 scripts/reset_sim.py --design $(OWN_NETLIST) \
		--sources tests/reset/reset_sim_tb.sv $(OWN_CELL_MODELS) $(OWN_SRAM_STUB) \
		--work $(OWN_DIR)/reset_netlist --timeout $(OWN_TIMEOUT_S) --command '$(call OWN_SIM_NETLIST,reset_sim_tb)'

# Each check on bad inputs, where it must fail
# For the drop-in this builds two floorplans under OWN_DIR on THREADS threads, to compare with release 3.0's.
own-checks-bad:
	PRODUCT=$(PRODUCT) FLOW_RESULTS=$(FLOW_RESULTS) THREADS=$(THREADS) OWN_DEF=$(OWN_DEF) OWN_CHAINS=$(OWN_CHAINS) \
		OWN_DIR=$(OWN_DIR) OWN_SPARES=$(OWN_SPARES) \
		bash scripts/own_checks_bad.sh "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))"

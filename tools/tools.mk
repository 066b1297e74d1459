# Chenab-ITX tool settings

THREADS ?= 8

# Tool commands
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy sim
SIM_VERILATOR = poppy verilate
EQCHECK = eqcheck

# Kit views at the slow corner, the SRAM's Liberty last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT = RVT LVT SLVT
LIBERTY_SS = $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_MASTER ?= fakeram7_128x64
LIBERTY_MACRO = $(LIBERTY_DIR)/$(MACRO_MASTER).lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export LIBERTY_SS LIBERTY_MACRO TECH_LEF CELL_LEFS PLATFORM_DIR

# Synthesis
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/chenab_itx.synth.v
SYNTH_SDC = constraints/func.sdc
SLVT_LIMIT_PCT = 35
export SYNTH_SDC SLVT_LIMIT_PCT
STAMP = scripts/stamp.sh

.PHONY: synth equivalence equivalence-synth FORCE

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(LIBERTY_SS) $(LIBERTY_MACRO)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: $(words $(RTL_FILES)) RTL files, constraints $(SYNTH_SDC), $(THREADS) threads"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/constraints
	@bash -o pipefail -c '$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log' || { rm -f $@; exit 1; }
	@mkdir -p $(SYNTH_DIR)/constraints && cp constraints/*.sdc $(SYNTH_DIR)/constraints/
	@cat $(SYNTH_DIR)/reports/kinds.txt

# Equivalence of a netlist with the RTL
NETLIST ?= $(FLOW_RESULTS)/3_place.v
EQCHECK_DIR = $(PRODUCT_BUILD)/eqcheck/$(basename $(notdir $(NETLIST)))
EQCHECK_BUDGET_S = 1800

equivalence: $(EQCHECK_DIR)/equivalent

equivalence-synth:
	$(MAKE) equivalence NETLIST=$(SYNTH_NETLIST)

$(EQCHECK_DIR)/inputs.stamp: FORCE
	@mkdir -p $(EQCHECK_DIR)
	@$(STAMP) $@ $(NETLIST) $(RTL_FILES) $(SYNTH_DIR)/stages/ladder.txt tools/eqcheck.sh tools/eqcheck.job tools/remove_port.py

$(EQCHECK_DIR)/equivalent: $(EQCHECK_DIR)/inputs.stamp $(NETLIST)
	@rm -f $@
	tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR) $(THREADS) $(EQCHECK_BUDGET_S) $(RTL_FILES)
	@echo "$(NETLIST) is equivalent to the RTL" > $@

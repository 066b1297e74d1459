# Lockstep run against release 2.2

ifndef LOCKSTEP_SIM
$(error LOCKSTEP_SIM is not set: include tools/lockstep_tools.mk ahead of tests/lockstep/lockstep.mk)
endif

LOCKSTEP_RELEASE = c44df4b
LOCKSTEP_REFERENCE = tests/lockstep/release_2.2
DESIGN_FILE ?= design.json
MACRO_MODEL ?= tb/models/fakeram7_128x64.sv
LOCKSTEP_DIR ?= $(PRODUCT_BUILD)/lockstep
LOCKSTEP_JOBS ?= $(THREADS)
LOCKSTEP_TIMEOUT_S ?= 300
LOCKSTEP_PLANTS = resid_valid_delay resid_data_flip

# The RTL instantiates the kit's clock gate, so its model comes from the kit
# Release 2.2 keeps its 128x64 SRAMs whatever the current design's macro is.
LOCKSTEP_CELLS = $(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
LOCKSTEP_MACRO_MODELS = $(sort tb/models/fakeram7_128x64.sv $(MACRO_MODEL))
LOCKSTEP_MODELS = $(LOCKSTEP_MACRO_MODELS) $(LOCKSTEP_CELLS)
LOCKSTEP_RUN = python3 tests/lockstep/lockstep_run.py --command '$(LOCKSTEP_SIM)' \
	--design $(DESIGN_FILE) --reference $(LOCKSTEP_REFERENCE) --models $(LOCKSTEP_MODELS) \
	--jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT_S)

.PHONY: lockstep lockstep-bad lockstep-src lockstep-src-check

# Write the prefixed release 2.2 RTL from git
lockstep-src:
	python3 tests/lockstep/release_2_2.py --commit $(LOCKSTEP_RELEASE) --out $(LOCKSTEP_REFERENCE)

# Write it again under build and compare it with the committed copy
lockstep-src-check:
	python3 tests/lockstep/release_2_2.py --commit $(LOCKSTEP_RELEASE) --out $(LOCKSTEP_DIR)/release_2.2 \
		--compare $(LOCKSTEP_REFERENCE)

# Run every testbench stimulus on both designs
lockstep:
	@test -n "$(LOCKSTEP_CELLS)" || { echo "FAIL lockstep: no sequential cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@$(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)/runs

# Plant each fault in a copy of the current RTL, where every run must fail on its port
lockstep-bad:
	@test -n "$(LOCKSTEP_CELLS)" || { echo "FAIL lockstep-bad: no sequential cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@status=0; \
	for plant in $(LOCKSTEP_PLANTS); do \
	  $(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)/$$plant --plant $$plant || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL lockstep-bad: a planted fault was not caught"; exit 1; fi; \
	echo "PASS lockstep-bad: every planted fault caught on its port"

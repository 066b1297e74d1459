# Lockstep run against release 2.2

ifndef LOCKSTEP_SIM
$(error LOCKSTEP_SIM is not set: include tools/lockstep_tools.mk ahead of tests/lockstep/lockstep.mk)
endif

LOCKSTEP_RELEASE = c44df4b
LOCKSTEP_REFERENCE = tests/lockstep/release_2.2
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_JOBS ?= $(THREADS)
LOCKSTEP_TIMEOUT_S ?= 300

# The RTL instantiates the kit's clock gate, so its model comes from the kit
LOCKSTEP_CELLS = $(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
LOCKSTEP_MODELS = tb/models/fakeram7_128x64.sv $(LOCKSTEP_CELLS)
LOCKSTEP_RUN = python3 tests/lockstep/lockstep_run.py --command '$(LOCKSTEP_SIM)' \
	--reference $(LOCKSTEP_REFERENCE) --models $(LOCKSTEP_MODELS) --jobs $(LOCKSTEP_JOBS) \
	--timeout $(LOCKSTEP_TIMEOUT_S)

.PHONY: lockstep lockstep-src lockstep-src-check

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

# Power breakdown of a sign-off run

ifndef POWER_SIM
$(error POWER_SIM is not set: include tools/own_checks_tools.mk ahead of scripts/power.mk)
endif

POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_DIR ?= build/power/$(notdir $(POWER_RUN))
POWER_OUT ?= $(POWER_DIR)/breakdown.inc
POWER_TREE ?= .
POWER_MODELS = $(OWN_CELL_MODELS) $(MACRO_MODEL)

.PHONY: power-breakdown power-breakdown-bad

# Power by unit and class, register loads on the workload, and the gating ranking
# POWER_TREE names an export of the commit that the run signed off, when that is not this tree.
power-breakdown: $(OWN_CELL_MODELS)
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --config $(SIGNOFF_CONFIG) --work $(POWER_DIR) \
		--out $(POWER_OUT) --command '$(POWER_SIM)' --sources $(POWER_MODELS) --tree $(POWER_TREE) --timeout $(OWN_TIMEOUT_S)

# The breakdown on bad copies of a run, where it must fail
power-breakdown-bad: $(OWN_CELL_MODELS)
	bash scripts/power_breakdown_bad.sh "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" $(POWER_RUN)

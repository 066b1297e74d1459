# Chenab-ITX build
THREADS ?= 8
export TMPDIR := /tmp
SIGNOFF_CONFIG := signoff/chenab_itx.toml

include tools/tools.mk
include tools/own_checks_tools.mk
include flow/flow.mk
include scripts/own_checks.mk

.PHONY: test model cases function

# README test command
test: model cases function flow-ci

# Check the reference model
model:
	python3 model/test_model.py

# Check the committed vectors against their generator
cases:
	python3 model/gen_cases.py --check

# Run the lock, design, bench and mutant checks
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff-function

# Chenab-ITX build
THREADS ?= 8
export TMPDIR := /tmp
SIGNOFF_CONFIG := signoff/chenab_itx.toml

include tools/tools.mk
include tools/own_checks_tools.mk
include flow/flow.mk
include scripts/own_checks.mk
include scripts/covers.mk
include flow/handoff.mk

.PHONY: test model cases function formal signoff

# README test command
test: model cases formal covers function flow-ci

# Check the reference model
model:
	python3 model/test_model.py

# Check the committed vectors against their generator
cases:
	python3 model/gen_cases.py --check

# Run the lock, design, bench, coverage and mutant checks
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Prove that zero padding never meets a data write in the input buffer
formal:
	sby -f -d build/formal/pad_write tests/formal/pad_write.sby

# Build everything to GDS, then run the whole sign-off and the own checks
# Every check runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_ARGS passes --record or --release to the sign-off run.
SIGNOFF_ARGS ?=

signoff: route
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/chenab_itx || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

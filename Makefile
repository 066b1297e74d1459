# Chenab-ITX build
THREADS ?= 8
export TMPDIR := /tmp
SIGNOFF_CONFIG := signoff/chenab_itx_g12.toml
SIGNOFF_NAME := chenab_itx_g12

include tools/tools.mk
include tools/own_checks_tools.mk
include flow/flow.mk
include scripts/own_checks.mk
include scripts/covers.mk
include flow/handoff.mk

.PHONY: test model cases function formal formal-bad signoff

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

# Prove that zero padding never meets a data write in the input buffer, that
# the stuck chip enable of a transpose SRAM stays unseen, and that no lane's
# accumulator reads the operand outside the cycle after an issue
formal:
	sby -f -d build/formal/pad_write tests/formal/pad_write.sby
	sby -f -d build/formal/bank_enable tests/formal/bank_enable.sby proof
	sby -f -d build/formal/lane_operand tests/formal/lane_operand.sby proof

# Check that each proof finds a counterexample for its bad variant
# A bad task passes only with FAIL (rc=2), so an undecided or broken run fails here.
formal-bad:
	python3 tests/formal/bridge_mutant.py rtl/itx_reg_bridge.sv build/formal/itx_reg_bridge_mutant.sv
	@status=0; \
	for job in bank_enable bridge_capture lane_operand; do \
	  echo "formal-bad: $$job"; \
	  sby -f -d build/formal/$${job}_bad tests/formal/$$job.sby bad; rc=$$?; \
	  if [ $$rc -eq 2 ] && grep -q "failed assertion" build/formal/$${job}_bad/logfile.txt; then \
	    echo "formal-bad: $$job failed as expected"; \
	  else \
	    echo "formal-bad: $$job gave rc=$$rc, no counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status

# Build the layout to GDS, then run the whole sign-off and the own checks
# Every check runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_ARGS passes --record or --release to the sign-off run.
SIGNOFF_ARGS ?=

signoff: route
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

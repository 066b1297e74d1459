# Chenab-ITX build
THREADS ?= 8
export TMPDIR := /tmp

# Product: the drop-in grade in release 1.0's outline, the compact derivative, or the
# memory derivative in the compact's outline with 256-word SRAMs
# The first two are laid out from one synthesized netlist. Each derivative's settings
# are read after the shared ones, and its results go to a folder of its own.
PRODUCTS = chenab_itx_g12 chenab_itx_g12_compact chenab_itx_g12_m256
PRODUCT ?= chenab_itx_g12
ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT=$(PRODUCT) is none of $(PRODUCTS))
endif
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml
SIGNOFF_NAME := $(PRODUCT)
DESIGN_FILE = design.json
MACRO_MASTER = fakeram7_128x64
MACRO_MODEL = tb/models/fakeram7_128x64.sv
ifeq ($(PRODUCT),chenab_itx_g12)
PRODUCT_BUILD = build
PRODUCT_SETTINGS =
PRODUCT_OUTLINE = flow/release_1.0_outline.def
PRODUCT_VIEWS = chenab_itx
PRODUCT_UTILIZATION_PCT = 53.45
PRODUCT_UTILIZATION_SOURCE = release 2.2's
PRODUCT_START_UTILIZATION_PCT = 53
RELEASE_REFERENCE = flow/release_3.0_layout.sha256
RELEASE_REFERENCE_NAME = release 3.0
else ifeq ($(PRODUCT),chenab_itx_g12_compact)
PRODUCT_BUILD = build/compact
PRODUCT_SETTINGS = flow/settings_compact.tcl
PRODUCT_OUTLINE = flow/compact_outline.def
PRODUCT_VIEWS = chenab_itx_compact
PRODUCT_UTILIZATION_PCT = 57.0
PRODUCT_UTILIZATION_SOURCE = the specification's
PRODUCT_START_UTILIZATION_PCT = 57.0
RELEASE_REFERENCE = flow/release_4.0_compact_layout.sha256
RELEASE_REFERENCE_NAME = release 4.0
else
PRODUCT_BUILD = build/m256
PRODUCT_SETTINGS = flow/settings_compact.tcl flow/settings_m256.tcl
PRODUCT_OUTLINE = flow/compact_outline.def
PRODUCT_VIEWS = chenab_itx_m256
PRODUCT_UTILIZATION_PCT = 56.6
PRODUCT_UTILIZATION_SOURCE = the specification's
PRODUCT_START_UTILIZATION_PCT = 56.6
DESIGN_FILE = design_m256.json
MACRO_MASTER = fakeram7_256x32
MACRO_MODEL = tests/models/fakeram7_256x32.sv
SYNTH_DIR = build/m256/synth
FROZEN_START = build/m256/frozen/compact_outline_srams.def
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
endif
export FLOW_PRODUCT_SETTINGS := $(PRODUCT_SETTINGS)

include tools/tools.mk
include tools/own_checks_tools.mk
include tools/lockstep_tools.mk
include flow/flow.mk
include flow/eco.mk
include scripts/own_checks.mk
include scripts/eco_checks.mk
include scripts/covers.mk
include scripts/power.mk
include flow/handoff.mk
include tests/lockstep/lockstep.mk

.PHONY: test test-flow model cases function function-bench function-coverage function-mutants formal formal-bad \
	signoff

# README test command
# The three function runs and the flow lane go side by side, each on its own
# share of THREADS. Every part runs to its end, and any failure fails the target.
test:
	@echo "test: function runs on $(FUNCTION_BENCH_THREADS), $(FUNCTION_COVERAGE_THREADS) and $(FUNCTION_MUTANT_THREADS) threads, flow lane on $(FLOW_LANE_THREADS)"
	@$(MAKE) --no-print-directory -j 4 --keep-going function-bench function-coverage function-mutants test-flow || \
	  { echo "test: FAIL"; exit 1; }
	@echo "test: PASS"

# Thread shares of make test
# Each function run first spends seven minutes or more in one C++ compile, so
# the three start together, and the mutant run, which goes on longest, takes
# half. A share is counted in eighths of THREADS, and is at least one thread.
share = $(shell expr $(THREADS) \* $(1) / 8 \| 1)
FUNCTION_BENCH_THREADS = $(call share,1)
FUNCTION_COVERAGE_THREADS = $(call share,1)
FUNCTION_MUTANT_THREADS = $(call share,4)
FLOW_LANE_THREADS = $(call share,2)

# Run the short checks and the flow one after another
test-flow:
	@status=0; \
	for target in model cases lockstep flow-ci formal covers; do \
	  echo "test: $$target on $(FLOW_LANE_THREADS) threads"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(FLOW_LANE_THREADS) COVER_JOBS=$(FLOW_LANE_THREADS) || \
	    { echo "test: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Check the reference model
model:
	python3 model/test_model.py

# Check the committed vectors against their generator
cases:
	python3 model/gen_cases.py --check

# Run the lock, design, bench, coverage and mutant checks
# Each of bench, coverage and mutants builds a bench of its own, so three runs
# side by side compile them at once.
function:
	@$(MAKE) --no-print-directory -j 3 --keep-going function-bench function-coverage function-mutants

function-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_BENCH_THREADS) --only lock,design,bench --out build/signoff-function/bench

function-coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_COVERAGE_THREADS) --only coverage --out build/signoff-function/coverage

function-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_MUTANT_THREADS) --only mutants --out build/signoff-function/mutants

# Prove that zero padding never meets a data write in the input buffer, that
# the stuck chip enable of a transpose SRAM stays unseen, that no lane's
# accumulator reads the operand outside the cycle after an issue, and that no
# output-buffer entry is written in a cycle that pops it; and, for the memory
# derivative, that its bank half returns release 4.0's row reads and that the
# stuck chip enable of one of its SRAMs stays unseen too
formal:
	sby -f -d build/formal/pad_write tests/formal/pad_write.sby
	sby -f -d build/formal/bank_enable tests/formal/bank_enable.sby proof
	sby -f -d build/formal/lane_operand tests/formal/lane_operand.sby proof
	sby -f -d build/formal/resid_entry_write tests/formal/resid_entry_write.sby proof
	sby -f -d build/formal/bank_m256 tests/formal/bank_m256.sby proof
	sby -f -d build/formal/bank_enable_m256 tests/formal/bank_enable_m256.sby proof

# Check that each proof finds a counterexample for its bad variant
# A bad task passes only with FAIL (rc=2), so an undecided or broken run fails here.
formal-bad:
	@mkdir -p build/formal
	python3 tests/formal/bridge_mutant.py rtl/itx_reg_bridge.sv build/formal/itx_reg_bridge_mutant.sv
	@status=0; \
	for job in bank_enable bridge_capture lane_operand resid_entry_write bank_m256 bank_enable_m256; do \
	  echo "formal-bad: $$job"; \
	  sby -f -d build/formal/$${job}_bad tests/formal/$$job.sby bad; rc=$$?; \
	  if [ $$rc -eq 2 ] && grep -q "failed assertion" build/formal/$${job}_bad/logfile.txt; then \
	    echo "formal-bad: $$job failed as expected"; \
	  else \
	    echo "formal-bad: $$job gave rc=$$rc, no counterexample"; status=1; \
	  fi; \
	done; \
	exit $$status

# Build every product to GDS, then run the whole sign-off and the own checks of each
# The sign-off runs go one after the other, since two at once do not fit in memory.
# Every check runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_ARGS passes --record or --release to the sign-off runs.
SIGNOFF_ARGS ?=

.PHONY: signoff-layouts signoff-product
signoff: signoff-layouts
	@status=0; \
	for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory signoff-product PRODUCT=$$product || status=1; \
	done; \
	for product in $(PRODUCTS); do cat build/signoff/$$product.measured 2>/dev/null; done; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

signoff-layouts:
	@for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory route PRODUCT=$$product || exit 1; \
	done

# Sign off one product
# The drop-in and the compact derivative are compared with the layouts of their releases.
# The lockstep runs judge the RTL, so they run with the drop-in and with the memory
# derivative, whose bank half is its own.
signoff-product: route
	@status=0; \
	$(MAKE) frozen-start || status=1; \
	scripts/run_measured.sh "signoff run $(SIGNOFF_NAME)" build/signoff/$(SIGNOFF_NAME).measured \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) own-checks OWN_STAGE=6_final OWN_SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) path-classes || status=1; \
	if [ -n "$(RELEASE_REFERENCE)" ]; then \
	  $(MAKE) release-compare || status=1; \
	fi; \
	if [ "$(PRODUCT)" != chenab_itx_g12_compact ]; then \
	  $(MAKE) lockstep-src-check || status=1; \
	  $(MAKE) lockstep || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "make signoff-product: a check of $(PRODUCT) failed"; fi; \
	exit $$status

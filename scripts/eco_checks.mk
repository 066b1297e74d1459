# Own checks on the layout of a metal-only ECO

ifndef ECO_RESULTS
$(error ECO_RESULTS is not set: include flow/eco.mk ahead of scripts/eco_checks.mk)
endif

# Outputs of the ECO stage in ECO_RESULTS, judged with the chains and clusters of its base
ECO_NETLIST = $(ECO_RESULTS)/7_eco.v
ECO_SPEF = $(ECO_RESULTS)/7_eco.spef
ECO_ODB = $(ECO_RESULTS)/7_eco.odb
ECO_CHECK_DIR = $(ECO_RESULTS)/own
ECO_CHECKS ?= check-floorplan clock-report slvt utilization scan-shift reset-sim-netlist reset-sim hold-paths \
	acc-loop spare-report

# RTL of the changed function
# A change that alters the function gives its RTL in ECO_CHECK_RTL; one that leaves it
# alone runs the release RTL.
ECO_CHECK_RTL ?= $(OWN_RTL)
ECO_RTL_SOURCE =

ECO_OWN = $(MAKE) --no-print-directory OWN_DEF=$(ECO_DEF) OWN_NETLIST=$(ECO_NETLIST) OWN_SPEF=$(ECO_SPEF) \
	OWN_CHAINS=$(ECO_BASE)/scan_chains.txt OWN_SPARES=$(ECO_BASE)/spare_clusters.txt OWN_DIR=$(ECO_CHECK_DIR)

.PHONY: eco-own-checks

# Run each check on the ECO's outputs
# Every check runs even when an earlier one fails, and any failure fails the target. The floorplan
# check takes the placement of the base as built, so the flow is not run again under it.
eco-own-checks:
	@echo "eco-own-checks: $(ECO_NAME), change list $(ECO_LIST), layout $(ECO_DEF), checks in $(ECO_CHECK_DIR)"
	@passed=""; failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "eco-own-checks: $$check"; \
	  case $$check in \
	    check-floorplan) \
	      $(MAKE) --no-print-directory -o $(ECO_BASE)/3_place.odb check-floorplan FLOW_RESULTS=$(ECO_BASE) \
	        CHECK_PLACED_DEF=$(ECO_DEF) CHECK_AFTER_TREE=1 ;; \
	    clock-report) \
	      $(MAKE) --no-print-directory clock-report CLOCK_INPUT=$(ECO_ODB) CLOCK_DEF_FILE=$(ECO_DEF) \
	        CLOCK_SPEF=$(ECO_SPEF) CLOCK_REPORTS=$(ECO_CHECK_DIR)/clock ;; \
	    reset-sim) \
	      $(ECO_RTL_SOURCE) $(ECO_OWN) reset-sim OWN_RTL="$(ECO_CHECK_RTL)" ;; \
	    spare-report) \
	      $(ECO_OWN) spare-report OWN_CHANGE_LIST=$(ECO_LIST) ;; \
	    slvt|utilization|scan-shift|reset-sim-netlist|hold-paths|acc-loop) \
	      $(ECO_OWN) $$check ;; \
	    *) \
	      echo "eco-own-checks: no check named $$check"; false ;; \
	  esac && passed="$$passed $$check" || failed="$$failed $$check"; \
	done; \
	echo "eco-own-checks: passed:$${passed:- none}"; \
	if [ -n "$$failed" ]; then echo "FAIL eco-own-checks $(ECO_NAME):$$failed"; exit 1; fi; \
	echo "PASS eco-own-checks $(ECO_NAME): $(words $(ECO_CHECKS)) checks on $(ECO_RESULTS)"

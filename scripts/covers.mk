# Cover counts of the register unit

COVER_DIR ?= build/covers
# The register meetings come from the pipeline run, the DONE_ON_IDLE cases from the register run
COVER_RUNS ?= pipeline:+test=pipeline,+seed=8 regs:+test=regs,+seed=7
COVER_PERIOD_NS = 0.833
COVER_JOBS ?= 4
COVER_NAMES = block_done_clear err_header_clear err_short_clear err_long_clear \
	blocks_in_write blocks_out_write array_busy_write array_stall_write \
	blocks_in_read blocks_out_read array_busy_read array_stall_read \
	err_write_error err_two_errors err_while_valid err_stray_beat err_reset \
	idle_event mode_set_at_end mode_clear_at_end busy_after_end
COVER_SOURCES = tb/models/fakeram7_128x64.sv $(sort $(wildcard rtl/*.sv)) tb/chenab_itx_tb.sv
COVER_BENCH = $(COVER_DIR)/obj/bench

# The RTL instantiates the kit's clock gate, so its model comes from the kit
COVER_CELLS = $(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))

.PHONY: covers

# Build the testbench with cover counting
# The bench's main process becomes one C++ function of about 11 MB, which gcc
# takes some 15 minutes to optimize and under a minute to compile plainly. The
# one run then takes seconds, so the model is built without optimization.
$(COVER_BENCH): $(COVER_SOURCES)
	@test -n "$(COVER_CELLS)" || { echo "FAIL covers: no sequential cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(COVER_DIR)
	@echo "covers: building the testbench with cover counting, log in $(COVER_DIR)/build.log"
	@verilator --binary --timing --coverage-user --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(COVER_JOBS) --x-initial unique --x-assign unique \
		--top-module chenab_itx_tb --Mdir $(COVER_DIR)/obj -o bench -Itb -Irtl -v $(COVER_CELLS) \
		$(COVER_SOURCES) -MAKEFLAGS "OPT_FAST=-O0" > $(COVER_DIR)/build.log 2>&1 \
		|| { tail -20 $(COVER_DIR)/build.log; echo "FAIL covers: the testbench did not build"; exit 1; }

# Run each, then add up the count of every cover property in the register unit
# A count that is missing from the file fails like a count of zero.
covers: $(COVER_BENCH)
	@rm -f $(COVER_DIR)/*.dat $(COVER_DIR)/counts*.txt
	@for entry in $(COVER_RUNS); do \
	  name=$${entry%%:*}; arguments=$$(echo $${entry#*:} | tr ',' ' '); \
	  echo "covers: running $$arguments, log in $(COVER_DIR)/run_$$name.log"; \
	  $(COVER_BENCH) $$arguments +period_ns=$(COVER_PERIOD_NS) \
	    +verilator+coverage+file+$(COVER_DIR)/coverage_$$name.dat > $(COVER_DIR)/run_$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -v '^- ' $(COVER_DIR)/run_$$name.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^%Error' $(COVER_DIR)/run_$$name.log; then \
	    tail -5 $(COVER_DIR)/run_$$name.log; echo "FAIL covers: the $$name run did not pass (exit $$status)"; exit 1; \
	  fi; \
	  test -s $(COVER_DIR)/coverage_$$name.dat || { echo "FAIL covers: the $$name run wrote no coverage file"; exit 1; }; \
	  tr '\001\002' '|=' < $(COVER_DIR)/coverage_$$name.dat \
	    | sed -n "s/^C '.*|o=cover_\([a-z_]*\)|h=chenab_itx_tb\.dut\.u_regs\.[^']*' \([0-9][0-9]*\)$$/\1 \2/p" \
	    > $(COVER_DIR)/counts_$$name.txt; \
	done
	@awk '{ total[$$1] += $$2; if (!($$1 in seen)) { seen[$$1] = 1; order[++count] = $$1 } } \
	  END { for (index_ = 1; index_ <= count; index_++) print order[index_], total[order[index_]] }' \
	  $(COVER_DIR)/counts_*.txt > $(COVER_DIR)/counts.txt
	@failed=0; \
	for name in $(COVER_NAMES); do \
	  count=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(COVER_DIR)/counts.txt); \
	  if [ -z "$$count" ]; then echo "cover_$$name: no count"; failed=1; \
	  elif [ "$$count" -eq 0 ]; then echo "cover_$$name: 0, never reached"; failed=1; \
	  else printf "cover_%-20s %8s\n" $$name $$count; fi; \
	done; \
	if [ $$(wc -l < $(COVER_DIR)/counts.txt) -ne $(words $(COVER_NAMES)) ]; then \
	  echo "FAIL covers: $(COVER_DIR)/counts.txt has $$(wc -l < $(COVER_DIR)/counts.txt) counts, $(words $(COVER_NAMES)) expected"; \
	  exit 1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "FAIL covers: a cover count is zero or missing"; exit 1; fi; \
	echo "PASS covers: every count above zero, $(COVER_DIR)/counts.txt"

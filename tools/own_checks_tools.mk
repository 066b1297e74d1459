# Tool commands of the project's own checks

OWN_THREADS ?= 4

# Timing sessions of the accumulator loop report, one corner each
OWN_STA = laypnr -exit -no_init -no_splash -threads $(OWN_THREADS)

# Simulator command lines
# $(1) is the testbench top, and the check replaces {files} with its file list. Netlists run from an
# unknown state with the kit's cell models and without their specify blocks.
OWN_SIM_RTL = $(SIM) --threads $(OWN_THREADS) --top $(1) -f {files}
OWN_SIM_NETLIST = $(SIM) -nospecify --threads $(OWN_THREADS) --top $(1) -f {files}

# Workload simulation of the power breakdown, on two threads
# The check replaces {files} with its file list and appends the workload's plusargs.
POWER_SIM_THREADS ?= 2
POWER_SIM = $(SIM) --threads $(POWER_SIM_THREADS) --timescale 1ns/1ps --top power_count_tb -f {files}

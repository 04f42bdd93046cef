# Simulator commands for the scan and four-state checks

SIMULATOR_THREADS ?= 4
# NAME=VALUE words for the defines of the RTL and the benches
SIMULATOR_DEFINES ?=
simulator_defines = $(foreach define,$(SIMULATOR_DEFINES),'+define+$(define)')

# Compile and run a testbench in four states, without the cells' timing
# $(1) file lists, $(2) top module, $(3) log
simulate = $(SIMULATOR_TOOL) sim $(foreach list,$(1),-f $(list)) --top $(2) -nospecify \
  --threads $(SIMULATOR_THREADS) $(simulator_defines) 2>&1 | tee $(3)

# The same with the run's plusargs, its output only in the log
# $(1) file lists, $(2) top module, $(3) log, $(4) plusargs
simulate_quiet = $(SIMULATOR_TOOL) sim $(foreach list,$(1),-f $(list)) --top $(2) -nospecify \
  --threads $(SIMULATOR_THREADS) $(simulator_defines) $(4) > $(3) 2>&1

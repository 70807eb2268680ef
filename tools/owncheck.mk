# Simulator commands of the scan shift and reset checks, included by the top Makefile

SIMULATOR := poppy
SIMULATION_THREADS := 4
SIMULATION_TIMEOUT := 300
SIMULATION_SEED ?= 1

# Simulation of a folder's files.f: $(call simulate,folder,top,options)
# The log and the exit status go into the folder for the verdict script, which fails on a missing or
# non-zero status (124 after a time-out). Gate netlists get $(NETLIST_OPTIONS): zero delay, from X.
define simulate
rm -f $(1)/sim.log $(1)/sim.status
timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(1)/files.f --top $(2) --seed $(SIMULATION_SEED) \
  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps $(3) \
  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

NETLIST_OPTIONS := -nospecify

# Macro definitions and plusargs: $(call simulation_defines,N=V ...), $(call simulation_plusargs,N=V ...)
simulation_defines = $(foreach define,$(1),+define+$(define))
simulation_plusargs = $(foreach plusarg,$(1),+$(plusarg))

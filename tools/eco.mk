# Tool commands of the ECO flow, included by the top Makefile

# ECO synthesis: $(call eco_synthesize,set-up,constraints,result folder,write|like,choices file,RTL files)
define eco_synthesize
mkdir -p $(3)
$(SYNTHESIS) tools/eco_synthesis.tcl $(1) $(2) /opt/signoff $(3) $(4) $(5) $(6) > $(3)/synthesis.log 2>&1 \
  || { tail -20 $(3)/synthesis.log; exit 1; }
grep -h "FLOW-040\|FLOW-042\|FLOW-063\|PROOF-001" $(3)/synthesis.log || true
endef

# Testbench runs of hand-made mutants: $(call mutant_benches,folder of mutant folders,test:seed list)
# Each mutant runs the tests in turn until one fails, and the unchanged RTL runs them all. The log and exit
# status of each run go beside the mutant's files for the verdict script.
define mutant_benches
@for name in $$(cat $(1)/mutants.txt); do \
  for run in $(2); do \
    test=$${run%%:*}; seed=$${run##*:}; folder=$(1)/$$name; \
    timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $$folder/files.f --top bchd_tb --seed 1 \
      --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps \
      +test=$$test +seed=$$seed > $$folder/run_$$test.log 2>&1; status=$$?; \
    echo $$status > $$folder/run_$$test.status; \
    if [ $$status -ne 0 ] && [ $$name != unchanged ]; then break; fi; \
  done; \
done
endef

ECO_HOOKS := $(abspath tools/eco_hooks.tcl)

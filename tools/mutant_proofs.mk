# Unit proofs and unit testbenches of the mutants that survived the sign-off draws: bchd's draw --seed 1, and
# the derivative's draw, whose mutant 30 lies in the erasure locator that both levels share

FLOW_HOME ?= /opt/orfs/flow
MUTANT_DIR ?= $(BUILD)/mutant_proofs
MUTANT_SYNTHESIS ?= gatesyn
MUTANT_EQUIVALENCE ?= eqcheck
MUTANT_SIMULATOR ?= poppy
MUTANT_SIMULATION_SEED ?= 1
MUTANT_SIMULATION_TIMEOUT ?= 300
MUTANT_CELLS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MUTANT_CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Survivors, each with its patch in tools/mutant_proofs/, its unit, the unit's files and the bench that kills it
MUTANTS := draw1_mutant07 draw1_mutant15 lanes10_mutant30

draw1_mutant07_unit := bchd_chien
draw1_mutant07_rtl := rtl/bchd_pkg.sv rtl/bchd_clock_gate.sv rtl/bchd_chien.sv
draw1_mutant07_bench := tests/unit/bchd_chien_stall_tb.sv

draw1_mutant15_unit := bchd_key_equation
draw1_mutant15_rtl := rtl/bchd_pkg.sv rtl/bchd_gf_mul.sv rtl/bchd_clock_gate.sv rtl/bchd_key_equation.sv
draw1_mutant15_bench := tests/unit/bchd_key_equation_forney_tb.sv

lanes10_mutant30_unit := bchd_erasure_locator
lanes10_mutant30_rtl := rtl/bchd_pkg.sv rtl/bchd_gf_mul.sv rtl/bchd_erasure_locator.sv
lanes10_mutant30_bench := tests/unit/bchd_erasure_locator_tb.sv

# Proof of one mutant: the released unit against the patched one, from a reset and with every input free. Both
# are written as the synthesis reference, so they share register names, and the patched one is then lowered to
# Yosys's gate cells, because the checker takes word cells only on the golden side. It refuses links and inputs
# in its own folder, so it runs in the real folder with the inputs one level down. proof.status gets its exit.
# $(call mutant_proof,name)
define mutant_proof
rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in
cp -r rtl $(MUTANT_DIR)/$(1)/rtl
patch -s -d $(MUTANT_DIR)/$(1) -p1 < tools/mutant_proofs/$(1).patch
$(MUTANT_SYNTHESIS) ref --top $($(1)_unit) --lib $(MUTANT_CELLS) -o $(MUTANT_DIR)/$(1)/in/golden.v \
  --findings $(MUTANT_DIR)/$(1)/in/findings.txt $($(1)_rtl) > $(MUTANT_DIR)/$(1)/ref.log 2>&1 \
  || { tail -20 $(MUTANT_DIR)/$(1)/ref.log; exit 1; }
cd $(MUTANT_DIR)/$(1) && $(MUTANT_SYNTHESIS) ref --top $($(1)_unit) --lib $(MUTANT_CELLS) -o mutant.v $($(1)_rtl) \
  > mutant_ref.log 2>&1 || { tail -20 mutant_ref.log; exit 1; }
cd $(MUTANT_DIR)/$(1) && yosys -q -l lower.log -p "read_liberty -lib $(MUTANT_CELLS); read_verilog -sv -icells mutant.v; \
  hierarchy -top $($(1)_unit); proc; flatten; techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr in/candidate.v" || { tail -20 lower.log; exit 1; }
cp $(MUTANT_CELLS) $(MUTANT_DIR)/$(1)/in/cells.lib
cp tools/mutant_proofs/$($(1)_unit).yaml $(MUTANT_DIR)/$(1)/job.yaml
cd $$(realpath $(MUTANT_DIR)/$(1)) && $(MUTANT_EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > proof.status
@echo "$(1): proof exit $$(cat $(MUTANT_DIR)/$(1)/proof.status)"
@grep -h "Found difference for\|Verdict" $(MUTANT_DIR)/$(1)/run.log || tail -5 $(MUTANT_DIR)/$(1)/run.log
endef

# A bench run on one set of RTL files, with its log and exit code in the folder
# $(call mutant_bench,folder,files,bench)
define mutant_bench
mkdir -p $(1)
printf '%s\n' -v $(MUTANT_CELL_MODEL) $(2) $(3) > $(1)/files.f
timeout $(MUTANT_SIMULATION_TIMEOUT) $(MUTANT_SIMULATOR) sim -f $(1)/files.f --top $(basename $(notdir $(3))) \
  --seed $(MUTANT_SIMULATION_SEED) --threads 4 --build-threads 4 > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

# $(call bench_passed,folder)
bench_passed = test "$$(cat $(1)/sim.status)" = 0 && grep -qx PASS $(1)/sim.log

.PHONY: mutant-proofs mutant-unit-tests $(addprefix mutant-proof-,$(MUTANTS)) $(addprefix mutant-kill-,$(MUTANTS)) \
  $(addprefix mutant-unit-test-,$(MUTANTS))

# A survivor is settled when the proof shows it equivalent (exit 0). A difference (1) or no answer (2) proves
# nothing, and the survivor is then settled only when its bench passes on the released RTL and fails on the
# patched copy. Any other exit means that the job or its inputs were refused.
$(addprefix mutant-proof-,$(MUTANTS)): mutant-proof-%:
	$(call mutant_proof,$*)
	@status=$$(cat $(MUTANT_DIR)/$*/proof.status); \
	  if [ $$status = 1 ] || [ $$status = 2 ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-kill-$*; \
	  elif [ $$status != 0 ]; then echo "$*: the checker refused the job, exit $$status"; exit 1; fi

$(addprefix mutant-kill-,$(MUTANTS)): mutant-kill-%:
	@test -d $(MUTANT_DIR)/$*/rtl || { echo "$*: the patched copy comes from mutant-proof-$*"; exit 1; }
	$(call mutant_bench,$(MUTANT_DIR)/$*/released,$($*_rtl),$($*_bench))
	$(call mutant_bench,$(MUTANT_DIR)/$*/mutated,$(addprefix $(MUTANT_DIR)/$*/,$($*_rtl)),$($*_bench))
	@echo "$*: bench exit $$(cat $(MUTANT_DIR)/$*/released/sim.status) on the released RTL," \
	  "$$(cat $(MUTANT_DIR)/$*/mutated/sim.status) on the mutant"
	@$(call bench_passed,$(MUTANT_DIR)/$*/released) \
	  || { tail -20 $(MUTANT_DIR)/$*/released/sim.log; echo "$*: the bench fails on the released RTL"; exit 1; }
	@if $(call bench_passed,$(MUTANT_DIR)/$*/mutated); then echo "$*: the bench passes on the mutant"; exit 1; fi
	@grep -m 2 "ERROR" $(MUTANT_DIR)/$*/mutated/sim.log || tail -3 $(MUTANT_DIR)/$*/mutated/sim.log

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))

# The benches alone, on the released RTL
$(addprefix mutant-unit-test-,$(MUTANTS)): mutant-unit-test-%:
	$(call mutant_bench,$(MUTANT_DIR)/$*/released,$($*_rtl),$($*_bench))
	@$(call bench_passed,$(MUTANT_DIR)/$*/released) || { tail -20 $(MUTANT_DIR)/$*/released/sim.log; exit 1; }
	@tail -2 $(MUTANT_DIR)/$*/released/sim.log

mutant-unit-tests: $(addprefix mutant-unit-test-,$(MUTANTS))

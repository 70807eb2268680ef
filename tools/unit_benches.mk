# Unit testbenches of the gated SRAM wrappers and the reset edges, and top-level testbenches of single cases, run by
# the simulator on the RTL

UNIT_BENCH_DIR ?= $(BUILD)/unit_benches
UNIT_BENCH_MODELS = $(MEMORY_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BENCHES := tests/unit/bchd_sram_gate_tb.sv

# Top-level testbenches run at both lane counts, each in a folder of its own
LANE_BENCHES := tests/bchd_test_mode_landing_tb.sv tests/bchd_core_reset_count_tb.sv
BENCH_LANES := 8 10

# $(call unit_bench,bench file,plusargs,lanes): passes only on exit 0 with PASS as a line of its own. Without
# lanes the RTL keeps its default.
unit_bench_run = $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))$(if $(2),_lanes$(2))
define unit_bench
@mkdir -p $(call unit_bench_run,$(1),$(3))
printf '%s\n' $(RTL) $(UNIT_BENCH_MODELS) $(1) > $(call unit_bench_run,$(1),$(3))/files.f
timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(call unit_bench_run,$(1),$(3))/files.f \
  --top $(basename $(notdir $(1))) --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps $(if $(3),$(call simulation_defines,BCHD_LANES=$(3))) $(2) \
  > $(call unit_bench_run,$(1),$(3))/sim.log 2>&1 \
  || { tail -20 $(call unit_bench_run,$(1),$(3))/sim.log; exit 1; }
@grep -qx PASS $(call unit_bench_run,$(1),$(3))/sim.log \
  || { tail -20 $(call unit_bench_run,$(1),$(3))/sim.log; echo "$(1): no PASS"; exit 1; }
@echo "$(1)$(if $(3), at LANES = $(3)): PASS"
endef

unit-benches: $(RTL) $(UNIT_BENCHES) $(LANE_BENCHES)
	$(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench))$(newline))
	$(foreach bench,$(LANE_BENCHES),$(foreach lanes,$(BENCH_LANES),$(call unit_bench,$(bench),,$(lanes))$(newline)))

.PHONY: unit-benches

# Release 4.0 lands a codeword in test mode over the end of its slot and drops the event of a codeword sent
# just before a core reset. Each lane bench must fail on its RTL, with its own error count and not a time-out
# or a build error.
RELEASE_4_0 := 66cb03c
RELEASE_4_0_DIR := $(UNIT_BENCH_DIR)/release_4_0
RELEASE_4_0_RTL = $(RELEASE_4_0_DIR)/rtl/bchd_pkg.sv \
  $(filter-out %/bchd_pkg.sv,$(sort $(wildcard $(RELEASE_4_0_DIR)/rtl/*.sv)))

$(RELEASE_4_0_DIR)/rtl/bchd.sv:
	rm -rf $(RELEASE_4_0_DIR)/rtl
	@mkdir -p $(RELEASE_4_0_DIR)
	git archive $(RELEASE_4_0) rtl | tar -x -C $(RELEASE_4_0_DIR)

# $(call failing_bench,bench file,lanes)
release_4_0_run = $(RELEASE_4_0_DIR)/$(basename $(notdir $(1)))_lanes$(2)
define failing_bench
@mkdir -p $(call release_4_0_run,$(1),$(2))
printf '%s\n' $(RELEASE_4_0_RTL) $(UNIT_BENCH_MODELS) $(1) > $(call release_4_0_run,$(1),$(2))/files.f
timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(call release_4_0_run,$(1),$(2))/files.f \
  --top $(basename $(notdir $(1))) --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps $(call simulation_defines,BCHD_LANES=$(2)) \
  > $(call release_4_0_run,$(1),$(2))/sim.log 2>&1; echo $$? > $(call release_4_0_run,$(1),$(2))/sim.status
@status=$$(cat $(call release_4_0_run,$(1),$(2))/sim.status); \
  if [ $$status = 0 ] || [ $$status = 124 ] || grep -qx PASS $(call release_4_0_run,$(1),$(2))/sim.log \
    || ! grep -q '$(basename $(notdir $(1))): [0-9]* errors' $(call release_4_0_run,$(1),$(2))/sim.log; then \
    tail -20 $(call release_4_0_run,$(1),$(2))/sim.log; \
    echo "$(1) at LANES = $(2): exit $$status, expected to fail on release 4.0"; exit 1; \
  fi
@grep -m 4 ' edge [0-9]*: ' $(call release_4_0_run,$(1),$(2))/sim.log
@echo "$(1) at LANES = $(2): fails on release 4.0, as it must"
endef

release-4-0-benches: $(RELEASE_4_0_DIR)/rtl/bchd.sv $(LANE_BENCHES)
	$(foreach bench,$(LANE_BENCHES),$(foreach lanes,$(BENCH_LANES),$(call failing_bench,$(bench),$(lanes))$(newline)))

.PHONY: release-4-0-benches

# Hand-made mutants of the slot SRAM wrapper's clock gate against the unit bench, since a gate that opens too
# often changes no data and the top-level bench cannot see it
GATE_MUTANTS_DIR := $(BUILD)/gate_mutants
GATE_MUTANTS ?= tests/cases/gate_mutants.tsv
gate-mutants: design.json $(RTL) $(GATE_MUTANTS) scripts/refresh_mutants.py tests/unit/bchd_sram_gate_tb.sv
	rm -rf $(GATE_MUTANTS_DIR)
	python3 scripts/refresh_mutants.py files --design design.json --mutants $(GATE_MUTANTS) --target bchd_sram_256x34.sv \
	  --bench tests/unit/bchd_sram_gate_tb.sv --pass-line PASS --fail-text "bchd_sram_gate_tb: " \
	  --models $(UNIT_BENCH_MODELS) --out $(GATE_MUTANTS_DIR)
	@for name in $$(cat $(GATE_MUTANTS_DIR)/mutants.txt); do \
	  timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(GATE_MUTANTS_DIR)/$$name/files.f --top bchd_sram_gate_tb \
	    --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps \
	    > $(GATE_MUTANTS_DIR)/$$name/run_unit.log 2>&1; echo $$? > $(GATE_MUTANTS_DIR)/$$name/run_unit.status; \
	done
	python3 scripts/refresh_mutants.py verdict --out $(GATE_MUTANTS_DIR)

.PHONY: gate-mutants

# Hand-made mutants of the Chien search's padded-lane mask against the padded-lane bench at LANES = 10. The
# locked vectors put a root only on position 8,528, so a search that counts lane 0 of the first group passes
# every locked run.
PADDED_MUTANTS_DIR := $(BUILD)/padded_mutants
PADDED_MUTANTS ?= tests/cases/padded_mutants.tsv
PADDED_DESIGN ?= design_lanes10.json
padded-mutants: $(PADDED_DESIGN) $(RTL) $(PADDED_MUTANTS) scripts/refresh_mutants.py tests/bchd_padded_lanes_tb.sv
	rm -rf $(PADDED_MUTANTS_DIR)
	python3 scripts/refresh_mutants.py files --design $(PADDED_DESIGN) --mutants $(PADDED_MUTANTS) --target bchd_chien.sv \
	  --bench tests/bchd_padded_lanes_tb.sv --models $(UNIT_BENCH_MODELS) --out $(PADDED_MUTANTS_DIR)
	@for name in $$(cat $(PADDED_MUTANTS_DIR)/mutants.txt); do \
	  timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(PADDED_MUTANTS_DIR)/$$name/files.f --top bchd_padded_lanes_tb \
	    --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
	    > $(PADDED_MUTANTS_DIR)/$$name/run_padded_lanes.log 2>&1; \
	  echo $$? > $(PADDED_MUTANTS_DIR)/$$name/run_padded_lanes.status; \
	done
	python3 scripts/refresh_mutants.py verdict --out $(PADDED_MUTANTS_DIR)

.PHONY: padded-mutants

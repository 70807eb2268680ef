# Unit testbenches of the gated SRAM wrappers and the reset edges, run by the simulator on the RTL

UNIT_BENCH_DIR ?= $(BUILD)/unit_benches
UNIT_BENCH_MODELS = $(MEMORY_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BENCHES := tests/unit/bchd_sram_gate_tb.sv

# $(call unit_bench,bench file,plusargs): passes only on exit 0 with PASS as a line of its own
define unit_bench
@mkdir -p $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))
printf '%s\n' $(RTL) $(UNIT_BENCH_MODELS) $(1) > $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/files.f
timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim -f $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/files.f \
  --top $(basename $(notdir $(1))) --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps $(2) > $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/sim.log 2>&1 \
  || { tail -20 $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/sim.log; exit 1; }
@grep -qx PASS $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/sim.log \
  || { tail -20 $(UNIT_BENCH_DIR)/$(basename $(notdir $(1)))/sim.log; echo "$(1): no PASS"; exit 1; }
@echo "$(1): PASS"
endef

unit-benches: $(RTL) $(UNIT_BENCHES)
	$(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench))$(newline))

.PHONY: unit-benches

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

# Tool commands of the bchd flow, included by the top Makefile

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Synthesis: $(call synthesize,set-up,constraints,result folder,RTL files)
define synthesize
mkdir -p $(3)
env RTL_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/synthesis.tcl $(1) $(2) /opt/signoff $(3) $(4) > $(3)/synthesis.log 2>&1 \
  || { tail -20 $(3)/synthesis.log; exit 1; }
grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(3)/synthesis.log || true
endef

# Layout stage: $(call layout,script,log,variables)
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

define layout
env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) $(LAYOUT) -exit $(1) > $(2) 2>&1 || { grep -v "^read \|ODB-0227" $(2) | tail -30; exit 1; }
endef

# Equivalence of the placed netlist with the RTL. The checker refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down. The scan outputs come off both sides,
# and the job holds scan_en at 0 and leaves test_mode free. Both resets are named, or the netlist's registers
# without a reset may start in a state that the RTL cannot reach.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_WALL_S := 3600

define equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTHESIS) ref --top bchd $(foreach define,$(RTL_DEFINES),-D $(define)) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v \
  --findings $(EQUIV_DIR)/in/findings.txt $(1) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
python3 tools/remove_scan_outputs.py $(2) > $(EQUIV_DIR)/in/net.v
cp -r $(realpath $(3)) $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'bchd'"; \
  echo "verilog_design2_top: 'bchd'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 's_axil_aclk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, s_axil_aresetn: 0}"; \
  echo "reset_cycles: 8"; \
  echo "control_rule: off"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
  echo "hints: ['in/stages']"; \
  echo "threads: 8"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQUIV_DIR)/run.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

space := $(empty) $(empty)
comma := ,

# The layout tool's forecast under each extraction engine it can follow, against the same OpenRCX extraction
EXTRACTION_VERSIONS := main f48ff27f e6c046fa 164eeb49 79f63564
VERSIONS_DIR := $(BUILD)/rc_versions
rc-versions: $(RC_DIR)/nets.csv
	@mkdir -p $(VERSIONS_DIR)
	@for version in $(EXTRACTION_VERSIONS); do \
	  mkdir -p $(VERSIONS_DIR)/$$version; \
	  env LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACTION_VERSION=$$version $(layout_variables) STEP=estimate \
	    IN=$(abspath $(FINAL)) OUT=$(abspath $(VERSIONS_DIR))/$$version $(LAYOUT) -exit flow/rc_correlation.tcl \
	    > $(VERSIONS_DIR)/$$version/estimate.log 2>&1 || { tail -20 $(VERSIONS_DIR)/$$version/estimate.log; exit 1; }; \
	  python3 scripts/join_extraction.py $(VERSIONS_DIR)/$$version/estimate.csv $(RC_DIR)/nets.csv \
	    --out $(VERSIONS_DIR)/$$version/nets.csv || exit 1; \
	  python3 scripts/rc_correlation.py $(VERSIONS_DIR)/$$version/nets.csv --setup $(SETUP_DIR)/setup.json \
	    > $(VERSIONS_DIR)/$$version/summary.txt; test $$? -le 1 || { cat $(VERSIONS_DIR)/$$version/summary.txt; exit 1; }; \
	  echo "$$version: $$(grep -h "total capacitance within\|wire capacitance alone" $(VERSIONS_DIR)/$$version/summary.txt \
	    | sed 's/^rc: //' | paste -sd ' ')"; \
	done

.PHONY: rc-versions

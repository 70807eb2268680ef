# bchd implementation flow, one level at a time: LEVEL=bchd (the default) or LEVEL=bchd_lanes10

# Level settings, read by the layout scripts too
LEVEL ?= bchd
export LEVEL
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
$(if $(wildcard $(LEVEL_SETTINGS)),,$(error no settings for level $(LEVEL) in flow/levels))
setting_of = $(strip $(shell sed -n 's/^set $(1) {\{0,1\}\([^}]*\)}\{0,1\} *$$/\1/p' flow/levels/$(2).tcl))
level_setting = $(call setting_of,$(1),$(LEVEL))
BUILD := $(call level_setting,build_folder)
DESIGN := $(call level_setting,design_file)
SIGNOFF_CONFIG := $(call level_setting,signoff_config)
RTL_DEFINES := $(call level_setting,rtl_defines)
PINS_FILE := flow/$(call level_setting,pins_file)
FROZEN_START := $(call level_setting,frozen_start)
DRC_SEEDS ?= $(call level_setting,drc_seeds)
LEVELS := bchd bchd_lanes10

include tools/bchd.mk
include tools/owncheck.mk
include flow/repair_area.mk
include tools/mutant_proofs.mk
include tools/unit_benches.mk

FLOW_HOME ?= /opt/orfs/flow
SETUP_DIR := $(BUILD)/flow/setup
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/flow/stamps

RTL := rtl/bchd_pkg.sv $(filter-out rtl/bchd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/bchd_func.sdc
SHIFT_SDC := constraints/bchd_shift.sdc
SETUP := $(SETUP_DIR)/setup.tcl
NETLIST := $(SYNTH_DIR)/bchd.v
SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS)
HOOKS := tools/layout_hooks.tcl
CHAINS := $(LAYOUT_DIR)/scan_chains.txt
PLACED := $(LAYOUT_DIR)/4_place
CTS := $(LAYOUT_DIR)/5_cts
GLOBAL_ROUTE := $(LAYOUT_DIR)/6_global_route
ROUTED := $(LAYOUT_DIR)/7_route
REPAIRED := $(LAYOUT_DIR)/8_repair
FINAL := $(REPAIRED)
GDS := $(FINAL).gds
VIEWS_DIR := $(BUILD)/views
# Release 1.2, whose signed-off DEF gives the pin list of the floorplan
RELEASE_1_2 := d220836
RELEASE_1_2_DIR := build/release_1_2
RELEASE_1_2_DEF := $(RELEASE_1_2_DIR)/bchd.def
RELEASE_1_2_SHA256 := c7333414a2d2a5fdbd52e6c3750dfa1d18b64bf4a8903b7462d396b5e290f763
# Release 2.1, the CORRECTED_MAX ECO on release 2.0, whose final layout is the start of the frozen check
RELEASE_2_1 := 7940723
RELEASE_2_1_DIR := build/release_2_1
RELEASE_2_1_DEF := $(RELEASE_2_1_DIR)/bchd.def
RELEASE_2_1_SHA256 := 67294133dc490f36ffc30c7496224ce181b0e0e6649be60cca8440b35183c652
USAGE_CORRECTION := flow/technology/usage_correction.csv scripts/usage_correction.py scripts/rc_factors.py \
  scripts/rc_correlation.py

.PHONY: setup synth floorplan scan power-grid place cts global-route route repair gds picture-routed doc-images views signoff region-congestion \
  check-flow check-layout picture equivalence equivalence-final ci-flow FORCE

# $(call content,stamp,files): a checksum file that is rewritten only when the sums of the files differ. Each
# stage waits on one, so it runs again when the content of its inputs changes, not their dates.
define content
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

layout_variables = SETUP_TCL=$(abspath $(SETUP)) SDC=$(abspath $(FUNC_SDC))

# Technology set-up
$(eval $(call content,setup,flow/technology/make_setup.py))
$(SETUP): $(STAMPS)/setup.sum
	python3 flow/technology/make_setup.py --platform $(FLOW_HOME)/platforms/asap7 --out $(SETUP_DIR)
setup: $(SETUP)

# Synthesis
$(eval $(call content,synth,$(RTL) $(FUNC_SDC) $(SETUP) $(LEVEL_SETTINGS) tools/synthesis.tcl tools/bchd.mk))
$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(SETUP),$(FUNC_SDC),$(SYNTH_DIR),$(RTL))
	python3 flow/unit_counts.py $@ --setup $(SETUP_DIR)/setup.json --json $(SYNTH_DIR)/units.json \
	  | tee $(SYNTH_DIR)/units.txt
synth: $(NETLIST)

# Floorplan
$(eval $(call content,floorplan,$(NETLIST) $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/floorplan.tcl $(PINS_FILE)))
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LAYOUT_DIR)
	$(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log,$(layout_variables) \
	  NETLIST=$(abspath $(NETLIST)) OUT=$(abspath $(LAYOUT_DIR)/1_floorplan))
	@grep "^floorplan:" $(LAYOUT_DIR)/1_floorplan.log
floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# Scan flops
$(eval $(call content,scan,$(LAYOUT_DIR)/1_floorplan.odb $(SETUP) $(SETTINGS) $(HOOKS) flow/scan_swap.tcl))
$(LAYOUT_DIR)/2_scan.odb: $(STAMPS)/scan.sum
	$(call layout,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_scan.log,$(layout_variables) \
	  IN=$(abspath $(LAYOUT_DIR)/1_floorplan) OUT=$(abspath $(LAYOUT_DIR)/2_scan))
	@grep "^scan:" $(LAYOUT_DIR)/2_scan.log
scan: $(LAYOUT_DIR)/2_scan.odb

# Power grid
$(eval $(call content,power_grid,$(LAYOUT_DIR)/2_scan.odb $(SETUP) $(SETTINGS) $(HOOKS) flow/power_grid.tcl))
$(LAYOUT_DIR)/3_power_grid.odb: $(STAMPS)/power_grid.sum
	$(call layout,flow/power_grid.tcl,$(LAYOUT_DIR)/3_power_grid.log,$(layout_variables) \
	  IN=$(abspath $(LAYOUT_DIR)/2_scan) OUT=$(abspath $(LAYOUT_DIR)/3_power_grid))
power-grid: $(LAYOUT_DIR)/3_power_grid.odb

# Placement, scan chains and placed timing
$(eval $(call content,place,$(LAYOUT_DIR)/3_power_grid.odb $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/reports.tcl))
$(PLACED).odb: $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(LAYOUT_DIR)/4_place.log,$(layout_variables) \
	  IN=$(abspath $(LAYOUT_DIR)/3_power_grid) OUT=$(abspath $(PLACED)) CHAINS=$(abspath $(CHAINS)))
	@grep "^scan:\|^wns\|^tns" $(LAYOUT_DIR)/4_place.log
	python3 flow/unit_counts.py $(PLACED).v --setup $(SETUP_DIR)/setup.json | tee $(PLACED)_cells.txt
	@cat $(PLACED)_units.rpt
place: $(PLACED).odb

# Clock trees and repair behind them
$(eval $(call content,cts,$(PLACED).odb $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/cts.tcl flow/reports.tcl))
$(CTS).odb: $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl,$(LAYOUT_DIR)/5_cts.log,$(layout_variables) \
	  IN=$(abspath $(PLACED)) OUT=$(abspath $(CTS)))
	@grep "^cts:\|^latency:\|^timing:\|^endpoints:" $(LAYOUT_DIR)/5_cts.log
cts: $(CTS).odb

# Global route and repair on its estimates
$(eval $(call content,global_route,$(CTS).odb $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/global_route.tcl flow/reports.tcl $(USAGE_CORRECTION)))
$(GLOBAL_ROUTE).odb: $(STAMPS)/global_route.sum
	$(call layout,flow/global_route.tcl,$(GLOBAL_ROUTE).log,$(layout_variables) \
	  IN=$(abspath $(CTS)) OUT=$(abspath $(GLOBAL_ROUTE)))
	@grep "GRT-9038\|GRT-9011" $(GLOBAL_ROUTE).log | tail -2
	@grep "^timing:\|^endpoints:" $(GLOBAL_ROUTE).log
global-route: $(GLOBAL_ROUTE).odb

# Detailed route, fill and routed timing
$(eval $(call content,route,$(GLOBAL_ROUTE).odb $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/detail_route.tcl flow/reports.tcl))
$(ROUTED).odb: $(STAMPS)/route.sum
	$(call layout,flow/detail_route.tcl,$(ROUTED).log,$(layout_variables) \
	  IN=$(abspath $(GLOBAL_ROUTE)) OUT=$(abspath $(ROUTED)))
	@grep "^route:\|^timing:\|^endpoints:" $(ROUTED).log
route: $(ROUTED).odb

# Last repairs on the routed database: slew limits, setup and hold on extracted parasitics, with the wires of
# what changes routed again. Nets that the detailed router laid round the crowded corner east of the slot bank
# broke the slew limit at sign-off, which the estimates before routing could not foresee (run 27).
$(eval $(call content,repair,$(ROUTED).odb $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/reports.tcl flow/routed_repair.tcl))
$(REPAIRED).odb: $(STAMPS)/repair.sum
	$(call layout,flow/routed_repair.tcl,$(REPAIRED).log,$(layout_variables) IN=$(abspath $(ROUTED)) \
	  OUT=$(abspath $(REPAIRED)))
	@grep "RCX-0910\|RCX-0911\|^timing:" $(REPAIRED).log
repair: $(REPAIRED).odb

# Each stage writes its DEF and netlist beside its database
$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

# GDS of the final layout, with the kit's cell layouts and the memories as black boxes
$(eval $(call content,gds,$(FINAL).def $(SETUP) flow/stream_gds.py))
$(GDS): $(STAMPS)/gds.sum
	python3 flow/stream_gds.py --def $(FINAL).def --setup $(SETUP_DIR)/setup.json --top bchd \
	  --black-box 'fakeram7_.*' --out $@
gds: $(GDS)

# Picture of the final layout
$(eval $(call content,picture_routed,$(FINAL).def $(SETUP) flow/picture.tcl))
$(FINAL).png: $(STAMPS)/picture_routed.sum
	SETUP_TCL=$(abspath $(SETUP)) DEF=$(abspath $(FINAL).def) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1
picture-routed: $(FINAL).png

# The routed picture of the README and the specification, reduced from the one above
doc-images: $(FINAL).png
	convert $< -resize 640x -colors 256 doc/images/bchd_routed.png

# Tool commands of the metal-only ECO round, kept for the next change
include tools/eco.mk

# Whole sign-off of both levels, one after the other, each from its own build folder, then the landing and
# reset-count testbenches on release 4.0's RTL, where they must fail. The layer RC correlation of both runs
# last, and make fails while its target is missed at either level.
signoff:
	$(MAKE) --no-print-directory LEVEL=bchd signoff-level
	$(MAKE) --no-print-directory LEVEL=bchd_lanes10 signoff-level
	$(MAKE) --no-print-directory release-4-0-benches
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level rc-correlation || status=1; done; \
	  exit $$status

# Whole sign-off of one level's routed layout against its frozen start, the own checks on its netlist and DEF,
# the spare check on a damaged copy, the stage margins, the repair-area breakdown, the hand-made mutants of the
# refresh and CORRECTED_MAX logic, the unit benches with the clock-gate mutants, the level's own mutants and
# the DRC windows
LEVEL_MUTANTS := $(if $(filter bchd_lanes10,$(LEVEL)),padded-mutants)
signoff-level: $(FINAL).odb $(GDS) $(FROZEN_START)
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) own-checks CHECK_NETLIST=$(FINAL).v CHECK_DEF=$(FINAL).def CHECK_ROUTED=--routed
	$(MAKE) equivalence-final
	$(MAKE) spares-damaged CHECK_DEF=$(FINAL).def
	$(MAKE) stage-margins repair-area refresh-mutants corrected-max-mutants unit-benches gate-mutants $(LEVEL_MUTANTS)
	$(MAKE) drc-windows

.PHONY: signoff-level

# Release 1.2's routed layout, rebuilt from its commit and held to the sha256 of the signed-off DEF. Its make
# needs build/signoff to exist. Only the pin list below reads it now.
$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)/source/build/signoff
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/source
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_1_2_DIR)/source eco > $(RELEASE_1_2_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_1_2_DIR)/build.log; exit 1; }
	echo "$(RELEASE_1_2_SHA256)  $(RELEASE_1_2_DIR)/source/build/eco/refresh_threshold/layout/8_eco.def" | sha256sum --quiet -c \
	  || { echo "release 1.2: the rebuilt DEF is not the signed-off one"; exit 1; }
	cp $(RELEASE_1_2_DIR)/source/build/eco/refresh_threshold/layout/8_eco.def $@
release-1-2: $(RELEASE_1_2_DEF)

# Release 2.1's final layout, the start of the frozen check, rebuilt from its commit (release 2.0's flow and the
# metal-only ECO on it) and held to the sha256 of the signed-off DEF. The bench and its vectors at the head are
# release 2.1's, with the ECO's testbench patch applied, and must stay so.
$(RELEASE_2_1_DEF):
	rm -rf $(RELEASE_2_1_DIR) && mkdir -p $(RELEASE_2_1_DIR)/source/build/signoff $(RELEASE_2_1_DIR)/patched
	git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR)/source
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_2_1_DIR)/source eco > $(RELEASE_2_1_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_2_1_DIR)/build.log; exit 1; }
	echo "$(RELEASE_2_1_SHA256)  $(RELEASE_2_1_DIR)/source/build/eco/corrected_max/layout/8_eco.def" | sha256sum --quiet -c \
	  || { echo "release 2.1: the rebuilt DEF is not the signed-off one"; exit 1; }
	cd $(RELEASE_2_1_DIR)/patched && git -C $(CURDIR) archive $(RELEASE_2_1) tb tests/cases eco | tar -x \
	  && patch -s -p1 --no-backup-if-mismatch < eco/corrected_max/testbench.patch
	for file in tb/bchd_tb.sv $$(cd $(RELEASE_2_1_DIR)/patched && ls tests/cases/*.hex); do \
	  cmp -s $$file $(RELEASE_2_1_DIR)/patched/$$file || { echo "release 2.1: $$file differs from release 2.1's"; exit 1; }; \
	done
	cp $(RELEASE_2_1_DIR)/source/build/eco/corrected_max/layout/8_eco.def $@
release-2-1: $(RELEASE_2_1_DEF)

# Release 3.0's final layout, the start of the derivative's frozen check, rebuilt from its commit and held to
# the sha256 of its signed-off DEF
RELEASE_3_0 := cd66214
RELEASE_3_0_DIR := build/release_3_0
RELEASE_3_0_DEF := $(RELEASE_3_0_DIR)/bchd.def
RELEASE_3_0_SHA256 := a56a3cfec9e2aeb49ba4f9600618d7ccc6fbdf45ec042354f323350b6f4838aa
$(RELEASE_3_0_DEF):
	rm -rf $(RELEASE_3_0_DIR) && mkdir -p $(RELEASE_3_0_DIR)/source
	git archive $(RELEASE_3_0) | tar -x -C $(RELEASE_3_0_DIR)/source
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u LEVEL $(MAKE) -C $(RELEASE_3_0_DIR)/source repair \
	  > $(RELEASE_3_0_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_3_0_DIR)/build.log; exit 1; }
	echo "$(RELEASE_3_0_SHA256)  $(RELEASE_3_0_DIR)/source/build/layout/8_repair.def" | sha256sum --quiet -c \
	  || { echo "release 3.0: the rebuilt DEF is not the signed-off one"; exit 1; }
	cp $(RELEASE_3_0_DIR)/source/build/layout/8_repair.def $@
release-3-0: $(RELEASE_3_0_DEF)

# The pin list of the floorplan, from release 1.2's signed-off DEF
pins: $(RELEASE_1_2_DEF)
	python3 scripts/release_pins.py $< --release "release 1.2 (commit $(RELEASE_1_2))" --out flow/pins.tcl

# The derivative's pin list, bchd's pins moved along their edges onto its outline, with the register clock kept
# within 8 um of the core clock
pins-lanes10: $(SETUP)
	python3 scripts/scale_pins.py flow/pins.tcl --from-level flow/levels/bchd.tcl --to-level flow/levels/bchd_lanes10.tcl \
	  --tracks $(SETUP_DIR)/tracks.tcl --keep-offset s_axil_aclk:clk --out flow/pins_lanes10.tcl

# Spare cells against their plan, on the placed or the routed layout
SPARES_DEF = $(CHECK_DEF)
SPARES_DIR := $(BUILD)/spares
spares: $(SPARES_DEF) $(PLACED)_spares.tsv
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spares.py --def $(SPARES_DEF) --planned $(PLACED)_spares.tsv --setup $(SETUP_DIR)/setup.json \
	  --csv $(SPARES_DIR)/spares.csv --json $(SPARES_DIR)/spares.json

# The same check on the damages listed in tests/cases, which must fail
spares-damaged: $(SPARES_DEF) $(PLACED)_spares.tsv
	@mkdir -p $(SPARES_DIR)
	status=0; python3 scripts/spares.py --def $(SPARES_DEF) --planned $(PLACED)_spares.tsv --setup $(SETUP_DIR)/setup.json \
	  --csv $(SPARES_DIR)/damaged.csv --json $(SPARES_DIR)/damaged.json --damage tests/cases/spare_damage.tsv || status=$$?; \
	  test $$status -eq 1 || { echo "spares: the damaged layout gave exit $$status, not a failed check"; exit 1; }

$(PLACED)_spares.tsv: $(PLACED).odb ;

.PHONY: release-1-2 release-2-1 release-3-0 pins pins-lanes10 spares spares-damaged

# Constraints in both modes, macros and supplies on the placed layout
$(eval $(call content,check_flow,$(PLACED).odb $(FUNC_SDC) $(SHIFT_SDC) $(SETUP) flow/check_flow.tcl))
$(LAYOUT_DIR)/check_flow.txt: $(STAMPS)/check_flow.sum
	rm -f $@
	$(call layout,flow/check_flow.tcl,$(LAYOUT_DIR)/check_func.log,SETUP_TCL=$(abspath $(SETUP)) \
	  IN=$(abspath $(PLACED)) SDC=$(abspath $(FUNC_SDC)) RESULT=$(abspath $(LAYOUT_DIR)/check_func.txt))
	$(call layout,flow/check_flow.tcl,$(LAYOUT_DIR)/check_shift.log,SETUP_TCL=$(abspath $(SETUP)) \
	  IN=$(abspath $(PLACED)) SDC=$(abspath $(SHIFT_SDC)) RESULT=$(abspath $(LAYOUT_DIR)/check_shift.txt))
	@grep -h "^check:" $(LAYOUT_DIR)/check_func.log $(LAYOUT_DIR)/check_shift.log | tee $@
check-flow: $(LAYOUT_DIR)/check_flow.txt

# Floorplan and scan targets on the placed DEF
check-layout: $(PLACED).odb
	python3 scripts/check_layout.py --def $(PLACED).def --scan-def $(LAYOUT_DIR)/2_scan.def \
	  --setup $(SETUP_DIR)/setup.json --settings $(SETTINGS) --chains $(CHAINS)

# Picture of the placed layout
$(eval $(call content,picture,$(PLACED).odb $(PLACED).def $(SETUP) flow/picture.tcl))
$(PLACED).png: $(STAMPS)/picture.sum
	SETUP_TCL=$(abspath $(SETUP)) DEF=$(abspath $(PLACED).def) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
picture: $(PLACED).png

# Density of each unit column at placement, and its global-route usage by layer, with the column edges that
# the floorplan printed
congestion_columns = $(shell sed -n 's/^floorplan: regions west to \([0-9.]*\) um, middle to \([0-9.]*\) um.*/\1 \2/p' \
  $(LAYOUT_DIR)/1_floorplan.log)
$(LAYOUT_DIR)/congestion_%.txt: $(LAYOUT_DIR)/%.odb flow/region_congestion.tcl
	test -n "$(congestion_columns)" || { echo "congestion: no column edges in $(LAYOUT_DIR)/1_floorplan.log"; exit 1; }
	$(call layout,flow/region_congestion.tcl,$(LAYOUT_DIR)/congestion_$*.log,SETUP_TCL=$(abspath $(SETUP)) \
	  IN=$(abspath $(LAYOUT_DIR)/$*) COLUMNS="$(congestion_columns)" STAGE=$(if $(filter 4_place,$*),place,route))
	grep "^congestion:" $(LAYOUT_DIR)/congestion_$*.log > $@
region-congestion: $(LAYOUT_DIR)/congestion_4_place.txt $(LAYOUT_DIR)/congestion_6_global_route.txt
	@cat $^

# Equivalence of the placed netlist, with scan, against the RTL
$(eval $(call content,equivalence,$(PLACED).odb $(PLACED).v $(RTL) $(LEVEL_SETTINGS) tools/bchd.mk tools/remove_scan_outputs.py))
$(BUILD)/equiv/result.txt: $(STAMPS)/equivalence.sum
	rm -f $@
	$(call equivalence,$(RTL),$(PLACED).v,$(SYNTH_DIR)/stages,$(shell sed -n 's/^set slow_libs {\(.*\)}/\1/p' $(SETUP)) $(shell sed -n 's/^set macro_libs {\(.*\)}/\1/p' $(SETUP)))
	echo "equivalent" > $@
equivalence: $(BUILD)/equiv/result.txt

# The same proof for the final netlist, with its clock trees, repairs and spares
$(BUILD)/equiv_final/result.txt: $(FINAL).v $(RTL) $(LEVEL_SETTINGS) tools/bchd.mk tools/remove_scan_outputs.py
	rm -f $@
	$(call equivalence,$(RTL),$(FINAL).v,$(SYNTH_DIR)/stages,$(shell sed -n 's/^set slow_libs {\(.*\)}/\1/p' $(SETUP)) $(shell sed -n 's/^set macro_libs {\(.*\)}/\1/p' $(SETUP)))
	echo "equivalent" > $@
$(BUILD)/equiv_final/result.txt: EQUIV_DIR = $(realpath $(BUILD))/equiv_final
equivalence-final: $(BUILD)/equiv_final/result.txt

# Continuous integration: synthesis through placement, its checks and the equivalence proof
ci-flow: check-flow check-layout equivalence picture

# Own checks: scan shift, unknowns after reset, layout targets
OWNCHECK := $(BUILD)/owncheck
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MEMORY_MODELS := sim/fakeram7_256x34.sv sim/fakeram7_64x28.sv
CHECK_NETLIST ?= $(PLACED).v
CHECK_CHAINS ?= $(CHAINS)
CHECK_DEF ?= $(PLACED).def
CHECK_RTL ?= $(RTL)
# --routed once CHECK_DEF is the routed layout, so that a DEF without wires fails
CHECK_ROUTED ?=

# Lane count of a level: BCHD_LANES from its RTL defines, else the RTL's default of eight
level_lanes = $(or $(patsubst BCHD_LANES=%,%,$(filter BCHD_LANES=%,$(call setting_of,rtl_defines,$(1)))),8)
LANES := $(call level_lanes,$(LEVEL))
OTHER_LEVEL := $(firstword $(filter-out $(LEVEL),$(LEVELS)))

.PHONY: scan-shift scan-shift-damaged reset-x reset-x-rtl reset-x-netlist reset-x-wrong-level check-targets own-checks

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	python3 scripts/scan_shift.py bench --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cell-models $(CELL_MODELS) --memories $(MEMORY_MODELS) --seed $(SIMULATION_SEED) --out $(OWNCHECK)/scan_shift
	$(call simulate,$(OWNCHECK)/scan_shift,scan_shift_tb,$(NETLIST_OPTIONS))
	python3 scripts/scan_shift.py verdict --out $(OWNCHECK)/scan_shift

# The same shift on a copy of the netlist whose slot 0 macro no longer sees test_mode, where the memory check
# must fail while every chain passes
scan-shift-damaged: $(CHECK_NETLIST) $(CHECK_CHAINS) tests/cases/scan_memory_damage.tsv
	python3 scripts/scan_shift.py bench --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cell-models $(CELL_MODELS) --memories $(MEMORY_MODELS) --seed $(SIMULATION_SEED) \
	  --damage tests/cases/scan_memory_damage.tsv --out $(OWNCHECK)/scan_shift_damaged
	$(call simulate,$(OWNCHECK)/scan_shift_damaged,scan_shift_tb,$(NETLIST_OPTIONS))
	status=0; python3 scripts/scan_shift.py verdict --out $(OWNCHECK)/scan_shift_damaged > $(OWNCHECK)/scan_shift_damaged/verdict.txt \
	  || status=$$?; cat $(OWNCHECK)/scan_shift_damaged/verdict.txt; \
	  test $$status -eq 1 || { echo "scan: the damaged netlist gave exit $$status, not a failed check"; exit 1; }; \
	  ! grep -q "^FAIL  chain" $(OWNCHECK)/scan_shift_damaged/verdict.txt \
	  || { echo "scan: a chain failed on the damaged netlist, so the memory check was not what failed"; exit 1; }

# RTL run with the level's defines: $(call reset_x_rtl,folder,lanes expected in CONFIG)
define reset_x_rtl
python3 scripts/reset_x.py files --rtl $(CHECK_RTL) --cell-models $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --memories $(MEMORY_MODELS) --lanes $(2) --out $(1)
$(call simulate,$(1),reset_x_tb,$(call simulation_defines,$(RTL_DEFINES)) $(call simulation_plusargs,lanes=$(2)))
endef

reset-x-rtl: $(CHECK_RTL) tests/reset_x_tb.sv
	$(call reset_x_rtl,$(OWNCHECK)/reset_x_rtl,$(LANES))
	python3 scripts/reset_x.py verdict --out $(OWNCHECK)/reset_x_rtl

# The netlist is the level's own, so it takes no defines, but CONFIG is still held to the level's lane count
reset-x-netlist: $(CHECK_NETLIST) tests/reset_x_tb.sv
	python3 scripts/reset_x.py files --netlist $(CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	  --memories $(MEMORY_MODELS) --lanes $(LANES) --out $(OWNCHECK)/reset_x_netlist
	$(call simulate,$(OWNCHECK)/reset_x_netlist,reset_x_tb,$(NETLIST_OPTIONS) $(call simulation_plusargs,lanes=$(LANES)))
	python3 scripts/reset_x.py verdict --out $(OWNCHECK)/reset_x_netlist

# The RTL run expecting the other level's lane count, which must fail on CONFIG and on nothing else. The bench
# counts the mismatch as a finding, so its error exit is expected too.
RESET_X_WRONG := $(OWNCHECK)/reset_x_wrong_level
reset-x-wrong-level: $(CHECK_RTL) tests/reset_x_tb.sv
	$(call reset_x_rtl,$(RESET_X_WRONG),$(call level_lanes,$(OTHER_LEVEL)))
	status=0; python3 scripts/reset_x.py verdict --out $(RESET_X_WRONG) > $(RESET_X_WRONG)/verdict.txt || status=$$?; \
	  cat $(RESET_X_WRONG)/verdict.txt; \
	  test $$status -eq 1 || { echo "reset X: $(OTHER_LEVEL)'s lane count gave exit $$status, not a failed check"; exit 1; }; \
	  grep -q "^FAIL  CONFIG\[7:0\] reads $(LANES) lanes" $(RESET_X_WRONG)/verdict.txt \
	  || { echo "reset X: CONFIG was not found wrong"; exit 1; }; \
	  ! grep "^FAIL  " $(RESET_X_WRONG)/verdict.txt | grep -v "^FAIL  CONFIG\|^FAIL  the bench counted 1 findings$$\|^FAIL  the simulator ended with status 1$$" \
	  || { echo "reset X: more than CONFIG failed"; exit 1; }

reset-x: reset-x-rtl reset-x-netlist

check-targets: $(CHECK_DEF)
	python3 scripts/check_targets.py --def $(CHECK_DEF) --setup $(SETUP_DIR)/setup.json $(CHECK_ROUTED)

own-checks: scan-shift scan-shift-damaged reset-x reset-x-wrong-level check-targets spares

# Sign-off groups that need only the sources, and the early check of the placed layout

.PHONY: model-test signoff-sources signoff-early test ci-model ci-mutants ci-coverage ci-bench ci-layout

model-test:
	python3 -m pytest -q tests/test_model.py

# The checks that need only the sources, each group in its own run and folder, so that they can go side by side
SOURCE_GROUPS := lock,design,bench coverage mutants
signoff-sources: $(foreach group,$(SOURCE_GROUPS),signoff-sources-$(subst $(comma),-,$(group)))
signoff-sources-%:
	signoff run $(SIGNOFF_CONFIG) --only $(subst -,$(comma),$*) --out build/signoff/sources_$(LEVEL)_$*

signoff-early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

# The test command of continuous integration. The checks that need only the sources run beside the flow, each
# side in order, and each side prints its time.
define timed
@start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(1); status=$$?; \
  echo "ci: $(LEVEL) $(1) took $$(($$(date +%s) - start)) s"; exit $$status
endef

test:
	$(MAKE) --no-print-directory --output-sync=recurse -j9 ci-model \
	  $(foreach level,$(LEVELS),ci-mutants-$(level) ci-coverage-$(level) ci-bench-$(level) ci-layout-$(level))

# Each part of a level runs in a make of that level
define ci_level
ci-mutants-$(1) ci-coverage-$(1) ci-bench-$(1) ci-layout-$(1):
	@$$(MAKE) --no-print-directory LEVEL=$(1) $$(patsubst %-$(1),%,$$@)
.PHONY: ci-mutants-$(1) ci-coverage-$(1) ci-bench-$(1) ci-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

ci-model:
	$(call timed,model-test unit-benches gate-mutants)

ci-mutants:
	$(call timed,signoff-sources-mutants)

ci-coverage:
	$(call timed,signoff-sources-coverage)

ci-bench:
	$(call timed,signoff-sources-lock-design-bench)

# The unit testbenches of mutants 7 and 15 of draw 1 belong to bchd's draw.
ci-layout:
	$(call timed,synth)
	$(call timed,place)
	$(call timed,check-flow check-layout picture)
	$(call timed,equivalence)
	$(call timed,signoff-early)
	$(call timed,own-checks)
	$(if $(filter bchd,$(LEVEL)),$(call timed,mutant-unit-tests))

# Layer RC against OpenRCX on the routed layout. The estimate is the router's own from its stored guides,
# and the extraction runs in OpenROAD on the routed DEF, as at sign-off.
RC_LAYOUT ?= $(FINAL)
RC_DIR := $(BUILD)/rc_correlation
OCCUPANCY_DIR := $(BUILD)/occupancy
$(RC_DIR)/nets.csv: $(RC_LAYOUT).odb $(RC_LAYOUT).def $(FUNC_SDC) $(SETUP) $(SETTINGS) $(HOOKS) flow/rc_correlation.tcl \
  $(USAGE_CORRECTION)
	@mkdir -p $(RC_DIR)
	$(call layout,flow/rc_correlation.tcl,$(RC_DIR)/estimate.log,$(layout_variables) STEP=estimate \
	  IN=$(abspath $(RC_LAYOUT)) OUT=$(abspath $(RC_DIR)))
	env $(layout_variables) STEP=extract IN=$(abspath $(RC_LAYOUT)) OUT=$(abspath $(RC_DIR)) \
	  openroad -no_init -threads 4 -exit flow/rc_correlation.tcl > $(RC_DIR)/extract.log 2>&1 \
	  || { grep -v "^read " $(RC_DIR)/extract.log | tail -30; exit 1; }
rc-correlation: $(RC_DIR)/nets.csv $(OCCUPANCY_DIR)/nets.csv
	python3 scripts/rc_correlation.py $< --setup $(SETUP_DIR)/setup.json --neighbours $(OCCUPANCY_DIR)/nets.csv

# Where the estimate departs from OpenRCX: global-route usage along the guides against the routed neighbours,
# and each net's error split into its length-and-layer and per-length factors
FACTORS_DIR := $(BUILD)/rc_factors
$(FACTORS_DIR)/guides.csv: $(FINAL).odb $(SETUP) $(SETTINGS) flow/rc_factors.tcl
	@mkdir -p $(FACTORS_DIR)
	$(call layout,flow/rc_factors.tcl,$(FACTORS_DIR)/factors.log,SETUP_TCL=$(abspath $(SETUP)) \
	  IN=$(abspath $(FINAL)) OUT=$(abspath $(FACTORS_DIR)))
rc-factors: $(RC_DIR)/nets.csv $(OCCUPANCY_DIR)/nets.csv $(FACTORS_DIR)/guides.csv
	python3 scripts/rc_factors.py $(RC_DIR)/nets.csv --neighbours $(OCCUPANCY_DIR)/nets.csv \
	  --guides $(FACTORS_DIR)/guides.csv --wire-length $(FACTORS_DIR)/wire_length.txt

# Values of the usage correction fitted on the current layout. The committed ones in flow/technology came from
# run 17 (commit 274a8ae), whose estimate had no correction.
usage-correction-fit: $(RC_DIR)/nets.csv $(FACTORS_DIR)/guides.csv
	python3 scripts/usage_correction.py fit $(RC_DIR)/nets.csv --guides $(FACTORS_DIR)/guides.csv \
	  --source "$(or $(FIT_SOURCE),the current layout)" --out $(BUILD)/usage_correction.csv

.PHONY: rc-factors usage-correction-fit

# Stage margins against the sign-off's setup slack at SS, timed in OpenROAD on its own SPEF
SIGNOFF_SPEF := build/signoff/$(LEVEL)/parasitics/SS.spef
MARGIN_DIR := $(BUILD)/stage_margins
$(MARGIN_DIR)/signoff_endpoints.csv: $(FINAL).def $(SIGNOFF_SPEF) $(FUNC_SDC) $(SETUP) flow/signoff_endpoints.tcl \
  flow/reports.tcl
	@test $(SIGNOFF_SPEF) -nt $(FINAL).def \
	  || { echo "stage margins: $(SIGNOFF_SPEF) is older than $(FINAL).def, sign off the final layout first"; exit 1; }
	@mkdir -p $(MARGIN_DIR)
	env $(layout_variables) IN=$(abspath $(FINAL)) SPEF=$(abspath $(SIGNOFF_SPEF)) OUT=$(abspath $@) \
	  openroad -no_init -threads 4 -exit flow/signoff_endpoints.tcl > $(MARGIN_DIR)/signoff_endpoints.log 2>&1 \
	  || { grep -v "^read " $(MARGIN_DIR)/signoff_endpoints.log | tail -30; exit 1; }
stage-margins: $(MARGIN_DIR)/signoff_endpoints.csv
	python3 scripts/stage_margins.py $(PLACED)_endpoints.csv $(CTS)_endpoints.csv $(GLOBAL_ROUTE)_endpoints.csv \
	  --signoff $<

.PHONY: rc-correlation stage-margins

# Neighbours of the routed wires, by layer: the share of their sides with another shape one or two tracks away
$(OCCUPANCY_DIR)/segments.csv: $(RC_LAYOUT).def $(SETUP) flow/wire_segments.tcl
	@mkdir -p $(OCCUPANCY_DIR)
	env SETUP_TCL=$(abspath $(SETUP)) IN=$(abspath $(RC_LAYOUT)) OUT=$(abspath $@) \
	  openroad -no_init -exit flow/wire_segments.tcl > $(OCCUPANCY_DIR)/segments.log 2>&1 \
	  || { tail -20 $(OCCUPANCY_DIR)/segments.log; exit 1; }
$(OCCUPANCY_DIR)/nets.csv: $(OCCUPANCY_DIR)/segments.csv scripts/neighbour_occupancy.py
	python3 scripts/neighbour_occupancy.py $< --json $(OCCUPANCY_DIR)/occupancy.json --nets $@ \
	  > $(OCCUPANCY_DIR)/table.txt || { cat $(OCCUPANCY_DIR)/table.txt; rm -f $@; exit 1; }
neighbour-occupancy: $(OCCUPANCY_DIR)/nets.csv
	@cat $(OCCUPANCY_DIR)/table.txt

# The sign-off's DRC on further draws of its windows, each in a folder of its own, four at a time, and the check
# that every window holding cells has been judged; windows with wires alone are reported. The draw favours
# windows with dense routing and follows the routed database, so a seed list covers what it does only on the
# layout it was chosen on. On release 3.0's layout seeds 1 to 32 judged all but two windows with cells, and
# scripts/drc_seed_screen.py found the seeds after 32 whose draws hold those two (record of runs 43 to 48).
# Seeds 1 to 48 did the same for release 2.0's layout. Each level's settings give its list.
DRC_BATCH := 4
DRC_LEFS = $(shell python3 -c "import json; d = json.load(open('$(SETUP_DIR)/setup.json')); \
  print(' '.join(d['cell_lefs'] + d['macro_lefs']))")
DRC_DIR := $(BUILD)/drc
drc-windows: $(GDS)
	rm -rf $(DRC_DIR) && mkdir -p $(DRC_DIR)
	@set -- $(DRC_SEEDS); while [ $$# -gt 0 ]; do \
	  for next in $$(seq 1 $(DRC_BATCH)); do \
	    [ $$# -gt 0 ] || break; run=$$1; shift; \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$run --out $(DRC_DIR)/seed$$run > $(DRC_DIR)/seed$$run.log 2>&1 & \
	  done; wait; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/$(LEVEL)/drc $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/drc) \
	  --json $(DRC_DIR)/windows.json > $(DRC_DIR)/windows.txt || { cat $(DRC_DIR)/windows.txt; exit 1; }
	$(PYTHON_EXE) scripts/drc_window_contents.py $(FINAL).def $(foreach lef,$(DRC_LEFS),--lef $(lef)) \
	  --windows $(DRC_DIR)/windows.json --table $(DRC_DIR)/contents.tsv --cells > $(DRC_DIR)/contents.txt \
	  || { cat $(DRC_DIR)/windows.txt $(DRC_DIR)/contents.txt; exit 1; }
	@grep -v "^  " $(DRC_DIR)/windows.txt; cat $(DRC_DIR)/contents.txt

# A short list of DRC seeds whose draws, with the whole sign-off run's own, hold every window with cells of the
# level's final layout: each seed's run is stopped once its windows are cut, and seeds are picked greedily.
# The list goes into the level's settings as drc_seeds.
DRC_COVER_DIR := $(BUILD)/drc_cover
DRC_COVER_FIRST ?= 1
DRC_COVER_LAST ?= 64
drc-seed-cover: $(GDS)
	@test -d build/signoff/$(LEVEL)/drc || { echo "drc seed cover: run the whole sign-off of $(LEVEL) first"; exit 1; }
	rm -rf $(DRC_COVER_DIR) && mkdir -p $(DRC_COVER_DIR)
	$(PYTHON_EXE) scripts/drc_window_contents.py $(FINAL).def $(foreach lef,$(DRC_LEFS),--lef $(lef)) \
	  --table $(DRC_COVER_DIR)/contents.tsv > $(DRC_COVER_DIR)/contents.txt
	$(PYTHON_EXE) scripts/drc_seed_cover.py --config $(SIGNOFF_CONFIG) --out $(DRC_COVER_DIR)/runs \
	  --contents $(DRC_COVER_DIR)/contents.tsv --judged build/signoff/$(LEVEL)/drc --first $(DRC_COVER_FIRST) \
	  --last $(DRC_COVER_LAST) --parallel 8 --json $(DRC_COVER_DIR)/draws.json

.PHONY: neighbour-occupancy drc-windows drc-seed-cover


# Clocks at the macros on the sign-off's parasitics: insertion at each clock pin against the registers that
# feed the macro, setup and hold into it, and its clock gate's enable, at SS and FF
MACRO_CLOCKS_DIR := $(BUILD)/macro_clocks
macro-clocks: $(FINAL).def
	@for corner in SS FF; do test build/signoff/$(LEVEL)/parasitics/$$corner.spef -nt $(FINAL).def \
	  || { echo "macro clocks: the sign-off's $$corner.spef is missing or older than $(FINAL).def"; exit 1; }; done
	@mkdir -p $(MACRO_CLOCKS_DIR)
	@for corner in SS FF; do \
	  env SETUP_TCL=$(abspath $(SETUP)) IN=$(abspath $(FINAL)) CORNER=$$corner \
	    SPEF=$(abspath build/signoff/$(LEVEL)/parasitics)/$$corner.spef SDC=$(abspath $(FUNC_SDC)) \
	    openroad -no_init -threads 4 -exit flow/macro_clocks.tcl > $(MACRO_CLOCKS_DIR)/$$corner.log 2>&1 \
	    || { grep -v "^read \|STA-1212" $(MACRO_CLOCKS_DIR)/$$corner.log | tail -10; exit 1; }; \
	  grep "^macro clock:" $(MACRO_CLOCKS_DIR)/$$corner.log; \
	done > $(MACRO_CLOCKS_DIR)/macro_clocks.part || exit 1; \
	  mv $(MACRO_CLOCKS_DIR)/macro_clocks.part $(MACRO_CLOCKS_DIR)/macro_clocks.txt
	@cat $(MACRO_CLOCKS_DIR)/macro_clocks.txt

.PHONY: macro-clocks

# Power of a whole sign-off run by category, macro, unit and cell class, from its own figures and instance table
POWER_RUN ?= build/signoff/$(LEVEL)
power-breakdown:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py $(POWER_RUN) --json $(BUILD)/power/breakdown.json > $(BUILD)/power/breakdown.txt \
	  || { cat $(BUILD)/power/breakdown.txt; exit 1; }
	@cat $(BUILD)/power/breakdown.txt

.PHONY: power-breakdown

# Hand-made mutants of the refresh logic, since the sign-off's draw of mutants falls on none of its lines. Each
# mutant runs the tests in turn until one fails; the unchanged RTL runs them all.
REFRESH_MUTANTS_DIR := $(BUILD)/refresh_mutants
REFRESH_MUTANTS ?= tests/cases/refresh_mutants.tsv
REFRESH_MUTANT_RUNS := refresh:15 collisions:13 registers:11 register_reset:9 core_reset:7
refresh-mutants: $(DESIGN) $(RTL) $(REFRESH_MUTANTS) scripts/refresh_mutants.py
	rm -rf $(REFRESH_MUTANTS_DIR)
	python3 scripts/refresh_mutants.py files --design $(DESIGN) --mutants $(REFRESH_MUTANTS) \
	  --models $(MEMORY_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(REFRESH_MUTANTS_DIR)
	$(call mutant_benches,$(REFRESH_MUTANTS_DIR),$(REFRESH_MUTANT_RUNS))
	python3 scripts/refresh_mutants.py verdict --out $(REFRESH_MUTANTS_DIR)

# Hand-made mutants of the CORRECTED_MAX logic, since the sign-off's draw of mutants falls on few of its lines
CORRECTED_MAX_MUTANTS_DIR := $(BUILD)/corrected_max_mutants
CORRECTED_MAX_MUTANTS ?= tests/cases/corrected_max_mutants.tsv
CORRECTED_MAX_MUTANT_RUNS := corrected_max:17 collisions:13 register_reset:9 core_reset:7 registers:11
corrected-max-mutants: $(DESIGN) $(RTL) $(CORRECTED_MAX_MUTANTS) scripts/refresh_mutants.py
	rm -rf $(CORRECTED_MAX_MUTANTS_DIR)
	python3 scripts/refresh_mutants.py files --design $(DESIGN) --mutants $(CORRECTED_MAX_MUTANTS) \
	  --models $(MEMORY_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(CORRECTED_MAX_MUTANTS_DIR)
	$(call mutant_benches,$(CORRECTED_MAX_MUTANTS_DIR),$(CORRECTED_MAX_MUTANT_RUNS))
	python3 scripts/refresh_mutants.py verdict --out $(CORRECTED_MAX_MUTANTS_DIR)

.PHONY: refresh-mutants corrected-max-mutants

# Hand-off views, their check at a top, and the hand-off folder of the routed layout
HANDOFF_LAYOUT := $(FINAL)
HANDOFF_GDS := $(GDS)
HANDOFF_CONFIG := $(LEVEL)
HANDOFF_RC_DIR := $(RC_DIR)
HANDOFF_SPARES := $(SPARES_DIR)/final/spares.csv
$(HANDOFF_SPARES): $(FINAL).def $(PLACED)_spares.tsv scripts/spares.py
	@mkdir -p $(@D)
	python3 scripts/spares.py --def $(FINAL).def --planned $(PLACED)_spares.tsv --setup $(SETUP_DIR)/setup.json \
	  --csv $@.part --json $(@D)/spares.json && mv $@.part $@

# Release 2.1's abstract, written as the hand-off writes it, against the new one: the controller's top places
# the block by it, so it must not change
RELEASE_2_1_VIEWS := build/release_2_1/views
HANDOFF_ABSTRACT := $(VIEWS_DIR)/abstract.txt
$(RELEASE_2_1_VIEWS)/bchd.lef: $(RELEASE_2_1_DEF) $(SETUP) flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)/work
	env SETUP_TCL=$(abspath $(SETUP)) IN=$(abspath $(RELEASE_2_1_DIR))/bchd VIEWS=$(abspath $(@D)) WORK=$(abspath $(@D))/work \
	  STEP=layout CORNER=SS openroad -no_init -threads 4 -exit flow/views.tcl > $(@D)/work/layout.log 2>&1 \
	  || { tail -20 $(@D)/work/layout.log; exit 1; }
$(HANDOFF_ABSTRACT): $(RELEASE_2_1_VIEWS)/bchd.lef $(VIEWS_DIR)/views.sha256
	cmp $(RELEASE_2_1_VIEWS)/bchd.lef $(VIEWS_DIR)/bchd.lef
	echo "bchd.lef equals release 2.1's, sha256 $$(sha256sum < $(VIEWS_DIR)/bchd.lef | cut -c1-64)" > $@
	cat $@
# The derivative has an outline of its own, so only bchd's abstract is held to release 2.1's
HANDOFF_ECO := $(if $(filter bchd,$(LEVEL)),$(HANDOFF_ABSTRACT))
include flow/handoff.mk

# CORRECTED_MAX: metal-only ECO on the routed layout of release 2.0, included by the top Makefile

ECO_NAME := corrected_max
ECO_DIR := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_GATES := eco/$(ECO_NAME)/gates.tsv
ECO_ASSIGNMENT := eco/$(ECO_NAME)/assignment.tsv
ECO_PLAN := $(ECO_DIR)/plan
ECO_LAYOUT := $(ECO_DIR)/layout/8_eco
ECO_GDS := $(ECO_DIR)/layout/bchd.gds
ECO_CHAINS := $(ECO_PLAN)/scan_chains.txt
ECO_TWIN := $(ECO_DIR)/netlist/bchd.v
ECO_CONFIG := signoff/bchd_corrected_max.toml
ECO_LEFS = $(shell python3 -c "import json; d = json.load(open('$(SETUP_DIR)/setup.json')); \
  print(' '.join([d['tech_lef']] + d['cell_lefs'] + d['macro_lefs']))")
# Release 2.0's final DEF, as signed off in runs 32, 34 and 35
RELEASE_2_0_SHA256 := c172f0660b19402c610d3d1e937814e19e417611a5109f82751f3139287014a4

.PHONY: eco-source eco-plan eco eco-gds eco-netlist eco-signoff eco-own-checks eco-sources-signoff eco-new-paths \
  eco-rc-correlation eco-drc-windows eco-mutants eco-picture

# Patched copy of the RTL, testbench and model, with a design.json that points at it
$(eval $(call content,eco_source,$(RTL) tb/bchd_tb.sv tb/bchd_tb.f model/bchd_model.py design.json $(ECO_PATCHES) \
  scripts/eco_design.py))
$(ECO_DESIGN): $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model sim design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $@ --root $(ECO_SOURCE)
$(ECO_RTL): $(ECO_DESIGN) ;
eco-source: $(ECO_DESIGN)

# The plan: each gate of the change on a free spare, the hops of chain 7 and the nets to route. The start must be
# release 2.0's final layout, and the assignment must be the one that the plan records.
$(eval $(call content,eco_plan,$(FINAL).def $(PLACED)_spares.tsv $(CHAINS) $(ECO_GATES) $(ECO_ASSIGNMENT) \
  scripts/eco_spares.py))
$(ECO_PLAN)/edit.tcl: $(STAMPS)/eco_plan.sum
	@mkdir -p $(@D)
	@echo "$(RELEASE_2_0_SHA256)  $(FINAL).def" | sha256sum --quiet -c \
	  || { echo "eco: $(FINAL).def is not the final layout of release 2.0"; exit 1; }
	python3 scripts/eco_spares.py plan --def $(FINAL).def --lef $(ECO_LEFS) --gates $(ECO_GATES) \
	  --spares $(PLACED)_spares.tsv --chains $(CHAINS) --assignment $(@D)/assignment.tsv --tcl $@.part \
	  --nets $(@D)/nets.txt --paths $(@D)/paths.tcl --chains-out $(ECO_CHAINS) | tee $(@D)/plan.txt
	cmp -s $(@D)/assignment.tsv $(ECO_ASSIGNMENT) \
	  || { echo "eco: the assignment differs from $(ECO_ASSIGNMENT)"; diff $(ECO_ASSIGNMENT) $(@D)/assignment.tsv | head; exit 1; }
	mv $@.part $@
$(ECO_PLAN)/nets.txt $(ECO_PLAN)/paths.tcl $(ECO_CHAINS): $(ECO_PLAN)/edit.tcl ;
eco-plan: $(ECO_PLAN)/edit.tcl

# The ECO on the routed database: connections, a route of the changed nets alone, the splice of their wiring
# into the patched DEF, and the database of the result with its own check
$(eval $(call content,eco_layout,$(FINAL).odb $(ECO_PLAN)/edit.tcl $(ECO_PLAN)/nets.txt $(SETUP) $(SETTINGS) $(HOOKS) \
  flow/eco/metal_only.tcl flow/eco/metal_final.tcl scripts/eco_splice.py $(ECO_HOOKS)))
$(ECO_LAYOUT).odb: $(STAMPS)/eco_layout.sum
	@mkdir -p $(@D)
	$(call layout,flow/eco/metal_only.tcl,$(ECO_LAYOUT)_route.log,SETUP_TCL=$(abspath $(SETUP)) ECO_HOOKS=$(ECO_HOOKS) IN=$(abspath $(FINAL)) \
	  EDIT=$(abspath $(ECO_PLAN)/edit.tcl) NETS=$(abspath $(ECO_PLAN)/nets.txt) OUT=$(abspath $(ECO_LAYOUT)))
	@grep "^eco:" $(ECO_LAYOUT)_route.log
	python3 scripts/eco_splice.py --patched $(ECO_LAYOUT)_patched.def --scratch $(ECO_LAYOUT)_scratch.def \
	  --nets $(ECO_PLAN)/nets.txt --out $(ECO_LAYOUT)_spliced.def \
	  --guides $(ECO_LAYOUT)_start.guide $(ECO_LAYOUT)_scratch.guide --guides-out $(ECO_LAYOUT)_spliced.guide
	$(call layout,flow/eco/metal_final.tcl,$(ECO_LAYOUT).log,SETUP_TCL=$(abspath $(SETUP)) ECO_HOOKS=$(ECO_HOOKS) \
	  IN=$(abspath $(ECO_LAYOUT))_spliced OUT=$(abspath $(ECO_LAYOUT)))
	@grep "^eco:" $(ECO_LAYOUT).log
$(ECO_LAYOUT).def $(ECO_LAYOUT).v: $(ECO_LAYOUT).odb ;
eco: $(ECO_LAYOUT).odb

$(eval $(call content,eco_gds,$(ECO_LAYOUT).def $(SETUP) flow/stream_gds.py))
$(ECO_GDS): $(STAMPS)/eco_gds.sum
	python3 flow/stream_gds.py --def $(ECO_LAYOUT).def --setup $(SETUP_DIR)/setup.json --top bchd \
	  --black-box 'fakeram7_.*' --out $@
eco-gds: $(ECO_GDS)

# The netlist twin of the edit: release 2.0's synthesized netlist with the same gates, named as the spares
$(eval $(call content,eco_twin,$(NETLIST) $(ECO_GATES) $(ECO_ASSIGNMENT) scripts/eco_spares.py))
$(ECO_TWIN): $(STAMPS)/eco_twin.sum
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py netlist --netlist $(NETLIST) --lef $(ECO_LEFS) --gates $(ECO_GATES) \
	  --assignment $(ECO_ASSIGNMENT) --out $@
eco-netlist: $(ECO_TWIN)

# A plain resynthesis of the patched RTL, and the sign-off's equivalence of the ECO's netlist against it
ECO_RESYNTH := $(ECO_DIR)/resynth/bchd.v
$(ECO_RESYNTH): $(ECO_DESIGN) $(FUNC_SDC) $(SETUP) tools/synthesis.tcl
	$(call synthesize,$(SETUP),$(FUNC_SDC),$(@D),$(ECO_RTL))
eco-resynthesis-equiv: $(ECO_RESYNTH) $(ECO_LAYOUT).odb $(ECO_GDS) $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only equiv -D synth=$(ECO_RESYNTH) --out build/signoff/corrected_max_resynth

.PHONY: eco-resynthesis-equiv

# Sign-off of the ECO, and the own checks on its netlist and layout
eco-signoff: $(ECO_LAYOUT).odb $(ECO_GDS) $(ECO_DESIGN) $(ECO_TWIN)
	signoff run $(ECO_CONFIG)

eco-own-checks: $(ECO_LAYOUT).odb $(ECO_DESIGN) $(ECO_CHAINS)
	$(MAKE) --no-print-directory scan-shift reset-x check-targets CHECK_RTL="$(ECO_RTL)" OWNCHECK=build/owncheck_eco \
	  CHECK_NETLIST=$(ECO_LAYOUT).v CHECK_DEF=$(ECO_LAYOUT).def CHECK_CHAINS=$(ECO_CHAINS) CHECK_ROUTED=--routed
	@mkdir -p $(ECO_DIR)/spares
	python3 scripts/spares.py --def $(ECO_LAYOUT).def --planned $(PLACED)_spares.tsv --setup $(SETUP_DIR)/setup.json \
	  --assignment $(ECO_ASSIGNMENT) --csv $(ECO_DIR)/spares/spares.csv --json $(ECO_DIR)/spares/spares.json

# The ECO's checks that need only the patched sources, for continuous integration
eco-sources-signoff: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/corrected_max_sources

eco_rc_variables = RC_LAYOUT=$(ECO_LAYOUT) RC_DIR=$(ECO_DIR)/rc_correlation OCCUPANCY_DIR=$(ECO_DIR)/occupancy
eco-rc-correlation: $(ECO_LAYOUT).odb
	$(MAKE) --no-print-directory rc-correlation $(eco_rc_variables)

# Layers that the ECO changed and held, from the old and new wires of the routed nets
ECO_LAYERS := $(ECO_DIR)/changed_layers.txt
$(ECO_LAYERS): $(ECO_LAYOUT).def $(ECO_PLAN)/nets.txt scripts/eco_changed_area.py
	python3 scripts/eco_changed_area.py --start $(FINAL).def --final $(ECO_LAYOUT).def --nets $(ECO_PLAN)/nets.txt \
	  --json $(ECO_DIR)/changed.json --layers $@

# Release 2.0's abstract, written as the hand-off writes it, against the ECO's: the controller's top places the
# block by it, so a metal-only change must leave it as it was
RELEASE_2_0_VIEWS := build/views_2_0
$(RELEASE_2_0_VIEWS)/bchd.lef: $(FINAL).def $(SETUP) flow/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)/work
	env SETUP_TCL=$(abspath $(SETUP)) IN=$(abspath $(FINAL)) VIEWS=$(abspath $(@D)) WORK=$(abspath $(@D))/work \
	  STEP=layout CORNER=SS openroad -no_init -threads 4 -exit flow/views.tcl > $(@D)/work/layout.log 2>&1 \
	  || { tail -20 $(@D)/work/layout.log; exit 1; }
ECO_ABSTRACT := $(ECO_DIR)/abstract.txt
$(ECO_ABSTRACT): $(RELEASE_2_0_VIEWS)/bchd.lef $(VIEWS_DIR)/views.sha256
	cmp $(RELEASE_2_0_VIEWS)/bchd.lef $(VIEWS_DIR)/bchd.lef
	echo "bchd.lef equals release 2.0's, sha256 $$(sha256sum < $(VIEWS_DIR)/bchd.lef | cut -c1-64)" > $@
	cat $@
eco-abstract: $(ECO_ABSTRACT)

# The estimate and extraction alone, for the hand-off's figures. The make below has RC_DIR set to the ECO's
# folder and builds the file by the top Makefile's rule, so this rule must not stand there too.
ifneq ($(RC_DIR),$(ECO_DIR)/rc_correlation)
$(ECO_DIR)/rc_correlation/nets.csv: $(ECO_LAYOUT).odb
	$(MAKE) --no-print-directory $@ $(eco_rc_variables)
endif

.PHONY: eco-abstract

# The sign-off's DRC on further draws of its windows over the ECO's layout, three at a time, until every window
# that holds a wire of a routed net has been judged. The windows around them are reported.
ECO_DRC_DIR := $(ECO_DIR)/drc
ECO_DRC_LAST_SEED := 36
eco-drc-windows: $(ECO_GDS)
	@mkdir -p $(ECO_DRC_DIR)
	python3 scripts/eco_changed_area.py --start $(FINAL).def --final $(ECO_LAYOUT).def --nets $(ECO_PLAN)/nets.txt \
	  --json $(ECO_DRC_DIR)/changed.json
	@seed=0; while :; do \
	  for next in 1 2 3; do \
	    run=$$((seed + next)); \
	    signoff run $(ECO_CONFIG) --only drc --seed $$run --out $(ECO_DRC_DIR)/seed$$run > $(ECO_DRC_DIR)/seed$$run.log 2>&1 & \
	  done; wait; seed=$$((seed + 3)); \
	  $(PYTHON_EXE) scripts/drc_windows.py build/signoff/bchd_corrected_max/drc $$(seq -f "$(ECO_DRC_DIR)/seed%g/drc" 1 $$seed) \
	    --json $(ECO_DRC_DIR)/windows.json --changed $(ECO_DRC_DIR)/changed.json --inner-only > $(ECO_DRC_DIR)/windows.txt \
	    && break; \
	  if [ $$seed -ge $(ECO_DRC_LAST_SEED) ]; then cat $(ECO_DRC_DIR)/windows.txt; exit 1; fi; \
	done; grep -v "^  " $(ECO_DRC_DIR)/windows.txt; echo "eco drc: seeds 1 to $$seed"

# Setup and hold of the new paths and scan hops in both modes at SS, TT and FF, on the sign-off's parasitics
ECO_PATHS_DIR := $(ECO_DIR)/new_paths
eco-new-paths: $(ECO_LAYOUT).odb $(ECO_PLAN)/paths.tcl
	@mkdir -p $(ECO_PATHS_DIR)
	@for mode in func shift; do for corner in SS TT FF; do \
	  env SETUP_TCL=$(abspath $(SETUP)) CONES=$(abspath $(ECO_PLAN)/paths.tcl) CORNER=$$corner MODE=$$mode \
	    IN=$(abspath $(ECO_LAYOUT)) SPEF=$(abspath build/signoff/bchd_corrected_max/parasitics)/$$corner.spef \
	    SDC=$(abspath constraints/bchd_$$mode.sdc) openroad -no_init -threads 4 -exit flow/eco/new_paths.tcl \
	    > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 || { tail -5 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep "^new paths:" $(ECO_PATHS_DIR)/$${mode}_$$corner.log; \
	done; done

# Picture of the ECO's corner of the register block, with its routed nets and used spares
ECO_SPARES = $(shell awk -F'\t' 'NR > 2 { print $$3 }' $(ECO_ASSIGNMENT))
$(ECO_LAYOUT).png: $(ECO_LAYOUT).def $(ECO_PLAN)/nets.txt flow/eco/picture.tcl
	SETUP_TCL=$(abspath $(SETUP)) DEF=$(abspath $(ECO_LAYOUT).def) NETS=$(abspath $(ECO_PLAN)/nets.txt) \
	  SPARES="$(ECO_SPARES)" AREA="116 86 162 116" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1
eco-picture: $(ECO_LAYOUT).png
	convert $< -resize 800x -colors 256 doc/images/bchd_corrected_max.png

# Hand-made mutants of the new logic against the patched testbench, beside the refresh mutants
ECO_MUTANTS_DIR := $(ECO_DIR)/mutants
ECO_MUTANTS ?= tests/cases/corrected_max_mutants.tsv
ECO_MUTANT_RUNS ?= corrected_max:17 collisions:13 register_reset:9 core_reset:7 registers:11
eco-mutants: $(ECO_DESIGN) $(ECO_MUTANTS) scripts/refresh_mutants.py
	rm -rf $(ECO_MUTANTS_DIR)
	python3 scripts/refresh_mutants.py files --design $(ECO_DESIGN) --mutants $(ECO_MUTANTS) \
	  --models $(MEMORY_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --out $(ECO_MUTANTS_DIR)
	$(call mutant_benches,$(ECO_MUTANTS_DIR),$(ECO_MUTANT_RUNS))
	python3 scripts/refresh_mutants.py verdict --out $(ECO_MUTANTS_DIR)

# Hand-off of the released layout: its views, their check at a top, and the hand-off folder

.PHONY: views check-views spef-against-signoff handoff

VIEW_CORNERS := SS TT FF
CHECK_CORNERS := SS FF
VIEW_WORK = $(VIEWS_DIR)/work
CHECK_VIEWS_DIR = $(VIEWS_DIR)/check
HANDOFF_DIR ?= $(BUILD)/handoff
# Checksums of the views' inputs, kept with the main flow's unless a build elsewhere names its own folder
VIEWS_STAMPS ?= $(STAMPS)

# $(call session,script,log,variables): an OpenROAD session on four threads
define session
env $(3) openroad -no_init -threads 4 -exit $(1) > $(2) 2>&1 || { grep -v "^read \|STA-1212" $(2) | tail -30; exit 1; }
endef

view_variables = SETUP_TCL=$(abspath $(SETUP)) IN=$(abspath $(HANDOFF_LAYOUT)) VIEWS=$(abspath $(VIEWS_DIR)) \
  WORK=$(abspath $(VIEW_WORK))

flow_stamps := $(STAMPS)
STAMPS := $(VIEWS_STAMPS)
$(eval $(call content,views,$(HANDOFF_LAYOUT).def $(HANDOFF_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(SETUP) $(SETUP_DIR)/layer_rc.tcl $(SETTINGS) \
  flow/views.tcl))
$(eval $(call content,check_views,$(VIEWS_DIR)/views.sha256 $(SETUP) $(SETTINGS) flow/check_views.tcl))
STAMPS := $(flow_stamps)

# Views, all written by OpenROAD from the routed DEF: the abstract, netlist and OpenRCX parasitics in one
# session, then the resolved constraints of each mode and the timing models, one corner a session. The
# models read the functional constraints without the port loads, which the model writer would count twice,
# and the delays of the input ports' own wires from a session of the same corner without port drivers.
$(VIEWS_DIR)/views.sha256: $(VIEWS_STAMPS)/views.sum
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEW_WORK)
	cp $(HANDOFF_GDS) $(VIEWS_DIR)/bchd.gds
	$(call session,flow/views.tcl,$(VIEW_WORK)/layout.log,$(view_variables) STEP=layout CORNER=SS)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,\
	  $(call session,flow/views.tcl,$(VIEW_WORK)/$(mode)_$(corner).log,$(view_variables) STEP=constraints \
	    CORNER=$(corner) MODE=$(mode) SDC=$(abspath $(if $(filter func,$(mode)),$(FUNC_SDC),$(SHIFT_SDC))))$(newline)))
	grep -v "^set_load" $(FUNC_SDC) > $(VIEW_WORK)/bchd_model.sdc
	grep -v "^set_driving_cell" $(VIEW_WORK)/bchd_model.sdc > $(VIEW_WORK)/bchd_wires.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call session,flow/views.tcl,$(VIEW_WORK)/wires_$(corner).log,$(view_variables) \
	  STEP=wires CORNER=$(corner) SDC=$(abspath $(VIEW_WORK)/bchd_wires.sdc))$(newline)\
	  $(call session,flow/views.tcl,$(VIEW_WORK)/model_$(corner).log,$(view_variables) \
	  STEP=model CORNER=$(corner) SDC=$(abspath $(VIEW_WORK)/bchd_model.sdc))$(newline))
	rm -f $(VIEW_WORK)/*.sdf
	cd $(VIEWS_DIR) && sha256sum bchd.* bchd_* > views.sha256
	@cat $@
views: $(VIEWS_DIR)/views.sha256

# The views at a top, against the block's flat timing at SS and FF. The result is written only on a pass.
check_variables = SETUP_TCL=$(abspath $(SETUP)) VIEWS=$(abspath $(VIEWS_DIR)) OUT=$(abspath $(CHECK_VIEWS_DIR))
$(CHECK_VIEWS_DIR)/result.txt: $(VIEWS_STAMPS)/check_views.sum
	rm -rf $(CHECK_VIEWS_DIR) && mkdir -p $(CHECK_VIEWS_DIR)
	$(foreach corner,$(CHECK_CORNERS),$(call session,flow/check_views.tcl,$(CHECK_VIEWS_DIR)/flat_$(corner).log,\
	  $(check_variables) STEP=flat CORNER=$(corner))$(newline))
	env $(check_variables) STEP=top openroad -no_init -threads 4 -exit flow/check_views.tcl \
	  > $(CHECK_VIEWS_DIR)/top.log 2>&1; status=$$?; grep "^check_views:" $(CHECK_VIEWS_DIR)/top.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_views: PASS" $(CHECK_VIEWS_DIR)/top.log; then \
	    grep -v "^read \|STA-1212" $(CHECK_VIEWS_DIR)/top.log | grep -v "^check_views:" | tail -5; \
	    echo "check-views: failed, see $(CHECK_VIEWS_DIR)/top.log"; exit 1; fi
	grep "^check_views:" $(CHECK_VIEWS_DIR)/top.log > $@
check-views: $(CHECK_VIEWS_DIR)/result.txt

# The views' parasitics against the sign-off's own extraction of the same layout, net by net. The sign-off
# must have run on this layout first.
SIGNOFF_PARASITICS := build/signoff/$(HANDOFF_CONFIG)/parasitics
$(VIEWS_DIR)/spef_against_signoff.txt: $(VIEWS_DIR)/views.sha256 scripts/compare_spef.py
	@for corner in $(VIEW_CORNERS); do test $(SIGNOFF_PARASITICS)/$$corner.spef -nt $(HANDOFF_LAYOUT).def \
	  || { echo "views: $(SIGNOFF_PARASITICS)/$$corner.spef is missing or older than $(HANDOFF_LAYOUT).def, sign off first"; \
	    exit 1; }; done
	rm -f $@
	status=0; for corner in $(VIEW_CORNERS); do echo "$$corner:"; \
	  python3 scripts/compare_spef.py $(VIEWS_DIR)/bchd_$$corner.spef $(SIGNOFF_PARASITICS)/$$corner.spef || status=1; \
	done > $@.part; cat $@.part; test $$status -eq 0 && mv $@.part $@
spef-against-signoff: $(VIEWS_DIR)/spef_against_signoff.txt

# Hand-off folder: the checked views, the technology set-up, the cell lists with the spare list, the
# correlation records and their figures, and a manifest. Nothing here is committed.
handoff: $(CHECK_VIEWS_DIR)/result.txt $(VIEWS_DIR)/spef_against_signoff.txt $(HANDOFF_RC_DIR)/nets.csv \
  $(MARGIN_DIR)/signoff_endpoints.csv $(HANDOFF_SPARES) $(HANDOFF_ECO)
	python3 scripts/handoff.py --views $(VIEWS_DIR) --check $(CHECK_VIEWS_DIR)/result.txt --setup $(SETUP_DIR) \
	  --def $(HANDOFF_LAYOUT).def --spares $(HANDOFF_SPARES) $(if $(HANDOFF_ECO),--eco $(HANDOFF_ECO)) \
	  --record runs/rc_correlation.rst runs/stage_margins.rst \
	  --figures $(HANDOFF_RC_DIR)/nets.csv $(MARGIN_DIR)/signoff_endpoints.csv $(PLACED)_endpoints.csv $(CTS)_endpoints.csv \
	    $(GLOBAL_ROUTE)_endpoints.csv $(VIEWS_DIR)/spef_against_signoff.txt $(CHECK_VIEWS_DIR)/result.txt \
	  --out $(HANDOFF_DIR)

define newline


endef

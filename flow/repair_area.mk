# Cell area growth from stage to stage, by the repair behind it, from the stage DEFs. The paths are spelled
# out here so that the include may stand anywhere in the Makefile.
REPAIR_AREA_DIR := $(BUILD)/repair_area
REPAIR_AREA_DEFS := $(foreach stage,3_power_grid 4_place 5_cts 6_global_route 7_route 8_repair,$(BUILD)/layout/$(stage).def)
REPAIR_AREA_INPUTS := $(REPAIR_AREA_DEFS) constraints/bchd_func.sdc $(BUILD)/flow/setup/setup.tcl flow/repair_area.tcl

$(REPAIR_AREA_DIR)/stage_area.csv: $(REPAIR_AREA_INPUTS)
	@mkdir -p $(REPAIR_AREA_DIR)
	rm -f $(REPAIR_AREA_DIR)/stage_area.csv $(REPAIR_AREA_DIR)/changes_*.csv
	env SETUP_TCL=$(abspath $(BUILD)/flow/setup/setup.tcl) SDC=$(abspath constraints/bchd_func.sdc) \
	  LAYOUT=$(abspath $(BUILD)/layout) OUT=$(abspath $(REPAIR_AREA_DIR)) \
	  openroad -no_init -threads 4 -exit flow/repair_area.tcl > $(REPAIR_AREA_DIR)/repair_area.log 2>&1 \
	  || { rm -f $@; grep -v "^\[WARNING STA-1212\]" $(REPAIR_AREA_DIR)/repair_area.log | tail -30; exit 1; }

repair-area: $(REPAIR_AREA_DIR)/stage_area.csv
	python3 scripts/repair_area.py $(REPAIR_AREA_DIR) > $(REPAIR_AREA_DIR)/table.txt; status=$$?; \
	  cat $(REPAIR_AREA_DIR)/table.txt; exit $$status

.PHONY: repair-area

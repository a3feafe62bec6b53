SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
export BUILD

# An explicit list replaces the files of design.json, for example RTL_FILES="rtl/hog_pkg.sv ..."
RTL_FILES ?=
export RTL_FILES

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit

RTL_SOURCES := $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(wildcard design.json rtl/*.sv))
KIT_SETTINGS := flow/kit.tcl flow/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc

.DEFAULT_GOAL := place
.PHONY: synth scan floorplan pdn place check_floorplan clean_flow

# Each stage keeps its log and fails with its last lines shown.
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(RTL_SOURCES) flow/synth.tcl flow/kit.tcl flow/abc_delay.script flow/remove_buffers.v
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/synth.v flow/scan.tcl $(KIT_SETTINGS) constraints/func.sdc
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/scan.odb flow/floorplan.tcl $(KIT_SETTINGS)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl $(KIT_SETTINGS)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement repairs in the functional mode, then the shift mode is checked and timed on the same database.
place: $(BUILD)/placed.odb $(BUILD)/reports/placed_shift_summary.txt
$(BUILD)/placed.odb: $(BUILD)/pdn.odb flow/place.tcl $(KIT_SETTINGS) $(SDC)
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
$(BUILD)/reports/placed_shift_summary.txt: $(BUILD)/placed.odb flow/check_mode.tcl constraints/shift.sdc
	$(call run_stage,place_shift,MODE=shift STAGE=placed $(OPENROAD) flow/check_mode.tcl)

# Holds the placed design and the flow settings to the floorplan and scan targets.
check_floorplan: $(BUILD)/placed.odb
	$(call run_stage,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl)
	@cat $(BUILD)/reports/check_floorplan.txt

clean_flow:
	rm -rf $(BUILD)/synth.v $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/reports $(BUILD)/logs

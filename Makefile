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
.PHONY: stitch cts groute droute eco final gds picture signoff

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

# Scan chains are stitched by location on the placed design, ahead of the clock tree.
stitch: $(BUILD)/stitched.odb
$(BUILD)/stitched.odb: $(BUILD)/placed.odb flow/scan_stitch.tcl $(KIT_SETTINGS) constraints/func.sdc
	$(call run_stage,stitch,$(OPENROAD) flow/scan_stitch.tcl)

cts: $(BUILD)/cts.odb $(BUILD)/reports/cts_shift_summary.txt
$(BUILD)/cts.odb: $(BUILD)/stitched.odb flow/cts.tcl $(KIT_SETTINGS) $(SDC)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
$(BUILD)/reports/cts_shift_summary.txt: $(BUILD)/cts.odb flow/report_mode.tcl constraints/shift.sdc
	$(call run_stage,cts_shift,MODE=shift STAGE=cts $(OPENROAD) flow/report_mode.tcl)

groute: $(BUILD)/groute.odb $(BUILD)/reports/groute_shift_summary.txt
$(BUILD)/groute.odb: $(BUILD)/cts.odb flow/global_route.tcl $(KIT_SETTINGS) $(SDC)
	$(call run_stage,groute,$(OPENROAD) flow/global_route.tcl)
$(BUILD)/reports/groute_shift_summary.txt: $(BUILD)/groute.odb flow/report_mode.tcl constraints/shift.sdc
	$(call run_stage,groute_shift,MODE=shift STAGE=groute $(OPENROAD) flow/report_mode.tcl)

# Detailed routing runs on 8 threads.
ROUTE_THREADS ?= 8
droute: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(BUILD)/groute.odb flow/detail_route.tcl $(KIT_SETTINGS)
	$(call run_stage,droute,$(subst -threads 4,-threads $(ROUTE_THREADS),$(OPENROAD)) flow/detail_route.tcl)

# The last timing misses are repaired on the routed database against its extracted corners.
$(BUILD)/routed_slow.spef: $(BUILD)/routed.odb flow/extract.tcl $(KIT_SETTINGS)
	$(call run_stage,extract_routed,STAGE=routed $(OPENROAD) flow/extract.tcl)

eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(BUILD)/routed_slow.spef flow/eco.tcl $(KIT_SETTINGS) $(SDC)
	$(call run_stage,eco,$(subst -threads 4,-threads $(ROUTE_THREADS),$(OPENROAD)) flow/eco.tcl)

# The final database, DEF and netlist are written before extraction, which would drop the router's patches.
final: $(BUILD)/final.odb $(BUILD)/reports/final_shift_summary.txt
$(BUILD)/final.odb: $(BUILD)/eco.odb flow/final.tcl $(KIT_SETTINGS) $(SDC)
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
$(BUILD)/reports/final_shift_summary.txt: $(BUILD)/final.odb flow/report_mode.tcl constraints/shift.sdc
	$(call run_stage,final_shift,MODE=shift STAGE=final $(OPENROAD) flow/report_mode.tcl)

PYTHON ?= python3
gds: $(BUILD)/final.gds
$(BUILD)/final_unfilled.gds: $(BUILD)/final.odb flow/gds.py
	$(call run_stage,gds,$(PYTHON) flow/gds.py $(BUILD)/final.def $(BUILD)/final_unfilled.gds)

# METAL FILL
# Activ, GatPoly and metal fill go into the streamed top cell, and sign-off reads the filled GDS.
FILL_THREADS ?= 4
$(BUILD)/final.gds: $(BUILD)/final_unfilled.gds flow/fill.py
	$(call run_stage,fill,FILL_THREADS=$(FILL_THREADS) $(PYTHON) flow/fill.py $< $@)

# Layout pictures of the placed and the routed design
picture: $(BUILD)/reports/placed.png $(BUILD)/reports/routed.png
$(BUILD)/placed.def: $(BUILD)/cts.odb flow/export_def.tcl
	$(call run_stage,placed_def,STAGE=cts DEF=$(BUILD)/placed.def $(OPENROAD) flow/export_def.tcl)
$(BUILD)/reports/placed.png: $(BUILD)/placed.def flow/picture.py
	$(call run_stage,picture_placed,$(PYTHON) flow/picture.py $(BUILD)/placed.def $@)
$(BUILD)/reports/routed.png: $(BUILD)/final.gds flow/picture.py
	$(call run_stage,picture_routed,$(PYTHON) flow/picture.py $(BUILD)/final.gds $@)

# The own checks run even when the sign-off run fails, and either failure fails the target.
signoff: $(BUILD)/final.gds $(BUILD)/reports/final_shift_summary.txt $(BUILD)/reports/routed.png
	signoff run signoff/hog_detector.toml -j $(SIGNOFF_JOBS); status=$$?; \
	$(MAKE) checks || status=1; \
	exit $$status

clean_flow:
	rm -rf $(BUILD)/synth.v $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/reports $(BUILD)/logs

# VERIFICATION AND CI
# Each signoff run gets its own output folder, since a run empties it first.
SIGNOFF_CONFIG := signoff/hog_detector.toml
SIGNOFF_JOBS ?= 8

cases:
	python3 model/make_cases.py
	python3 model/check_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

ci:
	$(MAKE) cases
	git diff --exit-code -- tests/cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function
	$(MAKE) place check_floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early
	@echo "ci: 6 passed, 0 failed"

.PHONY: cases bench mutants early ci

# OWN CHECKS
# Each check writes $(CHECK_REPORTS)/NAME.txt, which ends in PASS or holds a FAIL line. A check whose tool stops
# abnormally or runs out of time gets its FAIL line here, so it never reads as a pass. The checks read the final
# files as they are and never rebuild them.
CHECK_REPORTS ?= $(BUILD)/reports/checks
CHECK_WORK ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
export CHECK_REPORTS CHECK_WORK CHECK_THREADS

define run_check
	@mkdir -p $(CHECK_REPORTS) $(CHECK_WORK)
	@rm -f $(CHECK_REPORTS)/$(1).txt
	@echo "check_$(1): $(CHECK_WORK)/$(1).log"
	@timeout $(2) $(3) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; \
	report=$(CHECK_REPORTS)/$(1).txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $$report 2>/dev/null; then \
	  echo "FAIL: stopped with exit code $$status, see $(CHECK_WORK)/$(1).log" >> $$report; \
	elif [ $$status -eq 0 ] && { grep -q '^FAIL' $$report || [ "$$(tail -n 1 $$report)" != PASS ]; }; then \
	  echo "FAIL: the report gives no verdict" >> $$report; \
	  status=1; \
	fi; \
	cat $$report; \
	exit $$status
endef

check_reset_x:
	$(call run_check,reset_x,600,tclsh checks/reset_x.tcl)

check_scan:
	$(call run_check,scan,7200,tclsh checks/scan.tcl)

check_layout:
	$(call run_check,layout,14400,tclsh checks/layout.tcl)

check_straps:
	$(call run_check,straps,600,$(CHECK_PYTHON) checks/straps.py)

check_paths:
	$(call run_check,paths,3600,openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/paths.tcl)

# The checks run one after another, and every one runs even after a failure.
OWN_CHECKS := check_reset_x check_scan check_layout check_straps check_paths
checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

.PHONY: checks $(OWN_CHECKS)

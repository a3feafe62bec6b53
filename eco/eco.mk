# LEVEL-END MARKER ECO
# The release 1.1 sources stay as they are. The ECO's patches are applied, in a fixed order, to a copy of the sources
# under $(ECO)/src, whose design.json names the patched files by their paths from the project's root.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH_ORDER := design rtl model cases tb
ECO_PATCHES := $(foreach name,$(ECO_PATCH_ORDER),$(wildcard eco/$(name).patch))
ECO_SOURCE_FILES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f | sort)

eco_sources: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(call stamp,eco_sources,$(ECO_SOURCE_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco_sources: $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done

.PHONY: eco_sources

# MARKER CASES
# eco/cases.patch is written by the patched model and holds new files only: marked.hex for every released case and
# the marker case. The recipe fails if the patched generator changes a released case file by one byte.
ECO_CASES_WORK := $(ECO)/cases

eco_cases:
	rm -rf $(ECO_CASES_WORK)
	mkdir -p $(ECO_CASES_WORK)/a/tests $(ECO_CASES_WORK)/b/tests
	cp -r tests/cases $(ECO_CASES_WORK)/a/tests/
	cp -r model $(ECO_CASES_WORK)/
	patch -s -p1 -d $(ECO_CASES_WORK) --no-backup-if-mismatch < eco/model.patch
	python3 $(ECO_CASES_WORK)/model/make_cases.py --out $(ECO_CASES_WORK)/b/tests/cases
	python3 $(ECO_CASES_WORK)/model/check_model.py $(ECO_CASES_WORK)/b/tests/cases/*/
	cd $(ECO_CASES_WORK) && for file in $$(cd a && find tests/cases -type f | sort); do \
	  cmp a/$$file b/$$file || { echo "eco_cases: the patched model changes the released $$file"; exit 1; }; \
	done
	cd $(ECO_CASES_WORK) && { diff -ruN a/tests/cases b/tests/cases || test $$? -eq 1; } \
	  | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > $(CURDIR)/eco/cases.patch

# Like CI's check on tests/cases: the committed patch must be what the patched model writes now.
eco_cases_check: eco_cases
	git diff --exit-code -- eco/cases.patch

.PHONY: eco_cases eco_cases_check

# PATCHED SYNTHESIS
# The frozen synthesis script on the patched copy, with the files in the order that the copy's design.json gives.
ECO_SYNTH := $(ECO)/synth
eco_synth: $(ECO_SYNTH)/synth.v
$(ECO_SYNTH)/synth.v: $(call stamp,eco_synth,$(STAMPS)/eco_sources $(ECO_SRC)/design.json eco/design_files.tcl flow/synth.tcl flow/kit.tcl flow/abc_delay.script flow/remove_buffers.v,YOSYS)
	$(call run_stage,eco_synth,BUILD=$(ECO_SYNTH) RTL_FILES="$$(tclsh eco/design_files.tcl $(ECO_SRC))" $(YOSYS) -c flow/synth.tcl)

.PHONY: eco_synth

# ENDPOINT COMPARISON
# Both netlists are read into OpenROAD and dumped pin by pin, so that names are spelled as the database spells them.
# The comparison writes the patch description and its size before the ECO runs.
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_TOOLS := eco/eco_netlist.py eco/dump_netlist.tcl
eco_diff: $(ECO)/diff/patch.txt
$(ECO)/diff/patch.txt: $(call stamp,eco_diff,$(STAMPS)/synth $(STAMPS)/eco_synth $(BUILD)/synth.v $(ECO_SYNTH)/synth.v eco/eco_diff.py $(ECO_TOOLS) $(KIT_SETTINGS),OPENROAD PYTHON)
	@mkdir -p $(ECO)/diff
	$(call run_stage,eco_dump_release,NETLIST_SOURCE=$(BUILD)/synth.v NETLIST_DUMP=$(ECO)/diff/release.net $(OPENROAD) eco/dump_netlist.tcl)
	$(call run_stage,eco_dump_patched,NETLIST_SOURCE=$(ECO_SYNTH)/synth.v NETLIST_DUMP=$(ECO)/diff/patched.net $(OPENROAD) eco/dump_netlist.tcl)
	$(call run_stage,eco_diff,$(PYTHON) eco/eco_diff.py $(ECO_LIBERTY) $(ECO)/diff/release.net $(ECO)/diff/patched.net $(ECO)/diff)
	@cat $(ECO)/diff/eco_diff.txt | head -n 9

# PATCH
# The plan lays the patch onto the start database, the edit script applies it, and the patched database is then held
# equal to the patched netlist at every endpoint.
eco_patch: $(ECO)/patched.odb
$(ECO)/patched.odb: $(call stamp,eco_patch,$(STAMPS)/eco_diff $(STAMPS)/final $(STAMPS)/stitch $(ECO)/diff/patch.txt $(BUILD)/final_unfilled.odb $(BUILD)/reports/scan_chains.txt $(BUILD)/reports/scan_chain_order.txt eco/eco_plan.py eco/eco_patch.tcl eco/eco_verify.py $(ECO_TOOLS) $(KIT_SETTINGS),OPENROAD PYTHON)
	@mkdir -p $(ECO)/plan $(ECO)/reports
	$(call run_stage,eco_dump_start,NETLIST_SOURCE=$(BUILD)/final_unfilled.odb NETLIST_DUMP=$(ECO)/start.net $(OPENROAD) eco/dump_netlist.tcl)
	$(call run_stage,eco_plan,$(PYTHON) eco/eco_plan.py $(ECO_LIBERTY) $(ECO)/diff/patched.net $(ECO)/start.net $(ECO)/diff/patch.txt $(BUILD)/reports/scan_chains.txt $(BUILD)/reports/scan_chain_order.txt $(ECO)/plan)
	$(call run_stage,eco_patch,$(OPENROAD) eco/eco_patch.tcl)
	$(call run_stage,eco_dump_patch,NETLIST_SOURCE=$(ECO)/patched.odb NETLIST_DUMP=$(ECO)/patched.net $(OPENROAD) eco/dump_netlist.tcl)
	$(call run_stage,eco_verify,$(PYTHON) eco/eco_verify.py $(ECO_LIBERTY) $(ECO)/diff/patched.net $(ECO)/patched.net $(ECO)/diff/patch.txt $(ECO)/plan)
	cp $(ECO)/plan/scan_chains.txt $(ECO)/plan/scan_chain_order.txt $(ECO)/reports/
	@cat $(ECO)/plan/plan.txt | head -n 9

# PLACEMENT
# The new cells keep off the start's routed Metal1 and need a free Metal2 landing above each pin (eco/pin_access.py).
# Every net whose pins changed is routed again, one that only lost pins too: its old wire would keep a stub to each
# removed pin, whose Metal1 alone is below the minimum area.
ECO_PLACE_TOOLS := eco/eco_place.tcl eco/wire_blockages.py eco/pin_access.tcl eco/pin_access.py eco/def_wires.py
eco_place: $(ECO)/placed.odb
$(ECO)/placed.odb $(ECO)/placed.def $(ECO)/route_nets.txt &: $(call stamp,eco_place,$(STAMPS)/eco_patch $(ECO)/patched.odb $(ECO)/patched.net $(ECO)/start.net $(ECO)/touched_nets.txt $(BUILD)/final_unfilled.def $(ECO_PLACE_TOOLS) $(KIT_SETTINGS),OPENROAD PYTHON)
	$(PYTHON) eco/wire_blockages.py $(BUILD)/final_unfilled.def $(ECO)/start_wires.txt
	cp $(ECO)/touched_nets.txt $(ECO)/route_nets.txt
	$(call run_stage,eco_place,PYTHON=$(PYTHON) WIRE_BLOCKAGES=$(ECO)/start_wires.txt $(OPENROAD) eco/eco_place.tcl)

# HELD ROUTE
# Only the listed nets are routed, in a scratch database where every other net's wires, RECT patches included, are
# special wires that the routers cannot move (eco/held_route.tcl, on the detailed router's 8 threads); their wiring and any antenna diodes
# are spliced into the edited DEF, which becomes the stage's database.
# $(call held_route,NAME,EDITED_DEF,NETS,DATABASE)
ECO_HELD_TOOLS := eco/held_route.sh eco/held_route.tcl eco/held_patches.py eco/splice_def.py eco/def_wires.py eco/load_def.tcl
define held_route
	BUILD=$(BUILD) PYTHON=$(PYTHON) ROUTE_OPENROAD="$(subst -threads 4,-threads $(ROUTE_THREADS),$(OPENROAD))" eco/held_route.sh $(1) $(2) $(3)
	$(call run_stage,$(1)_splice,$(PYTHON) eco/splice_def.py $(2) $(ECO)/held/$(1)_routed.def $(ECO)/held/$(1)_routed.def.nets $(ECO)/held/$(1)_spliced.def)
	$(call run_stage,$(1)_load,HELD_NAME=$(1) HELD_DEF=$(ECO)/held/$(1)_spliced.def HELD_DB=$(4) $(OPENROAD) eco/load_def.tcl)
	@cat $(ECO)/reports/$(1)_summary.txt
endef

eco_route: $(ECO)/routed.odb
$(ECO)/routed.odb: $(call stamp,eco_route,$(STAMPS)/eco_place $(ECO)/placed.def $(ECO)/route_nets.txt $(ECO_HELD_TOOLS) $(KIT_SETTINGS),OPENROAD PYTHON ROUTE_THREADS)
	$(call held_route,route,$(ECO)/placed.def,$(ECO)/route_nets.txt,$@)

.PHONY: eco_diff eco_patch eco_place eco_route

# REPAIR
# The routed ECO is extracted by the flow's own script and repaired against both corners; the nets whose pins,
# cells or places changed are then routed again by the held route. A second round repeats the repair on the first
# round's routed and extracted result, whose new wires the first round could only estimate.
$(ECO)/routed_slow.spef $(ECO)/routed_fast.spef &: $(call stamp,eco_extract,$(STAMPS)/eco_route $(ECO)/routed.odb flow/extract.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_extract,BUILD=$(ECO) STAGE=routed $(OPENROAD) flow/extract.tcl)

ECO_SETUP_MARGIN_FIRST := 0.25
ECO_SETUP_MARGIN_SECOND := 0.36
# The worst path into the record data is worked until its estimated slack reaches 0.40 ns: release 1.1's 0.342 ns
# and the 58 ps by which run 11's final extraction read it slower than its last repair's estimate.
ECO_RECORD_SLACK := 0.40
ECO_REPAIR_INPUTS := eco/eco_repair.tcl eco/wire_blockages.py eco/pin_access.tcl eco/pin_access.py $(ECO_HELD_TOOLS) $(ECO)/start.net $(KIT_SETTINGS) $(SDC)
$(ECO)/repaired.odb: $(call stamp,eco_repair,$(STAMPS)/eco_route $(STAMPS)/eco_extract $(ECO)/routed.odb $(ECO)/routed_slow.spef $(ECO)/routed_fast.spef $(ECO_REPAIR_INPUTS),OPENROAD PYTHON ROUTE_THREADS ECO_SETUP_MARGIN_FIRST ECO_RECORD_SLACK)
	$(call run_stage,eco_repair,PYTHON=$(PYTHON) REPAIR_FROM=routed REPAIR_TO=repaired REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN_FIRST) REPAIR_RECORD_SLACK=$(ECO_RECORD_SLACK) $(OPENROAD) eco/eco_repair.tcl)
	$(call held_route,repaired_route,$(ECO)/repaired_edit.def,$(ECO)/repaired_route_nets.txt,$@)

$(ECO)/repaired_slow.spef $(ECO)/repaired_fast.spef &: $(call stamp,eco_extract_repaired,$(STAMPS)/eco_repair $(ECO)/repaired.odb flow/extract.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_extract_repaired,BUILD=$(ECO) STAGE=repaired $(OPENROAD) flow/extract.tcl)

eco_repair: $(ECO)/eco.odb
$(ECO)/eco.odb: $(call stamp,eco_repair_again,$(STAMPS)/eco_repair $(STAMPS)/eco_extract_repaired $(ECO)/repaired.odb $(ECO)/repaired_slow.spef $(ECO)/repaired_fast.spef $(ECO_REPAIR_INPUTS),OPENROAD PYTHON ROUTE_THREADS ECO_SETUP_MARGIN_SECOND ECO_RECORD_SLACK)
	$(call run_stage,eco_repair_again,PYTHON=$(PYTHON) REPAIR_FROM=repaired REPAIR_TO=eco REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN_SECOND) REPAIR_RECORD_SLACK=$(ECO_RECORD_SLACK) $(OPENROAD) eco/eco_repair.tcl)
	$(call held_route,eco_route,$(ECO)/eco_edit.def,$(ECO)/eco_route_nets.txt,$@)

# FINAL VIEWS
# The flow's final script on the repaired ECO database gives the same files as for the release, under $(ECO).
eco_final: $(ECO)/final_unfilled.odb
$(ECO)/final_unfilled.odb $(ECO)/final_unfilled.def $(ECO)/final.v $(ECO)/final_slow.spef $(ECO)/final_fast.spef &: $(call stamp,eco_final,$(STAMPS)/eco_repair_again $(ECO)/eco.odb flow/final.tcl $(KIT_SETTINGS) $(SDC),OPENROAD)
	$(call run_stage,eco_final,BUILD=$(ECO) $(OPENROAD) flow/final.tcl)
	@cat $(ECO)/reports/final_summary.txt

.PHONY: eco_repair eco_final

# RECORD DATA PATHS
# The worst setup path of each database, and the worst into the registered record data, which the marker must
# leave as it was in the release.
eco_timing: $(ECO)/reports/record_data_timing.txt
$(ECO)/reports/record_data_timing.txt: $(call stamp,eco_timing,$(STAMPS)/final $(STAMPS)/eco_final $(BUILD)/final_unfilled.odb $(BUILD)/final_slow.spef $(ECO)/final_unfilled.odb $(ECO)/final_slow.spef eco/eco_timing.tcl $(KIT_SETTINGS) constraints/func.sdc,OPENROAD)
	@rm -f $@
	$(call run_stage,eco_timing_release,TIMING_LABEL=release TIMING_FOLDER=$(BUILD) TIMING_REPORT=$@ $(OPENROAD) eco/eco_timing.tcl)
	$(call run_stage,eco_timing_eco,TIMING_LABEL=eco TIMING_FOLDER=$(ECO) TIMING_REPORT=$@ $(OPENROAD) eco/eco_timing.tcl)
	@cat $@

.PHONY: eco_timing

# NON-DEFAULT SPACING
# How close the new wires come to held wires of the clock trunks' non-default rule, which the held route and
# sign-off's routing check hold only to the LEF's spacing (eco/ndr_spacing.py), and the same measure on release 1.1,
# whose router held the rules itself.
eco_ndr_spacing: $(ECO)/reports/ndr_spacing.txt $(BUILD)/reports/ndr_spacing.txt
	@cat $^
$(ECO)/reports/ndr_spacing.txt: $(call stamp,eco_ndr_spacing,$(STAMPS)/eco_final $(ECO)/final_unfilled.def eco/ndr_spacing.py eco/def_wires.py,PYTHON)
	$(PYTHON) eco/ndr_spacing.py $(ECO)/final_unfilled.def $@ $(ECO)/held/route_routed.def.nets $(ECO)/held/repaired_route_routed.def.nets $(ECO)/held/eco_route_routed.def.nets
$(BUILD)/reports/ndr_spacing.txt: $(call stamp,ndr_spacing,$(STAMPS)/final $(BUILD)/final_unfilled.def eco/ndr_spacing.py eco/def_wires.py,PYTHON)
	$(PYTHON) eco/ndr_spacing.py $(BUILD)/final_unfilled.def $@ all

.PHONY: eco_ndr_spacing

# FROZEN EXCEPTIONS
# The except list of the ECO's [frozen] table names the cells that the plan removes and the flops that it adds. make
# eco_frozen writes it into the configuration, and eco_frozen_check fails when the committed list differs.
eco_frozen: $(ECO)/patched.odb
	$(PYTHON) eco/frozen_except.py $(ECO)/plan/removed_cells.txt $(ECO)/plan/new_cells.txt signoff/hog_detector_eco.toml

eco_frozen_check: eco_frozen
	git diff --exit-code -- signoff/hog_detector_eco.toml

.PHONY: eco_frozen eco_frozen_check

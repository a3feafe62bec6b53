# ECO DOWNSTREAM STAGES
# The ECO stages end in the unfilled database, its DEF and netlist, and its extraction under $(ECO), the files that
# the final stage writes for release 1.1. From there the frozen scripts run unchanged with BUILD=$(ECO), and every
# stage below reruns only when the content of its inputs changes.
ECO_SIGNOFF_CONFIG := signoff/hog_detector_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/hog_detector_eco

# METAL FILL
# The keep-out comes from the ECO's own critical nets and wires, never from release 1.1's list.
$(ECO)/fill_keepout.txt: $(call stamp,eco_fill_keepout,$(ECO)/final_unfilled.odb $(ECO)/final_slow.spef flow/fill_keepout.tcl $(KIT_SETTINGS) constraints/func.sdc,OPENROAD)
	$(call run_stage,eco_fill_keepout,BUILD=$(ECO) $(OPENROAD) flow/fill_keepout.tcl)

$(ECO)/final_unfilled.gds: $(call stamp,eco_gds,$(ECO)/final_unfilled.def flow/gds.py,PYTHON)
	$(call run_stage,eco_gds,BUILD=$(ECO) $(PYTHON) flow/gds.py $(ECO)/final_unfilled.def $@)

$(ECO)/metal_fill.txt $(ECO)/front_fill.gds &: $(call stamp,eco_fill,$(ECO)/final_unfilled.gds $(ECO)/fill_keepout.txt flow/fill.py,PYTHON FILL_THREADS)
	$(call run_stage,eco_fill,BUILD=$(ECO) FILL_THREADS=$(FILL_THREADS) $(PYTHON) flow/fill.py $(ECO)/final_unfilled.gds $(ECO)/fill_keepout.txt $(ECO)/metal_fill.txt $(ECO)/front_fill.gds)

$(ECO)/final.odb $(ECO)/final.def &: $(call stamp,eco_fill_database,$(ECO)/final_unfilled.odb $(ECO)/metal_fill.txt flow/metal_fill.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_fill_database,BUILD=$(ECO) $(OPENROAD) flow/metal_fill.tcl)

$(ECO)/final.gds: $(call stamp,eco_filled_gds,$(ECO)/final.def $(ECO)/front_fill.gds flow/gds.py,PYTHON)
	$(call run_stage,eco_filled_gds,BUILD=$(ECO) $(PYTHON) flow/gds.py $(ECO)/final.def $@ $(ECO)/front_fill.gds)

# SHIFT SUMMARY AND PICTURE
$(ECO)/reports/final_shift_summary.txt: $(call stamp,eco_final_shift,$(ECO)/final.odb flow/report_mode.tcl $(KIT_SETTINGS) constraints/shift.sdc,OPENROAD)
	$(call run_stage,eco_final_shift,BUILD=$(ECO) MODE=shift STAGE=final $(OPENROAD) flow/report_mode.tcl)

$(ECO)/reports/routed.png: $(call stamp,eco_picture_routed,$(ECO)/final_unfilled.gds flow/picture.py,PYTHON)
	$(call run_stage,eco_picture_routed,BUILD=$(ECO) $(PYTHON) flow/picture.py $(ECO)/final_unfilled.gds $@)

# FILL TIMING
$(ECO)/fill_grounded_slow.spef $(ECO)/fill_grounded_fast.spef &: $(call stamp,eco_fill_grounded,$(ECO)/final.odb flow/fill_grounded.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_fill_grounded,BUILD=$(ECO) $(OPENROAD) flow/fill_grounded.tcl)

# Arguments: parasitics name, mode, corner, SPEF
define eco_fill_timing_rule
$(ECO)/reports/fill_$(1)_$(2)_$(3).txt: $$(call stamp,eco_fill_$(1)_$(2)_$(3),$(4) $(ECO)/final.odb flow/worst_paths.tcl flow/path_groups.tcl $(KIT_SETTINGS) constraints/$(2).sdc,OPENROAD)
	$$(call run_stage,eco_fill_$(1)_$(2)_$(3),BUILD=$(ECO) MODE=$(2) CORNER=$(3) PARASITICS=$(4) PARASITICS_NAME=fill_$(1) $$(OPENROAD) flow/worst_paths.tcl)
endef
ECO_FILL_TIMING :=
$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(eval $(call eco_fill_timing_rule,unfilled,$(mode),$(corner),$(ECO)/final_$(corner).spef)) \
  $(eval $(call eco_fill_timing_rule,grounded,$(mode),$(corner),$(ECO)/fill_grounded_$(corner).spef)) \
  $(eval ECO_FILL_TIMING += $(ECO)/reports/fill_unfilled_$(mode)_$(corner).txt $(ECO)/reports/fill_grounded_$(mode)_$(corner).txt)))

# HAND-OFF VIEWS
ECO_VIEWS := $(ECO)/views
ECO_VIEW_WORK := $(ECO)/view_work
ECO_VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/hog_detector_$(mode)_slow_1p08V_125C.lib $(ECO_VIEWS)/hog_detector_$(mode)_fast_1p32V_m40C.lib)
ECO_VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/hog_detector_$(mode).sdc)
ECO_PATH_REPORT := $(ECO_VIEWS)/hog_detector_path_report.rst

$(ECO_VIEWS)/hog_detector.gds: $(call stamp,eco_view_gds,$(ECO)/final.gds)
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO)/final.gds $@

$(ECO_VIEW_WORK)/hog_detector_access.lef $(ECO_VIEWS)/hog_detector.v $(ECO_VIEWS)/hog_detector_power.v &: $(call stamp,eco_view_abstract,$(ECO)/final.odb flow/view_abstract.tcl $(KIT_SETTINGS),OPENROAD)
	@mkdir -p $(ECO_VIEWS)
	$(call run_stage,eco_view_abstract,BUILD=$(ECO) $(OPENROAD) flow/view_abstract.tcl)

$(ECO_VIEWS)/hog_detector.lef: $(call stamp,eco_view_antenna,$(ECO_VIEW_WORK)/hog_detector_access.lef $(ECO)/final.odb flow/view_antenna.tcl flow/antenna_areas.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_view_antenna,BUILD=$(ECO) ABSTRACT_LEF=$(ECO_VIEW_WORK)/hog_detector_access.lef $(OPENROAD) flow/view_antenna.tcl)

$(ECO_VIEW_WORK)/final_slow.spef $(ECO_VIEW_WORK)/final_fast.spef &: $(call stamp,eco_view_extract,$(ECO)/final.odb flow/view_extract.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_view_extract,BUILD=$(ECO) $(OPENROAD) flow/view_extract.tcl)

$(ECO_VIEW_WORK)/range_slow.tcl: $(call stamp,eco_view_range_slow,$(ECO_VIEW_WORK)/final_slow.spef $(ECO)/final.odb flow/view_range.tcl $(KIT_SETTINGS) constraints/func.sdc,OPENROAD)
	$(call run_stage,eco_view_range_slow,BUILD=$(ECO) CORNER=slow SPEF=$(ECO_VIEW_WORK)/final_slow.spef $(OPENROAD) flow/view_range.tcl)
$(ECO_VIEW_WORK)/range_fast.tcl: $(call stamp,eco_view_range_fast,$(ECO_VIEW_WORK)/final_fast.spef $(ECO)/final.odb flow/view_range.tcl $(KIT_SETTINGS) constraints/func.sdc,OPENROAD)
	$(call run_stage,eco_view_range_fast,BUILD=$(ECO) CORNER=fast SPEF=$(ECO_VIEW_WORK)/final_fast.spef $(OPENROAD) flow/view_range.tcl)

# Arguments: mode, corner, corner name
define eco_view_liberty_rule
$(ECO_VIEWS)/hog_detector_$(1)_$(3).lib: $$(call stamp,eco_view_liberty_$(1)_$(2),$(ECO_VIEW_WORK)/final_$(2).spef $(ECO_VIEW_WORK)/range_$(2).tcl $(ECO)/final.odb flow/view_liberty.tcl $(KIT_SETTINGS) constraints/view_$(1).sdc,OPENROAD)
	$$(call run_stage,eco_view_liberty_$(1)_$(2),BUILD=$(ECO) MODE=$(1) CORNER=$(2) SPEF=$(ECO_VIEW_WORK)/final_$(2).spef $$(OPENROAD) flow/view_liberty.tcl)
endef
$(foreach mode,$(VIEW_MODES), \
  $(eval $(call eco_view_liberty_rule,$(mode),slow,slow_1p08V_125C)) \
  $(eval $(call eco_view_liberty_rule,$(mode),fast,fast_1p32V_m40C)))

$(ECO_VIEWS)/hog_detector_%.sdc: $(call stamp,eco_view_sdc,$(foreach mode,$(VIEW_MODES),constraints/view_$(mode).sdc))
	@mkdir -p $(ECO_VIEWS)
	cp constraints/view_$*.sdc $@

eco_views: $(ECO_VIEWS)/hog_detector.gds $(ECO_VIEWS)/hog_detector.lef $(ECO_VIEWS)/hog_detector.v $(ECO_VIEWS)/hog_detector_power.v $(ECO_VIEW_LIBERTY) $(ECO_VIEW_SDC)

# The ECO's sign-off parasitics and path report come from the ECO's own sign-off run.
eco_views_spef:
	@for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  spef=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "eco_views_spef: missing $$spef"; exit 1; fi; \
	  cp $$spef $(ECO_VIEWS)/hog_detector_$$corner.spef || exit 1; \
	done

eco_path_report: $(ECO)/final.odb $(ECO_SIGNOFF_OUT)/report.json
	@mkdir -p $(ECO_VIEWS)
	$(call run_stage,eco_path_report,BUILD=$(ECO) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) PATH_REPORT=$(ECO_PATH_REPORT) $(OPENROAD) flow/path_report.tcl)

# Release 1.2 is the one handed over, so its views take views/ and doc/path_report.rst.
update_eco_views: $(ECO_VIEWS)/hog_detector.lef $(ECO_VIEW_LIBERTY)
	cp $^ views/
	cp $(ECO_PATH_REPORT) doc/path_report.rst

# TRIAL TOP LEVEL
$(ECO)/trial_top/result.txt: $(call stamp,eco_trial_top,$(ECO_VIEWS)/hog_detector.lef flow/trial_top.tcl $(KIT_SETTINGS),OPENROAD)
	$(call run_stage,eco_trial_top,BUILD=$(ECO) TRIAL_TOP_LEF=$(ECO_VIEWS)/hog_detector.lef $(OPENROAD) flow/trial_top.tcl)

eco_gds: $(ECO)/final.gds
eco_fill_timing: $(ECO_FILL_TIMING)
eco_trial_top: $(ECO)/trial_top/result.txt
eco_picture: $(ECO)/reports/routed.png

# Everything that the ECO's sign-off run and own checks read, short of the run itself
eco_layout: $(ECO_SRC)/design.json $(ECO)/synth/synth.v $(ECO)/final.gds $(ECO)/reports/final_shift_summary.txt \
  $(ECO)/reports/routed.png eco_views $(ECO)/trial_top/result.txt $(ECO_FILL_TIMING)

.PHONY: eco_gds eco_fill_timing eco_views eco_views_spef eco_path_report update_eco_views eco_trial_top eco_picture eco_layout

signoff: eco_layout

# ECO OWN CHECKS
# The own checks of release 1.1 run again on the ECO's files, with the patched design, the ECO's sign-off run and the
# committed views of release 1.2. The record path check compares the ECO with release 1.1 and belongs to this set.
# Every setting that the checks read is given here, since the release's values reach the sub-make exported.
ECO_CHECK_SETTINGS = BUILD=$(ECO) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) DESIGN_JSON=$(ECO_SRC)/design.json \
  CHECK_REPORTS=$(ECO)/reports/checks CHECK_WORK=$(ECO)/checks TRIAL_TOP_LEF=$(ECO_VIEWS)/hog_detector.lef \
  COMMITTED_VIEWS=views COMMITTED_PATH_REPORT=doc/path_report.rst \
  RELEASE_BUILD=$(BUILD) RELEASE_SIGNOFF_OUT=$(SIGNOFF_OUT) OWN_CHECKS="$(OWN_CHECKS) check_record_path"
ECO_CHECKS_MAKE = $(MAKE) checks $(ECO_CHECK_SETTINGS)
ECO_CHECK_MAKE = $(MAKE) check_$* $(ECO_CHECK_SETTINGS)

eco_checks:
	$(ECO_CHECKS_MAKE)

# One ECO check alone, for example make eco_check_scan
eco_check_%:
	$(ECO_CHECK_MAKE)

# The worst setup path into the registered record data, of release 1.1 and of the ECO, each on its final database
# with the parasitics of its own sign-off run. It runs only within the ECO's set, which names release 1.1's files.
check_record_path:
	$(call run_check,record_path,1800,env RELEASE_BUILD=$(RELEASE_BUILD) RELEASE_SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT) tclsh checks/record_path.tcl)

.PHONY: eco_checks check_record_path

# LEVEL-END MARKER ECO
# The release 1.1 sources stay as they are. The ECO's patches are applied, in a fixed order, to a copy of the sources
# under $(ECO)/src, whose design.json names the patched files by their paths from the project's root.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH_ORDER := design rtl model cases tb
ECO_PATCHES := $(foreach name,$(ECO_PATCH_ORDER),$(wildcard eco/$(name).patch))
ECO_SOURCE_FILES := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f | sort)

eco_sources: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(call stamp,eco_sources,$(ECO_SOURCE_FILES) $(ECO_PATCHES) eco/eco.mk)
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

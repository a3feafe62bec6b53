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

# RTL and bench of a metal-only change, as a patched copy in the build
# The change's RTL differs from the release's in a patch alone, which is applied to a copy of rtl/, tb/ and tests/.
# One copy serves both levels, each with a design JSON of its own that names the copied files.

TRIAL_REVISION := 3
ECO_PATCH := eco/revision_$(TRIAL_REVISION).patch
ECO_COPY := build/eco/revision_$(TRIAL_REVISION)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*) $(shell find tests -type f 2>/dev/null)
TRIAL_DESIGN_JSON := $(ECO_COPY)/$(TOP).json
TRIAL_RTL_FILES = $(addprefix $(ECO_COPY)/,$(RTL_FILES))

.PHONY: trial-rtl

trial-rtl: $(ECO_COPY)/done

$(ECO_COPY)/done: $(ECO_PATCH) eco/design_copy.py design.json larches_bfe6.json $(ECO_SOURCES)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb tests $(ECO_COPY)/
	patch -p1 -s -d $(ECO_COPY) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_copy.py design.json $(ECO_COPY) > $(ECO_COPY)/larches_bfe.json
	python3 eco/design_copy.py larches_bfe6.json $(ECO_COPY) > $(ECO_COPY)/larches_bfe6.json
	touch $@

$(TRIAL_RTL_FILES) $(TRIAL_DESIGN_JSON): $(ECO_COPY)/done ;

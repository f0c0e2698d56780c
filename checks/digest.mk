# Final layout of a level against the committed digest of its release (needs checks/checks.mk)

DIGEST_FILE ?= digests/$(TOP).digest
DIGEST_DEF ?= $(CHECKS_FLOW)/final.def
DIGEST_SOURCE ?=

.PHONY: check-digest check-digest-faults write-digest

check-digest:
	$(call run_check,layout_digest,python3 checks/layout_digest.py check $(DIGEST_FILE) $(DIGEST_DEF))

# Written once, at a release, from its final layout
write-digest:
	@test -n "$(DIGEST_SOURCE)" || { echo "write-digest: give DIGEST_SOURCE='release, commit, run'" >&2; exit 1; }
	mkdir -p $(dir $(DIGEST_FILE))
	python3 checks/layout_digest.py write $(DIGEST_DEF) --source '$(DIGEST_SOURCE)' --out $(DIGEST_FILE)

# Planted faults
# Two copies of the layout: one with its first placed standard cell moved one site to the right, which the check must
# name, and one with the first routed segment of a net shifted by one unit, which must fail on the NETS section.
DIGEST_FAULTS = $(abspath $(CHECKS_BUILD))/digest_faults

check-digest-faults:
	rm -rf $(DIGEST_FAULTS)
	mkdir -p $(DIGEST_FAULTS)
	@test -s $(DIGEST_DEF) || { echo "layout_digest: FAIL no layout at $(DIGEST_DEF), run make eco"; exit 1; }
	awk -v moved=$(DIGEST_FAULTS)/moved.txt ' \
	  /^ROW / && !site { site = $$(NF - 2) } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$2 !~ /^spare_c/ && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ \
	    && match($$0, /\+ PLACED \( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " (x + site) " " substr($$0, RSTART + RLENGTH); \
	    print $$2, site > moved; done = 1 } \
	  { print }' $(DIGEST_DEF) > $(DIGEST_FAULTS)/moved.def
	@test -s $(DIGEST_FAULTS)/moved.txt || { echo "layout_digest: no cell to move in $(DIGEST_DEF)"; exit 1; }
	@echo "layout_digest: $$(cut -d ' ' -f 1 $(DIGEST_FAULTS)/moved.txt) moved by one site"
	@if $(MAKE) --no-print-directory check-digest CHECKS_BUILD=$(DIGEST_FAULTS)/moved DIGEST_DEF=$(DIGEST_FAULTS)/moved.def \
	    > $(DIGEST_FAULTS)/moved.out 2>&1; then \
	  echo "layout_digest: moved cell not caught, see $(DIGEST_FAULTS)/moved/layout_digest.log"; exit 1; \
	fi
	@cell=$$(cut -d ' ' -f 1 $(DIGEST_FAULTS)/moved.txt | sed 's/[][\\.$$]/\\&/g'); \
	site=$$(cut -d ' ' -f 2 $(DIGEST_FAULTS)/moved.txt); \
	grep -q -E "^layout_digest: FAIL 1 component differs: moved 1 \($$cell\)" $(DIGEST_FAULTS)/moved/layout_digest.log \
	  && grep -q -E "^  moved: $$cell by $$site 0$$" $(DIGEST_FAULTS)/moved/layout_digest.log \
	  || { echo "layout_digest: no verdict naming the moved cell, see $(DIGEST_FAULTS)/moved/layout_digest.log"; exit 1; }
	@echo "layout_digest caught the moved cell: $$(grep -E '^layout_digest: FAIL' $(DIGEST_FAULTS)/moved/layout_digest.log)"
	awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && !done && match($$0, /ROUTED M[0-9] \( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 12, RLENGTH - 13); \
	    $$0 = substr($$0, 1, RSTART - 1) "ROUTED " substr($$0, RSTART + 7, 2) " ( " (x + 1) " " substr($$0, RSTART + RLENGTH); \
	    done = 1 } \
	  { print }' $(DIGEST_DEF) > $(DIGEST_FAULTS)/wire.def
	@! cmp -s $(DIGEST_DEF) $(DIGEST_FAULTS)/wire.def || { echo "layout_digest: no routed segment to shift"; exit 1; }
	@if $(MAKE) --no-print-directory check-digest CHECKS_BUILD=$(DIGEST_FAULTS)/wire DIGEST_DEF=$(DIGEST_FAULTS)/wire.def \
	    > $(DIGEST_FAULTS)/wire.out 2>&1; then \
	  echo "layout_digest: shifted wire not caught, see $(DIGEST_FAULTS)/wire/layout_digest.log"; exit 1; \
	fi
	@grep -q -E "^layout_digest: FAIL section NETS differs$$" $(DIGEST_FAULTS)/wire/layout_digest.log \
	  || { echo "layout_digest: no verdict naming the NETS section, see $(DIGEST_FAULTS)/wire/layout_digest.log"; exit 1; }
	@echo "layout_digest caught the shifted wire: $$(grep -E '^layout_digest: FAIL' $(DIGEST_FAULTS)/wire/layout_digest.log)"

# Outline and macro places of release 1.4
# Release 1.4 kept release 1.3's base layers, whose digest release_1_4/layout.digest is. Release 3.0 of larches_bfe is
# laid out anew but must keep that die and every macro's master, place and orientation. The planted fault moves the
# first macro of a copy by one placement grid step (0.27 um up).
MACRO_PLACES_DIGEST := release_1_4/layout.digest
, := ,

.PHONY: check-macro-places check-macro-places-fault

check-macro-places:
	$(call larches_bfe_only,macro_places)
	$(call run_check,layout_digest,python3 checks/layout_digest.py check $(MACRO_PLACES_DIGEST) $(DIGEST_DEF) \
	  --parts die$(,)macros,macro_places)

check-macro-places-fault:
	$(call larches_bfe_only,macro_places)
	mkdir -p $(DIGEST_FAULTS)
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$3 ~ /^fakeram/ && match($$0, /\+ FIXED \( -?[0-9]+ -?[0-9]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), words, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ FIXED ( " words[4] " " (words[5] + 270) " " substr($$0, RSTART + RLENGTH); \
	    done = 1 } \
	  { print }' $(DIGEST_DEF) > $(DIGEST_FAULTS)/macro.def
	@! cmp -s $(DIGEST_DEF) $(DIGEST_FAULTS)/macro.def || { echo "macro_places: no macro to move"; exit 1; }
	@if $(MAKE) --no-print-directory check-macro-places CHECKS_BUILD=$(DIGEST_FAULTS)/macro \
	    DIGEST_DEF=$(DIGEST_FAULTS)/macro.def > $(DIGEST_FAULTS)/macro.out 2>&1; then \
	  echo "macro_places: moved macro not caught, see $(DIGEST_FAULTS)/macro/macro_places.log"; exit 1; \
	fi
	@grep -q -E "^layout_digest: FAIL macros differ$$" $(DIGEST_FAULTS)/macro/macro_places.log \
	  || { echo "macro_places: no verdict naming the macros, see $(DIGEST_FAULTS)/macro/macro_places.log"; exit 1; }
	@echo "macro_places caught the moved macro: $$(grep -E '^layout_digest: FAIL' $(DIGEST_FAULTS)/macro/macro_places.log)"

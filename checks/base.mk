# Base layers of the layout against release 1.3's digest (needs checks/checks.mk)

BASE_DIGEST := base/release_1_3.digest
BASE_CHECK_DEF ?= $(or $(BASE_DEF),$(abspath $(BUILD)/flow/base.def))

.PHONY: check-base check-base-fault

check-base:
	$(call larches_bfe_only,base_digest)
	$(call run_check,base_digest,python3 checks/base_digest.py check $(BASE_DIGEST) $(BASE_CHECK_DEF))

# Planted fault
# A copy of the layout with its first placed standard cell moved one site to the right, which the check must name.
BASE_FAULTS = $(abspath $(CHECKS_BUILD))/base_faults

check-base-fault:
	$(call larches_bfe_only,base_digest)
	rm -rf $(BASE_FAULTS)
	mkdir -p $(BASE_FAULTS)
	@test -s $(BASE_CHECK_DEF) || { echo "base_digest: FAIL no layout at $(BASE_CHECK_DEF), run make eco"; exit 1; }
	awk -v moved=$(BASE_FAULTS)/moved.txt ' \
	  /^ROW / && !site { site = $$(NF - 2) } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$2 !~ /^spare_c/ && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ \
	    && match($$0, /\+ PLACED \( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " (x + site) " " substr($$0, RSTART + RLENGTH); \
	    print $$2, site > moved; done = 1 } \
	  { print }' $(BASE_CHECK_DEF) > $(BASE_FAULTS)/moved.def
	@test -s $(BASE_FAULTS)/moved.txt || { echo "base_digest: no cell to move in $(BASE_CHECK_DEF)"; exit 1; }
	@echo "base_digest: $$(cut -d ' ' -f 1 $(BASE_FAULTS)/moved.txt) moved by one site"
	@if $(MAKE) --no-print-directory check-base CHECKS_BUILD=$(BASE_FAULTS) BASE_CHECK_DEF=$(BASE_FAULTS)/moved.def \
	    > $(BASE_FAULTS)/check.out 2>&1; then \
	  echo "base_digest: fault not caught, see $(BASE_FAULTS)/base_digest.log"; exit 1; \
	fi
	@cell=$$(cut -d ' ' -f 1 $(BASE_FAULTS)/moved.txt | sed 's/[][\\.]/\\&/g'); \
	site=$$(cut -d ' ' -f 2 $(BASE_FAULTS)/moved.txt); \
	grep -q -E "^base_digest: FAIL 1 component differs: moved 1 \($$cell\)" $(BASE_FAULTS)/base_digest.log \
	  && grep -q -E "^  moved: $$cell by $$site 0$$" $(BASE_FAULTS)/base_digest.log \
	  || { echo "base_digest: no verdict naming the moved cell, see $(BASE_FAULTS)/base_digest.log"; exit 1; }
	@echo "base_digest caught the fault: $$(grep -E '^base_digest: FAIL' $(BASE_FAULTS)/base_digest.log)"
